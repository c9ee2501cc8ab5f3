# Sign-off of the top level, clipping revision
include = "signoff/ahm_top.limits.toml"
design = "designs/ahm_top_eco.json"

# Second testbench of the top: reference levels, the exact length of an idle
# pass and readback stops
[[extra_bench]]
top = "ahm_top_extra_tb"
files = ["build/eco/source/model/ahm_model.sv", "build/eco/source/tb/ahm_top_extra_tb.sv"]
inc = ["build/eco/source/tb"]
plusargs = ["+test=reference", "+test=pass_length", "+test=readback_stop"]

# Stage of the layout and folder of the partitions' views, so that a check can
# run on an earlier database (-D stage=place). The slice's build folder may
# point at a copy of its final layout (-D slice_build=DIR), and each
# partition's own sign-off report, which gives its power and verdict, may lie
# elsewhere than the default (-D slice_report=FILE, -D stats_report=FILE).
[vars]
stage = "final"
views = "abstract"
slice_build = "build/ahm_slice_eco"
slice_report = "build/signoff/ahm_slice_eco/report.json"
stats_report = "build/signoff/ahm_stats/report.json"

[files]
synth = "build/ahm_top_eco/synth.v"
def = "build/ahm_top_eco/$stage.def"
gds = "build/ahm_top_eco/final.gds"

# Scan ports in the functional mode, which layout times with scan_en free.
# Chain 7 runs on ring_clk.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# port budgets while shifting; the functional ones are locked
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# modes
[[mode]]
name = "func"
sdc = ["constraints/ahm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahm_top.shift.sdc"]

# kit memories inside the partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

# hardened partitions
[[macro]]
name = "ahm_slice"
lef = "$slice_build/$views/ahm_slice_eco.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/$views/ahm_slice_eco_ss.lib", typical = "$slice_build/$views/ahm_slice_eco_tt.lib", fast = "$slice_build/$views/ahm_slice_eco_ff.lib" }
report = "$slice_report"

[[macro]]
name = "ahm_stats"
lef = "build/ahm_stats/$views/ahm_stats.lef"
gds = "build/ahm_stats/final.gds"
lib = { slow = "build/ahm_stats/$views/ahm_stats_ss.lib", typical = "build/ahm_stats/$views/ahm_stats_tt.lib", fast = "build/ahm_stats/$views/ahm_stats_ff.lib" }
report = "$stats_report"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and joined to the partitions' chains in layout; the RTL ties scan_out low"

# lockup latches and unused lane bits
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "layout puts a lockup latch, open while clk is low, where each top scan chain leaves the partitions for the top's own flops, so that the two clock trees cannot race while shifting"

[[allow]]
what = "unread_input"
names = [
    "lane_tdata[12]", "lane_tdata[13]", "lane_tdata[14]", "lane_tdata[15]", "lane_tdata[28]", "lane_tdata[29]",
    "lane_tdata[30]", "lane_tdata[31]", "lane_tdata[44]", "lane_tdata[45]", "lane_tdata[46]", "lane_tdata[47]",
    "lane_tdata[60]", "lane_tdata[61]", "lane_tdata[62]", "lane_tdata[63]", "lane_tdata[76]", "lane_tdata[77]",
    "lane_tdata[78]", "lane_tdata[79]", "lane_tdata[92]", "lane_tdata[93]", "lane_tdata[94]", "lane_tdata[95]",
    "lane_tdata[108]", "lane_tdata[109]", "lane_tdata[110]", "lane_tdata[111]", "lane_tdata[124]", "lane_tdata[125]",
    "lane_tdata[126]", "lane_tdata[127]", "lane_tdata[140]", "lane_tdata[141]", "lane_tdata[142]", "lane_tdata[143]",
    "lane_tdata[156]", "lane_tdata[157]", "lane_tdata[158]", "lane_tdata[159]", "lane_tdata[172]", "lane_tdata[173]",
    "lane_tdata[174]", "lane_tdata[175]", "lane_tdata[188]", "lane_tdata[189]", "lane_tdata[190]", "lane_tdata[191]",
    "lane_tdata[204]", "lane_tdata[205]", "lane_tdata[206]", "lane_tdata[207]", "lane_tdata[220]", "lane_tdata[221]",
    "lane_tdata[222]", "lane_tdata[223]", "lane_tdata[236]", "lane_tdata[237]", "lane_tdata[238]", "lane_tdata[239]",
    "lane_tdata[252]", "lane_tdata[253]", "lane_tdata[254]", "lane_tdata[255]",
]
reason = "each lane carries 12-bit I in bits 11:0 and 12-bit Q in bits 27:16 of its 32 bits; bits 15:12 and 31:28 of every lane are unused"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously into the reset synchronizers of its domain and is released two clocks later; the lane and result port registers sample the core synchronizer's output at the next clk edge, a clk path from its register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are no scan flops, so shifting leaves their reset paths as in functional operation"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_commit.request*", "u_commit.acknowledge*", "u_commit.refresh*", "u_top_status.request*", "g_slice*.u_status.request*", "u_stats_status.request*", "u_ring.u_top_status.acknowledge*", "u_ring.g_slice_status*.u_slice_status.acknowledge*", "u_ring.u_stats_status.acknowledge*"]
reason = "request, acknowledge and refresh are levels of four-phase handshakes, each taken through a two-stage ahm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_commit.transfer*", "u_top_status.snapshot*", "g_slice*.u_status.snapshot*", "u_stats_status.snapshot*"]
reason = "the transfer and snapshot registers stay still while their request is high, and the other side copies them only on the synchronized request"

# The base revision's static entry for u_slice*.stat_clip_count is left out.
# Here each slice drives its clip count from a register on clk, and the
# slice's view times that output from clk, so the path into the status
# snapshot beside the slice is synchronous. The count reaches ring_clk only
# through that snapshot, which the qualified entry above covers.

# The top's own layout is the base revision's: only the slices below it change.
[frozen]
start = "build/ahm_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

# own check that the layout is the base top's, planted with one moved cell
[[fault]]
name = "eco_top_cell_moved"
build = "sh tests/faults/eco_top_cell_moved.sh"
command = "make check-top-eco-unchanged"
says = "FAIL ahm_top_eco final.def differs"
needs = ["build/ahm_top/final.def", "build/ahm_top/final.v", "build/ahm_top_eco/final.def", "build/ahm_top_eco/final.v"]
