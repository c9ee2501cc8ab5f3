# Views of a partition for the top

set level $::env(LEVEL)
set build $::env(BUILD)
set stage $::env(STAGE)
set corner $::env(CORNER)
source $::env(FLOW)/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output, which hides hold misses at the top.
set name [string toupper $corner]
foreach lib [concat $::env(LIBS_$name) $::env(MACRO_LIBS_$name)] {
    read_liberty $lib
}
read_def $build/$stage.def

# The driving cells of the constraints name the slow library and would be
# counted into every arc of the view, so they are left out.
set out $build/abstract
file mkdir $out
set source [open $::env(SDC_FUNC)]
set kept [open $out/$level.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $kept $line
    }
}
close $source
close $kept

if {$stage in {cts route final}} {
    set ::clock_tree_built 1
}
read_sdc $out/$level.views.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# A routed stage is extracted with the kit's rules and via resistances, as
# sign-off does, so that the clock latency and the arcs of the view are those
# of the routed wires.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage in {route final}} {
    set tech [ord::get_db_tech]
    foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [$tech findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/$level.spef
    read_spef $out/$level.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
