make signoff 3: the release commit rebuilt from a clean checkout
=================================================================

``make -j3 -k signoff THREADS=8`` ran in a new clone of the release commit
3679051 on an empty build folder, from 12:36 to
17:11 UTC (4 h 35 min). It is the first whole run with everything that
release 1.0 holds: the benches of each partition alone and the second top
bench as ``[[extra_bench]]``, the four ``[[fault]]`` entries, flat timing
that judges the port paths, ``make check-pass-count``, the flow's timing
reports and the hand-off of both revisions, all inside one make call.

Every final DEF, netlist and GDS of the five levels is byte for byte equal
to those of make signoff 2 (``cmp`` of ``final.def``, ``final.v`` and
``final.gds``), so every layout figure is unchanged.

Results
-------

::

    SIGNOFF PASS ahm_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    checks: PASS
    SIGNOFF OPEN ahm_top_eco (not signed off): 31 passed; open: frozen; not applicable: antenna, rebuilt
    checks-eco: PASS
    PASS base manifest: 36 files in build/handoff/base/manifest.json
    handoff base: PASS
    PASS clip manifest: 36 files in build/handoff/clip/manifest.json
    handoff clip: PASS

============== ======== ====== ========= ========= ======= ======== ============== ========
level          verdict  checks setup SS  hold FF   IR drop power    drc            run time
============== ======== ====== ========= ========= ======= ======== ============== ========
ahm_stats      PASS     29     +30.4 ps  +10.1 ps  1.06%   15.6 mW  36 windows     35 min
ahm_slice      PASS     29     +20.8 ps  +8.4 ps   0.59%   33.0 mW  56 windows     50 min
ahm_slice_eco  PASS     30     +20.8 ps  +8.6 ps   0.59%   33.0 mW  56 windows     49 min
ahm_top        PASS     31     +4.0 ps   +18.3 ps  0.631%  155.6 mW 346 windows    82 min
ahm_top_eco    OPEN     31     +4.0 ps   +18.3 ps  0.631%  155.7 mW 346 windows    75 min
============== ======== ====== ========= ========= ======= ======== ============== ========

Each top has one check more than in make signoff 2, ``faults``: sign-off
planted each ``[[fault]]`` of its configuration and saw the own check fail
with the stated words (``ahm_top``: reset, latency and scan, 3 of 3;
``ahm_top_eco``: the moved cell that ``make check-top-eco-unchanged`` must
find, 1 of 1).

Benches and mutants
-------------------

With the extra benches inside the whole run, the mutant scores are:

============== ============ ================= ==================================
level          all          control           caught by an extra bench
============== ============ ================= ==================================
ahm_stats      86.7%        100% (was 95%)    103
ahm_slice      100%         100% (was 85%)    95, 104, 111
ahm_slice_eco  100%         100% (was 90%)    96, 105
ahm_top        93.3%        90% (was 85%)     104
ahm_top_eco    93.3%        90% (was 85%)     106 (the base top's 104)
============== ============ ================= ==================================

The main benches alone, which is what binds at a release, give the old
figures (sign-off prints them as notes: top 93.3% and 85.0%). Still
surviving: top 12, 32, 102, 105 (in the revised top the same four are
numbered 12, 32, 104 and 107); stats 6, 9, 10, 16 (16 is caught by
``make check-pass-count``, which passed in this run: 256 passes over
1,672,976 cycles). Coverage at the statistics partition rose from 99.34%
and 98.60% to 99.67% and 98.95% of lines and branches.

Own checks
----------

``make checks`` ran after the top's sign-off and ``make checks-eco`` after
the revised top's::

    PASS scan shift of ahm_top: 8 chains, 6473 cycles at 10 ns
    PASS reset: every control output known over 7282 cycles after reset
    PASS latency: 512 beats in four slices, lane port to bank write 11 to 12 cycles (limit 12)
    PASS pass_count: 256 passes checked over 1672976 cycles
    PASS fakeram_256x128: 8 instances of 3.005 to 3.015 mW against 3.0 mW, nothing to add
    PASS ahm_top func setup SS: worst slack 20.8 ps inside, 4.0 ps at the ports
    PASS ahm_top func hold FF: worst slack 9.9 ps inside, 28.9 ps at the ports
    PASS ahm_top shift hold FF: worst slack 9.9 ps inside, 28.9 ps at the ports
    checks: PASS
    PASS ahm_top_eco final.def equals build/ahm_top/final.def
    PASS scan shift of ahm_top_eco: 8 chains, 6517 cycles at 10 ns
    PASS ahm_top_eco func setup SS: worst slack 20.8 ps inside, 4.0 ps at the ports
    PASS ahm_top_eco func hold FF: worst slack 10.3 ps inside, 28.9 ps at the ports
    checks-eco: PASS

Timing reports
--------------

``make timing-reports`` ran inside the run and gives each level's
functional setup at SS and hold at FF equal to sign-off's to 0.1 ps (slice
+20.8 and +8.4 ps, revised slice +20.8 and +8.6 ps, statistics partition
+30.4 and +10.1 ps, tops +4.0 and +18.3 ps), as in make signoff 2. In the
shift mode it differs as ``runs/ahm_top_timing_1.rst`` explains.

What failed
-----------

Nothing failed. The revised top is open for ``frozen`` alone, its
``tool:`` row. Sign-off 1.6d, tried again in this run and once more by
``--only frozen`` on make signoff 2's databases, still stops with
``frozen.start is the final layout itself``.

Time
----

It ran on the 15-core machine with 47 GB, beside the two release runs of
``runs/release_2.rst`` (five jobs each). The base levels' layouts were
complete at 12:49 and the revised levels' at 13:00 (the revised top's
layout follows the revised slice's views), 23 minutes after the start;
make signoff 2 had taken 16 minutes for them without other runs beside.
The partitions' sign-offs ran side by side from 12:41 to 13:50, the top's
from 13:35 to 14:58 (``drc`` 4946 s with ten jobs), the revised top's from
14:59 to 16:15 (``drc`` 4550 s), the own checks and the timing reports
beside and after them, and the hand-off from 16:36 to 17:11.
