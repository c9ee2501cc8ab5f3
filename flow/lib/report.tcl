# Stage reports under build/<level>/reports

proc report_stage {stage} {
    set dir $::build/reports
    file mkdir $dir
    set prefix $dir/$stage

    # Timing
    report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
        -digits 1 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $prefix.electrical.rpt

    # Figures
    set block [ord::get_db_block]
    set figures [dict create \
        stage $stage \
        wns_ss_ps [format %.1f [worst_slack -max -corner ss]] \
        tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]] \
        hold_ff_ps [format %.1f [worst_slack -min -corner ff]] \
        instances [llength [$block getInsts]] \
        std_cells [std_cell_count $block] \
        utilization_pct [format %.2f [utilization_pct $block]] \
        core_um [core_size $block]]
    set out [open $prefix.figures w]
    dict for {key value} $figures {
        puts $out "$key $value"
    }
    close $out
    puts "[string toupper $stage] figures: $figures"
}

# Cells, taps and macros over the core area, as the specification counts it
proc utilization_pct {block} {
    set used 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$block getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]
    expr {100.0 * $used / $area}
}

proc std_cell_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr count
    }
    return $count
}

proc core_size {block} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    format "%.3fx%.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]
}
