# Spare cell groups of this level, read by flow/lib/spares.tcl
# One group at each of the six ring nodes and one at the lane port, where a
# late fix is likeliest, and one on each tile of a 4 x 2 grid, at the free row
# site nearest its centre: the rows of the top lie in the strips, the bands and
# the channels around the partitions.
set spare_targets {
    {ring0 {u_ring.g_node[0].u_node.*}}
    {ring1 {u_ring.g_node[1].u_node.*}}
    {ring2 {u_ring.g_node[2].u_node.*}}
    {ring3 {u_ring.g_node[3].u_node.*}}
    {ring4 {u_ring.g_node[4].u_node.*}}
    {ring5 {u_ring.g_node[5].u_node.*}}
    {lane_port {u_lane_port.*}}
}
set spare_grid {4 2}
# No standard cell lies further than this (um, Manhattan) from a group: half
# the perimeter of a tile (237.83 x 84.65 um), and a quarter more for a group
# that stands off its tile's centre (flow/lib/spares.tcl). Measured on the
# final layout by scripts/check_spares.py.
set spare_distance 201.6
