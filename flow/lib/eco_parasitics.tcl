# Wires of the routed layout for the timing ECO, extracted as sign-off
# extracts them: OpenROAD with the kit's rules and via resistances, on the
# routed DEF. The router's own extraction read the top's worst setup path
# 12 ps better than sign-off (runs/ahm_top_timing_1.rst), so an ECO on it
# stopped short. Sign-off uses one extraction at both corners, so SS.spef and
# FF.spef are the same file.

set build $::env(BUILD)
set out $build/eco/parasitics

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/route.def

set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $out
write_spef $out/SS.spef
file copy -force $out/SS.spef $out/FF.spef
puts "eco parasitics: $out/SS.spef and FF.spef from $build/route.def"
