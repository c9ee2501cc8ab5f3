# Timing ECO on the routed database

source $::env(FLOW_LIB)/common.tcl

load_stage route
routing_layers
source $flow_dir/eco.tcl
set eco_dir $build/eco
file mkdir $eco_dir

# Parasitics
# A sign-off run's own extraction of this routed layout can stand in for ours,
# one SPEF a corner in the folder ECO_PARASITICS. It must come from the layout
# before the ECO, or the new nets have no wires.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
set spefs {}
if {$parasitics ne ""} {
    foreach corner {ss ff} {
        dict set spefs $corner $parasitics/[string toupper $corner].spef
    }
} else {
    extract_wires $eco_dir/routed.spef
    foreach corner {ss ff} {
        dict set spefs $corner $eco_dir/routed.spef
    }
}

proc read_wires {spefs} {
    dict for {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
}
constraints_on_wires read_wires $spefs

# Misses before
set hold_before [worst_slack -min -corner ff]
set setup_before [worst_slack -max -corner ss]
report_checks -path_delay min -corner ff -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin -format end -digits 2 > $eco_dir/before.hold.rpt
report_checks -path_delay max -corner ss -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -format end -digits 2 > $eco_dir/before.setup.rpt
puts [format "eco: before, hold %.2f ps at FF, setup %.2f ps at SS" $hold_before $setup_before]

set mend [expr {$hold_before < $eco_hold_margin || $setup_before < $eco_setup_margin}]

# A clock gate whose enable misses setup takes the cell of eco_gate_cells
# that gives it the most slack. Sizing gives gates with a large load the
# duty-cycle variants, whose enable setup is about twice the plain cells'.
proc mend_clock_gates {} {
    global eco_gate_cells eco_setup_margin
    if {![info exists eco_gate_cells]} {
        return
    }
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100 \
            -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        set pin [get_property $path endpoint]
        set gate [get_cells -of_objects $pin]
        set cell [get_property $gate ref_name]
        if {![string match ICG* $cell]} continue
        set best $cell
        set best_slack [get_property $pin slack_max]
        foreach candidate $eco_gate_cells {
            replace_cell $gate $candidate
            set slack [get_property $pin slack_max]
            if {$slack > $best_slack} {
                set best $candidate
                set best_slack $slack
            }
        }
        replace_cell $gate $best
        puts [format "eco: clock gate %s from %s to %s, enable slack %.1f ps" \
            [get_full_name $gate] $cell $best $best_slack]
    }
}

# Register and macro pins whose hold slack at the fast corner is under the margin
proc hold_endpoints {margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
        lappend pins [get_property $path endpoint]
    }
    return $pins
}

# Each cell's master, place and signal nets, to tell what the round changed
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $states
}

proc changed_cells {before after} {
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict set changed $name added
        } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
            dict set changed $name resized
        } elseif {[lindex $state 1] ne [lindex [dict get $before $name] 1]} {
            dict set changed $name moved
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict set changed $name removed
        }
    }
    return $changed
}

if {$mend} {
    remove_fillers
    set before [cell_states]
    global_route -start_incremental

    # Setup
    free_delay_cells
    if {$setup_before < $eco_setup_margin} {
        mend_clock_gates
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }

    # Hold
    # Each endpoint under the margin gets a delay cell of its own in front of
    # it, and another in the next round if one was not enough. The router's
    # own hold repair added 674 buffers for five misses on the slice, because
    # it also pads endpoints that meet the margin.
    for {set round 1} {$round <= $eco_delay_rounds} {incr round} {
        set pins [hold_endpoints $eco_hold_margin]
        if {![llength $pins]} break
        foreach pin $pins {
            set setup [get_property $pin slack_max]
            if {$setup < $eco_setup_reserve} {
                error "eco: [get_full_name $pin] misses hold but has only $setup ps of setup"
            }
            insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
                -buffer_name eco_hold -net_name eco_hold
        }
        puts "eco: round $round, [llength $pins] delay cells"
    }
    set left [llength [hold_endpoints $eco_hold_margin]]
    if {$left} {
        error "eco: $left endpoints under the hold margin after $eco_delay_rounds rounds"
    }

    # Only new and resized cells are legalized
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set after [cell_states]
    set changed [changed_cells $before $after]
    set out [open $eco_dir/cells.txt w]
    dict for {name change} $changed {
        puts $out "$change $name"
    }
    close $out
    puts "eco: [dict size $changed] cells changed, listed in $eco_dir/cells.txt"
    if {[dict size $changed] > $eco_cell_limit} {
        error "eco: [dict size $changed] cells changed, more than $eco_cell_limit"
    }

    # Wires of every net that lost or gained a pin, or whose cell moved
    set nets {}
    dict for {name change} $changed {
        if {$change ne "added"} {
            lappend nets {*}[lindex [dict get $before $name] 2]
        }
        if {$change ne "removed"} {
            lappend nets {*}[lindex [dict get $after $name] 2]
        }
    }
    set block [ord::get_db_block]
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: wires of [llength [lsort -unique $nets]] nets routed again"
    global_route -end_incremental

    detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $top_routing_layer
    if {[file size $eco_dir/drc.rpt] > 0} {
        error "eco: the router left violations, see $eco_dir/drc.rpt"
    }

    filler_placement [filler_cells]
    check_placement -verbose

    extract_wires $eco_dir/eco.spef
    constraints_on_wires read_spef $eco_dir/eco.spef
} else {
    puts "eco: nothing to mend"
    file delete $eco_dir/cells.txt
}

# Misses after
report_checks -path_delay min -corner ff -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin -format end -digits 2 > $eco_dir/after.hold.rpt
puts [format "eco: after, hold %.2f ps at FF, setup %.2f ps at SS" \
    [worst_slack -min -corner ff] [worst_slack -max -corner ss]]

# The ECO'd layout takes the final stage's files, which sign-off, the
# partition views and the GDS read.
report_stage eco
save_stage final
