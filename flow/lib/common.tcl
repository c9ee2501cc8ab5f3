# Reading the kit, the design and its constraints

set level $::env(LEVEL)
set build $::env(BUILD)
set flow_dir $::env(FLOW)
set platform $::env(PLATFORM_DIR)

source $::env(FLOW_LIB)/report.tcl
source $flow_dir/setup.tcl

# Corners
# The slow corner times setup and the fast one hold. The kit's SRAMs have a
# typical view only, which stands in at both, so their figures are estimates.
proc read_corners {} {
    define_corners ss ff
    foreach corner {ss ff} {
        set name [string toupper $corner]
        foreach lib [concat $::env(LIBS_$name) $::env(MACRO_LIBS_$name)] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_corners
}

proc read_constraints {{sdc ""}} {
    global platform
    if {$sdc eq ""} {
        set sdc $::env(SDC_FUNC)
    }
    read_sdc $sdc

    # The functional constraints hold scan_en low. Layout leaves it free, so
    # that the shift paths through the scan inputs are timed and get their hold
    # repair, and scan_en gets a buffer tree; sign-off times each mode alone.
    if {[llength [get_ports -quiet scan_en]]} {
        unset_case_analysis [get_ports scan_en]
    }
    source $platform/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# Port delays count from the register nearest the mean clock arrival, which
# is picked when the constraints are read. Read them again once the wires are
# known, or that register is picked from a tree without wires. The command
# that brings the wires runs again after the constraints, whose loads would
# otherwise be timed on the old parasitics.
proc constraints_on_wires {args} {
    uplevel #0 $args
    read_constraints
    set_propagated_clock [all_clocks]
    uplevel #0 $args
}

# Routed wires extracted with the platform's rules and via resistances, as
# sign-off extracts them. The LEF gives the cuts no resistance.
proc extract_wires {spef} {
    global platform
    if {![info exists ::extraction_corner]} {
        set tech [ord::get_db_tech]
        foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
            [$tech findLayer $via] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# A fresh netlist from synthesis, or the database of an earlier stage
proc load_netlist {netlist} {
    read_views
    read_verilog $netlist
    link_design $::level
    read_constraints
}

# Behind the clock tree the constraints are read with clock_tree_built set, so
# that port delays count from the registers' mean clock arrival.
proc load_stage {stage} {
    read_views
    read_db $::build/$stage.odb
    if {$stage in {cts route final}} {
        set ::clock_tree_built 1
    }
    read_constraints
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}

# The database is for the next stage, the DEF for the open tools and the
# sign-off command, which cannot read this database.
proc save_stage {stage} {
    # New cells of the stage (scan flops, buffers) get their supplies here
    global_connect
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    write_verilog $::build/$stage.v
}

# Hold repair may use the kit's delay cells, which the bar on thin cells holds
# back everywhere else. With them the slice took half as many hold cells.
proc free_delay_cells {} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Fill of each threshold flavour, since a gap takes the implant of its neighbours
proc filler_cells {} {
    set fillers {}
    foreach vt {R L SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    return $fillers
}

proc routing_layers {} {
    global min_routing_layer top_routing_layer min_clock_layer
    set_routing_layers -signal $min_routing_layer-$top_routing_layer \
        -clock $min_clock_layer-$top_routing_layer
}
