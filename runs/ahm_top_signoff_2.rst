ahm_top signoff 2: the top over the revised slices
==================================================

The slices and the statistics partition were rebuilt with the M5 strap
offset of ``ahm_slice_drc_1`` and the wider supply pins of ``ahm_top_ir_1``,
both partitions passed their whole sign-off again, and the top was rebuilt
over their final views from the flow of commit 1cff44d, with the clock gate
mend of its timing ECO stage. As before, ``drc`` ran alone, because at the
top the rule deck is most of the time, and everything else in one run with
``--record``::

    PASS  slack        42 of 42 items passed, 974 s
    PASS  clocks       16 of 16 items passed, 1303 s
    PASS  ir           2 of 2 items passed, 1525 s
            pass drop/VDD: 0.631 % (at most 1), 4.42 mV at u_stats (896.661, 55.617)
    PASS  lvs          7 of 7 items passed, 1511 s
    PASS  levels       2 of 2 items passed, 0 s
    figures: ... power_mw=155.62 setup_slack_ns=0.004029 hold_slack_ns=0.018275
    SIGNOFF PARTIAL ahm_top (not signed off): 28 passed; not applicable: frozen,
      antenna, rebuilt, faults, record; not run: drc

==================== ================= =================
figure               signoff 1         signoff 2
==================== ================= =================
checks passed        27, ``ir`` open   28
setup at SS          +18.8 ps          +4.0 ps
hold at FF           +23.9 ps          +18.3 ps
VDD drop             1.039%            0.631%
power                155.45 mW         155.62 mW
==================== ================= =================

Setup fell from the flow's +15.8 ps to +4.0 ps in sign-off. The top's
flow and sign-off differed by about as much at signoff 1.

Flat timing across the levels (``make check-flat-timing``) passes at SS and
FF in both modes: functional setup at SS +20.8 ps inside the levels, hold at
FF +9.9 ps inside; shift hold at FF +11.9 ps. Port paths are reported apart
and not judged there, because flat the SDC's budgets count from the mean
clock arrival of mostly the partitions' registers. They read -10.7 ps at SS
for functional setup, where the top's own sign-off, which times the ports
as specified, passes.

DRC
---

The ``drc`` run on this layout (``--only drc``, its own folder) drew 346 of
the die's 1728 windows and took 9807 s beside the other runs. Its only
failure is the pending row that it made obsolete::

    FAIL  drc          3 of 4 items passed, 9807 s
            fail pending/*: nothing fails under the pending row ahm_top:drc: remove the row
            note: the deck ran on 346 of the die's 1728 windows; --seed draws others
            note: 145818 markers lie in 15 rules that stock blocks break too, and are not judged

The row is removed. No M4.S.2 marker remains, where the first top run found
40.
