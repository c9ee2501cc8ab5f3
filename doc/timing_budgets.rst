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
of the statistics partition, scan ports included, and the partitions' layouts
were built against them.

The top's layout did not keep to that assumption, and the budgets of many
ports are restated from it below.

The hold side is set to 0 ps in both directions. At the fast corner the
top's register switches about 40 ps after its clock at the earliest, which is more
than the 30 ps of skew that we allow, so data never reaches a partition
input before the mean clock edge. The partition's outputs likewise come from
registers. The top's clock tree was to keep its registers beside a partition
within those 30 ps of the partition's mean clock arrival. Measured, the
skew lies between -85 and +3 ps (see below).

Budgets restated from the top's layout
--------------------------------------

Flat timing of the top measures every partition pin (``make checks``, the
boundary table in ``build/checks/flat/TOP/boundary.rst``). It counts each
figure as the partition's constraints do: for an input, the latest arrival at
the leaf pin that drives the partition's pin, less the partition's mean late
clock arrival at its own registers; for an output, the period plus the mean
early clock arrival, less the setup uncertainty and the earliest required time
at the leaf pins outside. On the top's layout of release 1.4 (make signoff
7, commit cc05093), 24 buses of the slice and 27 of the statistics partition
are past 150 ps in ``func`` at some instance, and one of each in ``shift``.
No hold figure is below 0 ps.

The top's registers for these ports do not stand beside the partitions.
``scripts/boundary_causes.tcl`` traced the worst pin of each bus to its
register on the layout of release 1.2 (``runs/metal_respin_1.rst``), and the
later layouts place them alike:

* The transport registers of all four slices sit together in the north strip
  over ``u_slice0``, near the lane ports. ``u_slice2`` and ``u_slice3`` are
  reached over 280 to 540 um and three to five buffers (370 to 443 ps).
* The readback and request pipes sit in the south strip under ``u_slice1`` and
  ``u_slice2``, midway between the slices and ``u_stats``, so both hops of a
  pipe are 130 to 570 um long with up to six buffers (up to 490 ps at
  ``u_stats``).
* The swap pipe that feeds ``u_stats``'s configuration sits over ``u_slice2``,
  330 to 400 um from it (up to 449 ps).
* The reset register of ``u_slice0`` sits over ``u_slice1``, 213 um from the
  pin, behind an inverter and two buffers (164 ps). The reset of ``u_slice2``
  has its register beside the pin, but a hold buffer adds 92 ps (174 ps).
* Scan chains join the partitions pin to pin, with no register or lockup latch
  of the top between, so a slice's ``scan_in`` sees the neighbour's whole
  clock-to-output path (up to 534 ps). The scan outputs of ``u_stats`` end on
  the top's lockup latches, which open on the falling edge, so the top times
  them against half a period (403 ps in ``func``, 4,932 ps in ``shift``).
* The clock skew between these registers and the partitions' means lies
  between -85 and +3 ps. It helps the inputs and costs the outputs up to 49 ps
  (``u_slice0/rb_data``), past the 30 ps that the derivation allowed.

The partitions' layouts are kept, so each bus past 150 ps (3 ns in
``shift``) takes the largest figure over the four slices (or ``u_stats``) on
the base top's layout, plus 10 ps, rounded up to 10 ps. The revised tops
keep the base top's own layout, and their figures differ from its figures by
less than those 10 ps (the all-layer top keeps 6.1 ps of margin in make
signoff 8), which also cover small changes in the top's extraction; the driving cell's delay, which sign-off adds after the budget,
is further margin. ``scripts/restate_budgets.py`` writes the budgets from the
flat timing tables into ``constraints/LEVEL.MODE.restated.sdc``, which
sign-off reads after the layout's constraints for every revision of the
partition, and into the ``[[timing.port]]`` entries of its configuration.
The layouts themselves are still built against 150 ps. Every new top layout
moves these figures, so the budgets are measured again and the partitions
signed off again against them.

============================ ============ ======= ========
bus (slice)                  direction    mode    ps
============================ ============ ======= ========
``cfg_subband_width``        input        func    190
``lane_antenna``             input        func    430
``lane_beat``                input        func    170
``lane_clip``                input        func    390
``lane_epoch``               input        func    200
``lane_i``                   input        func    460
``lane_null``                input        func    390
``lane_q``                   input        func    480
``lane_ref``                 input        func    190
``lane_slot_end``            input        func    210
``lane_symbol_end``          input        func    180
``lane_valid``               input        func    370
``rb_req``                   input        func    210
``rb_req_epoch``             input        func    230
``rst_n``                    input        func    210
``scan_in``                  input        func    570
``scan_in``                  input        shift   3,250
``rb_data``                  output       func    390
``rb_epoch``                 output       func    290
``rb_last``                  output       func    250
``rb_valid``                 output       func    280
``scan_out``                 output       func    380
``stat_drop_count``          output       func    220
``stat_hazard_count``        output       func    210
``stat_ready``               output       func    310
============================ ============ ======= ========

============================ ============ ======= ========
bus (statistics partition)   direction    mode    ps
============================ ============ ======= ========
``cfg_metric_mask``          input        func    360
``cfg_outlier_floor``        input        func    480
``cfg_outlier_mult``         input        func    440
``cfg_swap``                 input        func    260
``cfg_swap_epoch``           input        func    390
``rb0_data``                 input        func    520
``rb0_epoch``                input        func    410
``rb0_last``                 input        func    430
``rb0_valid``                input        func    420
``rb1_data``                 input        func    510
``rb1_epoch``                input        func    320
``rb1_last``                 input        func    270
``rb1_valid``                input        func    340
``rb2_data``                 input        func    430
``rb2_epoch``                input        func    320
``rb2_last``                 input        func    290
``rb2_valid``                input        func    280
``rb3_data``                 input        func    320
``res_tready``               input        func    190
``scan_in``                  input        func    410
``alarm``                    output       func    200
``rb_req``                   output       func    420
``rb_req_epoch``             output       func    370
``res_tdata``                output       func    180
``res_tlast``                output       func    170
``res_tvalid``               output       func    160
``scan_out``                 output       func    520
``scan_out``                 output       shift   5,050
============================ ============ ======= ========

With these budgets the slice's setup slack at SS stays +26.7 ps and the
statistics partition's +40.8 ps on the partitions' layouts, which are those
of release 1.2 (sign-off's timing checks alone on make signoff 7's layouts),
since the paths from these ports to the partitions' first registers are
short.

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
way, each to one period of its own clock. They reach only the clears of
reset synchronizers. The core synchronizer's output falls with ``rst_n`` and
reaches the registers behind ``lane_tready`` and ``res_tvalid``, which sample
it at the next ``clk`` edge. Timing does not follow the clear through that
register, so the wire from it to those registers is timed as a ``clk`` path
from the register. In make signoff 7 the synchronizer stands beside the pin,
and the paths on from its register take 235 ps (lane port) to 440 ps
(result port) at SS, so a fall is seen at the first edge after it, or at the
second where it comes within about 500 ps before an edge. The ports are driven by registers and carry their own output
budgets.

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
chain of ``clk`` flops near its scan output. The partitions' scan ports were given
150 ps in ``func`` on the assumption that lockup latches of the top join the
chains. The chains join pin to pin instead, and the restated budgets below
count that.
