# Slack of a top from its hand-off netlist, parasitics and constraints, held to its sign-off figures

package require json

set level $::env(LEVEL)
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set tolerance $::env(TOLERANCE)
set report $::env(REPORT)
suppress_message STA 1212

# Sign-off figures, from a run on the layout that is handed off
if {![file exists $report]} {
    error "handoff_timing: no sign-off figures, $report is missing"
}
set channel [open $report]
set signoff [json::json2dict [read $channel]]
close $channel
set layout $::env(LAYOUT)
set layout_sum [lindex [exec sha256sum $layout] 0]
if {![dict exists $signoff inputs $layout] || [dict get $signoff inputs $layout] ne $layout_sum} {
    error "handoff_timing: $report was not run on the present $layout"
}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Only drivers without loads may lack parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "handoff_timing: cannot read the parasitic annotation report"
}
set loaded {}
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
foreach line [split $listing \n] {
    set name [lindex [string trim $line] 0]
    if {[llength [set pin [get_pins -quiet $name]]]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        continue
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
puts "parasitics: $unannotated drivers unannotated, $partial partially, [llength $loaded] of them with loads"

set failures 0
set figures [open $::env(FIGURES) w]
puts $figures "mode\tcorner\tcheck\thandoff_ns\tsignoff_ns\tdifference_ns\treport"
foreach {check side} {setup max hold min} {
    set slack [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $signoff figures $key]} {
        error "handoff_timing: $report has no figure $key"
    }
    set expected [format %.6f [dict get $signoff figures $key]]
    set difference [format %.6f [expr {$slack - $expected}]]
    puts $figures "$mode\t$corner\t$check\t$slack\t$expected\t$difference\t$report"
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts "$verdict $level timing $mode $corner $check: hand-off $slack ns, sign-off $expected ns"
}
close $figures

if {$partial || [llength $loaded]} {
    puts "FAIL $level timing $mode $corner: $partial partially annotated drivers, loaded drivers without parasitics: [lrange $loaded 0 9]"
    incr failures
}
if {$failures} {
    exit 1
}
