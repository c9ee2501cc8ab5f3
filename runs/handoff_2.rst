Hand-off 2: both revisions from the databases of make signoff 2
================================================================

``make handoff HANDOFF_THREADS=4`` ran at commit ef123ec on the final
databases and sign-off reports of make signoff 2, so every level now has the
report of a whole run to read its verdict from. The level views had been
written beforehand by ``make handoff-views`` for each level (about 35
minutes with four threads, while the revised top was being signed off); the
copy, readback and manifests then took 574 s. Both revisions passed::

    PASS base manifest: 36 files in build/handoff/base/manifest.json
    handoff base: PASS
    PASS clip manifest: 36 files in build/handoff/clip/manifest.json
    handoff clip: PASS

============= ============== ============== ===============
revision      ahm_top        ahm_slice      ahm_stats
============= ============== ============== ===============
base          SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
clip          SIGNOFF OPEN   SIGNOFF PASS   SIGNOFF PASS
============= ============== ============== ===============

In the clipping revision the top is ``ahm_top_eco`` and the slice
``ahm_slice_eco``, whose open check is ``frozen`` alone. Each revision
holds 36 files, 428 MB.

The top's timing from the hand-off netlists, SPEF and SDC gives sign-off's
figures exactly, in both revisions, at SS and FF in both modes::

    PASS ahm_top timing func SS setup: hand-off 0.004029 ns, sign-off 0.004029 ns
    PASS ahm_top timing func FF hold: hand-off 0.018275 ns, sign-off 0.018275 ns
    PASS ahm_top timing shift SS setup: hand-off 4.212413 ns, sign-off 4.212413 ns
    PASS ahm_top_eco timing func SS setup: hand-off 0.004029 ns, sign-off 0.004029 ns
    PASS ahm_top_eco timing func FF hold: hand-off 0.018275 ns, sign-off 0.018275 ns

The link and GDS readbacks passed for every level as in hand-off 1, and the
bad inputs of hand-off 1 were not planted again. ``make signoff`` runs the
hand-off after the sign-offs from commit bf52460 on; make signoff 2 started
before that, so here it ran on its own.
