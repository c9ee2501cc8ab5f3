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

# budgets restated from the top's layout, in the timing budgets document
[[timing.port]]
name = "alarm*"
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "cfg_metric_mask*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "cfg_outlier_floor*"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "cfg_outlier_mult*"
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = "cfg_swap"
modes = ["func"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = "cfg_swap_epoch*"
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "rb0_data*"
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "rb0_epoch*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "rb0_last"
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "rb0_valid"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rb1_data*"
modes = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = "rb1_epoch*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "rb1_last"
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "rb1_valid"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "rb2_data*"
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "rb2_epoch*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "rb2_last"
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = "rb2_valid"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "rb3_data*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "rb_req"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "rb_req_epoch*"
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "res_tdata*"
modes = ["func"]
output_ns = [0.0, 0.180]

[[timing.port]]
name = "res_tlast"
modes = ["func"]
output_ns = [0.0, 0.170]

[[timing.port]]
name = "res_tready"
modes = ["func"]
input_ns = [0.0, 0.190]

[[timing.port]]
name = "res_tvalid"
modes = ["func"]
output_ns = [0.0, 0.160]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.050]


# modes
[[mode]]
name = "func"
sdc = ["constraints/ahm_stats.func.sdc", "constraints/ahm_stats.func.restated.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahm_stats.shift.sdc", "constraints/ahm_stats.shift.restated.sdc"]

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
