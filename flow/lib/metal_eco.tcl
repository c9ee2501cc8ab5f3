# Metal-only ECO: the change is wired from the base revision's spare cells
#
# Every cell, tap and fill cell of the base's routed database stays where it
# is. The level's change file (flow/LEVEL/metal_eco.tcl) lists the logic as
# gates of the spare mix, the registers that spare flops become and the pins
# that move to the new logic. This script picks a spare cell for each gate,
# joins the spare flops to a clock leaf and a scan chain beside them, and
# routes only the nets whose pins changed.

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/eco_netlist.tcl

set base_build $::env(ECO_BASE_BUILD)
file mkdir $build/reports
read_views
read_db $base_build/final.odb
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SDC_RESTATED)]} {
    read_sdc $::env(SDC_RESTATED)
}
set_propagated_clock [all_clocks]
routing_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set new_flops {}
set touched_nets {}
set taken {}

global_route -start_incremental

# Spare stock
# A spare is free while every input is on its group's tie net and its
# output is open. Kinds follow the cell, groups the instance name.
set spare_kinds {
    INVx1_ASAP7_75t_R inv BUFx2_ASAP7_75t_R buf NAND2x1_ASAP7_75t_R nand2
    NOR2x1_ASAP7_75t_R nor2 AOI21x1_ASAP7_75t_R aoi21 OAI22x1_ASAP7_75t_R oai22
    XOR2x2_ASAP7_75t_R xor2 SDFHx1_ASAP7_75t_R sdf
}
set stock {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match spare_* $name] || ![dict exists $spare_kinds $master]} continue
    set group [regsub {^spare_(.+)_[a-z0-9]+$} $name {\1}]
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set free 0
            }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_tie_lo"} {
            set free 0
        }
    }
    if {$free} {
        lappend stock [list [dict get $spare_kinds $master] $group $inst]
    }
}
set stock_names {}
foreach entry $stock {
    lassign $entry kind group inst
    lappend stock_names [list $kind $group [$inst getName]]
}
puts "metal eco: [llength $stock] free spare cells"

proc distance {inst point} {
    lassign [inst_center $inst] x y
    lassign $point px py
    expr {abs($x - $px) + abs($y - $py)}
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [inst_center $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# A spare leaves the stock and its group's tie net
proc take_spare {name function} {
    set index [lsearch -index 2 -exact $::stock_names $name]
    if {$index < 0} {
        error "metal eco: spare $name is not free"
    }
    lassign [lindex $::stock $index] kind group inst
    set ::stock [lreplace $::stock $index $index]
    set ::stock_names [lreplace $::stock_names $index $index]
    # Spares and their tie nets are kept from repair, so the hold is lifted
    # for the edit; the tie net keeps it for the spares that stay.
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            lappend ::touched_nets [$net getName]
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $kept
        }
    }
    lappend ::taken [list $group [$inst getName] [[$inst getMaster] getName] $function]
    return $inst
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

# Arrivals at base pins count from the mean clock arrival at the registers,
# as the port budgets do
proc base_arrival {iterm} {
    if {![info exists ::clock_mean]} {
        estimate_parasitics -placement
        set ::clock_mean [mean_clock_arrival $::eco_clock_port ss]
    }
    expr {[pin_arrival $iterm] - $::clock_mean}
}

proc pin_arrival {iterm} {
    set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "metal eco: no timing pin for $name"
    }
    set latest {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival]} {
            lappend latest $arrival
        }
    }
    if {![llength $latest]} {
        error "metal eco: no arrival at $name"
    }
    tcl::mathfunc::max {*}$latest
}

# The change
source $flow_dir/metal_eco.tcl
if {![info exists metal_choices]} {
    set metal_choices [dict create]
}

# Choice of spares
# Every gate and register gets a spare of its kind. scripts/spare_assign.py
# picks them so that the latest estimated arrival at the registers is
# smallest, from the places of the spares and of the cells the change joins.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc um_point {inst} {
    lassign [inst_center $inst] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# A pass of the choice writes the problem, runs it and returns each gate's
# or register's spare and each chosen signal's base net. A new load joins a
# base net beside one of its pins, so every load pin is a choice.
proc assign_spares {pass gates signals choices fixed} {
    global build stock metal_registers metal_arrivals metal_moves dbu block
    set problem [open $build/spares_$pass.txt w]
    foreach entry $stock {
        lassign $entry kind group inst
        puts $problem "spare [$inst getName] $kind $group [join [um_point $inst]]"
    }
    foreach register $metal_registers {
        lassign $register name data output groups
        puts $problem "register $name $data $output [expr {[llength $groups] ? [join $groups ,] : "-"}]"
    }
    foreach gate $gates {
        lassign $gate output kind pins groups
        set inputs {}
        foreach {pin signal} $pins {
            lappend inputs $signal
        }
        puts $problem "gate $output $kind [expr {[llength $groups] ? [join $groups ,] : "-"}] [join $inputs]"
    }
    dict for {signal net} $signals {
        set driver [output_iterm_of_net $net]
        if {$driver ne "NULL"} {
            set point [pin_point $driver]
        } else {
            set port [lindex [$net getBTerms] 0]
            set box [$port getBBox]
            set point [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
        set kind nand2
        if {$driver ne "NULL"} {
            set master [[[$driver getInst] getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                set kind sdf
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set kind buf
            } elseif {[string match INV* $master]} {
                set kind inv
            }
        }
        puts $problem "source $signal [join $point] [dict get $metal_arrivals $signal] $kind"
    }
    dict for {signal nets} $choices {
        foreach net $nets {
            set index 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set arrival [base_arrival $iterm]
                puts $problem [format "choice %s %s@%d %s %.1f" $signal [$net getName] $index \
                    [join [pin_point $iterm]] $arrival]
                incr index
            }
        }
    }
    dict for {name spare} $fixed {
        puts $problem "fix $name $spare"
    }
    foreach move $metal_moves {
        lassign $move signal inst pin
        puts $problem "sink $signal [join [pin_point [$inst findITerm $pin]]]"
    }
    close $problem

    puts [exec python3 scripts/spare_assign.py $build/spares_$pass.txt $build/spares_${pass}_assigned.txt]
    set assigned [dict create]
    set picked [dict create]
    set channel [open $build/spares_${pass}_assigned.txt]
    foreach line [split [read $channel] \n] {
        set fields [split $line " "]
        if {[lindex $fields 0] eq "assign"} {
            dict set assigned [lindex $fields 1] [lindex $fields 2]
        } elseif {[lindex $fields 0] eq "pick"} {
            dict set picked [lindex $fields 1] [$block findNet [regsub {@\d+$} [lindex $fields 2] {}]]
            puts "metal eco: [lindex $fields 1] from [lindex $fields 2]"
        }
    }
    close $channel
    list $assigned $picked
}

# A level may pick in two passes. The first stands in its own gates for
# some of the change, and every other pick of it is kept in the second.
set fixed [dict create]
if {[info exists metal_first_gates]} {
    lassign [assign_spares first $metal_first_gates $metal_first_signals {} {}] first
    dict for {name spare} $first {
        set before [lsearch -exact -index 0 $metal_first_gates $name]
        set after [lsearch -exact -index 0 $metal_gates $name]
        if {$before < 0 || ($after >= 0 && [lindex $metal_first_gates $before] eq [lindex $metal_gates $after])} {
            dict set fixed $name $spare
        }
    }
}
lassign [assign_spares final $metal_gates $signals $metal_choices $fixed] assigned picked
set signals [dict merge $signals $picked]

# Registers
# The spare flops take the synthesized registers' names, so that the proof
# pairs them.
set flop_of_signal [dict create]
foreach register $metal_registers {
    lassign $register name data output
    set flop [take_spare [dict get $assigned $name] $name]
    $flop rename $name
    lappend new_flops $flop
    set net [new_net "metal_${output}"]
    join_pin $flop QN $net
    dict set signals $output $net
    dict set flop_of_signal $data $flop
}

# Gates
set gate_count 0
foreach gate $metal_gates {
    lassign $gate output kind pins groups
    set inst [take_spare [dict get $assigned $output] $output]
    foreach {pin signal} $pins {
        join_pin $inst $pin [dict get $signals $signal]
    }
    set net [new_net "metal_${output}"]
    join_pin $inst [[[output_iterm $inst] getMTerm] getName] $net
    dict set signals $output $net
    incr gate_count
}

# Register inputs, and the pins that the change moves to its new logic
dict for {signal flop} $flop_of_signal {
    join_pin $flop D [dict get $signals $signal]
}
foreach move $metal_moves {
    lassign $move signal inst pin
    join_pin $inst $pin [dict get $signals $signal]
}

# Clock leaves and scan chains
# Each new flop goes on the leaf of the nearest flop that the clock reaches
# through buffers alone, and into that flop's chain just ahead of it. Flops
# that share a neighbour follow one another.
set ahead [dict create]
foreach flop $new_flops {
    dict lappend ahead [nearest_flop $flop] $flop
}
set chain_growth [dict create]
set chain_first [dict create]
dict for {neighbour flops} $ahead {
    set chain [chain_of $neighbour]
    set clock [[$neighbour findITerm CLK] getNet]
    set enable [[$neighbour findITerm SE] getNet]
    set source [[$neighbour findITerm SI] getNet]
    foreach flop $flops {
        join_pin $flop CLK $clock
        join_pin $flop SE $enable
        join_pin $flop SI $source
        set source [[$flop findITerm QN] getNet]
        puts "metal eco: [$flop getName] on [$clock getName], chain $chain ahead of [$neighbour getName]"
    }
    join_pin $neighbour SI $source
    dict incr chain_growth $chain [llength $flops]
    dict set chain_first [$neighbour getName] [[lindex $flops 0] getName]
}

# Chain lengths for the scan shift bench
set in [open $base_build/scan_chains.txt]
set out [open $build/scan_chains.txt w]
while {[gets $in line] >= 0} {
    if {[regexp {^(\d+) (\S+) (\d+) [01] (\S+) (\S+)$} $line -> number clock_name length first last] \
            && [dict exists $chain_growth $number]} {
        incr length [dict get $chain_growth $number]
        if {[dict exists $chain_first $first]} {
            set first [dict get $chain_first $first]
        }
        set line [format "%d %s %d %d %s %s" $number $clock_name $length [expr {$length % 2}] $first $last]
    }
    puts $out $line
}
close $in
close $out

# Spares taken, for the ECO notes
set out [open $build/eco_cells.txt w]
foreach entry $taken {
    puts $out "taken [join $entry { }]"
}
close $out
puts "metal eco: [llength $taken] spare cells taken ([llength $new_flops] flops, $gate_count gates), listed in $build/eco_cells.txt"
if {[llength $taken] > $eco_cell_limit} {
    error "metal eco: [llength $taken] spare cells taken, more than $eco_cell_limit"
}

# Routing of the changed nets alone
# Only nets that gained or lost a pin lose their wires; the router keeps
# every other wire where it can.
route_touched "metal eco"
check_placement -verbose

estimate_parasitics -global_routing
report_stage route
save_stage route
