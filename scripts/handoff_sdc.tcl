# Constraints of one level, mode and corner with the port budgets resolved on the final layout

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
suppress_message STA 1212

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)

# The budgets count from the register nearest the mean clock arrival, which
# sign-off's at_mean_arrival picks from the built tree of this corner alone
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out.body

# Header, and a check that nothing still needs sign-off's procedures
set channel [open $out.body]
set body [read $channel]
close $channel
file delete $out.body
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $body]} {
    error "handoff_sdc: $out still calls sign-off's procedures"
}
set budgets [regexp -all -line {^set_(input|output)_delay [0-9.]+ } $body]
if {$budgets == 0} {
    error "handoff_sdc: $out has no port budget"
}
set channel [open $out w]
puts $channel "# $level, $mode mode at [string toupper $corner], from [file tail $::env(SDC)] on the final layout (ps, fF)"
puts $channel "# Port budgets count from the clock arrival at the reference pin, resolved for this corner."
puts -nonewline $channel $body
close $channel
puts "handoff_sdc: $out, $budgets port budgets"
