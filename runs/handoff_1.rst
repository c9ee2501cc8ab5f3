Hand-off 1: both revisions' views from the final databases
===========================================================

``make handoff`` ran at commit bf52460 on the existing build, whose final
DEF and GDS of all five levels are those named by the sign-off reports below
(sha256 compared). It writes ``build/handoff/base`` and
``build/handoff/clip``, one folder per level, and a ``manifest.json`` per
revision. The LEF, Liberty and parasitics come from ``flow/lib/abstract.tcl``
run on each final DEF in ``build/handoff_work``, a top's from its
partitions' hand-off views. The SDC files are the constraints read on the
final layout at one corner and written back by ``write_sdc``, so every port
budget is a number with the reference register that this corner picks (the
slow and fast corners pick different ones, which is why each mode has an SDC
per corner). The run used two threads.

The first run, from an empty ``build/handoff_work``, took 2379 s and failed
the base revision: its top has no sign-off report in this build folder, so
its timing readback had nothing to compare with::

    Error: handoff_timing.tcl, 15 handoff_timing: no sign-off figures, build/signoff/ahm_top/report.json is missing
    handoff base: FAILED
    handoff clip: PASS

``build/signoff/ahm_slice``, ``ahm_stats`` and ``ahm_top`` hold sign-off
runs that ended without writing a report. The second run
named another report for the base top's figures,
``make handoff HANDOFF_TIMING_REPORT_ahm_top=build/signoff/ahm_top_28/report.json``.
That run, of every check but ``drc``, was made on the same ``final.def``,
``final.gds`` and partition views, as its recorded sha256 show, and the
readback refuses a report whose ``final.def`` differs. With the views already
built it took 540 s and both revisions passed. The manifests still give the
three base levels as not signed off, because the verdict is read only from
``build/signoff/LEVEL/report.json``.

Views
-----

Every level has the same twelve files; the clipping revision's slice is
``ahm_slice_eco`` in file names and ``ahm_slice`` as the cell in its GDS, LEF,
Liberty and netlist. Sizes in the base revision, in bytes:

============ ========== ========= ========= ===========
view         ahm_top    ahm_slice ahm_stats files
============ ========== ========= ========= ===========
GDS          113800892  40517754  26898742  1
LEF          89767      37338     75088     1
Liberty      348289     173853    366233    3 (SS, TT, FF)
netlist      8304496    5393108   3630528   1
SPEF         35219850   46020364  30802233  2 (SS, FF)
SDC          242030     96932     210608    4 (func, shift at SS, FF)
============ ========== ========= ========= ===========

Each revision holds 36 files and 409 MB. The partitions' LEF and Liberty
came out byte for byte equal to the build's own ``abstract/`` views, which the
tops' sign-offs read. The base top's GDS (``f5faef77574b``) and the revised
top's (``17beb612b590``) are the flow's merged GDS, with both partitions'
layouts inside. The revised top's netlist and LEF equal the base top's; its
Liberty differs because it is timed through the revised slice's views.

Manifest
--------

Each ``manifest.json`` lists every file with its view, size and sha256, the
commit (bf52460), the tracked files with local changes at the time, each
level's verdict with its source, and the timing readback:

============= ============== ================================================
revision      level          verdict
============= ============== ================================================
base          ahm_slice      not signed off (no report in this build)
base          ahm_stats      not signed off (no report in this build)
base          ahm_top        not signed off (no report in this build)
clip          ahm_slice_eco  SIGNOFF PASS
clip          ahm_stats      not signed off (no report in this build)
clip          ahm_top_eco    SIGNOFF FAIL (``frozen`` error, ``drc`` not run)
============= ============== ================================================

Readback
--------

LEF and Liberty linked every level's netlist at SS, TT and FF in OpenROAD,
with the LEF, Liberty and netlist pins equal and obstructions on every
routing layer::

    PASS ahm_top link at ss: 524 pins, obstructions on M1, M2, M3, M4, M5, M6, M7, 172316 instances, 2666 scan flops
    PASS ahm_slice_eco link at ff: 222 pins, obstructions on M1, M2, M3, M4, M5, M6, 79822 instances, 4910 scan flops
    PASS ahm_stats link at tt: 482 pins, obstructions on M1, M2, M3, M4, M5, M6, 45869 instances, 4448 scan flops
    PASS gds ahm_top: build/handoff/clip/ahm_top_eco/ahm_top_eco.gds: top cell ['ahm_top'], 953.478 by 171.45 um, 301 cells

The top's timing from the hand-off netlist, SPEF and SDC, with the
partitions as their hand-off Liberty, equals the sign-off figures in all six
digits that sign-off reports, in both revisions. The tolerance is 2 ps. 64
input drivers have no parasitics, and none of them has a load (the unused
lane bits).

===== ====== ====== ============ ============ ==========
mode  corner check  hand-off, ns sign-off, ns difference
===== ====== ====== ============ ============ ==========
func  SS     setup  0.004029     0.004029     0
func  SS     hold   0.053944     0.053944     0
func  FF     setup  0.208834     0.208834     0
func  FF     hold   0.018275     0.018275     0
shift SS     setup  4.212413     4.212413     0
shift SS     hold   0.053944     0.053944     0
shift FF     setup  4.485713     4.485713     0
shift FF     hold   0.018275     0.018275     0
===== ====== ====== ============ ============ ==========

The rows hold for ``ahm_top`` against ``build/signoff/ahm_top_28/report.json``
and for ``ahm_top_eco`` against ``build/signoff/ahm_top_eco/report.json``.

Bad inputs
----------

``make handoff-bad-inputs`` copies the clipping revision's folder as links,
spoils one file and runs the one readback that must refuse it. Each was
refused::

    PASS readback refused the bad lef:
    [ERROR ODB-0292] LEF data from build/handoff_work/bad/lef/clip/ahm_stats/ahm_stats.lef is discarded due to errors
    PASS readback refused the bad liberty:
    FAIL ahm_top_eco link at ss: 1 cells have no Liberty view: {ahm_stats (1)}
    FAIL ahm_top_eco link at ss: library ahm_stats_ss should hold one cell, not 0
    PASS readback refused the bad gds:
    FAIL gds ahm_stats: top cells are ['ahm_stats_old'], not ['ahm_stats']
    PASS readback refused the bad timing:
    FAIL ahm_top_eco timing func SS setup: hand-off -0.005971 ns, sign-off 0.004029 ns
    PASS readback refused the bad empty:
    FAIL clip ahm_stats: spef ff view build/handoff_work/bad/empty/clip/ahm_stats/ahm_stats_ff.spef is missing or empty

The LEF was cut to half its length, the Liberty lost its cell, the GDS's top
cell was renamed, the top's SS functional SDC got a 933 ps clock in place of
943 ps, and one SPEF was left empty.

Open
----

* ``make handoff`` fails the base revision on this build folder until
  ``build/signoff/ahm_top/report.json`` exists again. A whole sign-off of the
  three base levels into their own folders would fix that and the three "not
  signed off" verdicts.
* The ``make signoff`` hook (``.WAIT handoff``) was not run. make 4.4.1
  was seen to start a target after ``.WAIT`` once the targets before it had
  failed under ``-k``, on a small makefile.
* The TT Liberty views are only linked and their pins compared; no timing
  reads them here. The SS and FF partition views are read by the top's
  timing.
* The kit has one set of RC rules, so each level's SS and FF SPEF are the
  same extraction. The SPEF carries its extraction date, so its sha256
  changes with every run.
* Timing and the port budgets read a copy of the kit's flop libraries without
  the clock gates' ``when`` condition on the clock arc, as sign-off does.
  The handed-off Liberty of the levels is written from the kit's own files.
* The manifest's commit is that of the checkout that ran ``make handoff``,
  not of the one that built the databases. Local changes of other files at
  that moment are listed in it.
