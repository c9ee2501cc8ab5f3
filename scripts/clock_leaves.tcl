# Clock leaves of a final layout: each leaf net's capacitance and the slow
# corner's latest clock arrival at each of its sinks, on sign-off's
# parasitics. Written as TSV for scripts/clock_leaves.py, which compares two
# layouts.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS)] {
    read_liberty $lib
}
read_def $::env(BUILD)/final.def
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
foreach net [get_nets clknet_leaf_*] {
    set name [get_full_name $net]
    with_output_to_variable text {
        report_net -digits 3 $net
    }
    if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> total]} {
        error "clock_leaves: no capacitance for $name"
    }
    puts $out "net\t$name\t$total"
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        with_output_to_variable text {
            report_arrival $pin
        }
        if {![regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> arrival]} {
            error "clock_leaves: no rising arrival at [get_full_name $pin]"
        }
        puts $out "sink\t$name\t[get_full_name $pin]\t$arrival"
    }
}
close $out
