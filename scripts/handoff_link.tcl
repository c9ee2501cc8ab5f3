# Hand-off LEF and Liberty of one level, linked with its hand-off netlist at one corner

set level $::env(LEVEL)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
set library ${level}_$corner
suppress_message STA 1212

set failures 0
proc fail {text} {
    puts "FAIL $::level link at $::corner: $text"
    incr ::failures
}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_lef $::env(LEF)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "handoff_link: $::env(LEF) has no macro $top"
}
if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    fail "macro $top is [$master getType], [$master getWidth] by [$master getHeight] dbu"
}

# Obstructions on every routing layer up to the level's top layer
set obstructed {}
foreach box [$master getObstructions] {
    dict incr obstructed [[$box getTechLayer] getName]
}
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
        lappend routing_layers [$layer getName]
        if {![dict exists $obstructed [$layer getName]]} {
            fail "macro $top has no obstruction on [$layer getName]"
        }
    }
}

# Pins of the abstract, the timing view and the netlist
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
        continue
    }
    lappend lef_pins [$mterm getName]
    if {![llength [$mterm getMPins]]} {
        fail "LEF pin [$mterm getName] has no shape"
    }
}
set cells [get_lib_cells -quiet $library/*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $top} {
    error "handoff_link: $::env(LIBERTY) should hold the one cell $top in library $library, not [lmap cell $cells {get_name $cell}]"
}
set liberty_pins {}
foreach pin [get_lib_pins $library/$top/*] {
    if {[$pin is_bus] || [$pin is_bundle] || [get_name $pin] in $supply_pins} continue
    lappend liberty_pins [get_name $pin]
}
set netlist_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend netlist_ports [$bterm getName]
    }
}
set lef_pins [lsort $lef_pins]
foreach {name pins} [list Liberty [lsort $liberty_pins] netlist [lsort $netlist_ports]] {
    if {$pins ne $lef_pins} {
        set missing [lmap pin $lef_pins { if {$pin in $pins} continue; set pin }]
        set extra [lmap pin $pins { if {$pin in $lef_pins} continue; set pin }]
        fail "$name pins differ from the LEF's: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    }
}

# Every instance with signal pins links to a Liberty cell
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set unlinked {}
set scan_flops 0
dict for {name count} $masters {
    set cell_master [[ord::get_db] findMaster $name]
    set signals [lmap mterm [$cell_master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
    if {[llength $signals] && ![llength [get_lib_cells -quiet */$name]]} {
        lappend unlinked "$name ($count)"
    }
    if {[string match SDF* $name]} {
        incr scan_flops $count
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells have no Liberty view: [lrange $unlinked 0 9]"
}

# Each partition's view serves its instances
foreach partition $::env(PARTITIONS) {
    set views [get_lib_cells -quiet ${partition}_$corner/*]
    if {[llength $views] != 1} {
        fail "library ${partition}_$corner should hold one cell, not [llength $views]"
        continue
    }
    set name [get_name [lindex $views 0]]
    if {![dict exists $masters $name]} {
        fail "no instance of partition $name"
        continue
    }
    puts "partition $name: [dict get $masters $name] instances"
}

# Netlist with scan
if {$scan_flops == 0 || ![llength [get_ports -quiet scan_en]] || ![llength [get_ports -quiet scan_in*]]} {
    fail "netlist has $scan_flops scan flops and no scan ports"
}

set summary "[llength $lef_pins] pins, obstructions on [join $routing_layers {, }], [llength [$block getInsts]] instances, $scan_flops scan flops"
if {$failures} {
    puts "FAIL $level link at $corner: $failures faults; $summary"
    exit 1
}
puts "PASS $level link at $corner: $summary"
