make signoff 5: release 1.2 rebuilt from a clean checkout
=========================================================

``make -j3 -k signoff THREADS=8 SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` ran in a new clone of commit 5377557 on an empty
build folder, from 05:41 to 08:38 UTC (2 h 57 min). It is the first whole run with the
metal-only clipping revision (``ahm_slice_metal`` under ``ahm_top_metal``)
and with the top's lane enable placed on the path from its port. It carried
all seven levels, the own checks of the three revisions, the flow's timing
reports and the hand-off of the three revisions. ``--record`` renewed
``runs/signoff.csv``, since the top's layout changed and two levels are new;
a run with it writes the figures and does not compare them, so ``record``
is not applicable in it. Commit 5377557 is release 1.2: later commits hold
records and documents only.

Results
-------

::

    SIGNOFF PASS ahm_stats: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_slice_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    checks: PASS
    SIGNOFF OPEN ahm_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, record
    checks-eco: PASS
    SIGNOFF OPEN ahm_top_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, record
    checks-metal: FAILED
    PASS base manifest: 36 files in build/handoff/base/manifest.json
    handoff base: PASS
    PASS clip manifest: 36 files in build/handoff/clip/manifest.json
    handoff clip: PASS
    PASS metal manifest: 36 files in build/handoff/metal/manifest.json
    handoff metal: PASS

``make checks`` (spares, scan shift of every level, reset, latency, pass
count, SRAM power, flat timing) and ``make checks-eco`` passed inside the
run. ``make checks-metal`` failed on two of its checks, so release 1.2 does
not meet its own bar that every own check passes in the release run:

- Flat timing of ``ahm_top_metal`` misses setup at SS by 7.0 ps inside the
  slice, on the clear of the clip count: from the top's reset pipeline
  register ``u_reset.u_slice0_pipe.chain`` through the slice's ``rst_n``
  input buffer (143.7 ps, with its added loads), the spare inverter of the
  clear in ``grid4_1`` (133.8 ps), its buffer copy in ``grid3_1``
  (153.4 ps) and the NOR2 in ``bank1`` (223.0 ps) to
  ``u_slice0/u_status.stat_clip_count[2]``. The slice's own sign-off times
  that input against its 150 ps budget and passes, and so does the top's
  sign-off through the slice's view; only the flat timing, in which the
  reset leaves the top's register on a late branch, sees the miss. Every
  other corner and mode of the flat timing passes (hold at FF +9.0 ps
  inside, +12.8 ps at the ports). The spare picks counted the reset 150 ps
  after the clock; a respin would count it from the top's flat arrival and
  take the clear from a reset net beside each cluster of registers.
- ``make check-clock-leaves`` stopped on the base slice: it read
  ``report_net`` and ``report_arrival`` through ``with_output_to_variable``,
  which captures nothing in this OpenROAD, and failed on its first leaf.
  The table of leaves below was made on this run's databases by the short
  script given with it instead.

The other checks of ``make checks-metal`` passed: the metal-only top's
``final.def`` and ``final.v`` equal the base top's, the spares (94 taken,
the rest tied), scan shift through every chain of both metal-only levels,
the GDS layer comparison at the slice and at the top, and flat timing in
shift mode and for hold.

Before and after
----------------

make signoff 4 is release 1.1's run (``runs/make_signoff_4.rst``). The
partitions' layouts of this run equal make signoff 4's byte for byte
(``cmp`` of ``final.def``, ``final.v`` and ``final.gds``), so their figures
are the same; the top's changed with the placement of its lane enable
(``runs/ahm_top_timing_3.rst``).

==================== ============== ============== ================ =============== ========= =========== ============
level                verdict 4      verdict 5      setup SS (ps)    hold FF (ps)    IR drop   power (mW)  placed cells
==================== ============== ============== ================ =============== ========= =========== ============
``ahm_stats``        PASS (28)      PASS (28)      +40.8            +7.7            1.056%    15.6        21,225
``ahm_slice``        PASS (28)      PASS (28)      +26.7            +10.1           0.531%    33.0        27,005
``ahm_slice_eco``    PASS (29)      PASS (29)      +26.7            +10.1           0.531%    33.0        27,046
``ahm_slice_metal``  (new)          PASS (29)      +18.6            +9.0            0.531%    33.0        27,005
``ahm_top``          PASS (30)      PASS (30)      +26.4 / +26.4    +9.9 / +12.8    0.631%    155.4 /     14,553 /
                                                                                              155.6       14,808
``ahm_top_eco``      OPEN (30)      OPEN (30)      +26.4 / +26.4    +9.9 / +12.8    0.631%    155.5 /     as the top
                                                                                              155.7
``ahm_top_metal``    (new)          OPEN (30)      +26.4            +12.8           0.631%    155.7       as the top
==================== ============== ============== ================ =============== ========= =========== ============

The top gained 255 cells: the new tree holds 187 more hold buffers, and the
SLVT share rose from 5.8% to 8.7%. Its worst setup is still ``res_tready``
into ``u_result.result_last`` (+26.4 ps), and its hold rose by 2.9 ps. The
lane capture gate's enable takes 103.4 ps from the port at SS, against
165.3 ps before, with +129.6 ps of slack against +118.9 ps
(``runs/ahm_top_timing_3.rst``).

Metal-only revision
-------------------

The slice's change takes 94 spare cells, 11 flops and 83 gates, and adds,
moves, removes or resizes none; ``frozen`` (start: the base slice's final
DEF) passes on ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``. It counts the eleven renamed flops as eleven
added and eleven removed cells, by name, and 143 nets routed again. Spares
by group and function are in the ECO notes (Spares taken).

=============== =========================================================
layers changed  M2, M3, M4, M5, M6 and V1, V2, V3, V4, V5 at the slice: ten
                masks. Every layer below V1 is equal (M1 holds more shapes,
                the new vias' enclosures, inside the cells' pins). At the
                top the same ten, inside the slices, and the top's own
                M7 and V6 are equal
sinks added     eleven, on six leaves (table below)
chain lengths   slice chains 4 to 7: 614, 615, 614 and 618 flops, from 612,
                613, 612 and 613 (two, two, two and five added); chains 0
                to to 3 unchanged. Top chains 4, 5 and 6: 3,345, 3,349 and 6,373
                flops, from 3,337, 3,341 and 6,345
=============== =========================================================

The layer comparison (``make check-gds-layers``, ``scripts/gds_layers.py``)
was seen to fail on a copy of the base slice's GDS with one NAND2 moved by
two sites: 16 layers below M2 differed and it exited 1. The slice's
comparison in this run:

::

    layer   name          base     new      XOR  result
    19/0    M1 drawing    583317   583408   0    same
    20/0    M2 drawing    359252   360214   714  differs
    21/0    V1 drawing    1571101  1571192  547  differs
    25/0    V2 drawing    140718   141285   1101 differs
    30/0    M3 drawing    279888   281364   859  differs
    35/0    V3 drawing    64234    64631    779  differs
    40/0    M4 drawing    135986   137024   560  differs
    45/0    V4 drawing    52549    52822    443  differs
    50/0    M5 drawing    83820    85025    382  differs
    55/0    V5 drawing    40971    41286    369  differs
    60/0    M6 drawing    20946    21422    179  differs
    gds layers: 10 of 34 layers differ: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing (19 s, 4 threads)
    PASS gds layers: no layer below M2 differs

Clock leaves that gained sinks, on the sign-off SS parasitics of the base
and metal-only slices: sinks before and after, the net's capacitance
before and after (the larger of its range, fF), and the least and most
change of the slow corner's clock arrival at the sinks that both layouts
share (ps).

==================== ====== ====== ======== ======== ======= =======
leaf                 sinks  after  C (fF)   after    dt min  dt max
==================== ====== ====== ======== ======== ======= =======
clknet_leaf_17_clk   6      8      8.21     10.08    +1.7    +1.9
clknet_leaf_21_clk   14     16     15.57    17.69    +1.9    +2.4
clknet_leaf_23_clk   28     30     18.24    19.35    +1.1    +1.2
clknet_leaf_25_clk   27     28     17.90    19.15    +0.2    +2.1
clknet_leaf_26_clk   24     25     16.71    17.34    +0.6    +0.9
clknet_leaf_37_clk   7      10     5.88     10.79    +5.9    +8.8
==================== ====== ====== ======== ======== ======= =======

Generated: OpenSTA in OpenROAD, on ``final.def`` and
``build/signoff/LEVEL/parasitics/SS.spef`` of ``ahm_slice`` and
``ahm_slice_metal`` of this run, with the functional SDC and propagated
clocks, by this script; the table joins the two outputs.

::

    foreach leaf {clknet_leaf_17_clk clknet_leaf_21_clk clknet_leaf_23_clk
                  clknet_leaf_25_clk clknet_leaf_26_clk clknet_leaf_37_clk} {
        puts "leaf $leaf"
        report_net -digits 3 $leaf
        foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
            puts "sink\t$leaf\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
        }
    }

The leaf list is the one the change's route log gives (``metal eco: ...
on clknet_leaf_N_clk``). The largest change, +8.8 ps on leaf 37, which
gained three flops on a BUFx4, is inside the clock check's bounds.

Timing of the three revisions
-----------------------------

================= ================== ================== ==================
level             base               all-layer          metal-only
================= ================== ================== ==================
slice             +26.7 / +10.1 ps   +26.7 / +10.1 ps   +18.6 / +9.0 ps
top               +26.4 / +12.8 ps   +26.4 / +12.8 ps   +26.4 / +12.8 ps
flat, inside      +26.7 / +10.1 ps   +26.7 / +10.1 ps   -7.0 / +9.0 ps
flat, top ports   +26.4 / +12.8 ps   +26.4 / +12.8 ps   +26.4 / +12.8 ps
================= ================== ================== ==================

Setup at SS and hold at FF from each level's sign-off; flat timing from
``make checks``, ``checks-eco`` and ``checks-metal`` (inside the levels
and at the top's ports). The worst paths through the spares taken, from
the timing report of ``ahm_slice_metal`` (``build/ahm_slice_metal/
reports/timing/func_SS.spares.rpt``):

::

    setup SS  stat_clip_count[2] -> stat_clip_count[6]   +18.6 ps   (bank2 NOR2, grid1_2 AOI21 and BUF, grid3_2 NOR2, grid2_2 XOR2 and AOI21)
    setup SS  stat_clip_count[2] -> stat_clip_count[7]   +42.9 ps
    setup SS  g_bank[2].write_clip -> u_sram_low we_in    +134.5 ps
    hold FF   g_bank[2].write_clip -> u_sram_low we_in    +25.2 ps   (through the group's BUFx2, NAND2 and INV)
    hold FF   g_bank[2].write_clip -> u_sram_high we_in   +35.0 ps

Hand-off
--------

Each of the three revisions has 36 files (twelve views of each of its
three levels), read back before its manifest was written: the LEF and
Liberty link each level's netlist at every corner, each GDS has one top
cell of its level's name and the LEF's size, and each top timed from its
hand-off netlists, SPEF and SDC gives its sign-off's setup and hold. The
metal-only revision's folder holds ``ahm_slice_metal``, ``ahm_stats`` and
``ahm_top_metal``. No second build of this commit's hand-off was made.

Not run or not judged here
--------------------------

- The release bars, which a run with ``--record`` cannot take; they ran
  after it on this run's databases (``runs/release_4.rst``).
- The reset simulation of the clipping RTL is the same for both clipping
  revisions and ran once, in ``make checks-eco``.
