Hand-off 3: both revisions inside make signoff 3
================================================

``make handoff`` ran inside make signoff 3 (``runs/make_signoff_3.rst``),
in a clean checkout of the release commit 3679051, after every sign-off
and own check of the run, from 16:36 to 17:11 UTC. It wrote and read back
both revisions::

    PASS ahm_top timing func SS setup: hand-off 0.004029 ns, sign-off 0.004029 ns
    PASS ahm_top timing func FF hold: hand-off 0.018275 ns, sign-off 0.018275 ns
    PASS ahm_top timing shift SS setup: hand-off 4.212413 ns, sign-off 4.212413 ns
    PASS base manifest: 36 files in build/handoff/base/manifest.json
    handoff base: PASS
    PASS ahm_top_eco timing shift FF hold: hand-off 0.018275 ns, sign-off 0.018275 ns
    clip ahm_slice_eco: SIGNOFF PASS (build/signoff/ahm_slice_eco/report.json)
    clip ahm_stats: SIGNOFF PASS (build/signoff/ahm_stats/report.json)
    clip ahm_top_eco: SIGNOFF OPEN (build/signoff/ahm_top_eco/report.json)
    PASS clip manifest: 36 files in build/handoff/clip/manifest.json
    handoff clip: PASS

Each manifest names commit 3679051 with no local changes, and the
verdicts of this run's own sign-offs: base ``ahm_top``, ``ahm_slice`` and
``ahm_stats`` SIGNOFF PASS; clipping ``ahm_top_eco`` SIGNOFF OPEN,
``ahm_slice_eco`` and ``ahm_stats`` SIGNOFF PASS. The top's timing from the
hand-off views equals sign-off's at SS and FF, setup and hold, in both
modes (difference 0.0 ns, eight figures a revision). Every level's LEF and
Liberty linked the hand-off netlist at SS, TT and FF, and each GDS had one
top cell of the level's name and the LEF's size (for example ``ahm_top``,
953.478 by 171.45 um). Each revision holds 36 files, 409 MB.

Against hand-off 2 (``runs/handoff_2.rst``), built from make signoff 2's
databases: 30 of the 36 files of each revision have the same sha256. The
other six are the SPEF files, whose ``*DATE`` line is the time they were
written; with that line left out they are equal. So the hand-off is not
byte for byte repeatable while the SPEF carries its date, which the
manifest's sums show. This is listed as open in the README.
