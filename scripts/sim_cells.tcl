# Run-time copies of the kit's cell models for gate-level simulation

set source_dir $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set out_dir [lindex $argv 0]
file mkdir $out_dir

set sources [lsort [glob $source_dir/asap7sc7p5t_*_RVT_TT_*.v]]
lappend sources $source_dir/empty.v
if {[llength $sources] != 6} {
    error "sim_cells: expected five model files and empty.v in $source_dir, found [llength $sources]"
}

# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so their copies differ from RVT in the name suffix alone.
# Flops and latches get 20 ps from clock to output. The clock tree has no
# delay in this simulation, and without it a flop on a deeper branch of the
# tree would take its neighbour's new value on the same edge.
set cells 0
foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    regsub -all {buf \((QN?), int_fwire_(IQN?)\);} $text {buf #0.02 (\1, int_fwire_\2);} text
    foreach vt {R L SL} {
        set name [file tail $source]
        if {[string match *_RVT_* $name]} {
            set name [string map [list _RVT_ _${vt}VT_] $name]
        } else {
            set name [file rootname $name]_$vt.v
        }
        set copy [open $out_dir/$name w]
        puts -nonewline $copy [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $text]
        close $copy
        incr cells [regexp -all -line {^module } $text]
    }
}
# The kit's SRAM models OR the write data into the stored word, so a word
# first written from its unknown start stays unknown in four states. The
# copies store the write data as the macro does.
foreach sram {fakeram_256x128 fakeram7_64x21} {
    set channel [open $env(FLOW_HOME)/platforms/asap7/verilog/$sram.v]
    set text [read $channel]
    close $channel
    if {![regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $text {mem[addr_in] <= wd_in;} text]} {
        error "sim_cells: the write of $sram.v has changed"
    }
    set copy [open $out_dir/$sram.v w]
    puts -nonewline $copy $text
    close $copy
}

puts "sim_cells: $cells cell models and 2 SRAM models in $out_dir"
