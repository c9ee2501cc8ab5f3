make signoff 8: release 1.4 built from a clean checkout
=======================================================

``make -j3 -k signoff THREADS=8 SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` ran in a new clone of commit 61680d9 on an empty
build folder, from 06:30 to 09:09 UTC (2 h 39 min), and ended with exit
status 0. It carried all seven levels, the own checks of the three
revisions (``make checks``, ``checks-eco`` and ``checks-metal``, each with
the boundary check inside its flat timing), the flow's timing reports and
the hand-off of the three revisions. It is the first whole run of the
mended top (handshakes and ``PASS_CYCLES_HI``, ``runs/reset_handshake_1.rst``),
the routing stage's incremental session around legalization, and the
partition budgets restated from the new top (``runs/make_signoff_7.rst``).
``--record`` renewed ``runs/signoff.csv``; a run with it writes the figures
and does not compare them, so ``record`` is not applicable in it. Commit
61680d9 is release 1.4: later commits hold records and documents only.

Two earlier starts of this run were stopped: one of commit 7a8e5a6 after
two minutes, when the ``rst_n`` constraint's comment was corrected
(7263261), and one of 7263261 when the clipping patch no longer applied
exactly to the changed bench (``eco-source: FAILED``, mended in 61680d9).
Neither reached a sign-off.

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

The two revised tops stay SIGNOFF OPEN on ``frozen`` alone, the ``tool:``
row of ``signoff/pending``, tried again: sign-off 1.6d stopped with
``frozen.start is the final layout itself``, since each revised top's own
layout is the base top's byte for byte; ``make check-top-eco-unchanged``
passed in its place for both.

Layouts
-------

============== =========================================== ==========================
level          final.def / final.v / final.gds (sha256)    against release 1.3
============== =========================================== ==========================
``ahm_slice``  5fe7f5f965ce / 8aba78c587b9 / 11097664bc0b  equal
``ahm_stats``  6ade73fc9867 / 573ddba1f527 / f0b05509d93e  equal
``ahm_top``    0fd243c8e47a / 3aec5b5f9b00 / 4d8c1d0f9b01    new (RTL changed)
metal-only     3b96abfac637 / c94bbe2d1201 / 3609d705c660  netlist equal, wires new
slice
============== =========================================== ==========================

The top's layout equals make signoff 7's. The routing stage printed
``route: legalization moved 0 cells, 0 nets routed again`` at all three
levels. The metal-only slice takes the same 96 spares as in release 1.3
(11 flops, 85 gates; its netlist is equal), but the places where the new
loads join base nets are chosen by estimated arrival, which counts the
slice's ports at their restated budgets; with the budgets of commit 7a8e5a6
139 nets were routed again (152 in release 1.3), and the count's path
through the spares gained 22.6 ps.

Before and after
----------------

make signoff 6 is release 1.3's run (``runs/make_signoff_6.rst``).

==================== ========== ========== ================ =============== ========= =========== ============
level                verdict 6  verdict 8  setup SS (ps)    hold FF (ps)    IR drop   power (mW)  placed cells
==================== ========== ========== ================ =============== ========= =========== ============
``ahm_stats``        PASS (28)  PASS (28)  +40.8            +7.7            1.056%    15.6        21,225
``ahm_slice``        PASS (28)  PASS (28)  +26.7            +10.1           0.531%    33.0        27,005
``ahm_slice_eco``    PASS (29)  PASS (29)  +26.7            +10.1           0.531%    33.0        27,046
``ahm_slice_metal``  PASS (29)  PASS (29)  +4.8 -> +26.7    +8.9 -> +9.0    0.531%    33.0        27,005
``ahm_top``          PASS (30)  PASS (30)  +26.4 -> +34.6   +12.8 -> +13.0  0.631%    155.4       14,808 -> 15,630
``ahm_top_eco``      OPEN (30)  OPEN (30)  +26.4 -> +34.6   +12.8 -> +13.0  0.631%    155.5       as the top
``ahm_top_metal``    OPEN (30)  OPEN (30)  +26.4 -> +34.6   +12.8 -> +13.0  0.631%    155.5       as the top
==================== ========== ========== ================ =============== ========= =========== ============

The top synthesizes to 7,729 cells (7,668) and places 15,630 (4.9% SLVT,
against 8.7%). The partitions are signed off against the restated budgets
and keep their figures.

Flat timing of the three tops (setup at SS, hold at FF, both modes pass):

================= ============================ ============================
top               make signoff 6               make signoff 8
================= ============================ ============================
``ahm_top``       inside +26.7 / +10.1 ps,     inside +26.7 / +10.1 ps,
                  ports +26.4 / +12.8 ps       ports +34.6 / +13.0 ps
``ahm_top_eco``   inside +26.7 / +10.1 ps,     inside +26.7 / +10.1 ps,
                  ports +26.4 / +12.8 ps       ports +34.6 / +13.0 ps
``ahm_top_metal`` inside +4.8 / +8.9 ps,       inside +26.7 / +9.0 ps,
                  ports +26.4 / +12.8 ps       ports +34.6 / +13.0 ps
================= ============================ ============================

Boundary check
--------------

Every partition pin in ``func`` and ``shift``, setup at SS and hold at FF,
against its partition's budget in its sign-off configuration:

::

    PASS boundary budgets of ahm_top: 5312 pin checks within budget, least margin 10.2 ps at u_slice0/rst_n (func setup)
    PASS boundary budgets of ahm_top_eco: 5440 pin checks within budget, least margin 6.1 ps at u_slice1/scan_out[5] (func setup)
    PASS boundary budgets of ahm_top_metal: 5440 pin checks within budget, least margin 10.4 ps at u_stats/scan_in[1] (func setup)

The budgets came from the base top's figures plus 10 ps; the all-layer
slice's longer chain 6 moves the flop behind ``scan_out[5]``, which leaves
6.1 ps.

Own checks
----------

::

    PASS scan shift of ahm_top: 8 chains, 6473 cycles at 10 ns
    PASS reset: every control output known over 7282 cycles after reset
    PASS latency: 512 beats in four slices, lane port to bank write 11 to 12 cycles (limit 12)
    PASS pass_count: 256 passes checked over 1672976 cycles
    PASS ahm_top: furthest cell _09832_ lies 142.9 um from group grid2_0 (limit 201.6 um)
    PASS gds layers: no layer below M2 differs
    PASS clock leaves: 6 leaves change, each within 10 fF added and 15 ps of arrival change

Top chains (``scan_plan``): base 3,337, 3,337, 3,341, 3,337, 3,337, 3,341,
6,345 and 344 flops; all-layer 6,389 in chain 6; metal-only 3,345, 3,349
and 6,373 in chains 4 to 6. Chain 0 gained the result port's closing flag
and chain 7 the eight ``PASS_CYCLES_HI`` flops. The metal-only layer
comparison finds the same ten layers changed, M2 to M6 and V1 to V5, at the
slice and inside the slices at the top. The six clock leaves that gain
sinks gain 0.45 to 4.43 fF, and the clock reaches their other sinks 0.3 to
8.8 ps later (``make check-clock-leaves``):

::

    clknet_leaf_17_clk           6       8    7.45    9.21    +1.8    +2.1
    clknet_leaf_21_clk          14      16   13.78   15.41    +1.7    +2.1
    clknet_leaf_23_clk          28      30   14.65   16.05    +0.9    +2.3
    clknet_leaf_25_clk          27      28   14.44   15.51    +0.3    +2.0
    clknet_leaf_26_clk          24      25   13.64   14.09    +0.7    +1.0
    clknet_leaf_37_clk           7      10    5.00    9.43    +6.2    +8.8

The metal-only slice's paths through the spares taken
(``build/ahm_slice_metal/reports/timing/func_SS.spares.rpt``):

::

    setup SS  stat_clip_count[2] -> stat_clip_count[6]   +4.8 -> +27.4 ps
    setup SS  stat_clip_count[2] -> stat_clip_count[7]   +35.0 -> +37.6 ps
    setup SS  stat_clip_count[3] -> stat_clip_count[2]   +39.2 ps

Not run or not judged here
--------------------------

- The release bars, which a run with ``--record`` cannot take: see
  ``runs/release_6.rst``.
- The router's own timing of the metal-only top's reset to clip count
  path, which no report of this run lists on its own.
