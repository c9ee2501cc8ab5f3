# Netlist of a stage for the equivalence proof

source $::env(FLOW_LIB)/common.tcl

set stage $::env(STAGE)
load_stage $stage

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(PROOF_NETLIST)
