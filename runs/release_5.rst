Release 5: the release bars of release 1.3
==========================================

``signoff run signoff/LEVEL.toml --release -j 12 --out
build/signoff/LEVEL_release`` ran in the build folder of make signoff 6
(``runs/make_signoff_6.rst``), a clean checkout of the release commit
2bd1e3c, one level at a time after that run ended, with the
``runs/signoff.csv`` that the run wrote, so that ``record`` is compared.
The levels ran in this order: ``ahm_top``, ``ahm_slice_metal`` (whose
layout is new in release 1.3), ``ahm_stats``, ``ahm_slice`` and
``ahm_slice_eco``. ``ahm_top_eco`` and ``ahm_top_metal`` were not run:
their ``frozen`` row (a ``tool:`` row of ``signoff/pending``) fails any
release run, and both passed their 30 other checks in make signoff 6.

Results
-------

::

    SIGNOFF PASS ahm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS ahm_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=================== ===== ====== ========= ========= ================ ==============
level               jobs  checks setup SS  hold FF   mutants, all and run (UTC)
                                                     control (main
                                                     bench alone)
=================== ===== ====== ========= ========= ================ ==============
``ahm_top``         12    31     +26.4 ps  +12.8 ps  93.3%, 85%       20:02 to 20:36
``ahm_slice_metal`` 12    30     +4.8 ps   +8.9 ps   100%, 90%        20:36 to 20:45
``ahm_stats``       12    29     +40.8 ps  +7.7 ps   86.7%, 95%       20:45 to 20:51
``ahm_slice``       12    29     +26.7 ps  +10.1 ps  100%, 85%        20:51 to 21:00
``ahm_slice_eco``   12    30     +26.7 ps  +10.1 ps  100%, 90%        21:00 to 21:08
=================== ===== ====== ========= ========= ================ ==============

``record`` was compared with the file that make signoff 6 wrote and passed
at every level (15 figures at the top, 14 at each partition), with no
figure missing from the file and none unmeasured. The top's ``faults``
planted all four faults and saw each caught. At a release only the main
testbench counts for the control score; the survivors named by each run:

=================== ===================== =================================
level               all                   control (main bench alone)
=================== ===================== =================================
``ahm_top``         12, 32                102, 104, 105
``ahm_slice_metal`` none                  96, 105
``ahm_stats``       6, 9, 10, 16          103
``ahm_slice``       none                  95, 104, 111
``ahm_slice_eco``   none                  96, 105
=================== ===================== =================================

Each score is the same as release 1.2's (``runs/release_4.rst``), and the
survivors of ``all`` are those the README lists with their reasons. The
control mutants are a sample of their own, scored with the main bench
alone; the top's three are in the README with their reasons, and the
partitions' six (slice 95, 104 and 111, both clipping slices 96 and 105,
statistics partition 103) are listed there as well, without a reason: they
were not run one by one here, and no other bench was seen to catch them.
