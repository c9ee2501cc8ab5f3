# Pin placement procedures

# Ports whose names match any of the patterns, bus bits in index order
proc ports_matching {patterns} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    lsort -dictionary $found
}

# Spreads ports evenly along one die edge between two positions (um from the
# die's west or south end), each on the nearest free track of the layer.
proc spread_pins {ports edge from to layer} {
    if {![llength $ports]} {
        error "pins: no ports for the $edge edge between $from and $to"
    }
    lassign [die_box] x0 y0 x1 y1
    set count [llength $ports]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list [expr {$x0 + $along}] $y1] }
            south { set location [list [expr {$x0 + $along}] $y0] }
            west  { set location [list $x0 [expr {$y0 + $along}]] }
            east  { set location [list $x1 [expr {$y0 + $along}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc unplaced_ports {} {
    set left {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        if {[$port getFirstPinPlacementStatus] eq "NONE"} {
            lappend left [$port getName]
        }
    }
    return $left
}
