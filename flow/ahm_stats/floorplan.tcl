# Statistics partition floorplan: metric memories along the north edge,
# readback in from the west, results out to the east

set macros [instances_of fakeram7_64x21]
if {[llength $macros] != 3} {
    error "floorplan: [llength $macros] metric macros found, 3 expected"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

# Outline
# A square core for 56% utilization of the netlist's cells with their scan
# flops and the macros. It must hold the three macros and their gaps with a
# tapped row piece of 14 um west of them.
lassign [site_size $site] site_width row_height
set cell_area [expr {[netlist_cell_area] + [scan_swap_growth]}]
set used_area [expr {$cell_area + [macro_area $macros]}]
set least_width [expr {3 * $macro_width + 2 * $macro_gap + 14 + [lindex $macro_halo 0]}]
set side [expr {max(sqrt($used_area / $utilization), $least_width)}]
set sites [expr {int(ceil($side / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(floor($used_area / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area [macro_area $macros] $core_width $core_height]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

# Macros
# Flush with the north edge, in name order from the east, with their pin
# edges facing west to the logic that writes and reads them. The east one
# stands flush with the east edge, so no short row is left beside it.
set macro_y [expr {$core_height - $macro_height}]
set x [expr {$core_width - $macro_width}]
foreach macro [lreverse $macros] {
    set x [expr {floor($x / $site_width) * $site_width}]
    place_macro_at $macro $x $macro_y R0
    set x [expr {$x - $macro_width - $macro_gap}]
}
set macros_west [expr {$x + $macro_gap + $macro_width}]

# Pins
# Readback buses on the west edge, slice 0 lowest, with the request and the
# scan inputs below them where the top's south strip arrives. Results and
# alarms leave on the east edge below the east macro, whose M4 obstruction
# would otherwise stand right behind their pins. Clock, reset, configuration and status sit on
# the north edge west of the macros, facing the top's logic above.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set height [expr {$die_y1 - $die_y0}]
spread_pins [ports_matching {scan_en scan_in*}] west 2 8 $pin_layer_horizontal
spread_pins [ports_matching {rb_req*}] west 8 10 $pin_layer_horizontal
set bus_share [expr {0.22 * ($height - 12)}]
set bus_from 10
foreach bus {rb0 rb1 rb2 rb3} {
    spread_pins [ports_matching ${bus}_*] west $bus_from [expr {$bus_from + $bus_share}] $pin_layer_horizontal
    set bus_from [expr {$bus_from + $bus_share}]
}
spread_pins [ports_matching {res_* alarm*}] east 10 [expr {$height - $macro_height - 4}] $pin_layer_horizontal
spread_pins [ports_matching {scan_out*}] east 2 8 $pin_layer_horizontal
spread_pins clk north [expr {$macros_west / 2 - 0.5}] [expr {$macros_west / 2 + 0.5}] $pin_layer_vertical
spread_pins [ports_matching {rst_n cfg_*}] north 2 [expr {$macros_west / 2 - 2}] $pin_layer_vertical
spread_pins [ports_matching {stat_*}] north [expr {$macros_west / 2 + 2}] [expr {$macros_west - 2}] \
    $pin_layer_vertical
