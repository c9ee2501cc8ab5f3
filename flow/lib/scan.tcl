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

    set flops {}
    foreach flop [scan_flops $block] {
        lassign [inst_center $flop] x y
        lappend flops [list $flop $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    if {$count < $chains} {
        error "scan: $count flops for $chains chains"
    }

    set report [open $::build/scan_chains.txt w]
    puts $report "# chain flops inverting first last"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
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

        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
            error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
        }
        set source [$input getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $source
        }

        foreach item $ordered {
            set flop [lindex $item 0]
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $source
            set source [scan_output_net $block $flop]
        }

        # The scan output leaves its tie net for the last flop of the chain
        $output disconnect
        $output connect $source

        set length [llength $ordered]
        puts $report [format "%d %d %d %s %s" $chain $length [expr {$length % 2}] \
            [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
    }
    close $report
    puts "scan: $count flops stitched into $chains chains"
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
