# Sign-off of the slice partition, clipping revision
include = "signoff/ahm_slice.limits.toml"
design = "designs/ahm_slice_eco.json"

# Stage of the layout, so that a check can run on an earlier database
# (-D stage=place).
[vars]
stage = "final"

[files]
synth = "build/ahm_slice_eco/synth.v"
def = "build/ahm_slice_eco/$stage.def"
gds = "build/ahm_slice_eco/final.gds"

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
name = "cfg_subband_width*"
modes = ["func"]
input_ns = [0.0, 0.190]

[[timing.port]]
name = "lane_antenna*"
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "lane_beat"
modes = ["func"]
input_ns = [0.0, 0.170]

[[timing.port]]
name = "lane_clip*"
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "lane_epoch*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "lane_i*"
modes = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = "lane_null*"
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "lane_q*"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "lane_ref*"
modes = ["func"]
input_ns = [0.0, 0.190]

[[timing.port]]
name = "lane_slot_end"
modes = ["func"]
input_ns = [0.0, 0.210]

[[timing.port]]
name = "lane_symbol_end"
modes = ["func"]
input_ns = [0.0, 0.180]

[[timing.port]]
name = "lane_valid*"
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "rb_data*"
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "rb_epoch*"
modes = ["func"]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "rb_last"
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "rb_req"
modes = ["func"]
input_ns = [0.0, 0.210]

[[timing.port]]
name = "rb_req_epoch*"
modes = ["func"]
input_ns = [0.0, 0.230]

[[timing.port]]
name = "rb_valid"
modes = ["func"]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.210]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "stat_drop_count*"
modes = ["func"]
output_ns = [0.0, 0.220]

[[timing.port]]
name = "stat_hazard_count*"
modes = ["func"]
output_ns = [0.0, 0.210]

[[timing.port]]
name = "stat_ready"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.250]


# modes
[[mode]]
name = "func"
sdc = ["constraints/ahm_slice.func.sdc", "constraints/ahm_slice.func.restated.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahm_slice.shift.sdc", "constraints/ahm_slice.shift.restated.sdc"]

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

# The change is built in the base revision's routed database. Its macros,
# pins, outline and clock tree stay as they are, and no cell of the base moves.
[frozen]
start = "build/ahm_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_status.clip_increment*",
    "u_status.stat_clip_count*",
    "_23048_",
    "_23314_",
    "_23580_",
    "_23846_",
    "_38179__219",
    "hold3644",
    "hold3675",
    "hold3695",
    "hold3705",
    "hold3850",
    "hold5904",
    "hold6506",
    "hold7030",
]
reason = "the change adds the clip count's eleven flops on an existing clock leaf and scan chain, and removes the cells that the new write enables leave without loads: the hold buffers in front of the macros' write enable pins, the inverters that drove those pins from the write_enable registers, and the clip count's tie cell"
