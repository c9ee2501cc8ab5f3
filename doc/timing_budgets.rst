Timing budgets
==============

Every level is timed on ``clk`` at 943 ps in ``func`` and at 10 ns in
``shift``. The top also has ``ring_clk`` at 10 ns, asynchronous to ``clk``.
The constraints are in ``constraints/LEVEL.MODE.sdc``, in ps and fF as the
ASAP7 Liberty files are. A port delay counts from the mean clock arrival at
the level's own registers, so the clock tree's insertion delay is not part
of any budget below. Every port of every level is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

The top takes its port budgets unchanged from the specification. This
document derives the budgets of the partitions, the bounds on the crossings
and the budgets of the shift mode.

Partition ports
---------------

The top drives every partition input from a register beside the partition
(the transport registers at cycle 2, the reset pipeline, the readback
request and swap pipes) and takes every partition output into a register
beside it (the readback pipes, the status snapshots, the result skid
buffer). So a partition port always sees one register of the top, a short
wire and at most one repeater. We size the budget for that hop and give the
rest of the cycle to the partition.

The figures are for the slow corner (SS, 0.63 V, 100 C) with the 5% late
derate, for an RVT scan flop (``SDFHx1``), measured with the kit's Liberty.
An LVT flop is about 25% faster, so these are the worse case.

Inputs of a partition:

============================================================== ========
part of the path outside the partition                         ps
============================================================== ========
clock to output of the top's register, driving up to 30 um of  118
wire and the pin of the buffer in front of the port (6 fF)
skew between that register and the partition's registers       30
input delay                                                     150
============================================================== ========

The buffer in front of the port is the SDC's driving cell, and the timer adds
its delay with the load that the partition really puts on the port (about
60 ps into 5 fF).

Outputs of a partition:

============================================================== ========
part of the path outside the partition                         ps
============================================================== ========
RC of about 25 um of wire to the top's register (the 5 fF      5
load at the port stands for this wire and the register's pin)
one repeater, where the register stands farther off            72
setup of the top's register at a slow input slew               43
skew between the partition's registers and that register       30
output delay                                                    150
============================================================== ========

So a partition keeps 943 - 28 - 150 = 765 ps for the path between its port
and its first or last register, which is far more than an input register
beside the edge needs. The same 150 ps hold for every port of the slice and
of the statistics partition, scan ports included.

The hold side is set to 0 ps in both directions. At the fast corner the
top's register switches about 40 ps after its clock at the earliest, which is more
than the 30 ps of skew that we allow, so data never reaches a partition
input before the mean clock edge. The partition's outputs likewise come from
registers. The top's clock tree must keep its registers beside a partition
within those 30 ps of the partition's mean clock arrival, as the abstracts
report it.

Crossings and asynchronous inputs
---------------------------------

Configuration and status cross between ``ring_clk`` and ``clk`` as four-phase
handshakes. The request, acknowledge and refresh levels pass two-stage
synchronizers, and the transfer and snapshot registers stay still while
their request is high. The data must settle at the far side before the
synchronized request can be seen there, which takes at least one period of
the receiving clock. We bound every path between the clocks, in both
directions, to one period of the faster clock (943 ps in ``func``), with the
clock latencies ignored and no hold check. In ``shift`` both clocks run at
10 ns and the bound is 10 ns.

``rst_n`` and ``ring_rst_n`` assert asynchronously and are bounded the same
way, each to one period of its own clock. ``rst_n`` also closes
``lane_tready`` and ``res_tvalid`` at the ports from the cycle in which it
falls, so its bound counts the output budget of those ports too. In ``func``
this leaves 943 - 425 = 518 ps from the ``rst_n`` pin through the gate to
``res_tvalid``.

Shift mode
----------

In ``shift`` ``scan_en`` is 1 by case analysis and every clock runs at
10 ns. Every port of every level gets 3 ns (30% of the period) outside the
block, with 0 ps on the hold side. The ring keeps its functional 4 ns. At
the top, ``scan_in[6:0]`` and ``scan_out[6:0]`` are timed against ``clk`` and
chain 7, which holds the ``ring_clk`` flops alone, against ``ring_clk``.

In ``func`` ``scan_en`` is 0 by case analysis for sign-off. Layout frees it,
so that the shift paths get their hold repair, and so every scan port is
constrained in ``func`` too. The top's ``scan_in[6:0]`` and ``scan_out[6:0]``
get 280 ps (30% of the period, as in ``shift``), and ``scan_in[7]`` and
``scan_out[7]`` 3 ns of ``ring_clk``. So the top's stitching must end each
chain of ``clk`` flops near its scan output. The partitions' scan ports keep
their 150 ps in ``func``, because the lockup latches that join the chains at
the top time them as ordinary paths.
