Top timing: the capture gate's enable placed on its own path
============================================================

In release 1.1 the lane capture clock gate ``u_lane_port.u_capture_gate.u_icg``
read +118.9 ps of setup at SS, and that figure rested on the branch of the
tree that clocks it (``runs/ahm_top_timing_2.rst``). Its enable ran from
``lane_tvalid`` at the west edge out to an AND gate at x 173 um and back to
the clock gate at x 78 um. This record gives the cause of that detour, the
placement step that removes it, and the enable path before and after.

Cause
-----

We read release 1.1's placed database and netlist (the builds of make
signoff 4). The enable is ``lane_tvalid & ready``, one AND gate (``_08990_``
in that netlist) that drives the clock gate through one buffer. Four of its
five connections lie far east:

- the ready register ``u_lane_port.ready`` at x 403 um, beside the commit
  crossing and the configuration registers, reached through an inverter and
  two buffers. It also drives ``lane_tready``, the configuration block and
  the status snapshot, and its own input comes from the four slices' ready
  outputs and ``config_refreshed``.
- the other loads of the enable, ``beat_valid`` at x 310 um and the epoch
  count at x 371 um.

The first global placement therefore put the AND gate at x 208.6 um, and
timing-driven placement left it at x 208.9 um.

These flops belong to ``u_lane_port``, whose cells the floorplan holds in a
region at the west end. The scan swap runs after the region is made, and it
replaces each flop by a new scan flop that joins no group. In the placed
layout the region holds one cell, the clock gate.

Fix
---

``flow/ahm_top/first_placement.tcl`` now finds the cells between the port
and the gate's ENA pin. It walks back from the pin through drivers that lie
in the fanout of ``lane_tvalid``, so no generated cell name is written in
the script. It sets each cell on the straight line from the port to the
gate and adds it to the lane port region, so that the timing-driven
placement that follows keeps it west, and the legalizer finishes. On the
first placement the path holds only the AND gate, which moved from x 208.6
to x 40.3 um and ended at x 80.7 um, beside the clock gate. The ready signal
and the east loads now cross the strip instead, but they have the whole
cycle from a register, where ``lane_tvalid`` has only what its 380 ps input
delay leaves.

Enable path at SS
-----------------

Placement is timed on ``place.def`` with placement parasitics and ideal
clocks, final on ``final.def`` with OpenROAD's extraction and propagated
clocks, both in OpenSTA with the SS libraries and the functional SDC. The
delay counts from the port's input delay to the ENA pin.

=========================== ============ ============ ============ ============
                            placement    placement    final        final
                            before       after        before       after
=========================== ============ ============ ============ ============
AND gate at x               208.9 um     80.7 um      173.2 um     80.7 um
cells from port to ENA      5            2            5            2
enable path delay           231.4 ps     87.2 ps      165.3 ps     103.4 ps
slack                       +245.5 ps    +387.9 ps    +118.9 ps    +129.6 ps
=========================== ============ ============ ============ ============

At final the clocks moved as well:

========================================= ============== ==============
                                          before         after
========================================= ============== ==============
gate's clock arrival                      560.5 ps       580.3 ps
port reference register's clock arrival   745.5 ps       803.5 ps
library setup time at the gate            65.8 ps        78.8 ps
port buffer ``input259``                  BUFx6f, 25 ps  HB1xp67, 50 ps
========================================= ============== ==============

Reading
-------

The enable path is 144 ps shorter at placement and 62 ps shorter at final,
but the final slack gained only 10.7 ps. In the tree built on the new
placement, the register nearest the mean clock arrival, from which input
budgets count, is clocked 58 ps later (``u_lane_port.beat_user[25]``, where
it was ``g_slice[0].u_transport.chain[101]``). The gate's clock also came
20 ps later, but with a slower edge that costs 13 ps of setup time. During
the routing stage's repairs the port buffer became the delay cell HB1xp67,
which costs about 25 ps on every path from ``lane_tvalid``.

The slack still depends on the tree, but less. As an estimate, release
1.0's clocks and gate cell, which left +4.0 ps with a path of 168 ps, would
leave about +69 ps with this one.

The other endpoints of ``lane_tvalid`` also count from the later mean
arrival. The epoch count is now the thinnest of them and lies below the
gate:

========================================== ============ ============
endpoint from ``lane_tvalid``, final, SS   before       after
========================================== ============ ============
``u_lane_port.epoch_count[1]`` D           +118.4 ps    +109.1 ps
``u_lane_port.epoch_count[0]`` D           +118.0 ps    +109.3 ps
``u_lane_port.u_capture_gate.u_icg/ENA``   +118.9 ps    +129.6 ps
``u_lane_port.beat_valid`` D               +149.5 ps    +133.5 ps
========================================== ============ ============

The path from the ready register to the gate went from +396.7 to +325.7 ps,
and ``lane_tready`` from +175.9 to +183.3 ps.

Top at final
------------

``make timing-report`` and ``signoff run --only slack`` give the same
figures. The top's worst setup at SS is +26.4 ps and its worst hold at FF
+12.8 ps, against +26.4 ps and +9.9 ps in release 1.1.

::

   PASS  slack        42 of 42 items passed, 48 s
   figures: period_ns=0.943 setup_slack_ns=0.026412 hold_slack_ns=0.012821

============================== ================================================ ==================================================
                               release 1.1                                      this run
============================== ================================================ ==================================================
worst setup, func, SS          +26.4 ps, ``res_tready`` to ``result_last``      +26.4 ps, ``res_tready`` to ``result_last``
worst hold, func, FF           +9.9 ps, ``lane_tuser[7]`` to ``beat_user[7]``   +12.8 ps, ``lane_tuser[26]`` to ``beat_user[26]``
worst setup, shift, SS         +4494.7 ps                                       +4489.9 ps
worst hold, shift, FF          +25.4 ps                                         +22.1 ps
routing stage hold buffers     658                                              845
timing ECO                     six delay cells                                  one delay cell
router overflow                2 gcell edges                                    1 gcell edge
router DRC                     0                                                0
standard cells                 14,553                                           14,808
SLVT share of cells            5.8%                                             8.7%
============================== ================================================ ==================================================

The tree differs throughout, and the repairs after it changed more cells
than the enable path, with 187 more hold buffers at the routing stage and
about 440 more SLVT cells. The floorplan and scan targets still pass at
final, as does ``make check-spares`` at the top (furthest cell 142.4 um
from a group).

What was run and what was not
-----------------------------

The top was rebuilt from placement through its timing ECO with
``make eco LEVEL=ahm_top ABSTRACT_FROM=final THREADS=8``, on make signoff
4's partition builds, which did not change. We then ran ``make
timing-report``, ``signoff run signoff/ahm_top.toml --only slack``,
``make check-floorplan CHECK_STAGE=final`` and ``make check-spares-ahm_top``
on the top, and read the paths above in OpenSTA on the placed and final
DEFs of both builds. The top's whole sign-off (``drc``, ``ir``, the
electrical and clock checks among them), ``make checks`` (flat timing, scan
shift), the revised top and the hand-off were not run on this layout.
Putting the lane port's flops back into their region was not tried. It
would change the scan swap, which the partitions share, or the place of all
296 flops of the lane port. Keeping the port buffer out of the repairs was
not tried either.
