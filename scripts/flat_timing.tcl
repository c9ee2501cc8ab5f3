# Flat timing of a level with the netlists and parasitics of every level below it

set out $::env(SIGNOFF_OUT)
set top $::env(FLAT_TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(FLAT_REPORTS)/$mode/$corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set partitions {ahm_slice ahm_stats}
file mkdir $report_dir

proc input {file} {
    if {![file exists $file]} {
        error "flat_timing: $file is missing"
    }
    return $file
}

# Views
# OpenROAD links a netlist only with the technology and cell LEFs read.
read_lef [input $::env(TECH_LEF)]
foreach lef [concat $::env(CELL_LEFS) $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef $::env(PLATFORM_DIR)/lef/fakeram7_64x21.lef] {
    read_lef [input $lef]
}

# One corner a session, as sign-off times them, so that the port budgets
# count from this corner's clock arrival alone. The SRAMs have a typical
# view only, which stands in at both corners.
foreach lib [concat $::env(LIBS_$corner) $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x21.lib] {
    read_liberty [input $lib]
}

# Netlists as sign-off exported them, which its parasitics name
set levels [expr {$top in $partitions ? [list $top] : [concat $partitions $top]}]
foreach level $levels {
    read_verilog [input $out/$level/layout/final.v]
}
link_design $top

# Every partition instance must link to its netlist, not stay a black box
set instances {}
foreach partition [lsearch -all -inline -not $levels $top] {
    set found [get_cells -quiet -filter "ref_name == $partition" *]
    if {![llength $found]} {
        error "flat_timing: no instance of $partition in $top"
    }
    foreach cell $found {
        if {![get_property $cell is_hierarchical]} {
            error "flat_timing: [get_full_name $cell] did not link to the netlist of $partition"
        }
        lappend instances [get_full_name $cell] $partition
    }
}

# Parasitics
read_spef [input $out/$top/parasitics/$corner.spef]
foreach {instance partition} $instances {
    read_spef -path $instance [input $out/$partition/parasitics/$corner.spef]
}

# Only outputs that drive nothing may lack parasitics
set unloaded 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                            && ![llength [get_ports -quiet -of_objects $net]])} {
        incr unloaded
    }
}
report_parasitic_annotation > $report_dir/annotation.rpt
set channel [open $report_dir/annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing: cannot read $report_dir/annotation.rpt"
}

# Constraints of the top in this mode, with the clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc [input constraints/$top.$mode.sdc]
set_propagated_clock [all_clocks]

# Setup and hold
set failed 0
foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side]
    set tns [total_negative_slack -$side]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 2 \
        > $report_dir/$check.rpt
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} {
        incr failed
    }
    puts [format "%s %s %s %s: worst slack %.1f ps, total %.1f ps, paths in %s" $verdict $top $mode \
        "$check $corner" $slack $tns $report_dir/$check.rpt]
}
if {$unannotated > $unloaded} {
    incr failed
    puts "FAIL $top $mode $corner: $unannotated drivers without parasitics, of which only $unloaded drive nothing"
}

if {$failed} {
    puts "FAIL flat timing of $top, $mode at $corner: $failed checks fail"
    exit 1
}
puts "PASS flat timing of $top, $mode at $corner"
