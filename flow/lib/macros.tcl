# Floorplan procedures

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances of a master, in the order of their names
proc instances_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc instances_of_blocks {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Area in um2 of the standard cells of the netlist, before the floorplan
proc netlist_cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}

proc macro_area {macros} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}

# Area that the scan swap will add to the netlist's flops
proc scan_swap_growth {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set growth 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq "" || [scan_excluded [$inst getName]]} continue
        set twin_master [$db findMaster $twin]
        set delta [expr {([$twin_master getWidth] - [$master getWidth]) * double([$master getHeight])}]
        set growth [expr {$growth + $delta / $dbu / $dbu}]
    }
    return $growth
}

proc site_size {site_name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            return [list [microns [$site getWidth]] [microns [$site getHeight]]]
        }
    }
    error "no site $site_name"
}

# Macro at a position relative to the core's lower left corner, in um. The
# placer moves it the least step that puts its pins on their layer's tracks,
# without which the router finds no access to them.
proc place_macro_at {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[microns [$core xMin]] + $x}]
    set y [expr {[microns [$core yMin]] + $y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]
}
