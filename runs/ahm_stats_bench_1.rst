ahm_stats bench 1: a testbench of the partition alone
=====================================================

Sign-off tests the statistics partition inside the top's testbench, as
``ahm_tb.dut.u_stats``. In its whole sign-off in ``make signoff 1``, on the
sources of commit e437904, five mutants of the partition survived. The top
drives the partition's inputs in only a few ways: the configuration changes
only at a swap, the slices always send whole pages at their own pace, and
``scan_en`` stays low. A pass that waits behind a stalled stream therefore
took the right configuration whether it kept its own or not (stats 103),
and no run was long enough for the pass count to saturate (stats 16).

We wrote ``tb/ahm_stats_tb.sv``, which drives the partition from its own
ports and checks it against the reference model and a reference of the pass
control of its own. It changes the configuration inputs in every cycle
without a swap, lets the slices start late, leave gaps and send beats of a
stopped readback and after ``rb_last``, swaps in readback, in the median
engine and during a held stream, drives the partition into unclean slots on
both pages, resets it in each step of a pass with a swap in the first cycle
after, and sends full, empty and lopsided records that no slice could
build. It checks every result word, ``alarm``, ``rb_req``,
``stat_pass_cycles`` and the status counts. The cycles it checks them in
are now in Quemado-AHM interfaces (Statistics partition ports). The
testbench is an ``[[extra_bench]]`` of ``signoff/ahm_stats.toml`` with nine
runs, which took 2.3 s together under coverage. Its ``pass_count`` test
runs 256 passes (1.67 million cycles), too long for sign-off, so it is the
project check ``make check-pass-count``.

Results
-------

``signoff run signoff/ahm_stats.toml --only bench,coverage,mutants -j 2``
on commit 9eaab2f, in 13 minutes::

    PASS  coverage     3 of 3 items passed, 322 s
    PASS  bench        15 of 15 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 716 s
            note: survivor 6 (all): rtl/ahm_stats_memory.v:48: ...
            note: survivor 9 (all): rtl/ahm_clock_gate.v:9: ...
            note: survivor 10 (all): rtl/ahm_sram_64x21.v:12: ...
            note: survivor 16 (all): rtl/ahm_stats_pass.v:256: ...

    103,control,caught,"ahm_stats_tb.test=passes,seed=2",...

``make check-pass-count`` passed in 14 s (time-out 600 s)::

    PASS pass_count: 256 passes checked over 1672976 cycles

With the mutant's change made in a copy of the RTL (``8'hfe`` in place of
``8'hff`` in ``ahm_stats_pass.v``), passed to the check as ``STATS_RTL``,
it failed::

    BENCH FAIL: 1571444.905 ns, cycle 1666431: stat_pass_count 254, expected 255
    pass count: FAILED, log in build/stats_bench/checks_bad/pass_count.log

======================================= ======================== ==========================
figure                                  make signoff 1 (e437904) this run (9eaab2f)
======================================= ======================== ==========================
mutants, all                            26 of 30                 26 of 30
mutants, control                        19 of 20                 20 of 20
stats 6, extra read of macro 0          survived                 survived
stats 9, clock gate test pin            survived                 survived
stats 10, bit 20 of macro 0             survived                 survived
stats 16, pass count saturation         survived                 survived, caught by
                                                                 ``make check-pass-count``
stats 103, waiting pass configuration   survived                 caught
line coverage                           99.34%                   99.67%
branch coverage                         98.60%                   98.95%
======================================= ======================== ==========================

The clamp of a metric at 1023 (``ahm_stats_metric.v:272``) is now reached,
by the lopsided records. The design's own bench alone still gives 19 of 20
control mutants, and only that figure counts at a release.

Survivors
---------

We ran each survivor with the new testbench in a copy that had probes on
the macro pins (not committed). None of the three can reach a port.

* Stats 6 adds a read of macro 0 whenever the median engine reads macro 1
  or 2: 11,776 reads of macro 0 against 4,864 in the first ``passes`` run.
  The engine takes the read data of the macro it asked, and the stream is
  idle while the engine runs, so the extra data is never used.
* Stats 9 matters only on an edge where a macro is enabled while the
  gate's enable is low. Each ``aborts`` run has two such edges, and the
  other runs none. They carry the last metric writes of an unclean pass,
  which ends without waiting for the metric unit. The next pass writes every
  word again before it is read, so the outcome is the same whether the gate
  passes them or not. A run with ``scan_en`` high, idle and during passes,
  also passed with the mutant, and was left out of the testbench.
* Stats 10 inverts bit 20 of macro 0, a copy of the valid bit that is
  written but never read (``ahm_stats_memory.v`` reads bits 19:0).

Not checked
-----------

The testbench avoids two moments whose outcome the documents leave open: a
swap from 1,500 cycles after a readback ends until the first result word,
where it may meet the start of the stream, and a swap near the end of an
unclean pass's readback. It runs with the default ``MEDIAN_COMPARATORS``
only, since a testbench may not override parameters. Sign-off's bench check
ran the top's testbench alone, and the new testbench was not run on the
netlists.
