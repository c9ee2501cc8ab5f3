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

# with_output_to_variable runs its body in another scope, so the report
# goes in as a list, and report_net takes the net's name, not its handle
set out [open $::env(OUT) w]
set leaves 0
foreach net [get_nets clknet_leaf_*] {
    set name [get_full_name $net]
    with_output_to_variable text [list report_net -digits 3 $name]
    if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> total]} {
        error "clock_leaves: no capacitance for $name"
    }
    puts $out "net\t$name\t$total"
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_leaves: no rising arrival at [get_full_name $pin]"
        }
        puts $out "sink\t$name\t[get_full_name $pin]\t$arrival"
    }
    incr leaves
}
close $out
if {!$leaves} {
    error "clock_leaves: no leaf net clknet_leaf_*"
}
puts "clock_leaves: $leaves leaves written to $::env(OUT)"
