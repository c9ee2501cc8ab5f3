make signoff 4: release 1.1 rebuilt from a clean checkout
=========================================================

``make -j3 -k signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a new clone
of commit 9d6a7fc on an empty build folder, from 23:44 to 01:59 UTC
(2 h 15 min). It is the first whole run with spare cells in every level, the
timing ECO on OpenROAD's extraction and the hand-off SPEF dated by the
commit. ``--record`` renewed ``runs/signoff.csv``, since the new layouts
move every figure; a run with it writes the figures and does not compare
them, so ``record`` is not applicable and each level shows one check less
than in make signoff 3. The release runs compared them (``runs/release_3.rst``).

Two runs came before it:

- a run of commit 9e686e3, stopped 27 minutes in, when the revised slice's
  ``frozen`` failed on the names of the hold buffers that the clipping ECO
  removes, which the respin had renamed (fixed in 83b0848);
- the first attempt of make signoff 4, of commit d94e4e6 (22:25 to 00:08),
  in which every level but the top passed; the top's sign-off failed only
  on its planted fault ``scan_link_skipped``, whose script named a net that
  the respin had renamed (fixed in 9d6a7fc), so the revised top's sign-off
  and the own checks did not run. Its layouts equal this run's byte for
  byte (``cmp`` of every level's ``final.def``, ``final.v`` and
  ``final.gds``), and its hand-off is the first of the two builds of
  ``runs/handoff_4.rst``.

Results
-------

::

    SIGNOFF PASS ahm_stats: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    checks: FAILED
    SIGNOFF OPEN ahm_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, record
    checks-eco: FAILED
    PASS base manifest: 36 files in build/handoff/base/manifest.json
    handoff base: PASS
    PASS clip manifest: 36 files in build/handoff/clip/manifest.json
    handoff clip: PASS

``make checks`` and ``make checks-eco`` failed in one check each, flat
timing, which stopped with ``get_property NULL is not an object``: the
spare cells' open outputs read as a null net, and once past that, the 218
spare flops, whose clock is tied, see no clock edge. Every other own check
passed in the run (spares, scan shift of every level, reset, latency, pass
count, SRAM power, the revised top's files). Commit 9243ab5 mends flat
timing; it then ran on this run's databases, in the same folder:

::

    flat_timing: 218 spare flops with their clock tied, left out of timing
    PASS ahm_top func setup SS: worst slack 26.7 ps inside, 26.4 ps at the ports
    PASS ahm_top func hold FF: worst slack 10.1 ps inside, 9.9 ps at the ports
    PASS ahm_top shift hold FF: worst slack 10.1 ps inside, 9.9 ps at the ports
    PASS ahm_top_eco func setup SS: worst slack 26.7 ps inside, 26.4 ps at the ports
    PASS ahm_top_eco func hold FF: worst slack 10.1 ps inside, 9.9 ps at the ports

All eight mode and corner runs of each top passed (``make check-flat-timing``
and its revised-top form from ``make checks-eco``). ``make checks`` and
``make checks-eco`` as wholes were not run again.

Before and after
----------------

Release 1.0 is make signoff 3 (commit 3679051); release 1.1 is this run.
Setup at SS and hold at FF are sign-off's, in ``func``; placed cells are
standard cells without taps, fill and decap, spares included; utilization
and the SLVT share are the floorplan check's on the final layout; the run
time is each sign-off's, start to report.

=================== ============== ============== ============== ============== ==============
figure              ahm_slice      ahm_stats      ahm_top        ahm_slice_eco  ahm_top_eco
=================== ============== ============== ============== ============== ==============
verdict, 1.0        PASS (29)      PASS (29)      PASS (31)      PASS (30)      OPEN (31)
verdict, 1.1        PASS (28)      PASS (28)      PASS (30)      PASS (29)      OPEN (30)
setup SS, 1.0       +20.8 ps       +30.4 ps       +4.0 ps        +20.8 ps       +4.0 ps
setup SS, 1.1       +26.7 ps       +40.8 ps       +26.4 ps       +26.7 ps       +26.4 ps
hold FF, 1.0        +8.4 ps        +10.1 ps       +18.3 ps       +8.6 ps        +18.3 ps
hold FF, 1.1        +10.1 ps       +7.7 ps        +9.9 ps        +10.1 ps       +9.9 ps
IR drop, 1.0        0.59%          1.06%          0.631%         0.59%          0.631%
IR drop, 1.1        0.531%         1.056%         0.631%         0.531%         0.631%
power, 1.0          33.0 mW        15.6 mW        155.6 mW       33.0 mW        155.7 mW
power, 1.1          33.0 mW        15.6 mW        155.4 mW       33.0 mW        155.5 mW
placed cells, 1.0   26,320         21,051         14,701         26,359         14,701
placed cells, 1.1   27,005         21,225         14,553         27,046         14,553
spare cells, 1.1    247            234            195            247            195
spare share, area   0.83%          0.91%          1.21%          0.83%          1.21%
utilization, 1.0    58.33%         59.83%         (no target)    (not read)     (no target)
utilization, 1.1    58.54%         60.27%         71.88%         58.57%         71.88%
SLVT share, 1.0     12.4%          4.6%           6.1%           (not read)     (not read)
SLVT share, 1.1     11.0%          5.2%           5.8%           10.9%          5.8%
DRC windows         56             36             346            56             346
router overflow     30 gcell edges none reported  2 gcell edges  none reported  as the top
router DRC          0              0              0              0              0
run time, 1.0       50 min         35 min         82 min         49 min         75 min
run time, 1.1       25 min         16 min         40 min         26 min         38 min
=================== ============== ============== ============== ============== ==============

The figures of release 1.0 are those of ``runs/make_signoff_3.rst`` and,
for placed cells, utilization and SLVT share, of the README and
specification of release 1.0; the revised levels' utilization and SLVT
share were not read there. Router overflow is the last global route's
count of gcell edges over their adjusted capacity, all with free tracks
(``GRT-9010`` in the route log; for the statistics partition's global
route and the revised slice's rerouting the router printed no such line
and, for the former, wrote no congestion report, so none was over); router DRC is the violation count
after detailed routing and after the timing ECO's rerouting, 0 at every
level. The top's placed cells fell by 148 although it gained 195 spares,
and the slice's rose by 685, 247 of them spares; the rest is the tree,
repair and ECO of the new placements, which were not split further. Both
runs had release runs beside them (this one those of
``runs/release_3.rst``); the top's ``drc`` took 2,368 s here against
4,946 s in make signoff 3, with ten jobs in both, for reasons not
looked into.

Spare cells
-----------

``make check-spares`` ran inside ``make checks`` and ``make checks-eco``::

    PASS ahm_slice: furthest cell _38176_ lies 39.8 um from group bank2 (limit 52.2 um)
    PASS ahm_stats: furthest cell _20942_ lies 21.3 um from group grid1_3 (limit 24.1 um)
    PASS ahm_top: furthest cell load_slew3170 lies 142.7 um from group grid3_0 (limit 201.6 um)
    PASS ahm_slice_eco: furthest cell _38176_ lies 39.8 um from group bank2 (limit 52.2 um)
    PASS ahm_top_eco: furthest cell load_slew3170 lies 142.7 um from group grid3_0 (limit 201.6 um)

The top's ``faults`` planted ``spare_column_moved`` (the slice's west
column of grid groups moved 100 um east) and saw the check fail with
``FAIL ahm_slice: furthest cell``. No ``[[allow]]`` entry was needed for the
spares: ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``lvs`` and ``drc``
passed with them at every level. The floorplan check counts the spare
flops apart from the chains (slice 38, statistics partition 36, top 30).

Timing reports
--------------

``make timing-reports`` ran inside the run at all five levels and gives
each level's functional setup at SS and hold at FF equal to sign-off's to
0.1 ps:

============== ============ ============ ============ ============
level          setup SS     sign-off     hold FF      sign-off
============== ============ ============ ============ ============
ahm_slice      +26.7 ps     +26.7 ps     +10.1 ps     +10.1 ps
ahm_stats      +40.8 ps     +40.8 ps     +7.7 ps      +7.7 ps
ahm_top        +26.4 ps     +26.4 ps     +9.9 ps      +9.9 ps
ahm_slice_eco  +26.7 ps     +26.7 ps     +10.1 ps     +10.1 ps
ahm_top_eco    +26.4 ps     +26.4 ps     +9.9 ps      +9.9 ps
============== ============ ============ ============ ============

The top's worst paths before and after are in ``runs/ahm_top_timing_2.rst``.

Benches and mutants
-------------------

Mutant scores equal make signoff 3's at every level (slice and revised
slice 100% and 100%, statistics partition 86.7% and 100%, tops 93.3% and
90%), with the same survivors: top 12, 32, 102, 105; stats 6, 9, 10, 16.

What failed
-----------

- Flat timing in ``make checks`` and ``make checks-eco``, on the spare
  cells, as above; mended in 9243ab5 and run again on this run's databases.
- The revised top is open for ``frozen`` alone, its ``tool:`` row, tried
  again in this run: sign-off 1.6d still stops with ``frozen.start is the
  final layout itself``.

Not done: a whole run of commit 9243ab5 itself. Its only change from
9d6a7fc is the flat timing script, so its layouts, sign-offs and views are
this run's.
