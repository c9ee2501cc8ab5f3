# Clipping change, wired from the slice's spare cells

# Most spare cells the change may take
set eco_cell_limit 150

# New registers join the leaves of this clock where no clock gate sits above them
set eco_clock_port clk


proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal eco: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

# The registers take spare flops from the six groups nearest the status
# counters, which hold twelve, and the status logic takes gates from the
# ten nearest, which hold enough AOI21 gates for it
set counters {}
foreach inst [$block getInsts] {
    if {[string match {u_status.stat_*_count*} [$inst getName]]} {
        lappend counters $inst
    }
}
set register_point [mean_point $counters]
set group_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_[a-z0-9]+$} [$inst getName] -> group]} {
        dict lappend group_cells $group $inst
    }
}
set group_distances {}
dict for {group cells} $group_cells {
    lassign [mean_point $cells] x y
    lassign $register_point px py
    lappend group_distances [list $group [expr {abs($x - $px) + abs($y - $py)}]]
}
set status_groups {}
foreach entry [lsort -real -index 1 $group_distances] {
    lappend status_groups [lindex $entry 0]
}
set register_groups [lrange $status_groups 0 5]
set status_groups [lrange $status_groups 0 9]

# Registers of the change as synthesis names them
set channel [open $::env(ECO_SYNTH)]
set netlist [read $channel]
close $channel
set metal_registers {}
foreach {register bit} {stat_clip_count 8 clip_increment 3} {
    for {set index 0} {$index < $bit} {incr index} {
        set pattern [string map {[ \\[ ] \\] . \\.} "u_status.$register\[$index\]"]
        if {![regexp "DFF\\S*\\s+\\\\($pattern\\S*)" $netlist -> name]} {
            error "metal eco: u_status.$register\[$index\] is not in $::env(ECO_SYNTH)"
        }
        set short [expr {$register eq "stat_clip_count" ? "count" : "increment"}]
        lappend metal_registers [list [database_name $name] d_${short}_$index ${short}_n_$index $register_groups]
    }
}

# Signals of the base revision
# Each bank's clip flag, held beside its write enable
set signals [dict create]
for {set bank 0} {$bank < 4} {incr bank} {
    set flop [find_one "g_bank\\\\\\\[$bank\\\\\\\].u_bank.write_clip*"]
    dict set signals clip_n_$bank [[$flop findITerm QN] getNet]
}

# The slice's reset, from its port through buffers: every net of true
# polarity that reaches a register
proc reset_nets {port} {
    set found {}
    set frontier [list [list [[$::block findBTerm $port] getNet] 1]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net polarity
        set frontier [lrange $frontier 1 end]
        set loaded 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} {
                    lappend frontier [list $output [expr {[string match INV* $master] ? !$polarity : $polarity}]]
                }
            } elseif {![string match spare_* [$inst getName]]} {
                set loaded 1
            }
        }
        if {$polarity && $loaded && [output_iterm_of_net $net] ne "NULL"} {
            lappend found $net
        }
    }
    if {![llength $found]} {
        error "metal eco: no reset net from $port"
    }
    return $found
}
# The reset net of true polarity with a load nearest the status counters
proc nearest_reset_net {port point} {
    set best NULL
    set best_distance 0
    set frontier [list [list [[$::block findBTerm $port] getNet] 1]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net polarity
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$polarity && [string match spare_* [$inst getName]] == 0} {
                set d [distance $inst $point]
                if {$best eq "NULL" || $d < $best_distance} {
                    set best $net
                    set best_distance $d
                }
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} {
                    lappend frontier [list $output [expr {[string match INV* $master] ? !$polarity : $polarity}]]
                }
            }
        }
    }
    if {$best eq "NULL"} {
        error "metal eco: no reset net from $port"
    }
    return $best
}

set reset_nets [reset_nets rst_n]
puts "metal eco: [llength $reset_nets] reset nets can feed the clear"

# Clip count and its registered sum
# Spare flops have QN alone, so the logic runs on inverted register
# outputs. Bits 0 to 2 add with a ripple carry, and the carries into bits 4
# to 8 come from the carry into bit 3 and ANDs of the count's bits 3 to 7,
# so that no path crosses more than eight spare gates. The clear and the
# saturation come last, in one AOI21 per bit where the sum's inverse is at
# hand. The saturation's inverse comes from three NAND2 gates, each beside
# a few of the registers, since these stand in six groups.
#
# The clear's inverse comes from three NAND2 gates with their inputs joined,
# one for the increment and one for each half of the count, and each takes
# the reset from whichever pin of the slice's reset tree the spare choice
# finds beside it. One inverter on the port buffer's net put three groups
# and about 510 ps between the reset and the count. The status groups'
# inverters all go to the count, so NAND2 gates stand in. A BUFx2 behind
# each half's gate drives its four clear pins, which lie up to 100 um apart
# and broke the slew limit from an x1 gate.
set metal_choices [dict create reset_increment $reset_nets reset_low $reset_nets reset_high $reset_nets]
set metal_gates {
    {reset_n        nand2 {A reset_increment B reset_increment}}
    {reset_low_n    nand2 {A reset_low B reset_low}}
    {reset_n_low    buf   {A reset_low_n}}
    {reset_high_n   nand2 {A reset_high B reset_high}}
    {reset_n_high   buf   {A reset_high_n}}
    {pop_a          xor2  {A clip_copy_0 B clip_copy_1}}
    {pop_c          xor2  {A clip_copy_2 B clip_copy_3}}
    {pop_b          nor2  {A clip_copy_0 B clip_copy_1}}
    {pop_d          nor2  {A clip_copy_2 B clip_copy_3}}
    {pop_bd_n       nand2 {A pop_b B pop_d}}
    {pop_ac_n       nand2 {A pop_a B pop_c}}
    {pop_bd_xnor    oai22 {A1 pop_b A2 pop_d B1 pop_bd_n B2 pop_bd_n}}
    {pop_ac_xnor    oai22 {A1 pop_a A2 pop_c B1 pop_ac_n B2 pop_ac_n}}
    {d_increment_0  nor2  {A pop_ac_xnor B reset_n}}
    {d_increment_1  aoi21 {A1 pop_ac_n A2 pop_bd_xnor B reset_n}}
    {d_increment_2  nor2  {A pop_bd_n B reset_n}}
    {count_0        inv   {A count_n_0}}
    {count_1        inv   {A count_n_1}}
    {count_2        inv   {A count_n_2}}
    {count_3        inv   {A count_n_3}}
    {count_4        inv   {A count_n_4}}
    {count_5        inv   {A count_n_5}}
    {count_6        inv   {A count_n_6}}
    {count_7        inv   {A count_n_7}}
    {sum_or_0       nand2 {A count_n_0 B increment_n_0}}
    {sum_n_0        oai22 {A1 count_n_0 A2 increment_n_0 B1 sum_or_0 B2 sum_or_0}}
    {carry_1        nor2  {A count_n_0 B increment_n_0}}
    {half_1         xor2  {A count_n_1 B increment_n_1}}
    {both_1         nor2  {A count_n_1 B increment_n_1}}
    {sum_1          xor2  {A half_1 B carry_1}}
    {carry_n_2      aoi21 {A1 carry_1 A2 half_1 B both_1}}
    {half_2         xor2  {A count_n_2 B increment_n_2}}
    {both_2         nor2  {A count_n_2 B increment_n_2}}
    {carry_2        inv   {A carry_n_2}}
    {sum_2          xor2  {A half_2 B carry_2}}
    {carry_n_3      aoi21 {A1 carry_2 A2 half_2 B both_2}}
    {carry_n_3_copy buf   {A carry_n_3}}
    {all_4          nor2  {A count_n_3 B count_n_4}}
    {all_6          nor2  {A count_n_5 B count_n_6}}
    {all_n_4        inv   {A all_4}}
    {all_n_5        nand2 {A all_4 B count_5}}
    {all_n_6        nand2 {A all_4 B all_6}}
    {all_7          nor2  {A all_n_6 B count_n_7}}
    {all_n_7        inv   {A all_7}}
    {carry_4        nor2  {A count_n_3 B carry_n_3_copy}}
    {carry_5        nor2  {A all_n_4 B carry_n_3_copy}}
    {carry_6        nor2  {A all_n_5 B carry_n_3_copy}}
    {carry_7        nor2  {A all_n_6 B carry_n_3_copy}}
    {carry_3        inv   {A carry_n_3}}
    {carry_8        nor2  {A all_n_7 B carry_n_3}}
    {carry_n_8_low  nand2 {A carry_3 B all_7}}
    {carry_n_8_mid  nand2 {A carry_3 B all_7}}
    {carry_n_8_high nand2 {A carry_3 B all_7}}
    {sum_or_3       nand2 {A count_n_3 B carry_n_3_copy}}
    {sum_n_3        oai22 {A1 count_n_3 A2 carry_n_3_copy B1 sum_or_3 B2 sum_or_3}}
    {sum_n_4        xor2  {A count_n_4 B carry_4}}
    {sum_n_5        xor2  {A count_n_5 B carry_5}}
    {sum_n_6        xor2  {A count_n_6 B carry_6}}
    {sum_n_7        xor2  {A count_n_7 B carry_7}}
    {d_count_0      aoi21 {A1 sum_n_0 A2 carry_n_8_low B reset_n_low}}
    {keep_n_1       nor2  {A sum_1 B carry_8}}
    {d_count_1      nor2  {A keep_n_1 B reset_n_low}}
    {keep_n_2       nor2  {A sum_2 B carry_8}}
    {d_count_2      nor2  {A keep_n_2 B reset_n_low}}
    {d_count_3      aoi21 {A1 sum_n_3 A2 carry_n_8_low B reset_n_low}}
    {d_count_4      aoi21 {A1 sum_n_4 A2 carry_n_8_mid B reset_n_high}}
    {d_count_5      aoi21 {A1 sum_n_5 A2 carry_n_8_mid B reset_n_high}}
    {d_count_6      aoi21 {A1 sum_n_6 A2 carry_n_8_high B reset_n_high}}
    {d_count_7      aoi21 {A1 sum_n_7 A2 carry_n_8_high B reset_n_high}}
}
set status_gates {}
foreach gate $metal_gates {
    lappend status_gates [concat $gate [list $status_groups]]
}
set metal_gates $status_gates

# First pass of the choice
# The first metal-only layout met timing inside the slice but ran its clear
# from the port buffer's net through an inverter, a buffer and three spare
# groups. Its choice is repeated exactly, with that clear and the reset at
# the 150 ps it then counted, so that the count's picks stay. The clear's
# gates are then picked again around them, each on its own reset tap.
set first_clear {
    {reset_n        inv   {A reset}}
    {reset_n_low    buf   {A reset_n}}
    {reset_n_high   buf   {A reset_n}}
}
# Gates on a reset tap have no place in the first pass
set metal_first_gates {}
foreach gate $metal_gates {
    set index [lsearch -exact -index 0 $first_clear [lindex $gate 0]]
    if {$index >= 0} {
        lappend metal_first_gates [concat [lindex $first_clear $index] [list [lindex $gate 3]]]
        continue
    }
    set tapped 0
    foreach {pin signal} [lindex $gate 2] {
        if {[dict exists $metal_choices $signal]} {
            set tapped 1
        }
    }
    if {!$tapped} {
        lappend metal_first_gates $gate
    }
}
set first_reset [nearest_reset_net rst_n $register_point]

# Arrivals of the base signals at their drivers' inputs (ps after the clock
# edge at the slow corner): the clip flags' registers, and the write enables
# behind their registers and hold buffers
set metal_arrivals [dict create]
for {set bank 0} {$bank < 4} {incr bank} {
    dict set metal_arrivals clip_n_$bank 0
}

# The count's port buffers, tied low in the base, take the count
set metal_moves {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [[$block findBTerm "stat_clip_count\[$bit\]"] getNet]
    set buffer [[output_iterm_of_net $net] getInst]
    lappend metal_moves [list count_$bit $buffer A]
}

# Bank write enables, which take their gates first
# A clipped update loses its write at the macro pins. Each net that drives
# write enable pins of a bank's macros gets an AND gate (NAND2 and INV) from
# the bank's own group, after the hold buffers that the base put on it. The
# group's buffer carries the clip flag to that gate and on to the sum, so
# that the x1 flag register drives only cells beside it, and so that the
# flag's path to the macro pins is long enough for their hold time.
set bank_gates {}
for {set bank 0} {$bank < 4} {incr bank} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match "g_bank\\\\\\\[$bank\\\\\\\].*" [$inst getName]]} continue
        set pin [$inst findITerm we_in]
        dict lappend nets [[$pin getNet] getName] $inst
    }
    if {![dict size $nets]} {
        error "metal eco: no write enable pins in bank $bank"
    }
    lappend bank_gates [list clip_copy_$bank buf [list A clip_n_$bank] bank$bank]
    set index 0
    dict for {name macros} $nets {
        dict set signals write_enable_${bank}_$index [$block findNet $name]
        dict set metal_arrivals write_enable_${bank}_$index 250
        lappend bank_gates [list write_enable_n_${bank}_$index nand2 \
            [list A write_enable_${bank}_$index B clip_copy_$bank] bank$bank]
        lappend bank_gates [list macro_write_enable_${bank}_$index inv \
            [list A write_enable_n_${bank}_$index] bank$bank]
        foreach macro $macros {
            lappend metal_moves [list macro_write_enable_${bank}_$index $macro we_in]
        }
        incr index
    }
}
set metal_gates [concat $bank_gates $metal_gates]
set metal_first_gates [concat $bank_gates $metal_first_gates]

set metal_first_signals [dict merge $signals [dict create reset $first_reset]]
dict set metal_arrivals reset 150
