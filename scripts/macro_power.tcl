# SRAM power of a level's sign-off power run against the figures that the IR analysis must hold

lassign $argv level report config

# Least power per instance in mW, and the count that each level holds
set figures {fakeram_256x128 3.0 fakeram7_64x21 0.4}
set expected {
    ahm_slice {fakeram_256x128 8}
    ahm_stats {fakeram7_64x21 3}
}
if {![dict exists $expected $level]} {
    error "macro_power: $level holds no SRAM of its own; the partitions' runs carry them"
}
if {![file exists $report]} {
    error "macro_power: $report is missing (run sign-off with power first)"
}

# The configuration's own additions, macro_mw.NAME = VALUE under [power]
set added [dict create]
set channel [open $config]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
    if {$section eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro value]} {
        dict set added $macro $value
    }
}
close $channel

# Instances
set channel [open $report]
gets $channel header
set columns [split $header \t]
foreach name {instance cell total_w} {
    set column($name) [lsearch -exact $columns $name]
    if {$column($name) < 0} {
        error "macro_power: $report has no column $name"
    }
}
set found [dict create]
set number 1
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
        error "macro_power: $report line $number cannot be read: $line"
    }
    set cell [lindex $fields $column(cell)]
    if {![dict exists $figures $cell]} continue
    set total [lindex $fields $column(total_w)]
    if {![string is double -strict $total]} {
        error "macro_power: $report line $number has no power: $line"
    }
    dict lappend found $cell [list [lindex $fields $column(instance)] [expr {1000.0 * $total}]]
}
close $channel

set failed 0
dict for {macro count} [dict get $expected $level] {
    set figure [dict get $figures $macro]
    set instances [expr {[dict exists $found $macro] ? [dict get $found $macro] : {}}]
    if {[llength $instances] != $count} {
        puts "FAIL $macro: [llength $instances] instances in the power report, $count expected"
        incr failed
        continue
    }
    set shortfall 0.0
    foreach item [lsort -real -index 1 $instances] {
        lassign $item instance power
        puts [format "  %-40s %-16s %7.3f mW" $instance $macro $power]
        set shortfall [expr {max($shortfall, $figure - $power)}]
    }
    set powers [lmap item $instances {lindex $item 1}]
    set summary [format "%d instances of %.3f to %.3f mW against %.1f mW" $count \
        [tcl::mathfunc::min {*}$powers] [tcl::mathfunc::max {*}$powers] $figure]
    set configured [expr {[dict exists $added $macro] ? [dict get $added $macro] : 0.0}]
    if {$shortfall <= 0.0} {
        puts "PASS $macro: $summary, nothing to add"
    } elseif {$configured >= $shortfall} {
        puts [format "PASS %s: %s, the configuration adds %.3f mW" $macro $summary $configured]
    } else {
        puts [format "FAIL %s: %s; signoff/%s.toml needs under \[power\]: macro_mw.%s = %.2f" \
            $macro $summary $level $macro [expr {ceil(100.0 * $shortfall) / 100.0}]]
        incr failed
    }
}
if {$failed} {
    puts "FAIL $level SRAM power: $failed macro kinds short"
    exit 1
}
puts "PASS $level SRAM power"
