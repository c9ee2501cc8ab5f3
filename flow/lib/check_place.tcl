# Placement checks for CI

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/macros.tcl

set stage $::env(STAGE)
set failures {}

proc fail {group message} {
    lappend ::failures $group
    puts "FAIL $group: $message"
}

# Queries that come back empty
# Each object query of the constraints is wrapped while they are read, so a
# name that matches nothing is caught, whatever the tool prints about it.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

read_views
read_db $build/$stage.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
}
if {[llength $unmatched]} {
    fail sdc "[llength $unmatched] queries match nothing: [join $unmatched {; }]"
}

# Unconstrained endpoints
# Timing is brought up to date first, so that the file holds the findings of
# the check alone.
estimate_parasitics -placement
worst_slack -max
set findings $build/reports/$stage.check_setup.rpt
file mkdir [file dirname $findings]
check_setup -verbose > $findings
if {[file size $findings] > 0} {
    set text [open $findings]
    fail constrained "check_setup found gaps:\n[read $text]"
    close $text
}

# Macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [instances_of_blocks]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is not fixed ([$macro getPlacementStatus])"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail macros "$name at ($x, $y) is off the manufacturing grid of $grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail macros "$name overlaps [$other getName]"
        }
    }
}
puts "macros: [llength $macros] checked"

# Supply pins
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/reports/$stage.grid_$net.rpt} message]} {
        fail supply "$net: $message"
    }
}

if {[llength $failures]} {
    error "placement checks failed: [lsort -unique $failures]"
}
puts "PASS placement checks of $level $stage"
