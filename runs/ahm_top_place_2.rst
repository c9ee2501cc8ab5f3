ahm_top place 2: the flow's own partition views
================================================

This run took the top through synthesis, floorplan and placement with the
flow's own make targets, on the abstracts that the flow wrote from the placed
slice and the placed statistics partition. Clocks were ideal, and the
partitions' views come from databases without a clock tree, so every figure
is an estimate.

The partitions were 199.962 x 133.920 um and 79.434 x 79.380 um, and the
core came out at 951.318 x 169.290 um. The top's own logic was 7,390 cells
after synthesis and 10,994 after placement and repair.

Two changes came out of the first try of this run. The functional SDC had a
false path to ``scan_out``, which left the scan outputs unconstrained where
layout frees ``scan_en``. They now carry the scan inputs' budgets. And the
flow now stitches each clock's flops on chains of their own, so the top's
settings give chains 0 to 6 to ``clk`` and chain 7 to ``ring_clk``.

========================================= ============== ==============
figure                                    place 1        place 2
========================================= ============== ==============
core (um)                                 950.7 x 170.4  951.3 x 169.3
functional setup WNS at SS, ideal clocks  +23.9 ps       -11.1 ps
rst_n to res_tvalid                       +102.7 ps      +49.1 ps
scan paths, setup WNS                     (not timed)    -2382.3 ps
setup TNS at SS                           0              -2943.4 ps
hold WNS at FF, ideal clocks              +5.1 ps        +3.1 ps
global placement overflow                 0.100          0.100
========================================= ============== ==============

In both runs the worst functional path is the last stage of the readback
request into ``u_slice0``. In place 2 it misses, because the slice's view asks
for about 660 ps inside the slice behind ``rb_req_epoch``::

    Startpoint: g_slice[0].u_request_pipe.chain[10]$_DFF_P_
    Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
                                 -11.1   slack (VIOLATED)

The rest of TNS is on scan paths, which sign-off times in ``func`` only where
a flop drives a scan output or a lockup latch::

    scan_in[7] (ring_clk)  to u_slice0                 -2382.3
    u_crossbar.slice_i[92] to scan_out[1]              -222.6
    u_lane_port.beat_iq[15] to scan_out[0]             -102.7
    u_stats to scan_lockup_0                           -85.2
    scan_lockup_0 to u_crossbar.slice_valid[5]         -58.7

These have three causes. The RTL passes ``scan_in[7]`` through chain 7 of
every partition, so the ``ring_clk`` chain still starts on ``clk`` flops.
Chains 0 and 1 end at the west end of the die, 900 um from their scan outputs
on the east edge. The lockup latch after the statistics partition stands at
the first top flop of its chain, at the west end, and not beside the
partition's scan output.

The placement checks failed only on ``rst_n`` and ``ring_rst_n``, which have
no input delay because they are asynchronous and bounded by ``set_max_delay``.
The sign-off early run accepts them. The floorplan and scan target check
passed but for the chains, which it traces from the scan inputs and which end
at the first partition, so it counted none of the top's flops as chained.
Nothing was routed.
