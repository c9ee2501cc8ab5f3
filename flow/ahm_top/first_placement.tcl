# Top steps on the first placement, once the scan chains are stitched

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Scan outputs
# The functional mode times each scan output from the last flop of its chain,
# and the chains end wherever their band of flops ends, up to 900 um from the
# east edge. Each scan output therefore moves to the north or south edge,
# whichever is nearer, straight above or below the flop that drives it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "first placement: $port has no driver after stitching"
    }
    lassign [inst_center $driver] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set edge_y [expr {$y - $die_y0 < $die_y1 - $y ? $die_y0 : $die_y1}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $edge_y] -force_to_die_boundary
    puts [format "first placement: %s at x %.2f on the %s edge, beside %s" $port $x \
        [expr {$edge_y == $die_y0 ? "south" : "north"}] [$driver getName]]
}

# Capture gate enable
# The scan swap rebuilds the lane port's flops outside their region, and the
# ready register and the enable's other loads (beat_valid, the epoch count)
# settle at x 310 to 400 um. They pull the AND gate of lane_tvalid and ready
# east, so lane_tvalid runs out to it and back to the gate. The cells between
# the port and the gate's enable pin are put on the line from the port to the
# gate and held in the region, because lane_tvalid has only what its port
# budget leaves, where the ready signal has the whole cycle.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set gate [$block findInst u_lane_port.u_capture_gate.u_icg]
set valid_port [$block findBTerm lane_tvalid]
set group [$block findGroup lane_port]
if {$gate eq "NULL" || $valid_port eq "NULL" || $group eq "NULL"} {
    error "first placement: no lane capture gate, port lane_tvalid or lane port region"
}
set valid_net [$valid_port getNet]
set valid_fanout [dict create]
foreach cell [get_fanout -from [get_ports lane_tvalid] -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
        dict set valid_fanout [$inst getName] 1
    }
}

# Back from the enable pin to the port, through the port's fanout
set enable_cells {}
set net [[$gate findITerm ENA] getNet]
while {[$net getId] != [$valid_net getId]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![dict exists $valid_fanout [$driver getName]]} {
        error "first placement: the capture gate's enable [$net getName] does not come from lane_tvalid"
    }
    set enable_cells [linsert $enable_cells 0 $driver]
    set net ""
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL"} continue
        set source [net_driver $input]
        if {[$input getId] == [$valid_net getId] ||
                ($source ne "" && [dict exists $valid_fanout [$source getName]])} {
            set net $input
            break
        }
    }
    if {$net eq ""} {
        error "first placement: lost the path from lane_tvalid at [$driver getName]"
    }
}

# Evenly along the line, for the legalizer to finish
set port_box [$valid_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [inst_center $gate] gate_x gate_y
set count [llength $enable_cells]
set index 0
foreach inst $enable_cells {
    incr index
    set fraction [expr {$index / double($count + 1)}]
    set x [expr {int($port_x + $fraction * ($gate_x - $port_x))}]
    set y [expr {int($port_y + $fraction * ($gate_y - $port_y))}]
    lassign [inst_center $inst] old_x old_y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
    }
    puts [format "first placement: enable cell %s moved from x %.2f to x %.2f, y %.2f" [$inst getName] \
        [expr {$old_x / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
