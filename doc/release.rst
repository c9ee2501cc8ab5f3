Quemado-AHM releases
====================

A release is named by its commit; the repository holds no tags.

======= ========= ============================================================
release commit    what it adds
======= ========= ============================================================
1.0     3679051   both revisions, base and clipping, signed off with their
                  hand-off views, integration and release notes
                  (make signoff 3, ``runs/make_signoff_3.rst``)
1.1     9243ab5   spare cells in every level for metal-only changes, the
                  timing ECO on sign-off's parasitics with 15 ps of setup
                  kept at the top, and a hand-off that repeats byte for byte
                  (make signoff 4, ``runs/make_signoff_4.rst``)
1.2     5377557   the metal-only clipping revision, wired from the base
                  slice's spare cells, with its hand-off set, and the top's
                  lane enable placed on the path from its port (make signoff
                  5, ``runs/make_signoff_5.rst``)
1.3     2bd1e3c   the metal-only clipping revision respun to close flat
                  timing of its top, partition port budgets measured at the
                  boundary and restated, the clock leaves check mended; every
                  own check passes in the release run (make signoff 6,
                  ``runs/make_signoff_6.rst``)
1.4     61680d9   the top's lane and result handshakes closed from
                  registers on a core reset, ``PASS_CYCLES_HI`` latched by
                  the ``PASS_CYCLES_LO`` read, the routing stage's
                  incremental session around legalization, and partition
                  budgets restated from the new top (make signoff 8,
                  ``runs/make_signoff_8.rst``)
======= ========= ============================================================

Each release is rebuilt from a clean checkout of its commit by
``make -j3 -k signoff``, which lays out every level, signs it off, runs the
project's own checks and writes the hand-off views. Commits after a
release's commit that change only ``runs/`` and ``doc/`` and the README
leave its layouts and views as they are.

Release 1.4
-----------

Release 1.4 is commit 61680d9, the commit that make signoff 8 built from a
clean checkout on an empty build folder; later commits hold records and
documents only.

Contents
~~~~~~~~

======================= ===================================================
item                    where
======================= ===================================================
hand-off views          ``make handoff``: ``build/handoff/base``,
                        ``build/handoff/clip`` and ``build/handoff/metal``,
                        each with ``manifest.json``
integration notes       ``doc/integration.rst``: the core reset at the
                        ports, the restated partition budgets, chain
                        lengths
restated budgets        ``constraints/*.restated.sdc`` and the partitions'
                        sign-off entries, written by
                        ``scripts/restate_budgets.py``; the timing budgets
                        document
clipping ECO            ``doc/eco.rst`` (both clipping revisions),
                        ``eco/clip.patch``
sign-off configuration  ``signoff/``, with the locked limits
run records             ``runs/``: ``make_signoff_8.rst``,
                        ``make_signoff_7.rst``, ``reset_handshake_1.rst``
======================= ===================================================

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``lane_tready`` and ``res_tvalid`` are registers. The synchronized core
  reset clears them at the first ``clk`` edge after ``rst_n`` falls, or at
  the second where it falls just before an edge, and a closing flag holds
  the result port until the pipelined reset arrives, so a short core reset
  no longer reopens the lane port early or offers a word of the reset
  pass, and neither port changes between clock edges. Transfers up to the
  first ``clk`` edge after ``rst_n`` falls, or up to the second where it
  falls just before an edge, complete on both sides and are lost with the
  reset (interface document, Top ports).
- A read of ``PASS_CYCLES_LO`` latches the high byte of the same copy,
  which ``PASS_CYCLES_HI`` returns; it reads 0 after a ring reset until the
  first such read.
- The routing stage's incremental global route now spans the legalization
  after timing repair. Legalization moved no cell at any level in make
  signoff 8, so no layout changed with it.
- The top's layout is new. The slice's and the statistics partition's are
  release 1.3's byte for byte. The partition budgets are restated from the
  new top by ``scripts/restate_budgets.py``, and every revision of the
  partitions is signed off against them.
- The documents were corrected where they said what the design does not do
  or left a tested behaviour open (four hazards for finding R2's stream,
  578 cycles to ``lane_tready``, ``rst_n`` on the north edge, the scan
  ports' functional budgets and ten more).

Sign-off
~~~~~~~~

==================== ============== ====== ========== ========= ======== =========
level                verdict        checks setup, SS  hold, FF  IR drop  release
==================== ============== ====== ========== ========= ======== =========
``ahm_slice``        SIGNOFF PASS   28     +26.7 ps   +10.1 ps  0.531%   PASS (29)
``ahm_stats``        SIGNOFF PASS   28     +40.8 ps   +7.7 ps   1.056%   PASS (29)
``ahm_top``          SIGNOFF PASS   30     +34.6 ps   +13.0 ps  0.631%   PASS (31)
``ahm_slice_eco``    SIGNOFF PASS   29     +26.7 ps   +10.1 ps  0.531%   PASS (30)
``ahm_top_eco``      SIGNOFF OPEN   30     +34.6 ps   +13.0 ps  0.631%   not run
``ahm_slice_metal``  SIGNOFF PASS   29     +26.7 ps   +9.0 ps   0.531%   PASS (30)
``ahm_top_metal``    SIGNOFF OPEN   30     +34.6 ps   +13.0 ps  0.631%   not run
==================== ============== ====== ========== ========= ======== =========

The sign-offs are make signoff 8's, with ``--record``; the release column
gives ``signoff run --release`` on that run's databases, one level at a
time (``runs/release_6.rst``); it was not run at the two revised tops,
whose ``frozen`` row fails a release. ``make checks``, ``make checks-eco``
and ``make checks-metal`` passed in the run, with flat timing of the three
tops in both modes at SS and FF and the boundary check on each (least
margin 6.1 ps).

Open items
~~~~~~~~~~

- Both revised tops' ``frozen`` check is a ``tool:`` row of
  ``signoff/pending``; sign-off 1.6d still stops on it in this run.
  ``make check-top-eco-unchanged`` compares their files with the base
  top's and passes for both.
- The restated budgets hold for this top layout alone; a new top layout
  needs them measured again and the partitions signed off again.
- The partitions' hand-off constraints carry the layout's 150 ps port
  budgets; the restated budgets are in ``constraints/`` and in the timing
  budgets document, not in the hand-off files.
- The statistics partition's hold is +7.7 ps, under the flow's 10 ps kept
  for flat timing (it passes; flat hold inside reads +10.1 ps).
- The port registers that close on a core reset sample the asynchronously
  asserted synchronized reset directly (README, open items).

Release 1.3
-----------

Release 1.3 is commit 2bd1e3c, the commit that make signoff 6 built from a
clean checkout on an empty build folder; later commits hold records and
documents only. It is the first release whose run passed every own check
of the three revisions.

Contents
~~~~~~~~

======================= ===================================================
item                    where
======================= ===================================================
hand-off views          ``make handoff``: ``build/handoff/base``,
                        ``build/handoff/clip`` and ``build/handoff/metal``,
                        each with ``manifest.json``
integration notes       ``doc/integration.rst``: the metal-only revision is
                        ready for integration; the masks it changes; the
                        restated partition budgets
restated budgets        ``constraints/ahm_slice.func.restated.sdc`` and
                        ``.shift``, ``constraints/ahm_stats.func.restated.sdc``
                        and ``.shift``; the timing budgets document
clipping ECO            ``doc/eco.rst`` (both clipping revisions),
                        ``eco/clip.patch``
sign-off configuration  ``signoff/``, with the locked limits
run records             ``runs/``: ``make_signoff_6.rst``,
                        ``release_5.rst``, ``metal_respin_1.rst``
======================= ===================================================

What changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The metal-only slice's clear of the clip count takes the reset from pins
  of the slice's reset tree beside its gates, through three NAND2 with
  joined inputs and a BUFx2 for each half of the count, instead of one
  inverter on the port buffer's net; every other spare pick is release
  1.2's. 96 spares are taken (94 before); 152 nets are routed again (143);
  the same ten masks change, M2 to M6 and V1 to V5 (``doc/eco.rst``).
  Flat timing of ``ahm_top_metal`` now passes: setup at SS +4.8 ps inside,
  against -7.0 ps.
- A boundary check in flat timing measures every partition pin against its
  budget. 71 buses were past the 150 ps of release 1.2 in ``func``; their
  budgets are restated from the top's layout, the measured figure plus
  10 ps, and every revision of the partitions is signed off against them
  (timing budgets document). The sign-off figures of the slice and the
  statistics partition did not change with them.
- ``make check-clock-leaves`` reads OpenSTA's figures and passes, bound
  10 fF and 15 ps per leaf.
- The base slice, the statistics partition and the base top keep make
  signoff 5's layouts (``final.def``, ``final.v``, ``final.gds``) byte for
  byte, by sha256. The RTL is unchanged.

Sign-off
~~~~~~~~

==================== ============== ====== ========== ========= ======== =========
level                verdict        checks setup, SS  hold, FF  IR drop  release
==================== ============== ====== ========== ========= ======== =========
``ahm_slice``        SIGNOFF PASS   28     +26.7 ps   +10.1 ps  0.531%   PASS (29)
``ahm_stats``        SIGNOFF PASS   28     +40.8 ps   +7.7 ps   1.056%   PASS (29)
``ahm_top``          SIGNOFF PASS   30     +26.4 ps   +12.8 ps  0.631%   PASS (31)
``ahm_slice_eco``    SIGNOFF PASS   29     +26.7 ps   +10.1 ps  0.531%   PASS (30)
``ahm_top_eco``      SIGNOFF OPEN   30     +26.4 ps   +12.8 ps  0.631%   not run
``ahm_slice_metal``  SIGNOFF PASS   29     +4.8 ps    +8.9 ps   0.531%   PASS (30)
``ahm_top_metal``    SIGNOFF OPEN   30     +26.4 ps   +12.8 ps  0.631%   not run
==================== ============== ====== ========== ========= ======== =========

The sign-offs are make signoff 6's, with ``--record``; the release column
gives ``signoff run --release`` on that run's databases, one level at a
time (``runs/release_5.rst``); it was not run at the two revised tops,
whose ``frozen`` row fails a release. ``make checks``, ``make checks-eco``
and ``make checks-metal`` passed in the run, with flat timing of the three
tops in both modes at SS and FF and the boundary check on each.

Open items
~~~~~~~~~~

- Both revised tops' ``frozen`` check is a ``tool:`` row of
  ``signoff/pending``; sign-off 1.6d still stops on it in this run.
  ``make check-top-eco-unchanged`` compares their files with the base
  top's and passes for both.
- The metal-only slice's setup margin is +4.8 ps at SS, on the clip
  count's own path, against +18.6 ps in release 1.2.
- The partitions' hand-off constraints carry the layout's 150 ps port
  budgets; the restated budgets are in ``constraints/`` and in the timing
  budgets document, not in the hand-off files.
- The statistics partition's hold is +7.7 ps, under the flow's 10 ps kept
  for flat timing (it passes; flat hold inside reads +10.1 ps).

Release 1.2
-----------

Release 1.2 is commit 5377557, the commit that make signoff 5 built from a
clean checkout on an empty build folder; later commits hold records and
documents only.

Contents
~~~~~~~~

======================= ===================================================
item                    where
======================= ===================================================
hand-off views          ``make handoff``: ``build/handoff/base``,
                        ``build/handoff/clip`` and ``build/handoff/metal``,
                        each with ``manifest.json``
integration notes       ``doc/integration.rst``, with which clipping
                        revision to take once the base layers are committed
clipping ECO            ``doc/eco.rst`` (both clipping revisions),
                        ``eco/clip.patch``
design review           ``doc/design_review.rst``, findings M1 to M19 of the
                        metal-only plan
sign-off configuration  ``signoff/``, with the locked limits
run records             ``runs/``
======================= ===================================================

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A third revision, ``ahm_slice_metal`` under ``ahm_top_metal``: the
  clipping change wired from 94 of the slice's spare cells, with no cell
  added, moved, removed or resized. It changes M2 to M6 and V1 to V5 (ten
  masks) inside the slices, and nothing below V1 (``doc/eco.rst``).
- The top places the lane capture gate's enable logic on the path from
  ``lane_tvalid`` to the gate; the enable takes 103.4 ps at SS, against
  165.3 ps (``runs/ahm_top_timing_3.rst``). The top's layout changed with
  it (14,808 placed cells against 14,553); the partitions' layouts are
  release 1.1's byte for byte.
- The RTL is unchanged.

Sign-off
~~~~~~~~

==================== ============== ====== ========== ========= ======== =========
level                verdict        checks setup, SS  hold, FF  IR drop  release
==================== ============== ====== ========== ========= ======== =========
``ahm_slice``        SIGNOFF PASS   28     +26.7 ps   +10.1 ps  0.531%   PASS (29)
``ahm_stats``        SIGNOFF PASS   28     +40.8 ps   +7.7 ps   1.056%   PASS (29)
``ahm_top``          SIGNOFF PASS   30     +26.4 ps   +12.8 ps  0.631%   PASS (31)
``ahm_slice_eco``    SIGNOFF PASS   29     +26.7 ps   +10.1 ps  0.531%   PASS (30)
``ahm_top_eco``      SIGNOFF OPEN   30     +26.4 ps   +12.8 ps  0.631%   not run
``ahm_slice_metal``  SIGNOFF PASS   29     +18.6 ps   +9.0 ps   0.531%   PASS (30)
``ahm_top_metal``    SIGNOFF OPEN   30     +26.4 ps   +12.8 ps  0.631%   not run
==================== ============== ====== ========== ========= ======== =========

The sign-offs are make signoff 5's, with ``--record``; the release column
gives ``signoff run --release`` on that run's databases, one level at a
time (``runs/release_4.rst``); it was not run at the two revised tops,
whose ``frozen`` row fails a release. ``make checks`` and ``make checks-eco`` passed in
the run. ``make checks-metal`` failed on two checks: flat timing of
``ahm_top_metal`` misses setup at SS by 7.0 ps on the slice's clear of the
clip count, and the clock leaves report stopped on a capture of OpenSTA's
output that returned nothing (its table was made by a script given in the
run record).

Open items (at release 1.2; closed in release 1.3 but the ``frozen`` row)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Flat timing of the metal-only top: setup at SS -7.0 ps inside
  ``u_slice0``, on the path from the top's reset pipeline to
  ``u_status.stat_clip_count[2]`` through the clear's spare gates. The
  metal-only revision is therefore not ready for integration as built.
- ``make check-clock-leaves`` fails as committed (see above).
- Both revised tops' ``frozen`` check is a ``tool:`` row of
  ``signoff/pending``; ``make check-top-eco-unchanged`` compares their
  files with the base top's and passes for both.

Release 1.1
-----------

Contents
~~~~~~~~

======================= ===================================================
item                    where
======================= ===================================================
hand-off views          ``make handoff``: ``build/handoff/base`` and
                        ``build/handoff/clip``, each with ``manifest.json``
integration notes       ``doc/integration.rst``, with the spare groups
specification           ``doc/specification.rst`` (Spare cells, Sizes as
                        built), ``doc/interface.rst``
clipping ECO            ``doc/eco.rst``, ``eco/clip.patch``
sign-off configuration  ``signoff/``, with the locked limits
run records             ``runs/``
======================= ===================================================

Each revision has twelve views for each of ``ahm_top``, ``ahm_slice`` (the
revised slice ``ahm_slice_eco`` in the clipping revision) and ``ahm_stats``:
the GDS, the LEF, Liberty at SS, TT and FF, the gate netlist with scan, SPEF
at the slow and fast corners, and SDC for ``func`` and ``shift`` at both
corners. The manifest lists each file with its sha256, the commit and the
sign-off verdict of its level. Two builds of one commit give the same 36
files in each revision, byte for byte (``runs/handoff_4.rst``); the SPEF
files carry the commit's date.

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Spare cells: 19 groups of 13 cells in each slice, 18 in the statistics
  partition and 15 at the top (247, 234 and 195 cells; 0.83%, 0.91% and
  1.21% of each level's standard-cell area), fixed before the clock tree
  by the flow stage ``spares`` (specification, Spare cells). No standard
  cell lies further from a group than 52.2, 24.1 and 201.6 um; the
  furthest measured are 39.8, 21.3 and 142.7 um (``make check-spares``).
- The timing ECO of every level repairs on OpenROAD's extraction, as
  sign-off times; the top's keeps 15 ps of setup. The slice's hold rose
  from +8.4 to +10.1 ps and the top's worst setup from +4.0 to +26.4 ps
  (``runs/ahm_top_timing_2.rst``).
- The hand-off SPEF carries the commit's date, so that a hand-off repeats.
- The RTL is unchanged. The layouts of every level changed, since the
  spares and the new ECO moved cells; the outlines are release 1.0's
  (sign-off ``goals``).

Sign-off
~~~~~~~~

See ``runs/make_signoff_4.rst`` for every figure and the comparison with
release 1.0. The record check is left out of a run that renews
``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``), so each level shows one
check less than in release 1.0; the release runs compare the figures with
that file and pass ``record``.

==================== ============== ====== ========== ========= ======== =========
level                verdict        checks setup, SS  hold, FF  IR drop  release
==================== ============== ====== ========== ========= ======== =========
``ahm_slice``        SIGNOFF PASS   28     +26.7 ps   +10.1 ps  0.531%   PASS (29)
``ahm_stats``        SIGNOFF PASS   28     +40.8 ps   +7.7 ps   1.056%   PASS (29)
``ahm_top``          SIGNOFF PASS   30     +26.4 ps   +9.9 ps   0.631%   PASS (31)
``ahm_slice_eco``    SIGNOFF PASS   29     +26.7 ps   +10.1 ps  0.531%   PASS (30)
``ahm_top_eco``      SIGNOFF OPEN   30     +26.4 ps   +9.9 ps   0.631%   not run
==================== ============== ====== ========== ========= ======== =========

The sign-offs are make signoff 4's, of commit 9d6a7fc, from a clean
checkout on an empty build folder; the release runs (``signoff run
--release``, ``runs/release_3.rst``) ran on databases equal to its byte for
byte. Release 1.1 is commit 9243ab5, which changes only the flat timing
check after 9d6a7fc: in make signoff 4 that check stopped on the spare
flops, and at 9243ab5 it passed on the same databases for both tops
(setup +26.7 ps inside and +26.4 ps at the ports, hold +10.1 and +9.9 ps).
Every other own check passed in the run.

Known limits
~~~~~~~~~~~~

- Every timing and power figure through an SRAM rests on the kit's
  typical-only Liberty of ``fakeram_256x128`` and ``fakeram7_64x21``, with
  a 10% derate at the slow and fast corners, and is an estimate.
- The TT Liberty views are linked and their pins checked, but no timing
  reads them.
- The slow and fast SPEF hold the same extraction, because the kit has one
  set of RC rules.
- The statistics partition's hold at FF is +7.7 ps, under the 10 ps that
  the flow keeps in hand for flat timing; it has no timing ECO. It passes.
- The lane capture clock gate's margin (+118.9 ps) comes from the branch of
  the tree that clocks it, which the tree builder chose; no step holds it
  there (``runs/ahm_top_timing_2.rst``).
- Mutants that no test catches are listed in the README with the reason
  found by running each.
- The locked cell limits are twice the requirements' estimates, and
  synthesis may reach 1.5 times that, so they would pass a level up to three
  times its estimate. Every level lies under its estimate.

Open items
~~~~~~~~~~

- The revised top's ``frozen`` check is a ``tool:`` row of
  ``signoff/pending``: the sign-off command refuses a start layout equal to
  the final one, and the revised top's own layout is the base top's file
  for file. ``make check-top-eco-unchanged`` compares the files in its
  place and passes. This alone keeps the revised top from SIGNOFF PASS, and
  its release run was not made for release 1.1.
- No whole run was made of commit 9243ab5 itself (see above), and no second
  build of its hand-off; two builds of commit d94e4e6 gave the same 36
  files per revision (``runs/handoff_4.rst``).

Release 1.0
-----------

Release 1.0 is commit 3679051. make signoff 3 rebuilt it from a clean
checkout (``runs/make_signoff_3.rst``): ``ahm_slice``, ``ahm_stats``,
``ahm_top`` and ``ahm_slice_eco`` gave SIGNOFF PASS (setup at SS +20.8,
+30.4, +4.0 and +20.8 ps; hold at FF +8.4, +10.1, +18.3 and +8.6 ps), and
``ahm_top_eco`` SIGNOFF OPEN for ``frozen`` alone. ``signoff run
--release`` passed at those four levels (``runs/release_1.rst``,
``runs/release_2.rst``) and failed at ``ahm_top_eco`` on ``frozen`` alone.
Its hand-off SPEF files carried the time they were written
(``runs/handoff_3.rst``).
