# Spare cell groups of this level, read by flow/lib/spares.tcl
# One group at the median engine and one at the alarm logic, where a late fix
# is likeliest, and one on each tile of a 4 x 4 grid that holds rows.
set spare_targets {
    {median {u_median.*}}
    {alarm {u_stream.alarm*}}
}
set spare_grid {4 4}
# No standard cell lies further than this (um, Manhattan) from a group: half
# the perimeter of a tile (19.32 x 19.24 um), and a quarter more for a group
# that stands off its tile's centre (flow/lib/spares.tcl). Measured on the
# final layout by scripts/check_spares.py.
set spare_distance 24.1
