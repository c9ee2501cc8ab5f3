ahm_top place 1: first floorplan and placement
==============================================

These runs tried the top's floorplan before the flow wrote partition views.
We wrote a LEF and an SS, TT and FF model of each partition from its first
placed database (the slice of the flow's first placement, the statistics
partition of its own first placement), with ideal clocks, and synthesized the
top's draft RTL against them. The figures are estimates and none of these
views is the flow's own abstract.

The partitions came out at 199.962 x 135.000 um (slice) and 78.786 x 78.570 um
(statistics partition). With the 16 um end bands, the 9.99 um channels, a
15.12 um south strip and a 20.25 um north strip, the core is
950.670 x 170.370 um, against the architecture's estimate of about
970 x 171 um. The top's own logic is 7,500 cells, 2,716 of them flops.

The first placement stopped in the legality check::

    [WARNING DPL-9532] 3582 of them are fixed and lie under a placement
    blockage, first PHY_EDGE_ROW_56_5_Right_1565.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The channels had hard placement blockages, and the taps at the ends of their
rows lay under them. The blockages are soft now, which keeps the placer's
cells out and lets the taps stay.

The second placement missed setup by 202 ps on one path, from ``rst_n`` on
the west edge to ``res_tvalid`` on the east edge, where the asynchronous reset
closes the result handshake::

    Startpoint: rst_n (input port)
    Endpoint: res_tvalid (output port clocked by clk)
                          719.9   data arrival time
                   943.0  943.0   max_delay
                  -425.0  518.0   output external delay
                         -201.9   slack (VIOLATED)

Twenty buffers carried the reset across 950 um. The bound of one cycle less
the 425 ps output budget leaves 518 ps, which no wire across the die meets,
so we moved the pins. ``rst_n`` now enters in the middle of the north edge,
and ``lane_tready`` and ``res_tvalid`` leave at the north ends of the west and
east edges, about half the die from it. The interface document still puts
``rst_n`` on the west edge.

============================== ============== ==============
figure                         rst_n west     rst_n north
============================== ============== ==============
setup WNS at SS, ideal clocks  -201.9 ps      +23.9 ps
setup TNS at SS                -201.9 ps      0
rst_n to res_tvalid            -201.9 ps      +102.7 ps
rst_n to lane_tready           (met)          +122.6 ps
hold WNS at FF, ideal clocks   +5.1 ps        +5.1 ps
global placement overflow      0.098          0.100
============================== ============== ==============

The worst path is now the last stage of the readback request to
``u_slice0``, which has 254 ps at the pin because the slice's model asks for
661 ps inside it. The sign-off crossing check on this placement matched every
listed handshake and reset, and found two unlisted crossings. The clip count,
which the base revision ties to zero, now has a static entry. ``scan_in[7]``,
timed on ``ring_clk``, still reaches chain 7 of ``u_slice0``, because the RTL
joins the partitions' chains bit for bit, while the specification gives top
chain 7 to the ``ring_clk`` flops alone. That waits for the top's own chain
stitching.

The floorplan and scan target check passed utilization, keep-outs, pin sides
and routing layers, and failed on two points that the top does not share with
a partition: its macro check looks for a single pin edge, which a partition
does not have, and the chain check found the top's flops stitched beside the
partitions' chains instead of behind them. Clocks were ideal, and nothing was
routed.
