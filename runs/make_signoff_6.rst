make signoff 6: release 1.3 rebuilt from a clean checkout
=========================================================

``make -j3 -k signoff THREADS=8 SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` ran in a new clone of commit 2bd1e3c on an empty
build folder, from 16:56 to 20:02 UTC (3 h 6 min), and ended with exit
status 0. It carried all seven levels, the own checks of the three
revisions (``make checks``, ``checks-eco`` and ``checks-metal``, each with
the boundary check inside its flat timing), the flow's timing reports and
the hand-off of the three revisions. It is the first whole run with the
restated partition budgets, the respun metal-only slice and the mended
clock leaves check. ``--record`` renewed ``runs/signoff.csv``, whose
metal-only rows changed (setup, hold, power and wire length of
``ahm_slice_metal``, power of ``ahm_top_metal``); a run with it writes the
figures and does not compare them, so ``record`` is not applicable in it.
Commit 2bd1e3c is release 1.3: later commits hold records and documents
only.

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
    checks-metal: PASS
    PASS base manifest: 36 files in build/handoff/base/manifest.json
    handoff base: PASS
    PASS clip manifest: 36 files in build/handoff/clip/manifest.json
    handoff clip: PASS
    PASS metal manifest: 36 files in build/handoff/metal/manifest.json
    handoff metal: PASS

Every own check of the three revisions passed inside the run, which
release 1.2 did not reach (its ``checks-metal`` failed on flat timing and on
the clock leaves check). The two revised tops stay SIGNOFF OPEN on
``frozen`` alone, a ``tool:`` row of ``signoff/pending``: sign-off 1.6d
again stopped with ``frozen.start is the final layout itself``, since each
revised top's own layout is the base top's byte for byte;
``make check-top-eco-unchanged`` passed in its place for both, inside
``checks-eco`` and ``checks-metal``.

Base layouts
------------

The base layouts are make signoff 5's byte for byte (sha256 of the files
that each run wrote):

============= =========== ================ ================ ======
level         file        make signoff 5   make signoff 6   result
============= =========== ================ ================ ======
``ahm_slice`` final.def   5fe7f5f965ce...  5fe7f5f965ce...  equal
``ahm_slice`` final.v     8aba78c587b9...  8aba78c587b9...  equal
``ahm_slice`` final.gds   11097664bc0b...  11097664bc0b...  equal
``ahm_stats`` final.def   6ade73fc9867...  6ade73fc9867...  equal
``ahm_stats`` final.v     573ddba1f527...  573ddba1f527...  equal
``ahm_stats`` final.gds   f0b05509d93e...  f0b05509d93e...  equal
``ahm_top``   final.def   502ecc46cc48...  502ecc46cc48...  equal
``ahm_top``   final.v     72057949497e...  72057949497e...  equal
``ahm_top``   final.gds   94e49004975c...  94e49004975c...  equal
============= =========== ================ ================ ======

The revised tops' ``final.def`` and ``final.v`` equal the base top's
(``check-top-eco-unchanged``). The all-layer slice's files are make signoff
5's too; the metal-only slice's are new (``final.def`` 057f889edc05...,
``final.v`` c94bbe2d1201..., ``final.gds`` c1b16bec41ee...), and equal
those of the development layout of commit 5d0332b in
``runs/metal_respin_1.rst``. In the hand-off, the base and all-layer
revisions' 36 files equal make signoff 5's but the six SPEF files, which
carry the commit's date; the metal-only revision's differ in eleven of the
metal-only slice's twelve views (all but the LEF), in the metal-only top's
GDS, three Liberty views and two SPEF files, and in the statistics
partition's SPEF dates (19 files).

Before and after
----------------

make signoff 5 is release 1.2's run (``runs/make_signoff_5.rst``).

==================== ========== ========== ================ =============== ========= =========== ============
level                verdict 5  verdict 6  setup SS (ps)    hold FF (ps)    IR drop   power (mW)  placed cells
==================== ========== ========== ================ =============== ========= =========== ============
``ahm_stats``        PASS (28)  PASS (28)  +40.8            +7.7            1.056%    15.6        21,225
``ahm_slice``        PASS (28)  PASS (28)  +26.7            +10.1           0.531%    33.0        27,005
``ahm_slice_eco``    PASS (29)  PASS (29)  +26.7            +10.1           0.531%    33.0        27,046
``ahm_slice_metal``  PASS (29)  PASS (29)  +18.6 -> +4.8    +9.0 -> +8.9    0.531%    33.0        27,005
``ahm_top``          PASS (30)  PASS (30)  +26.4            +12.8           0.631%    155.6       14,808
``ahm_top_eco``      OPEN (30)  OPEN (30)  +26.4            +12.8           0.631%    155.7       as the top
``ahm_top_metal``    OPEN (30)  OPEN (30)  +26.4            +12.8           0.631%    155.7       as the top
==================== ========== ========== ================ =============== ========= =========== ============

Every figure but the metal-only slice's setup and hold is unchanged. The
partitions' sign-off now reads the restated budgets
(``constraints/LEVEL.MODE.restated.sdc``, timing budgets document) after the
layout's constraints; the slice and the statistics partition keep the same
worst paths and margins against them.

Flat timing of the three tops (``make checks``, ``checks-eco``,
``checks-metal``; setup at SS, hold at FF, both modes):

================= ========================== ==========================
top               make signoff 5             make signoff 6
================= ========================== ==========================
``ahm_top``       inside +26.7 / +10.1 ps,   inside +26.7 / +10.1 ps,
                  ports +26.4 / +12.8 ps     ports +26.4 / +12.8 ps
``ahm_top_eco``   inside +26.7 / +10.1 ps,   inside +26.7 / +10.1 ps,
                  ports +26.4 / +12.8 ps     ports +26.4 / +12.8 ps
``ahm_top_metal`` **inside -7.0** / +9.0 ps, inside +4.8 / +8.9 ps,
                  ports +26.4 / +12.8 ps     ports +26.4 / +12.8 ps
================= ========================== ==========================

Shift mode passes in every top (setup +4,194.8 ps inside at SS, hold as in
``func``). The metal-only top's worst path inside is now the slice's own
clip count (``u_slice0/u_status.stat_clip_count[2]`` to ``[6]``, +4.8 ps),
as in the slice's sign-off; release 1.2's worst, the reset to
``stat_clip_count[2]``, is off the 50 worst paths of the report. On the
same metal-only layout (equal by sha256) the development run of
``runs/metal_respin_1.rst`` gave that reset path +77.8 ps; this run did not
report it separately.

Boundary check
--------------

Every partition pin in ``func`` and ``shift``, setup at SS and hold at FF,
against its partition's budget in its sign-off configuration:

================= ============================================= ==========
top               result                                        least
                                                                margin
================= ============================================= ==========
``ahm_top``       PASS, 5,312 pin checks                        7.3 ps
``ahm_top_eco``   PASS, 5,440 pin checks                        7.3 ps
``ahm_top_metal`` PASS, 5,440 pin checks                        7.2 ps
================= ============================================= ==========

The least margin is the hold of ``u_slice1/cfg_subband_width[0]`` in
``func``. The base top has 128 checks fewer: its slices drive
``stat_clip_count`` with constants. Make signoff 5 had no boundary check;
the same measure on its layouts, against the 150 ps budget of release 1.2,
found 71 buses past it in ``func`` and three in ``shift``
(``runs/metal_respin_1.rst``). Worst pins, ``ahm_top``, setup at SS:

================================== ====== ========== ============ ============
pin                                mode   figure     budget 1.2   budget 1.3
================================== ====== ========== ============ ============
``u_slice2/scan_in[4]``            func   533.7 ps   150 ps       550 ps
``u_slice0/scan_in[0]``            func   506.6 ps   150 ps       550 ps
``u_stats/rb1_data[5]``            func   490.3 ps   150 ps       510 ps
``u_stats/rb0_data[27]``           func   475.7 ps   150 ps       490 ps
``u_stats/cfg_outlier_mult[1]``    func   448.8 ps   150 ps       460 ps
``u_slice2/lane_q[10]``            func   443.4 ps   150 ps       460 ps
``u_slice2/rst_n``                 func   173.9 ps   150 ps       190 ps
``u_slice0/rst_n``                 func   164.7 ps   150 ps       190 ps
``u_stats/scan_out[3]``            shift  4,931.7 ps 3,000 ps     4,950 ps
``u_slice0/scan_in[0]``            shift  3,226.6 ps 3,000 ps     3,240 ps
================================== ====== ========== ============ ============

The figures differ from those of the development run on the same layouts by
0.3 ps at most (``runs/metal_respin_1.rst``). Tables:
``build/checks/flat/TOP/boundary.rst``.

Metal-only revision
-------------------

=============== =========================================================
spares taken    96 of the slice's 247 (11 flops, 85 gates), against 94
                in release 1.2 and the bound of 150; no cell added, moved,
                removed or resized. ``frozen`` counts the eleven renamed
                flops as eleven added and eleven removed, by name
nets routed     152 (143 in release 1.2). Longest: ``net214``, a reset net
again           inside the status area, 183.9 um (release 1.2: ``net111``,
                the port buffer's net, 164 um from the north strip over the
                bank macros, now untouched)
layers changed  M2, M3, M4, M5, M6 and V1, V2, V3, V4, V5 at the slice and,
                inside the slices, at the top: ten masks. No layer below V1
                differs; the top's own M7 and V6 are equal
sinks added     eleven, on six leaves (table below)
chain lengths   slice chains 4 to 7: 614, 615, 614 and 618 flops, from
                612, 613, 612 and 613; chains 0 to 3 unchanged. Top chains
                4, 5 and 6: 3,345, 3,349 and 6,373, from 3,337, 3,341 and
                6,345 (as in release 1.2)
=============== =========================================================

Worst paths through the spares taken, from the slice's timing report
(``build/ahm_slice_metal/reports/timing/func_SS.spares.rpt`` and
``func_FF.spares.rpt``), before (make signoff 5) and after:

::

    setup SS  stat_clip_count[2] -> stat_clip_count[6]   +18.6 -> +4.8 ps  (bank2 NOR2, grid1_2 AOI21 and BUF, grid3_2 NOR2, grid2_2 XOR2 and AOI21)
    setup SS  stat_clip_count[2] -> stat_clip_count[7]   +42.9 -> +35.0 ps
    setup SS  stat_clip_count[4] -> stat_clip_count[2]   +47.0 ps
    setup SS  g_bank[2].write_clip -> u_sram_low we_in    +134.5 -> +130.1 ps
    hold FF   g_bank[2].write_clip -> u_sram_low we_in    +25.2 -> +23.0 ps

The count path keeps release 1.2's spares; its wires were routed again
with the clear's, and it lost 13.8 ps on them.

Layer comparison of the slice (``make check-gds-layers``, the layers that
differ; the top's comparison gives the same ten, and equal M7 and V6):

::

    20/0    M2 drawing        359252   360280   794   8.811    -      differs
    21/0    V1 drawing        1571101  1571191  570   0.185    -      differs
    25/0    V2 drawing        140718   141339   1201  0.389    -      differs
    30/0    M3 drawing        279888   281450   922   12.195   -      differs
    35/0    V3 drawing        64234    64636    812   0.351    -      differs
    40/0    M4 drawing        135986   137091   605   22.790   -      differs
    45/0    V4 drawing        52549    52845    516   0.297    -      differs
    50/0    M5 drawing        83820    85031    428   24.498   -      differs
    55/0    V5 drawing        40971    41274    389   0.299    -      differs
    60/0    M6 drawing        20946    21410    184   52.282   -      differs
    gds layers: 10 of 34 layers differ: ... (20 s, 4 threads)
    PASS gds layers: no layer below M2 differs

Clock leaves that gained sinks (``make check-clock-leaves``,
``scripts/clock_leaves.tcl`` and ``scripts/clock_leaves.py``, generated in
this run on sign-off's SS parasitics of ``ahm_slice`` and
``ahm_slice_metal``): sinks before and after, the net's capacitance before
and after (fF), and the least and most change of the clock arrival at the
sinks that both layouts share (ps). It replaces the table of
``runs/make_signoff_5.rst``, which a separate script made.

::

    ====================== ======= ======= ======= ======= ======= =======
    leaf                     sinks   after    C fF   after  dt min  dt max
    ====================== ======= ======= ======= ======= ======= =======
    clknet_leaf_17_clk           6       8    7.45    9.11    +1.7    +2.0
    clknet_leaf_21_clk          14      16   13.78   15.16    +1.4    +2.0
    clknet_leaf_23_clk          28      30   14.65   15.84    +1.3    +2.0
    clknet_leaf_25_clk          27      28   14.44   15.56    +0.4    +2.2
    clknet_leaf_26_clk          24      25   13.64   14.13    +0.7    +1.1
    clknet_leaf_37_clk           7      10    5.00   10.72    +7.2   +10.9
    ====================== ======= ======= ======= ======= ======= =======

    PASS clock leaves: 6 leaves change, each within 10 fF added and 15 ps of arrival change

Leaf 37 gains 5.7 fF and up to 10.9 ps, the most, inside the bound of
10 fF and 15 ps (ECO notes). The capacitances read lower than in the record
of make signoff 5: the check takes the first figure of ``report_net``'s
total capacitance, and that record's script took the larger of its range.

Hand-off
--------

Each of the three revisions has 36 files, read back before its manifest
was written (link at every corner, one top cell of the level's name and the
LEF's size in each GDS, and each top timed from its hand-off files gives
its sign-off's setup and hold). The metal-only folder holds
``ahm_slice_metal``, ``ahm_stats`` and ``ahm_top_metal``. The partitions'
hand-off constraints carry the layout's port budgets of 150 ps; the
restated budgets that their sign-off reads are not in them (README, open
items). No second build of this commit's hand-off was made.

Not run or not judged here
--------------------------

- The release bars, which a run with ``--record`` cannot take; they ran
  after it on this run's databases (``runs/release_5.rst``).
- The reset to clip count path of the flat metal-only top, which no report
  of this run lists on its own (see above).
