# Netlist queries and edits shared by the functional ECOs

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A clock net that reaches the clock port through buffers alone, with no
# clock gate on the way
proc ungated_clock {net} {
    for {set step 0} {$step < 100} {incr step} {
        foreach port [$net getBTerms] {
            if {[$port getName] eq $::eco_clock_port} {
                return 1
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# New flops take the clock leaf, scan enable and chain of the nearest flop
# on the ungated clock, since the new registers of the change have no gate
proc nearest_flop {inst} {
    lassign [inst_center $inst] x y
    set best NULL
    set best_distance 0
    set checked [dict create]
    foreach flop [scan_flops $::block] {
        if {$flop in $::new_flops} continue
        set clock [[$flop findITerm CLK] getNet]
        set clock_name [$clock getName]
        if {![dict exists $checked $clock_name]} {
            dict set checked $clock_name [ungated_clock $clock]
        }
        if {![dict get $checked $clock_name]} continue
        lassign [inst_center $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

# Chain of a flop: from its scan output through buffers, inverter pairs,
# delay cells and lockup latches to the next flop's scan input, until a
# scan_out port. A scan output also feeds logic, and may pass functional
# buffers, so the nearest scan input wins.
proc scan_successor {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach port [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
                    return [list port $chain]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {($pin eq "A" && [regexp {^(BUF|HB|INV)} $master]) || ($pin eq "D" && [string match DLL* $master])} {
                    set output [[output_iterm $inst] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

proc chain_of {flop} {
    for {set step 0} {$step < 100000} {incr step} {
        set found [scan_successor [[$flop findITerm QN] getNet]]
        if {![llength $found]} {
            error "eco: the chain through [$flop getName] ends there"
        }
        lassign $found kind what
        if {$kind eq "port"} {
            return $what
        }
        set flop $what
    }
    error "eco: the chain does not end"
}

# Routing of the touched nets alone: their wires go, the global router
# routes them again in its incremental session, and the detailed router
# finishes them
proc route_touched {who} {
    set rerouted 0
    foreach name [lsort -unique $::touched_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "$who: $rerouted nets routed again"
    global_route -end_incremental

    set report $::build/reports/route.drc.rpt
    detailed_route -output_drc $report -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::top_routing_layer
    if {[file size $report] > 0} {
        error "$who: the router left violations, see $report"
    }
}
