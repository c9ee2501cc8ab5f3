# Spare cell stage: groups of spare cells, placed and fixed before the clock tree
#
# A late fix that keeps the base layers (every cell and fill cell in its place)
# can only rewire cells that are already there. Each group below is such a
# stock: a few logic gates, two scan flops and a tie cell that holds every
# input of the group low. Groups stand beside the logic where a late fix is
# likeliest (the level's spare_targets: the placed registers whose names match
# a pattern) and on a regular grid over the standard-cell rows (spare_grid:
# columns and rows of tiles over the core, one group at the row site nearest
# each tile's centre, none in a tile without rows). The specification's
# section "Spare cells" gives the mix and its reason.
#
# Each group is laid along one row, clear of the fixed cells (taps, end caps,
# port buffers' neighbours and macros), and fixed there; the legalizer then
# moves the placed cells off it. The gates and the tie cell are kept from
# every repair (dont_touch); the flops are left free, since the clock tree
# builder stops on a dont_touch flop, and nothing repairs a flop whose clock is
# tied. The spare flops are on no clock net and on no scan chain: their clock,
# data, scan-enable and scan inputs are tied low.

source $::env(FLOW_LIB)/common.tcl

load_stage place
routing_layers
source $flow_dir/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The mix of one group: {kind master count}. The tie cell comes last.
set spare_mix {
    {inv   INVx1_ASAP7_75t_R   2}
    {buf   BUFx2_ASAP7_75t_R   1}
    {nand2 NAND2x1_ASAP7_75t_R 2}
    {nor2  NOR2x1_ASAP7_75t_R  2}
    {aoi21 AOI21x1_ASAP7_75t_R 1}
    {oai22 OAI22x1_ASAP7_75t_R 1}
    {xor2  XOR2x2_ASAP7_75t_R  1}
    {sdf   SDFHx1_ASAP7_75t_R  2}
    {tielo TIELOx1_ASAP7_75t_R 1}
}

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name in the views"
    }
    return $master
}

# Width of one group in database units, cells abutted
set group_width 0
foreach entry $spare_mix {
    lassign $entry kind name count
    set group_width [expr {$group_width + $count * [[spare_master $name] getWidth]}]
}

# Fixed cells and macros, as boxes that a group may not overlap
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows as {y x0 x1 site_width orient}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc box_free {x0 y0 x1 y1} {
    foreach box $::fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    foreach box $::taken_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}
set taken_boxes {}

# The free row span for one group nearest to the point (x, y), within the
# window {x0 y0 x1 y1} if one is given; "" if there is none.
proc group_site {x y {window ""}} {
    set best ""
    set best_distance ""
    set height [[spare_master INVx1_ASAP7_75t_R] getHeight]
    foreach row $::rows {
        lassign $row ry rx0 rx1 site orient
        if {$window ne ""} {
            lassign $window wx0 wy0 wx1 wy1
            if {$ry < $wy0 || $ry + $height > $wy1} continue
            set rx0 [expr {max($rx0, $wx0)}]
            set rx1 [expr {min($rx1, $wx1)}]
        }
        # Site-aligned start nearest x, then outwards along the row
        set row_x0 [lindex $row 1]
        set start [expr {$x - $::group_width / 2}]
        set start [expr {$row_x0 + round(double($start - $row_x0) / $site) * $site}]
        set dy [expr {abs($ry + $height / 2 - $y)}]
        if {$best_distance ne "" && $dy >= $best_distance} continue
        for {set step 0} {$step < 400} {incr step} {
            set found 0
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < $rx0 || $candidate + $::group_width > $rx1} continue
                if {[box_free $candidate $ry [expr {$candidate + $::group_width}] [expr {$ry + $height}]]} {
                    set distance [expr {$dy + abs($candidate + $::group_width / 2 - $x)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best [list $candidate $ry $orient]
                        set best_distance $distance
                    }
                    set found 1
                    break
                }
            }
            if {$found} break
        }
    }
    return $best
}

# Lays one group along a row from (x, y), fixes it and ties its inputs low.
# Returns its centre in microns.
proc place_group {group x y orient} {
    set block $::block
    set height [[spare_master INVx1_ASAP7_75t_R] getHeight]
    set tie_net [odb::dbNet_create $block spare_${group}_tie_lo]
    set inputs {}
    set cells {}
    foreach entry $::spare_mix {
        lassign $entry kind name count
        set master [spare_master $name]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master spare_${group}_$kind$i]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                } elseif {$kind eq "tielo"} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }
    }
    foreach iterm $inputs {
        $iterm connect $tie_net
    }
    lappend ::taken_boxes [list [expr {$x - $::group_width}] $y $x [expr {$y + $height}]]
    return $cells
}

# Groups beside the registers that a late fix is likeliest to touch
set groups {}
foreach target $spare_targets {
    lassign $target group pattern
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    # Brackets in a pattern stand for themselves, and names are compared
    # without the escapes that a bus index may carry
    set pattern [string map {[ \\[ ] \\]} $pattern]
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: target $group ($pattern) matches no cell"
    }
    lappend groups [list $group [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] "" $count]
}

# Groups on the grid of tiles over the core
set core [$block getCoreArea]
lassign $spare_grid columns grid_rows
set tile_x [expr {double([$core dx]) / $columns}]
set tile_y [expr {double([$core dy]) / $grid_rows}]
for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $grid_rows} {incr r} {
        set wx0 [expr {round([$core xMin] + $c * $tile_x)}]
        set wy0 [expr {round([$core yMin] + $r * $tile_y)}]
        set wx1 [expr {round([$core xMin] + ($c + 1) * $tile_x)}]
        set wy1 [expr {round([$core yMin] + ($r + 1) * $tile_y)}]
        lappend groups [list grid${c}_$r [expr {($wx0 + $wx1) / 2}] [expr {($wy0 + $wy1) / 2}] \
            [list $wx0 $wy0 $wx1 $wy1] 0]
    }
}

# A grid group stands at the free row site nearest its tile's centre, and no
# further from it than an eighth of the tile's perimeter, or the tile gets no
# group. With a group at each tile's centre no cell of the tile would lie
# further from it than half the tile's perimeter; the allowed offset adds a
# quarter to that, which gives the distance that each level states
# (spare_distance, checked on the final layout by scripts/check_spares.py).
set offset_limit [expr {($tile_x + $tile_y) / 4.0}]
set derived_distance [expr {1.25 * ($tile_x + $tile_y) / 2.0 / $dbu}]
if {$spare_distance < $derived_distance - 0.05} {
    error [format "spares: spare_distance %.1f um is less than the grid's %.1f um" \
        $spare_distance $derived_distance]
}

set placed_groups 0
set spare_cells 0
set out [open $build/reports/spares.groups w]
puts $out "# group x_um y_um cells (target registers), from flow/lib/spares.tcl"
foreach entry $groups {
    lassign $entry group x y window targets
    set site [group_site $x $y $window]
    if {$site eq ""} {
        if {$window eq ""} {
            error "spares: no free row for group $group"
        }
        puts "spares: tile $group holds no free row and gets no group"
        continue
    }
    lassign $site sx sy orient
    set offset [expr {abs($sx + $group_width / 2.0 - $x) + abs($sy - $y)}]
    if {$window ne "" && $offset > $offset_limit} {
        puts [format "spares: tile %s has no free row within %.1f um of its centre and gets no group" \
            $group [expr {$offset_limit / $dbu}]]
        continue
    }
    set cells [place_group $group $sx $sy $orient]
    incr placed_groups
    incr spare_cells [llength $cells]
    puts $out [format "%s %.3f %.3f %d %s" $group [expr {($sx + $group_width / 2.0) / $dbu}] \
        [expr {$sy / double($dbu)}] [llength $cells] [expr {$targets ? "($targets registers)" : ""}]]
}
close $out

# The gates and ties are kept from repair; the flops stay free (see above)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_sdf* $name]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# The placed cells move off the groups
detailed_placement
check_placement -verbose

set std [std_cell_count $block]
puts [format "spares: %d groups, %d spare cells, %.2f%% of %d standard cells, tiles of %.2f x %.2f um, distance %.1f um (stated %.1f um)" \
    $placed_groups $spare_cells [expr {100.0 * $spare_cells / $std}] $std \
    [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}] $derived_distance $spare_distance]

estimate_parasitics -placement
report_stage spares
save_stage spares
