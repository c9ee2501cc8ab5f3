# Functional ECO on the base revision's routed database

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/eco_netlist.tcl

set base_build $::env(ECO_BASE_BUILD)
file mkdir $build/reports
read_views
read_db $base_build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
routing_layers
source $flow_dir/functional_eco.tcl

# Cones of the change, listed from the two syntheses
source $build/eco_cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set removed {}
set touched_nets {}

# A level whose own logic is unchanged keeps its layout as it is
if {![llength $eco_gates] && ![llength $eco_flops] && ![llength $eco_sinks]} {
    puts "eco: no change to this level's own logic"
    close [open $build/eco_cells.txt w]
    file copy -force $base_build/scan_chains.txt $build/scan_chains.txt
    report_stage route
    save_stage route
    exit
}

remove_fillers
global_route -start_incremental

proc add_cell {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: a cell named $name is there already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added $inst
    return $inst
}

# A register's name as the database keeps it from synthesis, with its
# brackets escaped, so that they do not read as bus bits
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Net of a reference from the cone list: a new net, a register's or macro's
# output, an input port behind its port buffer, or a tie cell of its own
set tie_count 0
proc eco_net {ref} {
    lassign [split $ref :] kind name pin
    switch $kind {
        new {
            return [new_net $name]
        }
        reg {
            set parts [split $ref :]
            set pin [lindex $parts end]
            set name [join [lrange $parts 1 end-1] :]
            set inst [$::block findInst [database_name $name]]
            if {$inst eq "NULL"} {
                error "eco: register $name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set name [join [lrange [split $ref :] 1 end] :]
            set port [$::block findBTerm $name]
            if {$port eq "NULL"} {
                error "eco: no port $name"
            }
            set net [$port getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
            }
            return $net
        }
        tie {
            set cell [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set inst [add_cell $cell "eco_tie_$::tie_count"]
            set net [new_net "eco_tie_net_$::tie_count"]
            incr ::tie_count
            [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
            return $net
        }
    }
    error "eco: cannot read reference $ref"
}

proc connect_pins {inst connections} {
    foreach {pin ref} $connections {
        set net [eco_net $ref]
        [$inst findITerm $pin] connect $net
        lappend ::touched_nets [$net getName]
    }
}

# Flops, as scan flops, and gates
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master connections
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco: flop $name of $master has no scan twin"
    }
    set inst [add_cell $twin [database_name $name]]
    connect_pins $inst $connections
    lappend new_flops $inst
}
foreach gate $eco_gates {
    lassign $gate name master connections
    set inst [add_cell $master "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    connect_pins $inst $connections
}

# Sinks move to their new cones. The old cone stays until the sweep.
set old_nets {}
proc move_net {from to} {
    foreach iterm [$from getITerms] {
        $iterm disconnect
        $iterm connect $to
    }
    foreach port [$from getBTerms] {
        $port disconnect
        $port connect $to
    }
    odb::dbNet_destroy $from
}

foreach sink $eco_sinks {
    lassign $sink kind name pin ref
    set net [eco_net $ref]
    if {$kind eq "inst"} {
        set iterm [[$block findInst [database_name $name]] findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    } else {
        set port [$block findBTerm $name]
        set old [$port getNet]
        set driver [output_iterm_of_net $old]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set iterm [[$driver getInst] findITerm A]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        } else {
            # The port keeps its net: the new cone's output joins it
            if {$driver ne "NULL"} {
                set dead [$driver getInst]
                $driver disconnect
                foreach iterm [$dead getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend old_nets [[$iterm getNet] getName]
                    }
                }
                lappend removed [$dead getName]
                odb::dbInst_destroy $dead
            }
            set source $net
            set net $old
            set old NULL
            move_net $source $net
        }
    }
    lappend touched_nets [$net getName]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
    }
}

# Dead cones of the base revision go, back to nets that still have loads.
# Registers and macros stay.
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Places of the new cells, each at the mean of the cells and ports it joins
proc connected_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lappend points [inst_center $other_inst]
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        set points [connected_points $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            lassign $point px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] joins nothing placed"
    }
}

if {[llength $new_flops]} {
    set neighbour [nearest_flop [lindex $new_flops 0]]
    set chain [chain_of $neighbour]
    set clock [[$neighbour findITerm CLK] getNet]
    set enable [[$neighbour findITerm SE] getNet]
    set source [[$neighbour findITerm SI] getNet]
    [$neighbour findITerm SI] disconnect
    foreach flop $new_flops {
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $source
        lappend touched_nets [$clock getName] [$enable getName] [$source getName]
        set source [scan_output_net $block $flop]
    }
    [$neighbour findITerm SI] connect $source
    lappend touched_nets [$source getName]
    puts "eco: [llength $new_flops] flops on clock net [$clock getName], before [$neighbour getName] in chain $chain"

    # Chain lengths for the scan shift bench
    set in [open $base_build/scan_chains.txt]
    set out [open $build/scan_chains.txt w]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\d+) (\S+) (\d+) [01] (\S+) (\S+)$} $line -> number clock_name length first last] \
                && $number == $chain} {
            incr length [llength $new_flops]
            if {$first eq [$neighbour getName]} {
                set first [[lindex $new_flops 0] getName]
            }
            set line [format "%d %s %d %d %s %s" $number $clock_name $length [expr {$length % 2}] $first $last]
        }
        puts $out $line
    }
    close $in
    close $out
} else {
    file copy -force $base_build/scan_chains.txt $build/scan_chains.txt
}

# Only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set out [open $build/eco_cells.txt w]
foreach inst $added {
    puts $out "added [$inst getName]"
}
foreach name $removed {
    puts $out "removed $name"
}
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed, listed in $build/eco_cells.txt"
if {[llength $added] > $eco_cell_limit} {
    error "eco: [llength $added] cells added, more than $eco_cell_limit"
}

# Wires of every net that gained or lost a pin
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}
route_touched "eco"

filler_placement [filler_cells]
check_placement -verbose

estimate_parasitics -global_routing
report_stage route
save_stage route
