# Sign-off of the slice partition
include = "signoff/ahm_slice.limits.toml"
design = "designs/ahm_slice.json"

# Stage of the layout, so that a check can run on an earlier database
# (-D stage=place).
[vars]
stage = "final"

[files]
synth = "build/ahm_slice/synth.v"
def = "build/ahm_slice/$stage.def"
gds = "build/ahm_slice/final.gds"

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
files = ["model/ahm_model.sv", "tb/ahm_slice_tb.sv"]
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

# clip count of the base revision
[[allow]]
what = "constant_output"
names = ["stat_clip_count"]
reason = "the base revision drives the clip count with zero; the ECO gives it its saturating counter"
