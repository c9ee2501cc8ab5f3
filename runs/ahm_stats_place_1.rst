ahm_stats place 1: first placement
==================================

This run set the outline of the statistics partition from its first
synthesis. The RTL was the draft in the working tree before its first commit,
with 16 median comparators, so the figures will move as the RTL settles.

Synthesis gave 18,541 cells, 4,319 of them flops, in 2,956 um2. The scan
swap adds 145 um2, and the three ``fakeram7_64x21`` take 185 um2. At 56% that
asks for about 5,870 um2, and the floorplan script made a square core of
76.626 x 76.410 um. The architecture's estimate was 80 x 80 um at 59%, so the
partition came out a little smaller than planned.

The macros stand flush with the north edge, 17 um apart, the east one flush
with the east edge, so that each row piece beside them keeps 14 um for a tap.
We first spread ``res_*`` and ``alarm`` over the whole east edge. The picture
of the floorplan showed the top pins beside the east macro, whose M4
obstruction stands 1.08 um behind the die edge, so they now end 4 um below
it.

========================== =============== ===============
figure                     estimate        this run
========================== =============== ===============
core                       80 x 80 um      76.6 x 76.4 um
utilization, floorplan     59%             56.7%
utilization, placed        (none)          58.6%
setup WNS at SS, ideal     (none)          +52.2 ps, TNS 0
hold WNS at FF, ideal      (none)          -5.9 ps
global placement overflow  (none)          0.10
SLVT share                 at most 28%     3.4%
========================== =============== ===============

The latest paths run through the reduction lanes' field sums::

    Startpoint: g_lane[0].u_lane.subband[0]$_SDFFE_PP0P_
    Endpoint: g_lane[0].u_lane.sum_si[27]$_DFFE_PP_
                                  52.2   slack (MET)
    Startpoint: g_lane[2].u_lane.subband[1]$_SDFFE_PP0P_
    Endpoint: g_lane[2].u_lane.sum_c2r[30]$_DFFE_PP_
                                  52.6   slack (MET)

The hold misses are on the metric macros' address pins, which the kit's
``fakeram`` needs about 50 ps of hold on. They are left to the repair after
the clock tree::

    Startpoint: u_memory.address1[3]$_DFFE_PP_
    Endpoint: u_memory.u_metric1.u_macro
             -5.9   slack (VIOLATED)

The placement checks (constraints that match nothing, unconstrained
endpoints, macros, supply pins) and the floorplan and scan target check both
passed, with eight chains of 539 or 540 flops. Clocks were ideal, so latency,
skew and the port budgets against the mean clock arrival are not checked yet,
and nothing was routed.
