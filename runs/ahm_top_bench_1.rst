ahm_top bench 1: tests for the surviving mutants 12, 102 and 104
================================================================

The top's last mutant run, on RTL, model and testbench identical to those of
commit 130e624, left three survivors in the statistics partition that a
better test might catch:

========= =========================================================================
mutant    change
========= =========================================================================
12        ``u_stats.g_lane[0].u_lane.sum_xr[11]`` inverted at the register output
102       ``u_stats.g_lane[2].u_lane.accept`` stuck at 1 as the enable of ``sum_xi``
104       ``phase == PHASE_FLAG`` inverted in ``u_stats.u_median.take``
========= =========================================================================

We ran each mutant again from its command file, and ran the main testbench
and a new one on the RTL with a monitor bound into the statistics partition,
kept out of the project, to see what each mutant changes. A second top
testbench, ``tb/ahm_top_extra_tb.sv`` (commit 3f43f2b), now stands beside
the main one as an extra bench in both top configurations. It has three
runs. ``reference`` drives references of zero, within 48 of zero and at full
scale, which the main testbench never does (it draws them from plus and
minus 16,000). ``pass_length`` checks the exact length of four passes with
the input idle, and ``readback_stop`` aborts eight passes in readback.

Mutant 104
----------

The median engine takes the next window in the cycle of the flag test.
The mutant allows that only in the wait phase, so every window but the last
takes one cycle more, 319 cycles a pass, and no result changes. The
specification gave only the 40,000-cycle bound, so no test could fail. Its
pass length section now gives the engine's and the stream's schedule and
the exact length of a pass with the input idle (commit 1382d4f), 6,554
cycles in ``PASS_CYCLES`` with 16 compare units. The ``pass_length`` run
checks that figure and the port count of 6,560 edges on each of four
passes. Under the mutant::

    BENCH FAIL: 8847.731 ns, cycle 9383: PASS_CYCLES of idle pass 0: expected 6554, got 6873
    BENCH FAIL: 33497.731 ns, cycle 35523: cycles at the ports of idle pass 3: expected 6560, got 6879
    BENCH FAIL: 8 errors in test pass_length

While we derived the figures, the engine was found to take 13 cycles a
window, where the earlier budget counted comparisons only, 1,440 cycles for
the 320 windows. With 8 units it takes 5,774 cycles, not 2,880, and the
worst case grows to about 37,000 cycles, still within the bound. The
specification now says so. With 32 units the fetch sets the pace and the
engine is only two cycles faster than with 16. We checked both by running
``pass_length`` on a copy of the RTL in our own folder with the default of
``MEDIAN_COMPARATORS`` changed: the idle pass took 8,154 cycles with 8 units
and 6,552 with 32, which is 2,122 + 5,774 + 258 and 2,122 + 4,172 + 258 as
the specification's table gives.

Mutant 12
---------

In the netlist that the mutants are drawn from, the register's hold path
runs through its own output, so the inverted bit 11 also flips in every
cycle in which ``sum_xr`` holds. The lane adds a record on its fourth beat.
All 32 records of an antenna come from one bank, whose read slots come
every second cycle, so two additions of one antenna are always an even
number of cycles apart (four with the input idle, more under load) and the
flips cancel. The first record of an antenna replaces the sum. The monitor
ran a copy of the mutated register beside the real one in the three new
runs: no two additions of one antenna were an odd number of cycles apart,
and the copy's ``XRt`` equalled the real one for every antenna. A copy that
keeps the inverted bit instead, as a register with its own enable would,
changes metric 4 in 23 of the 80 totals that lane 0 forms in the workload
run, so the main testbench would catch that form. No input at the top
gives an odd spacing, and the mutant survives the new runs as it did the
old ones.

The ``reference`` run stays in for what it adds. With a zero reference every
correlation term is zero, and it checks that metric 4 reads 0 for all 64
antennas, besides the comparison with the model. Near zero, and at
-32,768 and 32,767, its results match the model as well.

Mutant 102
----------

The stuck enable lets ``sum_xi`` take a sum in every cycle in which the
lane's beat index is 3, accepted beat or not. The slices send the four beats
of a record back to back, and a readback stops only at a swap, whose pass
start reaches the reduction lanes before the gap in the beats. At the top,
therefore, the index stands at 3 without an
accepted beat only in the cycle of that pass start, which returns the index
to 0 and marks the next record as the first, so the next addition replaces
``sum_xi`` before any total is taken. The main testbench reaches this once,
in lane 2 of ``s1_s2_s3_passes``. The ``readback_stop`` run aborts eight
passes at offsets three cycles apart, four stopped by a beat of epoch
``e+2`` and four by the new request. At the pass starts every lane stood
at each of the four beat positions at least once, lane 2 at index 3 twice,
and no lane took another beat of the stopped pass. Every following pass
gave exact results, and the mutant survives.

Runs
----

The testbenches on the RTL, ``signoff run signoff/ahm_top.toml --only
design,bench -j 2``::

    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        16 of 16 items passed, 114 s
    figures: bench_samples_per_cycle=8 bench_stats_pass_cycles=8555

``bench`` runs the main testbench alone. The extra bench counts for
coverage and mutants only.

Coverage with both testbenches, ``--only coverage -j 2``, runs the three
new runs in sign-off's own build, where they pass::

    PASS  coverage     3 of 3 items passed, 181 s
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release

Lines stay at 99.476% and branches at 99.051%, as with the main testbench
alone. The new runs reach no line that it misses.

The three new runs on the mutated netlist of that mutant run, rebuilt with
the new testbench (``+signoff_mutant=N``, 22 s CPU limit as sign-off sets
it, seed 1):

========== ============ ============== ================ =======================
mutant     reference    pass_length    readback_stop    verdict
========== ============ ============== ================ =======================
none       pass         pass           pass             (all runs must pass)
12         pass         pass           pass             survives
102        pass         pass           pass             survives
104        pass         fail           pass             caught
========== ============ ============== ================ =======================

========== ========================= =========================
mutant     before                    after
========== ========================= =========================
12         survived, 12 runs         survived, 15 runs
102        survived, 12 runs         survived, 15 runs
104        survived, 12 runs         caught by ``pass_length``
========== ========================= =========================

The new runs take 0.6, 0.5 and 3.0 s. For the clipping revision,
``eco/clip.patch`` still applies with no offset or fuzz to a copy of
``rtl``, ``tb`` and ``model`` that holds the new testbench, and the three
runs pass on that copy as well. We built and ran them by hand in a folder of
our own. ``signoff run signoff/ahm_top_eco.toml`` was not run, because it
reads ``build/eco/source``, which ``make eco-source`` refreshes.

The port count check failed on its first run, expecting 6,559 where the
ports gave 6,560, because the monitor sees a word at the edge that ends its
first cycle on the port. The constant and its reason were corrected. The
zero-correlation check was seen to fail under mutant 26 (bit 30 of the
magnitude register inverted)::

    BENCH FAIL: 6946.610 ns, cycle 7366: word 0: reference correlation 672 with a zero reference
    BENCH FAIL: 388 errors in test reference

Not run: the whole mutant check with the new bench, which takes well over
an hour at the top, and gate-level runs of the new bench. Mutants 12 and
102 stay survivors. Each needs a beat spacing that the slices never send,
and only a test of the statistics partition with its own readback stimulus
could reach them.
