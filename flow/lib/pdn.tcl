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
}
