# Top floorplan: the four slices in a row west to east, the statistics
# partition east of them, transport strips north and south of the row

set slices [instances_of ahm_slice]
set stats [instances_of ahm_stats]
if {[llength $slices] != 4 || [llength $stats] != 1} {
    error "floorplan: [llength $slices] slices and [llength $stats] statistics partitions found, 4 and 1 expected"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set stats_master [[lindex $stats 0] getMaster]
set stats_width [microns [$stats_master getWidth]]
set stats_height [microns [$stats_master getHeight]]

# Outline
# Bands, strips and channels are cut to whole sites and rows, so that the
# partitions stand on the row grid of the top.
lassign [site_size $site] site_width row_height
set west_band [expr {ceil($west_band / $site_width) * $site_width}]
set east_band [expr {ceil($east_band / $site_width) * $site_width}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set south_strip [expr {ceil($south_strip / $row_height) * $row_height}]
set north_strip [expr {ceil($north_strip / $row_height) * $row_height}]
set core_width [expr {$west_band + 4 * ($slice_width + $channel) + $stats_width + $east_band}]
set core_height [expr {$south_strip + max($slice_height, $stats_height) + $north_strip}]
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($core_height / $row_height))}]
puts [format "floorplan: slices %.3f x %.3f um, statistics %.3f x %.3f um, core %.3f x %.3f um" \
    $slice_width $slice_height $stats_width $stats_height $core_width $core_height]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

# Partitions
# Bottom edges in line on the south strip, 10 um channels between them.
set partitions [concat $slices $stats]
set x $west_band
foreach partition $partitions {
    place_macro_at $partition $x $south_strip R0
    set x [expr {$x + [microns [[$partition getMaster] getWidth]] + $channel}]
}

# Channels
# The channels carry wires between the strips and the partitions' edges, so
# the placer keeps cells out of them. The blockages are soft because the taps
# at the ends of the channel rows must stay. Beside the statistics partition
# the channel ends at its north edge, where the top's area above it begins.
set block [ord::get_db_block]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] \
        [expr {min([$west_box yMax], [$east_box yMax])}]]
    $blockage setSoft
}

# Lane port region
# The lane port registers are clocked through one gate, which the tree clocks
# ahead of them by the depth of their own subtree, and its enable comes from
# lane_tvalid within the port budget. Spread over 250 um of the north strip,
# they gave a subtree of 300 ps and the enable missed by 114 ps, so the lane
# port is held to the west band and the west end of the north strip.
set lane_port {}
foreach inst [$block getInsts] {
    if {[string match "u_lane_port.*" [$inst getName]]} {
        lappend lane_port $inst
    }
}
if {![llength $lane_port]} {
    error "floorplan: no cells of u_lane_port found"
}
set core [$block getCoreArea]
set slice0_box [[lindex $slices 0] getBBox]
set region [odb::dbRegion_create $block lane_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$slice0_box xMin] [$core yMax]
odb::dbBox_create $region [$core xMin] [$slice0_box yMax] \
    [expr {[$core xMin] + int($lane_port_reach * [$block getDbUnitsPerMicron])}] [$core yMax]
set group [odb::dbGroup_create $region lane_port]
foreach inst $lane_port {
    $group addInst $inst
}
puts "floorplan: [llength $lane_port] cells of u_lane_port held to the west end"

# Pins
# Lanes and the reference enter on the west edge beside the crossbar, with
# the clock in the middle and the scan inputs at the south end. Results and
# alarms leave on the east edge. The scan outputs wait at its south end until
# stitching moves each beside the end of its chain. The ring
# enters at the west end of the north edge, where node 0 sits, and leaves at
# the east end after node 5.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set height [expr {$die_y1 - $die_y0}]
set width [expr {$die_x1 - $die_x0}]
set middle [expr {$height / 2}]
set lane_ports [lsearch -all -inline -not -regexp [ports_matching {lane_* ref_*}] {^lane_tready$|^lane_tvalid$}]
set half [expr {[llength $lane_ports] / 2}]
spread_pins [ports_matching {scan_en scan_in*}] west 2 10 $pin_layer_horizontal
spread_pins [lrange $lane_ports 0 [expr {$half - 1}]] west 12 [expr {$middle - 2}] $pin_layer_horizontal
spread_pins clk west [expr {$middle - 0.5}] [expr {$middle + 0.5}] $pin_layer_horizontal
spread_pins [lrange $lane_ports $half end] west [expr {$middle + 2}] [expr {$height - 5}] $pin_layer_horizontal
spread_pins [ports_matching {scan_out*}] east 2 10 $pin_layer_horizontal
spread_pins [lsearch -all -inline -not [ports_matching {res_* alarm*}] res_tvalid] east 12 \
    [expr {$height - 5}] $pin_layer_horizontal
spread_pins [ports_matching {ring_clk ring_rst_n ring_in*}] north 4 24 $pin_layer_vertical
spread_pins [ports_matching {ring_out*}] north [expr {$width - 24}] [expr {$width - 4}] $pin_layer_vertical

# Through the core's reset synchronizer, rst_n must reach the registers
# behind lane_tready and res_tvalid within one clk period, and the
# synchronizer's release must reach them within one too. The two ports stand
# at opposite ends of the die, so rst_n enters in the middle of the north edge
# and both handshake outputs leave at the north ends of their edges, about
# half the die from it.
spread_pins rst_n north [expr {$width / 2 - 0.5}] [expr {$width / 2 + 0.5}] $pin_layer_vertical
spread_pins lane_tready west [expr {$height - 4}] [expr {$height - 3}] $pin_layer_horizontal

# lane_tvalid and the ready register behind lane_tready together enable the
# clock gate of the lane port registers, so the two pins stand side by side.
spread_pins lane_tvalid west [expr {$height - 7}] [expr {$height - 6}] $pin_layer_horizontal
spread_pins res_tvalid east [expr {$height - 4}] [expr {$height - 3}] $pin_layer_horizontal
