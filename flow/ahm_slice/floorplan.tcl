# Slice floorplan: four bank columns across the core, lanes north, readback south

# Bank columns
# Each bank is a pair of macros facing each other across its logic channel. The
# left one is mirrored so that both pin edges, on M4, face the channel.
set macros [instances_of fakeram_256x128]
set banks [dict create]
foreach macro $macros {
    if {![regexp {^(.*)\.u_sram_(low|high)\.} [$macro getName] -> bank half]} {
        error "floorplan: macro [$macro getName] belongs to no bank"
    }
    dict set banks $bank $half $macro
}
if {[dict size $banks] != 4} {
    error "floorplan: [dict size $banks] banks found, 4 expected"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set column_width [expr {2 * $macro_width + $bank_channel}]

# Outline
# The columns set the core width. The height gives 56% utilization to the
# netlist's cells with their scan flops and the macros; taps, repair and the
# clock tree come on top, so the placed design ends a little above the target.
lassign [site_size $site] site_width row_height
set sites [expr {int(ceil(4 * $column_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set cell_area [expr {[netlist_cell_area] + [scan_swap_growth]}]
set used_area [expr {$cell_area + [macro_area $macros]}]
set rows [expr {int(floor($used_area / $utilization / $core_width / $row_height))}]
if {$core_rows ne ""} {
    set rows $core_rows
}
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area [macro_area $macros] $core_width $core_height]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

# Macros
# The columns stand flush with the core's west and east edges, since a row
# piece under 14 um beside a macro gets no tap. The strips above and below the
# macros are cut to whole rows.
set free_rows [expr {$rows - int(ceil($macro_height / $row_height))}]
set macro_y [expr {int($free_rows * (1.0 - $north_share)) * $row_height}]
set column 0
foreach bank [lsort -dictionary [dict keys $banks]] {
    set x [expr {$column * $column_width}]
    place_macro_at [dict get $banks $bank low] $x $macro_y MY
    place_macro_at [dict get $banks $bank high] [expr {$x + $macro_width + $bank_channel}] $macro_y R0
    incr column
}

# Pins
# Lanes, configuration and status on the north edge, with the clock in the
# middle above the macro columns; readback on the south edge. The scan inputs
# sit north and the scan outputs south, as the chains run down the core.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_x1 - $die_x0) / 2}]
spread_pins clk north [expr {$middle - 0.5}] [expr {$middle + 0.5}] $pin_layer_vertical
spread_pins [ports_matching {lane_*}] north 4 [expr {$middle - 3}] $pin_layer_vertical
spread_pins [ports_matching {rst_n cfg_* stat_*}] north [expr {$middle + 3}] [expr {$die_x1 - 48}] $pin_layer_vertical
spread_pins [ports_matching {scan_en scan_in*}] north [expr {$die_x1 - 44}] [expr {$die_x1 - 4}] $pin_layer_vertical
spread_pins [ports_matching {rb_*}] south 4 [expr {$die_x1 - 48}] $pin_layer_vertical
spread_pins [ports_matching {scan_out*}] south [expr {$die_x1 - 44}] [expr {$die_x1 - 4}] $pin_layer_vertical
