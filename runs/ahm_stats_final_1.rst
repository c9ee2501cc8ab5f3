ahm_stats final 1: clock tree, routing and the first whole sign-off
===================================================================

This run took the statistics partition from its placement (19,022 cells
after synthesis, core 77.274 x 76.950 um) through the clock tree, routing to
M6 with the supply pins on M6, the final stage with its GDS, and the
partition views for the top. Then the whole sign-off ran on it.

The three metric macros are clocked through the memory clock gate
(``u_memory.u_clock_gate``), and the tree builder balanced the gated branch
against the register leaves rather than building a macro tree of its own.
After the tree, the macros' clock pins arrived at 197.8 ps at SS against
199.5 ps at the registers that drive their inputs (110.4 and 111.4 ps at
FF), so we left them on the leaf buffer that the tree gave them. The macros'
50 ps of hold took most of the 586 hold cells (377 at the tree, 209 at
routing).

======================== ================ ===================
figure                   place 1          final 1
======================== ================ ===================
setup WNS at SS          +52.2 (ideal)    +31.7 (sign-off)
hold WNS at FF           -5.9 (ideal)     +9.8 (sign-off)
clock latency, skew      (none)           163 ps, 9 ps
utilization              58.6%            59.8%
cell area                2,956 um2        3,339 um2
global route             (none)           7 gcell edges over, all with free tracks
router violations        (none)           0
static IR drop           (none)           1.06% (limit 2%)
power, workload          (none)           15.6 mW
======================== ================ ===================

The partition views were first written by the router's timing engine from the
extracted layout. Its slow view gave a minimum period of 978.3 ps, although
sign-off times the same layout at 943 ps with 31.7 ps to spare, and the top's
slack check failed on it::

    fail min_period/func/SS: -0.035264 ns (at least 0), u_stats/clk

OpenROAD now writes the views from the final DEF, after extracting it with
the kit's rules and via resistances as sign-off does. The new slow view has
no minimum period of its own, and its clock latency is 155.5 ps.

The whole run ended with 24 groups passed and four failed::

    FAIL  structure    6 of 7 items passed
          fail pending/drivers: nothing fails under the pending row ahm_stats:structure:drivers: remove the row
    FAIL  gatesim      0 of 10 items passed
          fail final/test=workload: fails from seed1, seed3, ones: %Error: ahm_bank.v:297:
          Assertion failed in ahm_tb.dut.u_slice2.g_bank[3].u_bank
    FAIL  mutants      1 of 2 items passed
          fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent)
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for ahm_stats

The structure row is gone from the pending list, since stitching now removes
the tie logic behind each scan output. The gate-level runs fail at time 0 in
a slice bank, which is RTL in this bench: with a random start state the
slice's reset pipeline can read high before any reset, and the bank's
assertion that a macro never sees a read and a write in one cycle fires on
the random state. The statistics partition's netlist is not involved, and
the start state drawn from seed 2 runs through. The mutant score belongs to the
bench. Both stand in the pending list with these figures. The record row
waits for a run with ``--record``.

Equivalence, LVS (by tracing metal to the cells' pins, since the kit has no
LVS deck), DRC with no markers beyond the stock ones, crossings, coverage
and the bench passed. Power and IR drop rest on the macros' typical view
and are estimates.

The picture ``ahm_stats.png`` is generated: ``scripts/image.tcl`` drew it
from the final DEF (``STAGE=final``), and ImageMagick reduced it to 32
colours.
