Release 3: the release bars on the layouts of release 1.1
=========================================================

``signoff run signoff/LEVEL.toml --release -j N --out build/signoff/LEVEL_release``
ran at four levels in the build folder of the first attempt of make
signoff 4 (``runs/make_signoff_4.rst``), whose final DEF, netlist and GDS
equal make signoff 4's byte for byte at every level (``cmp``). That
folder's checkout was commit d94e4e6 for the statistics partition's and the
slice's runs and 9d6a7fc, which differs from it only in a fault script of
the top, for the top's run; the revised slice's started as the checkout
moved between the two. Every run held the
``runs/signoff.csv`` that the first attempt had written with
``SIGNOFF_ARGS=--record``, whose figures equal make signoff 4's, so
``record`` was compared and passed. Each ran beside other runs on the
15-core machine.

::

    SIGNOFF PASS ahm_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_top: 31 passed; not applicable: frozen, antenna, rebuilt

============== ===== ======== ========= ========= ================ =========
level          jobs  checks   setup SS  hold FF   mutants, all and time
                                                  control (main
                                                  bench alone)
============== ===== ======== ========= ========= ================ =========
ahm_stats      2     29       +40.8 ps  +7.7 ps   86.7%, 95%       30 min
ahm_slice      3     29       +26.7 ps  +10.1 ps  100%, 85%        30 min
ahm_slice_eco  3     30       +26.7 ps  +10.1 ps  100%, 90%        31 min
ahm_top        5     31       +26.4 ps  +9.9 ps   93.3%, 85%       72 min
============== ===== ======== ========= ========= ================ =========

At a release only the main testbench counts for the mutant scores, so the
control scores are those of the main benches alone, as in release 1.0
(``runs/release_1.rst``, ``runs/release_2.rst``); the bars pass. The top's
``faults`` planted all four faults and saw each caught, the new
``spare_column_moved`` among them.

Not run: ``ahm_top_eco``. Its ``frozen`` check stops on the ``tool:`` row
(its start layout is its final one), which a release cannot hold open, so
the run would give SIGNOFF FAIL as in release 1.0 (``runs/release_2.rst``);
the whole sign-off of make signoff 4 passed its 30 other checks.
