# Timing repair of the clipping revision

source flow/ahm_slice/eco.tcl

# The repair gets what the change left of its cell budget
source flow/ahm_slice_eco/functional_eco.tcl
set channel [open $build/eco_cells.txt]
set change_cells [llength [lsearch -all [split [read $channel] \n] {added *}]]
close $channel
set eco_cell_limit [expr {$eco_cell_limit - $change_cells}]
