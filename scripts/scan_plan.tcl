# Expected length and polarity of each scan chain of a level, for the scan shift bench

lassign $argv level out_file
set build build

# Partitions below each level, and which of their chains each top chain
# passes: chains 0 to 5 one each, partition chains 6 and 7 on top chain 6,
# and top chain 7 for the ring_clk flops alone.
set partitions [dict create ahm_slice {} ahm_stats {} ahm_top {ahm_slice 4 ahm_stats 1} \
    ahm_slice_eco {} ahm_top_eco {ahm_slice_eco 4 ahm_stats 1} \
    ahm_slice_metal {} ahm_top_metal {ahm_slice_metal 4 ahm_stats 1}]
set modules [dict create ahm_slice_eco ahm_slice ahm_top_eco ahm_top ahm_slice_metal ahm_slice ahm_top_metal ahm_top]
set module [expr {[dict exists $modules $level] ? [dict get $modules $level] : $level}]
set joined {0 {0} 1 {1} 2 {2} 3 {3} 4 {4} 5 {5} 6 {6 7} 7 {}}
set chains 8

proc read_chains {file} {
    if {![file exists $file]} {
        error "scan_plan: $file is missing"
    }
    set lengths [dict create]
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {![regexp {^(\d+) (\S+) (\d+) ([01]) \S+ \S+$} $line -> chain clock length inverting]} {
            error "scan_plan: $file line $number cannot be read: $line"
        }
        if {$inverting != $length % 2} {
            error "scan_plan: $file line $number gives chain $chain of $length flops as inverting $inverting"
        }
        if {[dict exists $lengths $chain]} {
            error "scan_plan: $file lists chain $chain twice"
        }
        dict set lengths $chain $length
    }
    close $channel
    return $lengths
}

set own [read_chains $build/$level/scan_chains.txt]
set lengths {}
set inverts ""
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $own $chain]} {
        error "scan_plan: $build/$level/scan_chains.txt has no chain $chain"
    }
    set length [dict get $own $chain]
    dict for {partition count} [dict get $partitions $level] {
        set inner [read_chains $build/$partition/scan_chains.txt]
        foreach part_chain [dict get $joined $chain] {
            incr length [expr {$count * [dict get $inner $part_chain]}]
        }
    }
    lappend lengths $length
    # Every scan flop drives only QN, so a chain of odd length inverts.
    set inverts "[expr {$length % 2}]$inverts"
}

set channel [open $out_file w]
puts $channel "`define SCAN_DUT $module"
puts $channel "`define SCAN_NAME \"$level\""
if {$module eq "ahm_top"} {
    puts $channel "`define SCAN_RING_CLK"
}
puts $channel "`define SCAN_LENGTHS '{[join $lengths {, }]}"
puts $channel "`define SCAN_INVERTS 8'b$inverts"
close $channel
puts "scan_plan: $level chains of $lengths flops"
