# Scan insertion by odb

# The kit's scan flop SDFHxN stores D (or SI under SE) and drives only QN, as
# DFFHQNxN does, so a swap keeps the function. A chain inverts at every flop.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_enable_net {block} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        error "scan: the design has no scan_en port"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_en]
        $port connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_enable_net $block]
    set swapped 0
    set kept 0

    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        if {[scan_excluded [$inst getName]]} {
            incr kept
            continue
        }

        # Pins of the old flop, by name
        set nets {}
        foreach iterm [$inst getITerms] {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach pin {CLK D QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins, $kept kept out"
    return $swapped
}

# Flops of the design that take part in scan
proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains are cut from vertical bands of equal flop count, west to east, and
# run down each band in strips of ten cell rows that snake from side to side,
# so each link is short.
proc stitch_scan_chains {chains {row_height_um 2.7}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {int($row_height_um * $dbu)}]

    # Chains never mix clock domains. A level with one domain gives it every
    # chain; a level with several names each domain's chains in scan_domains.
    set domains [dict create]
    foreach flop [scan_flops $block] {
        set clocks [get_property [get_pins "[string map {\\ {}} [$flop getName]]/CLK"] clocks]
        set domain [lsort [lmap clock $clocks { get_name $clock }]]
        lassign [inst_center $flop] x y
        dict lappend domains $domain [list $flop $x $y]
    }
    set all_chains {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend all_chains $chain
    }
    if {[dict size $domains] == 1} {
        set plan [dict create [lindex [dict keys $domains] 0] $all_chains]
    } elseif {[info exists ::scan_domains]} {
        set plan $::scan_domains
    } else {
        error "scan: flops of the clocks [dict keys $domains] would share chains; name each one's chains in scan_domains"
    }
    set used [concat {*}[dict values $plan]]
    if {[llength [lsort -unique $used]] != [llength $used]} {
        error "scan: scan_domains gives one chain to several clocks"
    }

    set report [open $::build/scan_chains.txt w]
    puts $report "# chain clock flops inverting first last"
    set count 0
    dict for {domain owned} $plan {
        if {![dict exists $domains $domain]} {
            error "scan: no flops on the clock $domain of scan_domains"
        }
        set flops [lsort -integer -index 1 [dict get $domains $domain]]
        stitch_domain $block $domain $flops $owned $row_height $report
        incr count [llength $flops]
    }
    close $report
    if {$count != [llength [scan_flops $block]]} {
        error "scan: scan_domains leaves [expr {[llength [scan_flops $block]] - $count}] flops out"
    }
    puts "scan: $count flops stitched into $chains chains"
}

proc stitch_domain {block domain flops owned row_height report} {
    set count [llength $flops]
    set chains [llength $owned]
    if {$count < $chains} {
        error "scan: $count flops of $domain for $chains chains"
    }
    foreach chain $owned index [lsearch -all $owned *] {
        set first [expr {$index * $count / $chains}]
        set last [expr {($index + 1) * $count / $chains - 1}]
        set band [lrange $flops $first $last]

        # Snake from north to south through rows of the band
        set ordered {}
        foreach item $band {
            lassign $item flop x y
            set row [expr {-($y / $row_height)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $flop $row $key]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]

        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$output eq "NULL"} {
            error "scan: no port scan_out\[$chain\]"
        }
        lassign [chain_source $block $chain] source partition
        if {$partition ne ""} {
            set source [lockup_latch $block $chain $source $partition]
        }

        foreach item $ordered {
            set flop [lindex $item 0]
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $source
            set source [scan_output_net $block $flop]
        }

        # The scan output leaves its tie net for the last flop of the chain
        set tie [$output getNet]
        $output disconnect
        $output connect $source
        remove_dead_drivers $tie

        set length [llength $ordered]
        puts $report [format "%d %s %d %d %s %s" $chain $domain $length [expr {$length % 2}] \
            [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
    }
}

# Where this level's flops join chain k: after the partitions that the RTL
# already chains from scan_in[k], or at the port itself. A chain may pass
# from one partition chain to another of the same partition.
proc chain_source {block chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        error "scan: no port scan_in\[$chain\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set partition ""
    for {set step 0} {$step < 32} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
                set partition $inst
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    list $net $partition
}

# A chain that leaves a partition for this level's flops passes a latch that
# is open while the clock is low, so the partition's last flop and this
# level's first one, on different trees, cannot race.
proc lockup_latch {block chain source partition} {
    set clock [[$partition findITerm clk] getNet]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $source
    set output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $output
    place_beside_pin $block $latch $partition $source
    return $output
}

# The latch is fixed beside the partition's scan output, so that the path
# timed in functional operation (partition to latch) stays a few microns long.
# Placement would otherwise pull it towards the chain's first flop.
proc place_beside_pin {block latch partition net} {
    set pin_box ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $partition} {
            set pin_box [$iterm getBBox]
        }
    }
    if {$pin_box eq ""} {
        error "scan: [$partition getName] has no pin on [$net getName]"
    }
    fix_at_nearest_site $block $latch [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}

# Fixes a cell on the free row site nearest a point (database units), clear
# of the fixed cells within 20 um of it.
proc fix_at_nearest_site {block inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    set fixed {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        if {[$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$other getBBox]
        if {abs([$box xMin] - $x) < $reach && abs([$box yMin] - $y) < $reach} {
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] - $y) > $reach} continue
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set last [expr {[$row_box xMax] - $width}]
        set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
        set start [expr {min(max($start, $origin), $last)}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set cx [expr {$start + $step * $site}]
            if {$cx < $origin || $cx > $last} continue
            set cy [$row_box yMin]
            set free 1
            foreach box $fixed {
                lassign $box x0 y0 x1 y1
                if {$cx < $x1 && $x0 < $cx + $width && $cy < $y1 && $y0 < $cy + $height} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set distance [expr {abs($cx + $width / 2 - $x) + abs($cy + $height / 2 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy [$row getOrient]]
            }
            break
        }
    }
    if {$best eq ""} {
        error "no free site within 20 um of ($x, $y) for [$inst getName]"
    }
    lassign $best distance cx cy orient
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
}

# The logic that drove a scan output low in the RTL is left without loads, and
# would keep the port's name on a net of its own: it goes, back to where its
# nets still have other loads.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {[llength $inputs] != 1} {
            return
        }
        set net [lindex $inputs 0]
    }
}

proc scan_output_net {block flop} {
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}
