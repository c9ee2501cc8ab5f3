# Timing of the final layout in one mode at one corner, as sign-off times it

set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
source $::env(FLOW)/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# One corner a session, because with several loaded the port delays count
# from a register picked over all of them, which sign-off never does.
set name [string toupper $corner]
foreach lib [concat $::env(LIBS_$name) $::env(MACRO_LIBS_$name)] {
    read_liberty $lib
}
read_def $build/final.def

# The router's own extraction reads the top's worst setup path 12 ps better
# than sign-off on the same layout, so the wires are extracted here by
# OpenROAD, with the kit's rules and via resistances, once for every session.
set out $build/reports/timing
file mkdir $out
set spef $out/final.spef
if {![file exists $spef]} {
    set tech [ord::get_db_tech]
    foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [$tech findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef.part
    file rename $spef.part $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc [string map [list .func.sdc .$mode.sdc] $::env(SDC_FUNC)]
set_propagated_clock [all_clocks]

# Reports and figures
set prefix $out/${mode}_$name
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 4 > $prefix.hold.rpt
set figures [open $prefix.figures w]
puts $figures "setup_ps [format %.1f [worst_slack -max]]"
puts $figures "hold_ps [format %.1f [worst_slack -min]]"
puts $figures "slew_violations [sta::max_slew_violation_count]"
close $figures

# Paths through the spare cells that a metal-only change took
if {[file exists $build/eco_cells.txt]} {
    set pins {}
    set channel [open $build/eco_cells.txt]
    foreach line [split [read $channel] \n] {
        set fields [split $line " "]
        if {[lindex $fields 0] ne "taken"} continue
        set name [lindex $fields 2]
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
            lappend pins $pin
        }
    }
    close $channel
    if {[llength $pins]} {
        set report [open $prefix.spares.rpt w]
        puts $report "Paths through the [llength $pins] outputs of spare cells taken by the change"
        close $report
        report_checks -path_delay max -through $pins -group_path_count 3 -format full_clock_expanded \
            -digits 4 >> $prefix.spares.rpt
        report_checks -path_delay min -through $pins -group_path_count 3 -format full_clock_expanded \
            -digits 4 >> $prefix.spares.rpt
    }
}
