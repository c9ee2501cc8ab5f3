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
# view only, which stands in at both corners. Where sign-off keeps its own
# copy of a kit library, that copy is read: in it the clock gates' arcs carry
# no when condition, which would stop every gated clock while scan_en holds SE
# high in the shift mode.
set copies 0
foreach lib [concat $::env(LIBS_$corner) $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x21.lib] {
    if {[file exists $out/$top/liberty$lib]} {
        set lib $out/$top/liberty$lib
        incr copies
    }
    read_liberty [input $lib]
}
puts "flat_timing: $copies libraries read from sign-off's copies in $out/$top/liberty"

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
set unloaded {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    # An output left open, as on a spare cell, has no net; the netlist reader
    # may give it a null one
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
        dict set unloaded [get_full_name $pin] 1
        continue
    }
    # A net that leaves a partition is named after the partition's pin
    set name [get_full_name $net]
    if {[llength [get_pins -quiet -of_objects $net]] < 2 && ![llength [get_ports -quiet $name]]
        && ![llength [get_pins -quiet $name]]} {
        dict set unloaded [get_full_name $pin] 1
    }
}
foreach port [get_ports -filter "direction == input" *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        dict set unloaded [get_full_name $port] 1
    }
}

# Each driver without parasitics is named, so that one loaded net cannot hide
# behind an unloaded one in the count
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set channel [open $report_dir/annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listed partial]} {
    error "flat_timing: cannot read $report_dir/annotation.rpt"
}
set drivers {}
foreach line [split $listed \n] {
    if {[string trim $line] ne ""} {
        lappend drivers [string trim $line]
    }
}
if {[llength $drivers] != $unannotated} {
    error "flat_timing: $report_dir/annotation.rpt names [llength $drivers] of $unannotated unannotated drivers"
}
set loaded {}
foreach driver $drivers {
    if {![dict exists $unloaded $driver]} {
        lappend loaded $driver
    }
}

# Port budgets from the top's own registers
# The SDC's helper counts each port budget from the register nearest the mean
# clock arrival of all the registers it sees. Flat, most of them lie in the
# partitions, whose tree ends later than the top's. The top's sign-off reads
# the partitions as blocks and so averages the top's own registers alone. Once
# the SDC has sourced the helper, its register list is cut down to those.
set ::partition_instances [dict keys $instances]
set ::own_registers_only 0
proc own_registers_only {args} {
    if {[info procs ::clock_arrival::latencies] eq ""
        || [string match "*every_latency*" [info body ::clock_arrival::latencies]]} {
        return
    }
    catch {rename ::clock_arrival::every_latency {}}
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
        dict map {clock pins} [every_latency $skip] {
            dict filter $pins script {pin corners} {
                expr {[lindex [split [sta::get_full_name $pin] /] 0] ni $::partition_instances}
            }
        }
    }
    set ::own_registers_only 1
}
trace add execution source leave own_registers_only

# Constraints of the top in this mode, with the clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc [input constraints/$top_module.$mode.sdc]
set_propagated_clock [all_clocks]
trace remove execution source leave own_registers_only

if {$expected && (!$::own_registers_only || ![array exists ::clock_arrival::chosen])} {
    error "flat_timing: constraints/$top_module.$mode.sdc set no port budget from the clock arrival"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock reference
    if {[lindex [split $reference /] 0] in $::partition_instances} {
        error "flat_timing: the $clock port budgets count from $reference inside a partition"
    }
    puts [format "flat_timing: %s port budgets count from %s, clock arrival %.1f ps" $clock $reference \
        [get_property [get_pins $reference] arrival_max_rise]]
}

# Every register sees its active clock edge. A clock gate whose arcs a
# library condition stops passes only the falling edge, and the registers
# behind it then drop out of timing without a warning.
# Spare flops (flow/lib/spares.tcl) have their clock tied low by design and
# are counted apart.
sta::worst_slack_cmd max
set stopped {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge ne "" && ![dict size [::clock_arrival::at_vertex $vertex $edge]]} {
        if {[regexp {(^|/)spare_[^/]+_sdf[0-9]+/CLK$} [get_full_name $pin]]} {
            incr spare_flops
            continue
        }
        lappend stopped [get_full_name $pin]
    }
}
puts "flat_timing: $spare_flops spare flops with their clock tied, left out of timing"
if {[llength $stopped]} {
    error "flat_timing: [llength $stopped] register clock pins see no active clock edge in $mode at $corner\
        ([join [lrange $stopped 0 4] {, }])"
}

# Port paths are judged like the others, in a group of their own for the reports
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
    set port_slack [expr {[llength $ports] ? [format "%.1f ps" [tcl::mathfunc::min {*}$ports]] : "none"}]
    set verdict [expr {$slack < 0 || [tcl::mathfunc::min 0 {*}$ports] < 0 ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s %s %s %s: worst slack %.1f ps inside, %s at the ports, paths in %s" $verdict $top $mode \
        "$check $corner" $slack $port_slack $report_dir/$check.rpt]
}
puts "flat_timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads,\
    [dict size $unloaded] drive nothing, $partial with a part missing"
if {[llength $loaded] || $partial > 0} {
    incr failed
    puts "FAIL $top $mode $corner: drivers of loads without parasitics ([join [lrange $loaded 0 4] {, }]),\
        see $report_dir/annotation.rpt"
}

# Partition pins against their budgets, judged by boundary_budgets.py
source scripts/boundary_budgets.tcl

if {$failed} {
    puts "FAIL flat timing of $top, $mode at $corner: $failed checks fail"
    exit 1
}
puts "PASS flat timing of $top, $mode at $corner"
