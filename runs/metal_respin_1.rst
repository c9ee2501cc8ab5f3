Partition budgets and the metal-only respin
===========================================

Release 1.2 left two things open on the metal-only clipping revision:
flat timing of ``ahm_top_metal`` missed setup at SS by 7.0 ps inside
``u_slice0``, on the clear of the clip count, and the clock leaves check
stopped. This record covers the boundary check that looks for the cause, the
partition budgets restated from it, the respin of the clear and the clock
leaves check. Everything below was run on make signoff 5's layouts (commit
5377557) and development builds of the metal-only slice at commits 5d0332b
and later. No whole ``make signoff`` was run in this step, so release 1.3
is not built yet.

Boundary check
--------------

The new check in flat timing (``scripts/boundary_budgets.tcl`` and ``.py``,
inside ``make check-flat-timing``) measures every pin of the five partition
instances in both modes, setup at SS and hold at FF, and counts it as the
partition's constraints count it. OpenSTA here gives no timing on a
hierarchical pin, so an input is measured at the leaf pin that drives it
from outside and an output at the leaf pins it loads outside. On release
1.2's three tops (CHECK_THREADS=4, 570 to 670 s a top):

======================== ===== ======= ====== ===================================
worst pin                mode  figure  budget cause
======================== ===== ======= ====== ===================================
``u_slice2/scan_in[4]``  func  533.5   150    chain joined pin to pin from the
                                              neighbour's clock-to-output
``u_stats/rb1_data[5]``  func  490.3   150    readback pipe 337 um away, 4
                                              buffers
``u_stats/cfg_outlier``  func  448.8   150    swap pipe over ``u_slice2``,
``_mult[1]``                                  403 um, 4 buffers
``u_slice2/lane_q[10]``  func  443.1   150    transport register over
                                              ``u_slice0``, 332 um, 3 buffers
``u_slice0/rb_data[29]`` func  401.7   150    readback pipe 352 um away,
                                              capture clock 49 ps early
``u_slice2/rst_n``       func  173.6   150    register beside the pin, one
                                              HB3xp67 hold buffer (92 ps)
``u_slice0/rst_n``       func  164.4   150    register over ``u_slice1``,
                                              213 um, 3 repeaters, clock 30 ps
                                              early
``u_stats/scan_out[0]``  shift 4,931.7 3,000  top's lockup latch opens on the
                                              falling edge
======================== ===== ======= ====== ===================================

71 buses of the five instances (46 of the two partition types) were past
150 ps in ``func``, and three in ``shift``. No hold figure was below 0 ps;
the least is +7.2 ps at ``u_slice1/cfg_subband_width[0]``. The causes come
from ``scripts/boundary_causes.tcl`` on the top's layout; the timing budgets
document sums them up.

Seen to fail: with the statistics partition's ``shift`` input budget set
1 ps under its worst input figure in a copy of its configuration, the check
gave ``FAIL boundary budgets of ahm_top: u_stats/rb1_data[5] shift setup
past 489.3 ps`` and exit 1. A missing TSV, an unreadable line and a pin
without a figure each failed too.

Restated budgets
----------------

Each bus past its budget takes the largest figure over the instances and
the three tops, plus 10 ps, rounded up to 10 ps
(``constraints/LEVEL.MODE.restated.sdc`` and ``[[timing.port]]`` entries in
every revision's configuration; the table is in the timing budgets
document). ``u_slice0``'s reset, for example, is 190 ps. Sign-off's timing
checks alone (``--only timing``) on release 1.2's layouts with them:

=================== ============ ============
level               setup at SS  hold at FF
=================== ============ ============
``ahm_slice``       +26.7 ps     +10.1 ps
``ahm_stats``       +40.8 ps     +7.7 ps
=================== ============ ============

The same as against 150 ps, since no port path is the worst. The boundary
check then passes on all three tops (5,312 to 5,440 pin checks, least
margin 7.2 ps).

Respin of the clear
-------------------

The clear ran from the port buffer's net (``net111``) through one spare
inverter, a buffer and the clearing gate, in three groups. The respin takes
the reset from pins of the slice's reset tree beside the clear's gates. The
tree has three nets of true polarity with 79 load pins. Each pin is a
choice in ``scripts/spare_assign.py``, with its arrival from timing on the
restated budgets (318 to 457 ps after the mean clock arrival). Attempts,
each judged by the flow's extracted timing report of the slice at SS:

===================================== ========== ======= ======= ============
attempt                               estimate   route   final   slew misses
===================================== ========== ======= ======= ============
release 1.2 (one inverter and two     1,180 ps   -89.2   +18.6   0
buffers on ``net111``)
taps, three INV, wire RC term in the  1,364 ps   -175.8  (not    -
estimate                                                 run)
taps, three INV                       1,236 ps   -204.2  (not    -
                                                         run)
taps, three NAND2                     1,175 ps   -136.0  -25.2   4
taps, three NAND2, leaf clock in the  1,187 ps   -204.9  -43.0   0
estimate
release 1.2's picks kept, three NAND2 1,180 ps   -93.2   +8.5    8
on taps
release 1.2's picks kept, NAND2 and   1,180 ps   -82.5   +4.8    0
BUFx2 on taps (committed)
===================================== ========== ======= ======= ============

The first four re-picked every spare, and the estimate's noise (about
50 ps) put the count's data path up to 60 ps worse than release 1.2's. Three
inverters also took every inverter of the status groups, which pushed the
count's output inverters far away. The committed flow therefore repeats
release 1.2's choice as a first pass (with its old clear, so that the RNG
sequence and the picks come out the same, which they do), keeps every pick
but the clear's, and picks the clear's gates and taps in a second pass.
Three x1 NAND2 gates broke the 320 ps slew limit at eight clear pins
(up to 378 ps), so a BUFx2 now drives each half of the count's clear.

Spares taken: 96 (11 flops, 85 gates), against 94 in release 1.2 and the
bound of 150. Clear gates: ``spare_grid3_1_nand20`` for the increment,
on a pin of ``net215``; ``spare_crossbar_nand20`` and ``spare_crossbar_buf0``
for bits 0 to 3, and ``spare_grid4_2_nand21`` and ``spare_grid4_2_buf0``
for bits 4 to 7, both on pins of ``net214``. The inverter and the two
buffers of release 1.2's clear go back to the stock. The worst slice path is now the count's own
(``stat_clip_count[2]`` to ``[6]``, +4.8 ps), not the clear.

Nets routed again (``scripts/changed_nets.py`` on the final DEFs against
the base slice): 143 in release 1.2, 152 now. The longest changed net of
release 1.2 was ``net111``, the port buffer's net, taken from 66 um to
164 um and from the north strip (y 132.6 um) down to y 66.9 um over the
bank macros. It is no longer touched. Its place as the longest goes to
``net214``, a reset net inside the status area (135 to 184 um, y 81.7 to
113.6 um), and the two clear nets shrink from 154 and 140 um to 109 and
103 um.

Clock leaves check
------------------

``with_output_to_variable`` works in this OpenROAD once the command is
given as a list with the net's name; the check had passed a net handle
inside a braced body, which the body's scope could not see. The check now
bounds each leaf that gains sinks to 10 fF added and 15 ps of arrival
change. On release 1.2's layouts it passed (six leaves, +0.6 to +4.9 fF,
+0.2 to +8.8 ps) and failed with 12 fF added to ``clknet_leaf_37_clk`` in a
copy of the TSV.

The metal-only slice through sign-off
-------------------------------------

``make signoff-ahm_slice_metal THREADS=14 SIGNOFF_JOBS=12`` at commit
5d0332b, in the build folder that holds make signoff 5's base layouts (the
base stages were unchanged and not run again)::

    figures: ... setup_slack_ns=0.004775 hold_slack_ns=0.008911 timed_endpoints=22082
    SIGNOFF PASS ahm_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` (base layers, ports, pins, outline, clock tree but the new
sinks) and ``equiv`` against the all-layer revision's synthesis pass among
the 30, as does the ``clip`` bench on the netlist.

Own checks on that layout, with make signoff 5's sign-off folders of the
base slice, the statistics partition and the metal-only top (whose own
layout is the base top's):

============================== ===========================================
check                          result
============================== ===========================================
flat timing, ``ahm_top_metal`` func SS setup +4.8 ps inside, +26.4 ps at
                               the ports (was -7.0 and +26.4); func FF hold
                               +8.9 and +12.8 ps; shift passes at SS and
                               FF; PASS in all four sessions
boundary check, metal top      PASS, 5,440 pin checks, least margin 7.2 ps
reset to clip count, flat      +77.8 ps at SS (was -7.0): from
                               ``input111/Y`` to the register's D 449 ps
                               (was 524 ps) through ``load_slew222``,
                               ``spare_crossbar_nand20``, ``buf0`` and
                               ``spare_bank1_nor21``
``check-gds-layers``, slice    PASS, 10 of 34 layers differ (M2 to M6, V1
                               to V5), nothing below
``check-clock-leaves``         PASS, six leaves, +0.5 to +5.7 fF, shared
                               sinks +0.4 to +10.9 ps
``check-spares``               PASS, 96 of 247 spares taken
``check-scan``                 PASS, chains 612/612/613/612/614/615/614/618
============================== ===========================================

``ahm_top_metal`` was built again on the respun slice's views (its own
``final.def`` and ``final.v`` are still the base top's, sha256 502ecc46...
and 72057949...) and signed off in the same build folder: 27 checks pass,
setup +26.4 ps at SS and hold +12.8 ps at FF through the views, ``drc`` and
``lvs`` included. ``power``, ``ir`` and ``levels`` could not run, because
that folder held no sign-off of the statistics partition
(``build/signoff/ahm_stats/report.json``), and ``record`` then missed
``power_mw``; ``frozen`` stays open on its tool row. This is a setup fault
of the run, not a result, and the whole run must repeat it.

The tool row of both revised tops was tried again with sign-off 1.6d
(``signoff run signoff/ahm_top_metal.toml --only frozen``). It still stops
with ``frozen.start is the final layout itself``.

Not run
-------

No whole ``make signoff``, no hand-off and no ``signoff run --release`` of
this state; the metal-only top's scan and spare checks were not repeated,
and its ``power``, ``ir`` and ``levels`` did not run (above).
