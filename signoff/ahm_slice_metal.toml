# Sign-off of the slice partition, metal-only clipping revision
include = "signoff/ahm_slice.limits.toml"
design = "designs/ahm_slice_metal.json"

# Stage of the layout, so that a check can run on an earlier database
# (-D stage=place).
[vars]
stage = "final"

[files]
# the all-layer revision's synthesis of the same change
synth = "build/ahm_slice_eco/synth.v"
def = "build/ahm_slice_metal/$stage.def"
gds = "build/ahm_slice_metal/final.gds"

# port budgets, derived in the timing budgets document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/ahm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahm_slice.shift.sdc"]

# own bench of the slice at its ports
[[extra_bench]]
top = "ahm_slice_tb"
files = ["build/eco/source/model/ahm_model.sv", "build/eco/source/tb/ahm_slice_tb.sv"]
plusargs = [
    "+test=request_epoch +seed=1",
    "+test=request_epoch +seed=2",
    "+test=width +seed=1",
    "+test=width +seed=2",
    "+test=clear +seed=1",
    "+test=clear +seed=2",
]

# bank macros
[[macro]]
name = "fakeram_256x128"

# metric macros of the statistics partition, which the bench runs around this partition
[[macro]]
name = "fakeram7_64x21"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the eight chains are stitched after the first placement; the RTL ties scan_out low"

# The clip count comes from its saturating counter in this revision, so the
# base revision's constant_output allow for stat_clip_count is left out.

# The change is wired from the base revision's spare cells in its routed
# database. Every cell, tap and fill cell stays as it is, and only the nets
# that the change joins are routed again.
[frozen]
start = "build/ahm_slice/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "u_status.clip_increment*",
    "u_status.stat_clip_count*",
    "spare_*_sdf*",
]
reason = "the change's eleven registers are spare flops of the base (spare_GROUP_sdfN), renamed to the synthesized registers' names so that the proof pairs them; each joins the clock leaf and scan chain of the nearest flop, so they are the clock tree's only new sinks, and their spare names leave it"
