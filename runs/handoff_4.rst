Hand-off 4: two builds of one commit, byte for byte
===================================================

``make handoff`` writes every SPEF file of the hand-off with a ``*DATE``
line that holds the commit's date (UTC) instead of the time of writing
(``scripts/handoff.mk``), so that the views of one commit repeat.

Two builds of commit d94e4e6
----------------------------

Two clean clones of commit d94e4e6, each on an empty build folder, built
all five levels: the first attempt of make signoff 4 (``make -j3 -k
signoff``) and a second clone with ``make -j2 build-ahm_top_eco`` and then
``make handoff``. In the second the hand-off's readback stopped at the top's
timing, since that clone ran no sign-off to compare with
(``handoff_timing: no sign-off figures``), after every view had been
written. ``cmp`` of every file but the manifest:

======== ===== ========= ==============
revision files equal     differ
======== ===== ========= ==============
base     36    36        0
clip     36    36        0
======== ===== ========= ==============

make signoff 4 (commit 9d6a7fc)
-------------------------------

The hand-off inside make signoff 4 ran after every sign-off and own check
and read back both revisions::

    PASS ahm_top timing func SS setup: hand-off 0.026369 ns, sign-off 0.026369 ns
    PASS ahm_top timing func FF hold: hand-off 0.009894 ns, sign-off 0.009894 ns
    base ahm_top: SIGNOFF PASS (build/signoff/ahm_top/report.json)
    PASS base manifest: 36 files in build/handoff/base/manifest.json
    handoff base: PASS
    clip ahm_top_eco: SIGNOFF OPEN (build/signoff/ahm_top_eco/report.json)
    PASS clip manifest: 36 files in build/handoff/clip/manifest.json
    handoff clip: PASS

Each revision holds 36 files, 410 MB, and every timing figure of the tops
from the hand-off views equals sign-off's (difference 0.0 ns, eight a
revision). Each manifest names commit 9d6a7fc with one local change,
``runs/signoff.csv``, which the run's ``SIGNOFF_ARGS=--record`` had just
renewed. Against the build of d94e4e6, whose layouts are the same, 30 of
the 36 files of each revision are equal and the six SPEF files differ in
their ``*DATE`` line alone, which holds each commit's date
(``Wed Dec 23 23:44:24 2026`` and ``Wed Dec 23 22:24:52 2026``).

Not done: a second build of commit 9d6a7fc or of the release commit
9243ab5; their hand-offs would carry their own commit's date.
