make signoff 1: every level from a clean checkout
==================================================

``make -j3 -k signoff THREADS=8`` ran in a new clone of commit 0cb26d1 on an
empty build folder. Commit e437904, which only takes the revised top's
``drc`` row out of ``signoff/pending``, was pulled into the clone before any
top's sign-off started. The target builds both partitions side by side, runs
their sign-offs while the top is laid out, and signs off the top last, since
its ``ir`` and ``levels`` read the partitions' reports. The top's run is the
first whole one at that level, ``drc`` included (346 windows, 9175 s)::

    PASS  ir           2 of 2 items passed, 1655 s
            pass drop/VDD: 0.631 % (at most 1), 4.42 mV at u_stats (896.661, 55.617)
    PASS  drc          3 of 3 items passed, 9175 s
    PASS  levels       2 of 2 items passed, 0 s
    figures: ... synth_cells=7668 power_mw=155.62 setup_slack_ns=0.004029 hold_slack_ns=0.018275

Every final DEF, netlist and GDS came out byte for byte equal to those of
the build from the flow of commit 1cff44d (sha256 of ``final.def``,
``final.v`` and ``final.gds`` of all five levels compared), so the figures
of the earlier runs stand for this checkout too.

Results
-------

::

    SIGNOFF PASS ahm_stats: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ahm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ahm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ahm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============== ========== ========== ========= ============ ======== ==========
level          verdict    setup SS   hold FF   IR drop      power    drc
============== ========== ========== ========= ============ ======== ==========
ahm_slice      PASS       +20.8 ps   +8.4 ps   0.59%        33.0 mW  pass
ahm_stats      PASS       +30.4 ps   +10.1 ps  1.06%        15.6 mW  pass
ahm_slice_eco  PASS       +20.8 ps   +8.6 ps   0.59%        33.0 mW  pass
ahm_top        PASS       +4.0 ps    +18.3 ps  0.631%       155.6 mW pass
============== ========== ========== ========= ============ ======== ==========

What failed
-----------

The floorplan check of ``ahm_slice_eco`` stopped with ``key "ahm_slice_eco"
not known in dictionary``: the script had targets for the three base levels
only. The revised slice's sign-off still ran and passed, but the failed
target kept make from starting the revised top's sign-off. Commit 75043b1
gives a revised level its base level's targets, and both revised levels
then meet all of them.

The revised top was signed off in the same checkout by hand, in two runs:
``drc`` alone, and every other check together::

    OPEN  frozen       0 of 1 items passed, 15 s
    PASS  ir           2 of 2 items passed, 1436 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PARTIAL ahm_top_eco (not signed off): 29 passed; open: frozen;
      not applicable: antenna, rebuilt, faults; not run: drc
    PASS  drc          3 of 3 items passed, 6077 s
            note: the deck ran on 346 of the die's 1728 windows; --seed draws others

``frozen`` is the ``tool:`` row of ``signoff/pending``: sign-off 1.6d still
refuses a start layout equal to the final one, and the revised top's own
layout is the base top's byte for byte. ``make check-top-eco-unchanged``
stands in for it.

Own checks
----------

``make checks`` ran at the end of the target, and ``make checks-eco`` by
hand after the revised top's sign-off; both pass::

    PASS scan shift of ahm_top: 8 chains, 6473 cycles at 10 ns
    PASS reset: every control output known over 7282 cycles after reset
    PASS latency: 512 beats in four slices, lane port to bank write 11 to 12 cycles (limit 12)
    PASS ahm_top func setup SS: worst slack 20.8 ps inside, -10.7 ps at the ports
    PASS ahm_top func hold FF: worst slack 9.9 ps inside, 29.7 ps at the ports
    PASS ahm_top shift hold FF: worst slack 11.9 ps inside, 34.3 ps at the ports
    checks: PASS
    PASS ahm_top_eco final.def equals build/ahm_top/final.def
    PASS scan shift of ahm_top_eco: 8 chains, 6517 cycles at 10 ns
    checks-eco: PASS

The floorplan targets of every level pass at the final stage (slice 58.33%
and 12.4% SLVT, stats 59.83% and 4.6%, top channels of 9.99 um and 6.1%).
As in every earlier run, flat timing reports the top's port paths apart
and does not judge them.

After the run
-------------

Commit 8af76fd adds a test to the reset run (ready bits read while the core
alone is in reset), which catches the top's mutant 4. ``bench``,
``coverage``, ``mutants`` and ``gatesim`` ran again on that commit at
``ahm_top``, ``ahm_slice`` and ``ahm_stats``, and ``bench`` and ``coverage``
at ``ahm_slice_eco``; all pass, and the top's score rose from 27 to 28 of
30. The revised top's bench was not run again on it.

Not done in this run: a second whole ``make signoff`` after the fix of the
floorplan check, so no single run of the target has yet carried all five
levels through.
