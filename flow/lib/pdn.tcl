# Power grid

# A level may give the cut pitch of the vias between two layers of its grid
# (via_cut_pitch, keyed LOWER-UPPER), where the tool's own arrays are too dense
# for the kit's rules.
proc grid_via_options {lower upper} {
    global via_cut_pitch
    if {[info exists via_cut_pitch] && [dict exists $via_cut_pitch $lower-$upper]} {
        return [list -cut_pitch [dict get $via_cut_pitch $lower-$upper]]
    }
    return {}
}

proc build_power_grid {} {
    global power_straps supply_pin_layer macro_grid_layers

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Core grid
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_connect -grid core -layers {M1 M2}
    set lower M2
    foreach strap $power_straps {
        lassign $strap layer width pitch offset
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
        add_pdn_connect -grid core -layers [list $lower $layer] {*}[grid_via_options $lower $layer]
        set lower $layer
    }

    # Macro grids join each macro's own supply pins to the straps above them
    if {[llength [instances_of_blocks]]} {
        define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
        add_pdn_connect -grid macros -layers $macro_grid_layers \
            {*}[grid_via_options {*}$macro_grid_layers]
    }

    pdngen
    check_strap_clearance
}

# A strap of the macro grid's upper layer that runs over a macro's signal pin
# edge puts a via, and its landing metal on the pin layer, where the power pin
# ends, too close to the router's wire into the next signal pin: at 27 nm, the
# kit's deck flags M4.S.2 (40 nm end spacing). Each strap therefore keeps
# strap_pin_clearance (um) in x from every signal pin on the grid's lower layer.
proc check_strap_clearance {} {
    global macro_grid_layers strap_pin_clearance
    if {![llength [instances_of_blocks]]} {
        return
    }
    lassign $macro_grid_layers pin_layer strap_layer
    set block [ord::get_db_block]
    set clearance [expr {round($strap_pin_clearance * [$block getDbUnitsPerMicron])}]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set faults {}
    foreach inst [instances_of_blocks] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set on_layer 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq $pin_layer} {
                        set on_layer 1
                    }
                }
            }
            if {!$on_layer} continue
            set pin [$iterm getBBox]
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$y1 < [$pin yMin] || $y0 > [$pin yMax]} continue
                set gap [expr {max($x0 - [$pin xMax], [$pin xMin] - $x1)}]
                if {$gap < $clearance} {
                    lappend faults [format "%s/%s: %s strap at x %.3f-%.3f is %.3f um from the pin" \
                        [$inst getName] [$mterm getName] $strap_layer [microns $x0] [microns $x1] [microns $gap]]
                }
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 9] "\n"]
        error "power grid: [llength $faults] signal pins of macros lie within $strap_pin_clearance um of a $strap_layer strap"
    }
    puts "power grid: every $strap_layer strap keeps $strap_pin_clearance um from the macros' $pin_layer signal pins"
}
