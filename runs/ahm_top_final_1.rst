ahm_top final 1: the top routed on the partitions' final views
===============================================================

This run took the top from synthesis to its GDS on the views of the routed
partitions: the statistics partition of ``ahm_stats_final_1.rst`` and the
slice's final layout as the flow had left it. The slice's build folder kept
changing while we worked, so its final DEF, GDS and netlist were copied to
``build/ahm_top/partitions/ahm_slice`` and its views written there. Each
corner's view was written in a session of its own, from the functional SDC
without its ``set_driving_cell`` lines. The core stayed at
951.318 x 169.290 um, and the top's own logic came out at 7,668 cells after
synthesis and 14,373 after routing.

The tree was balanced against the partitions' insertion delays from their
views (202 ps in the slice, 156 ps in the statistics partition at SS). The
top's registers sit at 767 ps of mean latency at SS, with 54 ps of skew, and
each partition's clock pin is reached earlier by about its own insertion
delay. The ``ring_clk`` tree reaches its 356 sinks with 9 ps of skew.

Cause and fix
-------------

The first tree left the clock gate of the lane port registers 114 ps short
on its enable::

    Startpoint: lane_tvalid (input port clocked by clk)
    Endpoint: u_lane_port.u_capture_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
                         -113.7   slack (VIOLATED)

The 296 lane port registers had spread over 250 um of the north strip, so the
subtree behind their gate was 300 ps deep and the tree clocked the gate that
much ahead of them, while the ready register and the gate stood 400 and
200 um east of the pins. A region now holds the lane port to the west band and
the first 80 um of the north strip, and ``lane_tvalid`` enters beside
``lane_tready``. The enable then had +24.6 ps after the tree.

The lockup latches now stand beside the statistics partition's scan outputs,
so the partition-to-latch path that failed in ``ahm_top_place_2.rst`` is a
few microns long. Each latch then drives its chain's first top flop, up to
900 um west, in the half period while the clock is low. Sign-off times that
path in the functional mode too, because the kit's scan flops check setup at
SI whatever SE holds::

    fail setup/func/SS: -0.11587 ns (at least 0), scan_lockup_2/Q to u_crossbar.slice_q[70]$_DFF_P_/SI

With scan_en at 0 no flop takes SI, so these paths are false for setup in the
functional SDC, with the reason beside the exception. The shift mode still
times them, with 4.2 ns to spare at SS. Each scan output now leaves beside the
last flop of its chain, on the north or south edge, after stitching.

The first views of the statistics partition gave a minimum period of
978.3 ps (``ahm_stats_final_1.rst``), and OpenROAD now writes the views. The
input ports then missed hold at FF by up to 10.4 ps with 10 ps kept in hand
by the hold repair, on lane port registers clocked 55 ps after the register
that the port budgets count from. Layout takes that mean over both corners
and sign-off at each corner alone, so the top now keeps 30 ps, which cost
2,541 hold cells in all.

=============================== ================= =================
figure (sign-off)               first routing     final 1
=============================== ================= =================
setup WNS, func, SS             -115.9 ps         +77.5 ps
minimum period at ``u_stats``   -35.3 ps          (no limit in view)
hold WNS, func, FF              -10.4 ps          +4.7 ps
clock skew                      (not read)        54 ps
utilization                     71.7%             71.9%
cell area                       1,863 um2         2,063 um2
global route                    5 gcell edges     7 gcell edges over, all with free tracks
router violations               0                 0
static IR drop                  (not read)        0.63% (limit 1%)
=============================== ================= =================

The readback request into ``u_slice0`` (``rb_req_epoch``), which missed by
11 ps on the placed views, meets on the routed ones: the slice's routed view
asks for less time inside the slice than its placed one did.

The timing and layout groups of sign-off (placement, grid, macros, routing,
parasitics, slack, corners, clocks, electrical, sdc, constrained,
exceptions, power and IR) all passed, as did LVS by tracing, equivalence with
scan_en at 0, crossings and the structure check with the lockup latches and
the unused lane bits listed. Its IR figure left out the slices' own power,
since no report of the slice's own sign-off was at hand, so it is low.
