# Synthesis of one level with gatesyn, driven by environment variables from tools/tools.mk

# A revision level (ahm_slice_eco) synthesizes its design's own top module
set top $env(DESIGN_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# Libraries
# The first library sets the time unit, so the kit's cells come before the macros.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}

# Cells kept out
# DFFHQx4 has no scan twin, the scan flops are put in after the floorplan, and
# the thin xp cells crowd M1 pin access.
set_dont_use $env(DONT_USE)

# Design
set blackboxes {}
foreach box $env(BLACKBOXES) {
    lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes $env(RTL_FILES)

# Registers
# Every register of the text keeps its own flop, so that the register check
# and the equivalence proof pair them by name, and no flop holds a complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT cells cost more, to stay under the share of SLVT that the kit allows us.
set_layout_estimate -figures [list leak_price $env(SLVT_PRICE) derate 0.05]

foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -effort high -stages $out/stages

# Results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.txt
write_netlist $env(SYNTH_NETLIST)
