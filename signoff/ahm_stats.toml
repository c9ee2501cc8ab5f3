# Sign-off of the statistics partition
include = "signoff/ahm_stats.limits.toml"
design = "designs/ahm_stats.json"

# Stage of the layout, so that a check can run on an earlier database
# (-D stage=place).
[vars]
stage = "final"

[files]
synth = "build/ahm_stats/synth.v"
def = "build/ahm_stats/$stage.def"
gds = "build/ahm_stats/final.gds"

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
sdc = ["constraints/ahm_stats.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahm_stats.shift.sdc"]

# the partition alone, driven from its own ports
[[extra_bench]]
top = "ahm_stats_tb"
files = ["model/ahm_model.sv", "tb/ahm_stats_tb.sv"]
plusargs = [
    "+test=passes +seed=1",
    "+test=passes +seed=2",
    "+test=waiting +seed=3",
    "+test=waiting +seed=8",
    "+test=aborts +seed=4",
    "+test=aborts +seed=7",
    "+test=extremes +seed=5",
    "+test=reset +seed=6",
    "+test=reset +seed=9",
]

# metric macros
[[macro]]
name = "fakeram7_64x21"

# bank macros of the slices, which the bench runs around this partition
[[macro]]
name = "fakeram_256x128"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the eight chains are stitched after the first placement; the RTL ties scan_out low"
