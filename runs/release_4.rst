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

None of the runs had ended when this record was first committed; the
results are added as each one ends.
