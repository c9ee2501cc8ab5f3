# Holds a placed level and its flow settings to the floorplan and scan targets

set level $::env(LEVEL)
set build $::env(BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
source $::env(FLOW)/setup.tcl

# Targets of the requirements
set targets {
    ahm_slice {
        utilization 56.0 top_layer M6 supply_layer M6 chains 8
        sides {{lane_* north} {cfg_* north} {stat_* north} {rb_* south}}
    }
    ahm_stats {
        utilization 56.0 top_layer M6 supply_layer M6 chains 8
        sides {{rb* west} {res_* east} {alarm* east}}
    }
    ahm_top {
        utilization none top_layer M7 supply_layer M7 chains 8
        sides {{lane_* west} {ref_* west} {res_* east} {alarm* east} {ring_* north}}
    }
}

# A revised level keeps its base level's targets
set target [dict get $targets [regsub {_(eco|metal)$} $level {}]]
set slvt_share_max 28.0
set channel_min 10.0
set channel_max 10.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/$stage.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set failed 0
proc result {name ok message} {
    if {$ok} {
        puts "PASS $name: $message"
    } else {
        puts "FAIL $name: $message"
        incr ::failed
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Utilization
# Fill and decap cells of the final stage are left out, as they fill the core.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
# The top has no utilization target: its figure is printed without a verdict
if {[dict get $target utilization] eq "none"} {
    puts [format "INFO utilization: %.2f%% of the core (no target)" $utilization]
} else {
    result utilization [expr {$utilization >= [dict get $target utilization]}] \
        [format "%.2f%% of the core (target %.0f%%)" $utilization [dict get $target utilization]]
}

# Outline
# The die is the outline. The core's own polygon follows the rows, which
# macros cut, so it is no measure of the outline.
set size [format "%.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set rectangular [[$block getDieAreaPolygon] isRect]
result outline $rectangular "die of $size, [expr {$rectangular ? "a rectangle" : "not a rectangle"}]"

# Channels between partitions
# Each partition's nearest neighbour to the east and to the north, where their
# sides face each other, stands at most channel_max away.
set partitions {}
foreach macro $macros {
    if {![string match fakeram* [[$macro getMaster] getName]]} {
        lappend partitions $macro
    }
}
if {[llength $partitions]} {
    set widths {}
    set wide {}
    foreach partition $partitions {
        lassign [box_of [$partition getBBox]] x0 y0 x1 y1
        set east {}
        set north {}
        foreach other $partitions {
            lassign [box_of [$other getBBox]] u0 v0 u1 v1
            if {$u0 >= $x1 && $v0 < $y1 && $y0 < $v1} {
                lappend east [expr {($u0 - $x1) / double($dbu)}]
            }
            if {$v0 >= $y1 && $u0 < $x1 && $x0 < $u1} {
                lappend north [expr {($v0 - $y1) / double($dbu)}]
            }
        }
        foreach side {east north} {
            if {![llength [set $side]]} continue
            set width [tcl::mathfunc::min {*}[set $side]]
            lappend widths [format %.2f $width]
            if {$width > $channel_max} {
                lappend wide "[$partition getName] $side [format %.2f $width]"
            }
        }
    }
    result channels [expr {[llength $widths] && ![llength $wide]}] \
        "[llength $widths] channels between [llength $partitions] partitions, $widths um (at most $channel_max), [llength $wide] wider [lrange $wide 0 3]"
}

# Keep-outs around macros
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[overlaps $keepout [box_of [$inst getBBox]]]} {
            lappend intruders [$inst getName]
        }
    }
}
result keepouts [expr {![llength $intruders]}] \
    "[llength $intruders] cells inside the halo of [llength $macros] macros [lrange $intruders 0 4]"

# Pin sides
set wrong {}
set counted 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    foreach rule [dict get $target sides] {
        lassign $rule pattern side
        if {![string match $pattern $name]} continue
        incr counted
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        set at [dict create \
            west [expr {[$pin_box xMin] == [$die xMin]}] east [expr {[$pin_box xMax] == [$die xMax]}] \
            south [expr {[$pin_box yMin] == [$die yMin]}] north [expr {[$pin_box yMax] == [$die yMax]}]]
        if {![dict get $at $side]} {
            lappend wrong "$name not $side"
        }
        break
    }
}
result pin_sides [expr {![llength $wrong] && $counted}] \
    "$counted ports checked, [llength $wrong] on the wrong side [lrange $wrong 0 4]"

# Macro orientation
# The signal pins of each SRAM must face a channel of logic at least
# channel_min wide, clear of other macros and inside the core. Partitions
# have pins on several edges and are left to the pin side check of their own.
set facing {}
set srams 0
foreach macro $macros {
    if {![string match fakeram* [[$macro getMaster] getName]]} continue
    incr srams
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set pins_x0 $x1
    set pins_x1 $x0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set pins_x0 [expr {min($pins_x0, $x)}]
        set pins_x1 [expr {max($pins_x1, $x)}]
    }
    set width [expr {round($channel_min * $dbu)}]
    if {$pins_x1 - $x0 < ($x1 - $x0) / 4} {
        set side west
        set channel [list [expr {$x0 - $width}] $y0 $x0 $y1]
    } elseif {$x1 - $pins_x0 < ($x1 - $x0) / 4} {
        set side east
        set channel [list $x1 $y0 [expr {$x1 + $width}] $y1]
    } else {
        lappend facing "[$macro getName] pins on no single edge"
        continue
    }
    if {[lindex $channel 0] < [$core xMin] || [lindex $channel 2] > [$core xMax]} {
        lappend facing "[$macro getName] ([$macro getOrient]) faces the core edge on the $side"
        continue
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps $channel [box_of [$other getBBox]]]} {
            lappend facing "[$macro getName] ([$macro getOrient]) faces [$other getName] on the $side"
        }
    }
}
result macro_orientation [expr {![llength $facing]}] \
    "$srams SRAMs, [llength $facing] faults [lrange $facing 0 3]"

# Scan chains
# Each chain runs from scan_in[k] through SI and QN of its flops, through
# buffers, inverters and lockup latches, and through the partitions below, to
# scan_out[k].
proc chain_step {net output} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[$output getNet] eq $net} {
                return [list port]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    return [list flop $inst]
                }
                # A partition passes its own chain on from scan_in[k] to scan_out[k]
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    set out [$inst findITerm "scan_out\[$index\]"]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                    continue
                }
                if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return {}
}

set in_chain [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$input getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= [llength $cells]} {
        set step [chain_step $net $output]
        if {[lindex $step 0] eq "port"} {
            set reached 1
            break
        }
        if {![llength $step]} break
        set flop [lindex $step 1]
        if {[dict exists $in_chain [$flop getName]]} {
            lappend chain_faults "[$flop getName] twice"
            break
        }
        dict set in_chain [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {!$reached} {
        lappend chain_faults "chain $chain breaks after $length flops"
    }
    lappend lengths $length
}
set functional 0
set unchained {}
# Spare flops (flow/lib/spares.tcl) are on no chain by design, and counted apart
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFHQN|DFFHQx|DFFASR)} $master]} {
        set name [$inst getName]
        if {[string match spare_* $name]} {
            incr spare_flops
            continue
        }
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} continue
        incr functional
        if {![dict exists $in_chain $name]} {
            lappend unchained $name
        }
    }
}
result scan_chains [expr {$scan_chains == [dict get $target chains] && ![llength $chain_faults] && ![llength $unchained]}] \
    "$scan_chains chains (target [dict get $target chains]) of lengths $lengths, $functional flops, $spare_flops spare flops apart, [llength $unchained] outside a chain [lrange $unchained 0 3], faults [lrange $chain_faults 0 3]"

# Routing layers
set top [$tech findLayer [dict get $target top_layer]]
set supply [dict get $target supply_layer]
set high {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$port getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $supply} {
                    lappend high "[$port getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
                lappend high "[$port getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                lappend high "[$net getName] strap on [$layer getName]"
                break
            }
        }
    }
}
set settings_ok [expr {$top_routing_layer eq [dict get $target top_layer] && $supply_pin_layer eq $supply}]
result routing_layers [expr {$settings_ok && ![llength [lsort -unique $high]]}] \
    "flow routes to $top_routing_layer with supply pins on $supply_pin_layer (targets [dict get $target top_layer], $supply), [llength [lsort -unique $high]] shapes above [lrange [lsort -unique $high] 0 3]"

# SLVT share
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max([llength $cells], 1)}]
result slvt_share [expr {$share <= $slvt_share_max}] \
    [format "%.1f%% of %d cells (at most %.0f%%)" $share [llength $cells] $slvt_share_max]

if {$failed} {
    puts "FAIL $level $stage: $failed checks failed"
    exit 1
}
puts "PASS $level $stage: all floorplan and scan targets met"
