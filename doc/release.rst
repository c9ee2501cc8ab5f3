Quemado-AHM release 1.0
=======================

Release 1.0 hands the antenna health monitor to radio unit integration in
two revisions, the base and the clipping revision. Both are built from one
checkout by ``make -j3 -k signoff``, which lays out every level, signs it
off, runs the project's own checks and writes the hand-off views. The
figures below come from make signoff 3 (``runs/make_signoff_3.rst``), which
rebuilt the release commit 3679051 (tag ``release-1.0``) from a clean
checkout, and the runs named beside them.

Contents
--------

======================= ===================================================
item                    where
======================= ===================================================
hand-off views          ``make handoff``: ``build/handoff/base`` and
                        ``build/handoff/clip``, each with ``manifest.json``
integration notes       ``doc/integration.rst``
specification           ``doc/specification.rst``, ``doc/interface.rst``
clipping ECO            ``doc/eco.rst``, ``eco/clip.patch``
sign-off configuration  ``signoff/``, with the locked limits
run records             ``runs/``
======================= ===================================================

Each revision has twelve views for each of ``ahm_top``, ``ahm_slice`` (the
revised slice ``ahm_slice_eco`` in the clipping revision) and ``ahm_stats``:
the GDS, the LEF, Liberty at SS, TT and FF, the gate netlist with scan, SPEF
at the slow and fast corners, and SDC for ``func`` and ``shift`` at both
corners. The manifest lists each file with its sha256, the commit and the
sign-off verdict of its level.

Sign-off
--------

================== ============== ====== ========== ========= ========
level              verdict        checks setup, SS  hold, FF  IR drop
================== ============== ====== ========== ========= ========
``ahm_slice``      SIGNOFF PASS   29     +20.8 ps   +8.4 ps   0.59%
``ahm_stats``      SIGNOFF PASS   29     +30.4 ps   +10.1 ps  1.06%
``ahm_top``        SIGNOFF PASS   31     +4.0 ps    +18.3 ps  0.631%
``ahm_slice_eco``  SIGNOFF PASS   30     +20.8 ps   +8.6 ps   0.59%
``ahm_top_eco``    SIGNOFF OPEN   31     +4.0 ps    +18.3 ps  0.631%
================== ============== ====== ========== ========= ========

All five come from make signoff 3, one ``make -j3 -k signoff`` run from a
clean checkout of the release commit, in which every sign-off was whole,
``drc``, the extra benches and the planted faults included, in which
``make checks`` and ``make checks-eco`` passed, and which built and read
back the hand-off views of both revisions (``runs/handoff_3.rst``). The
revised top is open for ``frozen`` alone. Its layouts and figures equal
those of make signoff 2.

``signoff run --release`` gave SIGNOFF PASS at ``ahm_slice``, ``ahm_stats``
and ``ahm_slice_eco`` (29, 29 and 30 checks, ``runs/release_1.rst``) and at
``ahm_top`` (31 checks, ``runs/release_2.rst``), each on databases whose
layouts equal those of make signoff 3 byte for byte. Its bars leave nothing
open there. An extra testbench does not count at a release, so the mutant
scores at a release are those of the main testbench alone (top: 93.3% of
all, 85% of control mutants). At ``ahm_top_eco`` the release run gave
SIGNOFF FAIL on ``frozen`` alone (``runs/release_2.rst``): a release holds
nothing open, so the pending row does not count there. Its 31 other checks
passed their bars.

Known limits
------------

- Every timing and power figure through an SRAM rests on the kit's
  typical-only Liberty of ``fakeram_256x128`` and ``fakeram7_64x21``, with
  a 10% derate at the slow and fast corners, and is an estimate.
- The TT Liberty views are linked and their pins checked, but no timing
  reads them.
- The slow and fast SPEF hold the same extraction, because the kit has one
  set of RC rules.
- The top's thinnest setup margin is +4.0 ps, at the lane capture clock
  gate's enable from ``lane_tvalid`` (``runs/ahm_top_timing_1.rst``).
- The slice's hold at FF is +8.4 ps in sign-off and flat hold inside the
  levels is +9.9 ps, under the 10 ps that the flow keeps in hand for flat
  timing. Both pass.
- Mutants that no test catches are listed in the README with the reason
  found by running each.
- The locked cell limits are twice the requirements' estimates, and
  synthesis may reach 1.5 times that, so they would pass a level up to three
  times its estimate. Every level lies under its estimate.

Open items
----------

- The revised top's ``frozen`` check is a ``tool:`` row of
  ``signoff/pending``. The sign-off command refuses a start layout equal to
  the final one, and the revised top's own layout is the base top's file for
  file. ``make check-top-eco-unchanged`` compares the files in its place and
  passes. This alone keeps the revised top from SIGNOFF PASS.
- For the same reason ``signoff run --release`` fails at the revised top
  (``runs/release_2.rst``); it passes at the four other levels.
- The hand-off SPEF files carry the time they were written, so their
  sha256 differs between builds; the other 30 files of each revision repeat
  byte for byte (``runs/handoff_3.rst``).
