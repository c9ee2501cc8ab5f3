# Final stage

source $::env(FLOW_LIB)/common.tcl

load_stage route

# The open tools and the sign-off command read the DEF; the GDS is merged
# from it with the kit's cell layouts by KLayout.
report_stage final
save_stage final
