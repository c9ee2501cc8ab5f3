# Final stage

source $::env(FLOW_LIB)/common.tcl

load_stage route

# The report times extracted wires, as sign-off does. Estimates from the
# global routes read port hold on the slice about 15 ps better than this.
extract_wires $build/final.spef
constraints_on_wires read_spef $build/final.spef

# The open tools and the sign-off command read the DEF; the GDS is merged
# from it with the kit's cell layouts by KLayout.
report_stage final
save_stage final
