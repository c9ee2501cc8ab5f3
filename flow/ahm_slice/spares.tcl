# Spare cell groups of this level, read by flow/lib/spares.tcl
# One group beside each bank's write enable and one at the update crossbar,
# where a late fix is likeliest, and one on each tile of a 5 x 3 grid that
# holds rows.
set spare_targets {
    {bank0 {g_bank[0].u_bank.write_enable*}}
    {bank1 {g_bank[1].u_bank.write_enable*}}
    {bank2 {g_bank[2].u_bank.write_enable*}}
    {bank3 {g_bank[3].u_bank.write_enable*}}
    {crossbar {u_crossbar.*}}
}
set spare_grid {5 3}
# No standard cell lies further than this (um, Manhattan) from a group: half
# the perimeter of a tile (39.56 x 43.92 um), and a quarter more for a group
# that stands off its tile's centre (flow/lib/spares.tcl). Measured on the
# final layout by scripts/check_spares.py.
set spare_distance 52.2
