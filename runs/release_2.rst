Release 2: the release bars at the two tops
===========================================

``signoff run signoff/LEVEL.toml --release -j 5`` ran at ``ahm_top`` and
``ahm_top_eco`` in a clone of the release commit 3679051, on
final databases whose DEF, netlist and GDS equal
those of make signoff 3 (``runs/make_signoff_3.rst``) byte for byte. Each
top read its partitions' power and verdict from their release runs
(``runs/release_1.rst``), given as ``-D slice_report=...`` and
``-D stats_report=...``. Both ran beside make signoff 3. At a release
every check runs (``--only`` is refused), nothing may be open, and an
extra testbench does not count.

ahm_top
-------

From 12:39 to 15:05 UTC (2 h 26 min; ``drc`` 8726 s with five jobs)::

    PASS  mutants      2 of 2 items passed, 3065 s
    PASS  drc          3 of 3 items passed, 8726 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 53 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ahm_top: 31 passed; not applicable: frozen, antenna, rebuilt

========================= =============================================
bar                       at the release
========================= =============================================
mutants, all              93.3% (at least 85), 28 of 30 caught
mutants, control          85% (at least 70), 17 of 20 caught
lines, branches           99.48%, 99.05% (at least 90)
setup SS, hold FF         +4.0 ps, +18.3 ps
IR drop                   0.631%
faults                    3 of 3 planted faults caught
========================= =============================================

The mutant scores are the main testbench's alone: at a release the second
top bench, which catches mutant 104, does not count, so 104 survives here
beside 12, 32, 102 and 105 (reasons in the README). The bars leave nothing
open at the base top.

ahm_top_eco
-----------

From 15:07 to 17:13 UTC (2 h 6 min; ``drc`` 7477 s with five jobs). The
revised slice's bench sources came from make signoff 3's patched copy of
the RTL and benches::

    ERROR frozen       0 of 1 items passed, 14 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 3848 s
    PASS  drc          3 of 3 items passed, 7477 s
    PASS  faults       1 of 1 items passed, 7 s
    SIGNOFF FAIL ahm_top_eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt

At a release the pending list does not hold an item open, so the ``tool:``
row of ``frozen`` turns the verdict to SIGNOFF FAIL. Every other check
passed its release bar: mutants 93.3% of all and 85% of control mutants
(28 of 30 and 17 of 20, the main bench alone; survivors 12, 32, 104, 106
and 107, where 106 is the one the second top bench catches outside a
release), lines 99.48% and branches 99.06%, setup +4.0 ps at SS, hold
+18.3 ps at FF, IR drop 0.631%, and the planted moved cell was found.

What the bars leave open
------------------------

Only ``frozen`` at the revised top, the command's refusal of a start
layout equal to the final one (``signoff/pending``). Nothing else is open
at either top.
