Release 4: the release bars of release 1.2
==========================================

``signoff run signoff/LEVEL.toml --release -j 12 --out
build/signoff/LEVEL_release`` runs in the build folder of make signoff 5
(``runs/make_signoff_5.rst``), a clean checkout of the release commit
5377557, one level at a time after that run ended, with the
``runs/signoff.csv`` that the run wrote, so that ``record`` is compared.
The levels run in this order: ``ahm_slice_metal`` and ``ahm_top``, whose
layouts are new in release 1.2, then ``ahm_stats``, ``ahm_slice`` and
``ahm_slice_eco``. ``ahm_top_eco`` and ``ahm_top_metal`` come last, since
their ``frozen`` row (a ``tool:`` row of ``signoff/pending``) fails any
release run.

Results
-------

::

    SIGNOFF PASS ahm_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS ahm_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=================== ===== ====== ========= ========= ================ ==============
level               jobs  checks setup SS  hold FF   mutants, all and run (UTC)
                                                     control (main
                                                     bench alone)
=================== ===== ====== ========= ========= ================ ==============
``ahm_slice_metal`` 10    30     +18.6 ps  +9.0 ps   100%, 90%        08:46 to 08:55
``ahm_top``         10    31     +26.4 ps  +12.8 ps  93.3%, 85%       08:55 to 09:32
``ahm_stats``       10    29     +40.8 ps  +7.7 ps   86.7%, 95%       09:32 to 09:39
``ahm_slice``       10    29     +26.7 ps  +10.1 ps  100%, 85%        09:39 to 09:50
``ahm_slice_eco``   10    30     +26.7 ps  +10.1 ps  100%, 90%        09:50 to 09:59
=================== ===== ====== ========= ========= ================ ==============

``record`` was compared with the file that make signoff 5 wrote and passed
at every level (16 and 17 figures at the metal-only slice and the top).
The top's ``faults`` planted all four faults and saw each caught. At a
release only the main testbench counts for the mutant scores.

Not run: ``ahm_top_eco`` and ``ahm_top_metal``. The run of
``ahm_top_eco`` was started at 09:59 and stopped before it ended, to land
the session's work; neither revised top can pass a release while its
``frozen`` row is a ``tool:`` row of ``signoff/pending``, and both passed
their 30 other checks in make signoff 5.
