# Causes of the partition pins past their port budget, from the top's layout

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

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]

# Pins to explain
# One line per bus: instance, pin, direction, outside delay (ps) and the
# partition's late mean clock arrival (ps), as the boundary table gives them.
set pins {}
set channel [open $::env(BOUNDARY_PINS)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend pins [split $line \t]
}
close $channel
if {![llength $pins]} {
    error "boundary_causes: no pins in $::env(BOUNDARY_PINS)"
}
set late_means {}
foreach entry $pins {
    dict set late_means [lindex $entry 0] [lindex $entry 4]
}

# Partition outlines
set outlines {}
set north_strip 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set outlines [$inst getName] [list [expr {[$box xMin] / double($micron)}] \
            [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] \
            [expr {[$box yMax] / double($micron)}]]
        set north_strip [expr {max($north_strip, [$box yMax] / double($micron))}]
    }
}

# Part of the top that holds a point: a strip, a band or a channel, and the
# partition beside it
proc place_of {x y} {
    global outlines north_strip
    set column ""
    set left ""
    set right ""
    dict for {name box} $outlines {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1} {
            set column $name
            set bottom $y0
            set top $y1
        } elseif {$x1 < $x && ($left eq "" || $x1 > [lindex [dict get $outlines $left] 2])} {
            set left $name
        } elseif {$x0 > $x && ($right eq "" || $x0 < [lindex [dict get $outlines $right] 0])} {
            set right $name
        }
    }
    if {$column eq ""} {
        if {$left eq ""} {
            return "west band"
        }
        if {$right eq ""} {
            return "east band"
        }
        return "channel $left-$right"
    }
    if {$y > $top} {
        if {$y < $north_strip} {
            return "north of $column"
        }
        return "north strip over $column"
    }
    if {$y < $bottom} {
        return "south strip under $column"
    }
    return "inside $column"
}

# Side of a partition's outline nearest to a point
proc outline_side {instance x y} {
    global outlines
    lassign [dict get $outlines $instance] x0 y0 x1 y1
    set sides [list [list [expr {abs($x - $x0)}] west] [list [expr {abs($x1 - $x)}] east] \
        [list [expr {abs($y - $y0)}] south] [list [expr {abs($y1 - $y)}] north]]
    return [lindex [lsort -real -index 0 $sides] 0 1]
}

# Centre of a leaf pin or port in um, empty without a shape
proc pin_location {pin} {
    global micron
    if {[get_property $pin is_port]} {
        set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return ""
    }
    return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Nearest point of a partition's outline, for a pin without a shape
proc outline_point {instance x y} {
    global outlines
    lassign [dict get $outlines $instance] x0 y0 x1 y1
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $edges] 0] gap x y
    return [list $x $y]
}

# Late clock arrival at every register and clock gate, by edge
# These are read before any path search, because asking for an arrival after
# find_timing_paths -through crashes this OpenROAD.
set clock_pins [all_registers -clock_pins]
foreach gate_pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
    if {[sta::is_clock $gate_pin]} {
        lappend clock_pins $gate_pin
    }
}
set clock_arrivals {}
foreach clock_pin $clock_pins {
    set cell_name [get_full_name [get_cells -of_objects $clock_pin]]
    foreach transition {rise fall} {
        set arrival [get_property $clock_pin arrival_max_$transition]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
            dict set clock_arrivals $cell_name $transition $arrival
        }
    }
}

# Cause of each pin
set rows {}
set notes {}
set port_pins {}
set partition_pins {}
set failures {}
foreach entry $pins {
    lassign $entry instance pin_name direction figure late_mean
    set name $instance/$pin_name
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend failures "$name: no such pin"
        continue
    }
    set path_end [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path_end eq ""} {
        lappend failures "$name: no path"
        continue
    }
    set points [get_property $path_end points]

    # Far end of the path
    # An input is launched by the top's register at the start of the path,
    # an output is captured by the one at its end.
    # The launch edge is read from the first point's tag (clock, then ^ or v).
    set edge ""
    if {$direction eq "input"} {
        set far_point [lindex $points 0]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$far_point tag] -> clock_name rise_fall]} {
            set waveform [[lindex [get_clocks $clock_name] 0] waveform]
            set edge [list [expr {$rise_fall eq "^" ? "rise" : "fall"}] \
                [expr {[lindex $waveform [expr {$rise_fall eq "^" ? 0 : 1}]] * 1e12}]]
        }
    } else {
        set far_point [lindex $points end]
        set target [$path_end target_clk_edge]
        if {$target ne "NULL"} {
            set edge [list [expr {[$target transition] eq "^" ? "rise" : "fall"}] [expr {[$target time] * 1e12}]]
        }
    }
    set far_pin [get_property $far_point pin]
    if {[get_property $far_pin is_port]} {
        set far_name [get_full_name $far_pin]
        set far_cell "port"
    } else {
        set far_instance [get_cells -of_objects $far_pin]
        set far_name [get_full_name $far_instance]
        set far_cell [get_property $far_instance ref_name]
    }

    # Locations and distance
    set far_location [pin_location $far_pin]
    if {$far_location eq ""} {
        lappend failures "$name: no location of $far_name"
        continue
    }
    lassign $far_location far_x far_y
    set pin_location [pin_location $pin]
    if {$pin_location eq ""} {
        set pin_location [outline_point $instance $far_x $far_y]
    }
    lassign $pin_location pin_x pin_y
    set distance [expr {abs($far_x - $pin_x) + abs($far_y - $pin_y)}]

    # Cells and path length between the register and the partition
    # The path length adds the Manhattan hops from pin to pin along the path.
    set repeaters 0
    set hold_buffers 0
    set others {}
    set seen {}
    set path_length 0.0
    set previous ""
    foreach point $points {
        set point_pin [get_property $point pin]
        set location [expr {[get_full_name $point_pin] eq $name ? [list $pin_x $pin_y] : [pin_location $point_pin]}]
        if {$previous ne "" && $location ne ""} {
            set path_length [expr {$path_length + abs([lindex $location 0] - [lindex $previous 0])
                + abs([lindex $location 1] - [lindex $previous 1])}]
        }
        if {$location ne ""} {
            set previous $location
        }
        if {[get_property $point_pin is_port]} continue
        set cell [get_cells -of_objects $point_pin]
        set cell_name [get_full_name $cell]
        if {$cell_name in [list $instance $far_name] || $cell_name in $seen} continue
        lappend seen $cell_name
        set master [get_property $cell ref_name]
        if {[string match HB* $master]} {
            incr repeaters
            incr hold_buffers
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            incr repeaters
        } else {
            lappend others [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
        }
    }

    # Clock of the far register against the partition's mean
    # A partition at the far end stands for its registers' mean clock.
    set clock "-"
    set skew "-"
    set place [place_of $far_x $far_y]
    if {$far_cell eq "port"} {
        lappend port_pins $name
    } elseif {[dict exists $outlines $far_name]} {
        set place "[outline_side $far_name $far_x $far_y] edge of $far_name"
        lappend partition_pins $name
        if {[dict exists $late_means $far_name]} {
            set latency [dict get $late_means $far_name]
            set clock "[format %.1f $latency] mean"
            set skew [format %+.1f [expr {$latency - $late_mean}]]
        } else {
            lappend failures "$name: no mean clock arrival of $far_name"
        }
    } elseif {$edge eq ""} {
        lappend failures "$name: no clock edge at $far_name"
    } else {
        lassign $edge transition edge_time
        if {![dict exists $clock_arrivals $far_name $transition]} {
            lappend failures "$name: no clock arrival at $far_name"
        } else {
            set latency [expr {[dict get $clock_arrivals $far_name $transition] - $edge_time}]
            set clock [format %.1f $latency]
            set skew [format %+.1f [expr {$latency - $late_mean}]]
        }
        if {$transition eq "fall"} {
            append clock " fall"
        }

        # The boundary figure gives every output a full period. A latch
        # opened by the falling edge wants its data half a period earlier,
        # so that half period is not delay outside the partition.
        if {$direction eq "output" && [$path_end is_latch_check]} {
            lappend notes [format "%s ends at %s (%s), a latch opened by the %s edge at %.1f ps.\
                Against that edge its outside delay is %.1f ps, not %s ps." \
                $name $far_name $far_cell $transition $edge_time \
                [expr {$figure - ($period - $edge_time)}] $figure]
        }
    }

    lappend rows [list $instance $pin_name $direction $figure $far_name [regsub {_ASAP7_75t_[A-Z]+$} $far_cell ""] \
        [format "%.1f, %.1f" $far_x $far_y] $place [format %.1f $distance] \
        $repeaters $hold_buffers [expr {[llength $others] ? [join $others " "] : "-"}] [format %.1f $path_length] $clock $skew]
}

# Simple table of reStructuredText
proc table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach field $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set fields {}
        foreach field $row width $widths {
            lappend fields [format "%-*s" $width $field]
        }
        lappend lines [string trimright [join $fields " "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# Report
set report [open $::env(BOUNDARY_CAUSES) w]
set title "Causes of the port budget misses of [$block getName]"
puts $report $title
puts $report [string repeat = [string length $title]]
puts $report ""
puts $report "Worst setup pin of each bus past its budget, at SS in func, on $::env(SPEF).\
    Distances and locations are in um, and times in ps. The path is the sum of\
    the Manhattan hops from pin to pin outside the partition. Skew is the register's late clock\
    latency less the partition's late mean, so it adds to an input's outside delay\
    and comes off an output's."
puts $report ""
puts $report [table {partition pin direction outside register cell location place distance repeaters hold others path clock skew} $rows]
if {[llength $port_pins]} {
    lappend notes "Pins that start at a port of the top, whose own input delay is part of their figure:\
        [join $port_pins {, }]."
}
if {[llength $partition_pins]} {
    lappend notes "Pins wired to a partition's pin with no register of the top between, so that their\
        figure holds that partition's own delay from its clock pin: [join $partition_pins {, }]."
}
if {[llength $notes]} {
    puts $report ""
    foreach note $notes {
        puts $report "- $note"
    }
}
if {[llength $failures]} {
    puts $report ""
    puts $report "FAIL [llength $failures] of [llength $pins] pins not measured:"
    puts $report ""
    foreach failure $failures {
        puts $report "- $failure"
    }
}
close $report
puts "boundary_causes: [llength $rows] of [llength $pins] pins measured, table in $::env(BOUNDARY_CAUSES)"
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL boundary_causes: $failure"
    }
    exit 1
}
