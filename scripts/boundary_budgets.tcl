# Partition pins against their port budgets, sourced by flat_timing.tcl

# Uncertainty and period of clk
set constraints constraints/$top_module.$mode.sdc
set channel [open $constraints]
set text [read $channel]
close $channel
foreach side {setup hold} {
    if {![regexp -line "^\\s*set_clock_uncertainty\\s+-$side\\s+(\[0-9.\]+)\\s+\\\[get_clocks\\s+\\{?clk\\}?\\\]" \
            $text -> uncertainty($side)]} {
        error "boundary_budgets: no $side uncertainty of clk in $constraints"
    }
}
set period [get_property [get_clocks clk] period]

# Clock reference of each partition
# A partition's SDC counts its port budgets from the mean clock arrival at its
# own registers. The SRAMs are left out, and spare flops, whose clock is tied,
# have no arrival. Clock gates are not in all_registers.
foreach {instance partition} $instances {
    set late_sum($instance) 0.0
    set early_sum($instance) 0.0
    set registers($instance) 0
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {![info exists registers($instance)]} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e9 && abs($early) < 1e9} {
        set late_sum($instance) [expr {$late_sum($instance) + $late}]
        set early_sum($instance) [expr {$early_sum($instance) + $early}]
        incr registers($instance)
    }
}
foreach {instance partition} $instances {
    if {!$registers($instance)} {
        error "boundary_budgets: no register of $instance sees clk"
    }
    set late_mean($instance) [expr {$late_sum($instance) / $registers($instance)}]
    set early_mean($instance) [expr {$early_sum($instance) / $registers($instance)}]
    puts [format "boundary_budgets: %s clk arrival at %d registers, late %.1f ps, early %.1f ps" \
        $instance $registers($instance) $late_mean($instance) $early_mean($instance)]
}

# Latest or earliest of the two transitions, empty when neither is timed
proc pin_time {pin property side} {
    set times {}
    foreach transition {rise fall} {
        set time [get_property $pin ${property}_$transition]
        if {[string is double -strict $time] && abs($time) < 1e9} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$times]
}

# Required time of the binding transition: the earliest for setup, the latest for hold
proc required_time {pin side} {
    set times {}
    foreach transition {rise fall} {
        set arrival [get_property $pin arrival_${side}_$transition]
        set slack [get_property $pin slack_${side}_$transition]
        if {[string is double -strict $arrival] && [string is double -strict $slack]
            && abs($arrival) < 1e9 && abs($slack) < 1e9} {
            lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}

# Clocks that launch the data seen at a pin
proc launch_clocks {pin} {
    set clocks {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                if {[regexp {^\S+ \S+ \S+ (\S+) } [[$paths next] tag] -> clock]} {
                    dict set clocks $clock 1
                }
            }
            $paths finish
        }
    }
    return [dict keys $clocks]
}

# One line per partition pin
# OpenSTA gives no arrival or slack on a hierarchical pin. An input is
# measured at the leaf pin that drives its net, just outside the partition
# (the top's cell, a top port, or another partition's output cell). An output
# is measured at the leaf pins that its net loads outside the partition, and
# the earliest required time among them binds for setup, the latest for hold.
# The wire between that leaf pin and the partition's pin is left out.
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set channel [open $report_dir/boundary.tsv w]
puts $channel [join {instance level pin direction mode corner check figure_ps status note} \t]
foreach {instance partition} $instances {
    puts $channel [format "# clock %s late %.2f early %.2f registers %d" $instance $late_mean($instance) \
        $early_mean($instance) $registers($instance)]
}
set counts {timed 0 untimed 0 none 0}
foreach {instance partition} $instances {
    set level [dict get $levels_of $partition]
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        set net [$pin net]
        set inside {}
        set outside {}
        set drivers {}
        if {$net ne "NULL" && $net ne ""} {
            foreach load [sta::net_load_pins $net] {
                if {[string match $instance/* [get_full_name $load]]} {
                    lappend inside $load
                } else {
                    lappend outside $load
                }
            }
            set drivers [sta::net_driver_pins $net]
        }
        set leaves [expr {$direction eq "input" ? $drivers : $outside}]
        set seen [expr {$direction eq "input" ? $inside : $outside}]
        set figure ""
        set status untimed
        set note ""
        if {![llength $seen]} {
            set note [expr {$direction eq "input" ? "no load inside" : "no load outside"}]
        } elseif {[sta::pin_sim_logic_value [lindex $seen 0]] in {0 1}} {
            set note "constant [sta::pin_sim_logic_value [lindex $seen 0]]"
        } elseif {[sta::is_clock [lindex $seen 0]]} {
            set note "clock network"
        } elseif {![llength $leaves]} {
            set status none
            set note "no driver"
        } else {
            set clocks {}
            foreach leaf $leaves {
                foreach clock [launch_clocks $leaf] {
                    if {$clock ni $clocks} {
                        lappend clocks $clock
                    }
                }
            }
            set measured [lmap leaf $leaves {get_full_name $leaf}]
            if {[llength $clocks] && $clocks ne "clk"} {
                set status none
                set note "launched by [join $clocks {, }] at [join $measured {, }]"
            } elseif {$direction eq "input"} {
                set leaf [lindex $leaves 0]
                if {$check eq "setup"} {
                    set arrival [pin_time $leaf arrival_max max]
                    if {$arrival ne ""} {
                        set figure [expr {$arrival - $late_mean($instance)}]
                    }
                } else {
                    set arrival [pin_time $leaf arrival_min min]
                    if {$arrival ne ""} {
                        set figure [expr {$arrival - $early_mean($instance)}]
                    }
                }
                set note [get_full_name $leaf]
            } else {
                set binding ""
                set side [expr {$check eq "setup" ? "max" : "min"}]
                foreach leaf $leaves {
                    set required [required_time $leaf $side]
                    if {$required eq ""} continue
                    if {$binding eq "" || ($side eq "max" ? $required < $binding : $required > $binding)} {
                        set binding $required
                        set note [get_full_name $leaf]
                    }
                }
                if {$binding ne "" && $check eq "setup"} {
                    set figure [expr {$period + $early_mean($instance) - $uncertainty(setup) - $binding}]
                } elseif {$binding ne ""} {
                    set figure [expr {$late_mean($instance) + $uncertainty(hold) - $binding}]
                }
            }
            if {$figure ne ""} {
                set status timed
                set figure [format %.2f $figure]
            } elseif {$status ne "none"} {
                set status none
                set note "no [expr {$direction eq "input" ? "arrival" : "required time"}] at [join $measured {, }]"
            }
        }
        dict incr counts $status
        puts $channel [join [list $instance $level $name $direction $mode $corner $check \
            [expr {$figure eq "" ? "-" : $figure}] $status $note] \t]
    }
}
close $channel
puts "boundary_budgets: $check figures of [dict get $counts timed] partition pins,\
    [dict get $counts untimed] untimed, [dict get $counts none] without a figure, in $report_dir/boundary.tsv"
