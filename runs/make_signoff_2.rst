make signoff 2: all five levels in one run
==========================================

``make -j3 -k signoff THREADS=8`` ran in a new clone of commit 3fab8a7 on an
empty build folder, from 06:56 to 10:55 UTC (3 h 59 min). That commit
copies the locked limits with the outlines set at RTL freeze as die-area
goals, and gives a top's sign-off 10 jobs, since it runs alone. It is the
first run of the target that carried all five levels through, each level's
sign-off whole with ``drc`` in it, and both sets of own checks after them.

Every final DEF, netlist and GDS of the five levels is byte for byte equal
to those of make signoff 1 (``cmp`` of ``final.def``, ``final.v`` and
``final.gds``). The layouts were built in the first 16 minutes. The rest
is sign-off.

Results
-------

::

    SIGNOFF PASS ahm_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN ahm_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
    checks: PASS
    checks-eco: PASS

============== ======== ====== ========= ========= ======= ======== ============== ========
level          verdict  checks setup SS  hold FF   IR drop power    drc            run time
============== ======== ====== ========= ========= ======= ======== ============== ========
ahm_stats      PASS     29     +30.4 ps  +10.1 ps  1.06%   15.6 mW  36 windows     29 min
ahm_slice      PASS     29     +20.8 ps  +8.4 ps   0.59%   33.0 mW  56 windows     43 min
ahm_slice_eco  PASS     30     +20.8 ps  +8.6 ps   0.59%   33.0 mW  56 windows     56 min
ahm_top        PASS     30     +4.0 ps   +18.3 ps  0.631%  155.6 mW 346 windows    94 min
ahm_top_eco    OPEN     30     +4.0 ps   +18.3 ps  0.631%  155.7 mW 346 windows    77 min
============== ======== ====== ========= ========= ======= ======== ============== ========

Each level now has one check more than in make signoff 1, ``goals``, which
compares the die area with the outline locked at RTL freeze (slice
26,778.9 um2, statistics partition 6,284.0 um2, top 163,474.0 um2, each at
its goal). The top's ``drc`` took 5642 s with 10 jobs, against 9175 s with
four in make signoff 1. The partitions' sign-offs ran side by side with 4
jobs each while the tops were laid out.

Own checks
----------

``make checks`` ran after the top's sign-off and ``make checks-eco`` after
the revised top's, with the scripts of commit 3fab8a7::

    PASS scan shift of ahm_top: 8 chains, 6473 cycles at 10 ns
    PASS reset: every control output known over 7282 cycles after reset
    PASS latency: 512 beats in four slices, lane port to bank write 11 to 12 cycles (limit 12)
    PASS fakeram_256x128: 8 instances of 3.005 to 3.015 mW against 3.0 mW, nothing to add
    PASS ahm_top func setup SS: worst slack 20.8 ps inside, -10.7 ps at the ports
    PASS ahm_top func hold FF: worst slack 9.9 ps inside, 29.7 ps at the ports
    checks: PASS
    PASS ahm_top_eco final.def equals build/ahm_top/final.def
    PASS scan shift of ahm_top_eco: 8 chains, 6517 cycles at 10 ns
    checks-eco: PASS

Those scripts still reported the port paths apart. The scripts of commit
ef123ec judge them, read sign-off's library copies in the shift mode and
add ``check-pass-count``; they ran on this run's databases afterwards, in a
checkout of that commit, and gave:

::

    PASS pass_count: 256 passes checked over 1672976 cycles
    PASS ahm_top func setup SS: worst slack 20.8 ps inside, 4.0 ps at the ports
    PASS ahm_top func hold FF: worst slack 9.9 ps inside, 28.9 ps at the ports
    PASS ahm_top shift hold FF: worst slack 9.9 ps inside, 28.9 ps at the ports
    PASS ahm_top_eco func hold FF: worst slack 10.3 ps inside, 28.9 ps at the ports
    checks: PASS (exit 0), checks-eco: PASS (exit 0)

``make timing-reports`` (commit db9b573, in the same checkout after the
run) gives every level's functional setup at SS and hold at FF equal to
sign-off's to 0.1 ps: slice +20.8 and +8.4 ps, revised slice +20.8 and
+8.6 ps, statistics partition +30.4 and +10.1 ps, both tops +4.0 and
+18.3 ps. In the shift mode it reads the top's setup 300 ps higher than
sign-off (+4515 against +4212 ps), because it reads the kit's clock gate
Liberty as shipped, whose clock arc loses the gated clocks while
``scan_en`` is high; sign-off and flat timing read a copy without that
condition (``runs/own_checks_1.rst``). It took 35 minutes for the five
levels with two threads a session.

What failed
-----------

Nothing failed. The revised top is open for ``frozen`` alone, its
``tool:`` row: sign-off 1.6d, tried again here, still stops with
``frozen.start is the final layout itself``, because the revised top's own
layout is the base top's byte for byte (``make check-top-eco-unchanged``
passes in its place). Its ``drc`` ran inside the whole run this time
(4635 s), so every other check of the revised top passed in one run.

Not in this run
---------------

The run started before the benches of each partition alone, the second top
bench, the four ``[[fault]]`` entries, ``make timing-report`` and
``make handoff`` were committed, so none of them is judged by it. Each ran
on its own, as its record says, and the next whole run takes them all in.
