# Floorplan stage

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/pdn.tcl
source $::env(FLOW_LIB)/scan.tcl

load_netlist $build/synth.v

# Outline, macros and pins are the level's own
source $flow_dir/floorplan.tcl
set unplaced [unplaced_ports]
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

# Taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo_x -halo_width_y $halo_y

build_power_grid

# Scan flops go in before placement, so that placement sees their size
swap_scan_flops

report_stage floorplan
save_stage floorplan
