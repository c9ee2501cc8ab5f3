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
