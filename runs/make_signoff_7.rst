make signoff 7: the new top's first whole run, stopped after its sign-off
=========================================================================

``make -j3 -k signoff THREADS=8 SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` ran in a new clone of commit cc05093 on an empty
build folder, from 05:19 to 06:21 UTC, and was stopped in ``make checks``,
after the sign-off of ``ahm_slice``, ``ahm_stats`` and ``ahm_top``. The
commit holds the mended handshakes and ``PASS_CYCLES_HI`` (4e62008) and the
routing stage's incremental session (cc05093). The run was stopped because
flat timing of its top, measured beside it, found partition pins past their
restated budgets; the restated budgets then came from this run's top
(commit 7a8e5a6), and make signoff 8 ran the whole build again.

Results
-------

::

    SIGNOFF PASS ahm_stats: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

``ahm_top`` passed with setup +34.6 ps at SS (release 1.3: +26.4 ps) and
hold +13.0 ps at FF (+12.8 ps), IR drop 0.631% and 155.4 mW; its planted
faults (``faults``, four of four), ``crossings``, ``rtl``, ``gatesim``,
``bench`` and ``mutants`` passed on the new RTL. The partitions' figures
are release 1.3's: slice +26.7 / +10.1 ps, statistics +40.8 / +7.7 ps.

The slice's and the statistics partition's ``final.def``, ``final.v`` and
``final.gds`` equal those of release 1.3 (sha256 5fe7f5f965ce...,
8aba78c587b9..., 11097664bc0b... and 6ade73fc9867..., 573ddba1f527...,
f0b05509d93e...). The routing stage's session found no cell moved by
legalization at any of the three levels:

::

    route: legalization moved 0 cells, 0 nets routed again

The top's layout is new (``final.def`` 0fd243c8e47a..., ``final.v``
3aec5b5f9b00...), since its RTL changed.

Boundary check
--------------

Flat timing of this run's top was run beside the build, on sign-off's
netlists and parasitics of the three levels (``make check-flat-timing`` with
``SIGNOFF_OUT`` on a folder of links to them, 12 min at three threads). Flat
timing itself passed (func setup at SS +26.7 ps inside and +34.6 ps at the
ports, hold at FF +10.1 and +13.0 ps; shift passes), but 52 pin checks were
past the budgets restated from release 1.3's top:

::

    FAIL boundary budgets of ahm_top: u_slice0/rb_req_epoch[0-1] func setup past 150.0 ps, worst u_slice0/rb_req_epoch[0] at 211.8 ps (> budget)
    FAIL boundary budgets of ahm_top: u_slice0/lane_slot_end func setup past 170.0 ps, worst u_slice0/lane_slot_end at 198.7 ps (> budget)
    FAIL boundary budgets of ahm_top: u_stats/rb_req func setup past 340.0 ps, worst u_stats/rb_req at 402.9 ps (> budget)
    FAIL boundary budgets of ahm_top: u_stats/alarm[0-1,6,17,35,39-42,45-47,52,62-63] func setup past 150.0 ps, worst u_stats/alarm[63] at 183.3 ps (> budget)
    FAIL boundary budgets of ahm_top: u_stats/scan_out[0,2-5,7] shift setup past 4950.0 ps, worst u_stats/scan_out[5] at 5034.8 ps (> budget)
    FAIL boundary budgets of ahm_top: 52 pin checks past their budget, 0 without a figure, table in .../flat/ahm_top/boundary.rst

The top's netlist changed by a few registers at its two ports, and the
placer moved the top's pipe registers with it: the lane port's ready
register now stands at x 442.7 um, beside the core reset synchronizer
(x 477.8 um), and both drive nets across half the die. A budget measured
from one top layout with 10 ps to spare does not hold for the next.
``scripts/restate_budgets.py`` now writes the restated constraints and the
sign-off entries from these tables (commit 7a8e5a6), and sign-off's timing
checks alone on this run's partition layouts, with the new budgets, gave the
same slack as before: slice setup +26.7 ps and hold +10.1 ps, statistics
+40.8 and +7.7 ps (``signoff run --only slack``).

The same check on the router's own parasitics of the top found 93 pin
checks past the old budgets; sign-off's parasitics are the ones that count.

Not run
-------

The revised slices and tops, ``make checks``, ``checks-eco`` and
``checks-metal``, the timing reports and the hand-off: the run was stopped
before them.
