# Flat timing of a level with the netlists and parasitics of every level below it

set out $::env(SIGNOFF_OUT)
set top $::env(FLAT_TOP)
set top_module [expr {[info exists ::env(FLAT_MODULE)] ? $::env(FLAT_MODULE) : $top}]
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(FLAT_REPORTS)/$mode/$corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
# Each partition's module and the level whose sign-off folder holds it
set levels_of [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {ahm_slice ahm_slice ahm_stats ahm_stats}}]
set partitions [dict keys $levels_of]
file mkdir $report_dir

proc input {file} {
    if {![file exists $file]} {
        error "flat_timing: $file is missing"
    }
    return $file
}

# Libraries
# One corner a session, as sign-off times them, so that the port budgets
# count from this corner's clock arrival alone. The SRAMs have a typical
# view only, which stands in at both corners.
foreach lib [concat $::env(LIBS_$corner) $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x21.lib] {
    read_liberty [input $lib]
}

# Netlists as sign-off exported them, which its parasitics name
set levels [expr {$top_module in $partitions ? [list $top] : [concat [dict values $levels_of] $top]}]
foreach level $levels {
    read_verilog [input $out/$level/layout/final.v]
}

link_design $top_module

# Every partition instance links to its netlist
set instances {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    set partition [get_property $cell ref_name]
    if {$partition in $partitions} {
        lappend instances [get_full_name $cell] $partition
    }
}
set expected [expr {$top_module eq "ahm_top" ? 5 : 0}]
if {[llength $instances] != 2 * $expected} {
    error "flat_timing: [expr {[llength $instances] / 2}] partition instances linked in $top, $expected expected"
}

# Parasitics
read_spef [input $out/$top/parasitics/$corner.spef]
foreach {instance partition} $instances {
    read_spef -path $instance [input $out/[dict get $levels_of $partition]/parasitics/$corner.spef]
}

# Only drivers of nothing may lack parasitics: unused outputs and inputs
set unloaded 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        incr unloaded
        continue
    }
    # A net that leaves a partition is named after the partition's pin
    set name [get_full_name $net]
    if {[llength [get_pins -quiet -of_objects $net]] < 2 && ![llength [get_ports -quiet $name]]
        && ![llength [get_pins -quiet $name]]} {
        incr unloaded
    }
}
foreach port [get_ports -filter "direction == input" *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        incr unloaded
    }
}
report_parasitic_annotation > $report_dir/annotation.rpt
set channel [open $report_dir/annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: cannot read $report_dir/annotation.rpt"
}

# Constraints of the top in this mode, with the clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc [input constraints/$top_module.$mode.sdc]
set_propagated_clock [all_clocks]

# Port paths go in a group of their own and do not count here. The SDC sets
# the port budgets from the mean clock arrival of the registers it sees, which
# flat are mostly the partitions' registers, so the budgets move away from the
# top's own port registers. The top's sign-off run times the ports as
# specified.
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]

# Setup and hold
set failed 0
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 2 \
        > $report_dir/$check.rpt
    set worst {}
    set ports {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {[[get_property $end startpoint] is_top_level_port] || [[get_property $end endpoint] is_top_level_port]} {
            lappend ports $slack
        } else {
            lappend worst $slack
        }
    }
    if {![llength $worst]} {
        error "flat_timing: no $check paths between registers"
    }
    set slack [tcl::mathfunc::min {*}$worst]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} {
        incr failed
    }
    set port_slack [expr {[llength $ports] ? [format "%.1f ps" [tcl::mathfunc::min {*}$ports]] : "none"}]
    puts [format "%s %s %s %s: worst slack %.1f ps inside, %s at the ports, paths in %s" $verdict $top $mode \
        "$check $corner" $slack $port_slack $report_dir/$check.rpt]
}
puts "flat_timing: $unannotated drivers without parasitics, $unloaded drive nothing, $partial with a part missing"
if {$unannotated > $unloaded || $partial > 0} {
    incr failed
    puts "FAIL $top $mode $corner: drivers of loads without parasitics, see $report_dir/annotation.rpt"
}

if {$failed} {
    puts "FAIL flat timing of $top, $mode at $corner: $failed checks fail"
    exit 1
}
puts "PASS flat timing of $top, $mode at $corner"
