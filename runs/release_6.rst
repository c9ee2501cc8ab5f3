Release 6: the release bars of release 1.4
==========================================

``signoff run signoff/LEVEL.toml --release -j 12 --out
build/signoff/LEVEL_release`` ran in the build folder of make signoff 8
(``runs/make_signoff_8.rst``), a clean checkout of the release commit
61680d9, one level at a time after that run ended, with the
``runs/signoff.csv`` that the run wrote, so that ``record`` is compared.
The levels ran in this order: ``ahm_top`` and ``ahm_slice_metal`` (whose
layouts are new in release 1.4), ``ahm_stats``, ``ahm_slice`` and
``ahm_slice_eco``. ``ahm_top_eco`` and ``ahm_top_metal`` were not run:
their ``frozen`` row (a ``tool:`` row of ``signoff/pending``) fails any
release run, and both passed their 30 other checks in make signoff 8.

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
``ahm_top``         12    31     +34.6 ps  +13.0 ps  93.3%, 80%       09:09 to 09:40
``ahm_slice_metal`` 12    30     +26.7 ps  +9.0 ps   100%, 90%        09:40 to 09:50
``ahm_stats``       12    29     +40.8 ps  +7.7 ps   86.7%, 95%       09:50 to 09:58
``ahm_slice``       12    29     +26.7 ps  +10.1 ps  100%, 85%        09:58 to 10:08
``ahm_slice_eco``   12    30     +26.7 ps  +10.1 ps  100%, 90%        10:08 to 10:16
=================== ===== ====== ========= ========= ================ ==============

``record`` was compared with the file that make signoff 8 wrote and passed
at every level (17 figures at the top, 16 at each partition). The top's
``faults`` planted all four faults and saw each caught. At a release only
the main testbench counts for the control score; the survivors named by
each run:

=================== ===================== =================================
level               all                   control (main bench alone)
=================== ===================== =================================
``ahm_top``         12, 31                93, 103, 105, 106
``ahm_slice_metal`` none                  96, 105
``ahm_stats``       6, 9, 10, 16          103
``ahm_slice``       none                  95, 104, 111
``ahm_slice_eco``   none                  96, 105
=================== ===================== =================================

The top's draw moved with its new RTL: 12, 31 and 103 are release 1.3's
12, 32 and 102, and 105 is its 104 (the median's take in the flag phase,
which the second top bench's ``reference`` run catches, so it survives at
a release alone). 93 and 106 are new to the draw; the README gives their
reasons, found by reading the RTL and not by running them one by one. The
partitions' scores and survivors are release 1.3's (``runs/release_5.rst``).
