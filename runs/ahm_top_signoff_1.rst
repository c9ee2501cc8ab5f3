ahm_top signoff 1: the top on the signed-off partitions
=======================================================

The top was rebuilt from clean at commit a55a5a0 on the final views of the
two partitions, each of which had passed its own whole sign-off on the same
GDS. The sign-off command then ran at the top in two parts: every check but
``drc`` in one run (``-j 4``, about 11 minutes), and ``drc`` alone in
another (about 76 minutes), because at the top the rule deck is most of the
time. A first run without ``--record`` failed only ``record`` against the
figures of the earlier top build (``ahm_top_final_1.rst``); the same run with
``--record`` wrote the new figures to ``signoff.csv``.

Every check but drc, first run::

    PASS  slack        42 of 42 items passed, 444 s
    PASS  clocks       16 of 16 items passed, 517 s
    PASS  macros       11 of 11 items passed, 543 s
    OPEN  ir           1 of 2 items passed, 622 s
            fail drop/VDD: 1.039 % (at most 1), 7.27 mV at u_slice1 (327.069, 82.593)
            note: static, with ideal supplies: VDD over its 88 pin shapes on M7; VSS over its 88 pin shapes on M7
    PASS  lvs          7 of 7 items passed, 628 s
    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  levels       2 of 2 items passed, 0 s
    FAIL  record       13 of 16 items passed, 0 s
    figures: ... synth_cells=7668 die_area_um2=1.6347e+05 core_area_um2=1.6105e+05
      cell_area_um2=2132.3 wire_length_um=4.302e+05 power_mw=155.45 period_ns=0.943
      setup_slack_ns=0.018765 hold_slack_ns=0.023864 timed_endpoints=12719
    SIGNOFF FAIL ahm_top (not signed off): 27 passed; failed: record; open: ir;
      not applicable: frozen, antenna, rebuilt, faults; not run: drc

drc alone::

    FAIL  drc          3 of 4 items passed, 4552 s
            fail rule/M4.S.2: 40 of 'Min. horizontal spacing between M4 : 40nm' at (603.11, 85.81) in ahm_top, ...
            note: the deck ran on 346 of the die's 1728 windows; --seed draws others

The 40 markers stand at x = 183.2, 393.2 and 603.1 um, 210 um apart, which
is the slices' pitch: each lies 166.07 um into its slice, every 2.304 um in
y, along the pin edge of the mirrored SRAM ``g_bank[3].u_bank.u_sram_low``
(placed FN at x = 149.40 um, 16.72 um wide). The fault is in the slice's own
layout. The slice's sign-off drew 36 of its 64 windows and missed it.

IR
--

The top's drop peaks at the centre of ``u_slice1``, where the slice's
33.0 mW (from its own sign-off report) enters the top's grid. A build with
the M7 straps at half the pitch (5.4 um) read 2.07% on VDD at a clock buffer
of the north strip and 1.90% on VSS, worse, and was taken back without its
cause being read.

Not yet read: why the top's grid drops 7.27 mV at a partition's centre while
every M7 strap above it is a source.
