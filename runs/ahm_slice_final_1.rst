ahm_slice: first sign-off reading of the routed slice
=====================================================

The routed slice of ``ahm_slice_route_1.rst`` went through the final stage,
which writes the DEF and merges the GDS, and then through the layout and
timing groups of the sign-off command (placement, macros, grid, routing,
slack, clocks, electrical), with its own output folder. Sign-off extracts its
own parasitics and times both modes at the slow, typical and fast corners.

All seven groups passed::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed

======================== ============= ===============
figure                   router        sign-off
======================== ============= ===============
setup WNS, func, SS      +18.1 ps      +43.2 ps
hold WNS, func, FF       +10.9 ps      +9.1 ps
clock latency            (none)        211 ps
clock skew               (none)        26 ps
port skew                (none)        14 ps
cell area                (none)        4,130 um2
utilization              58.87%        58.87%
router violations        0             0
======================== ============= ===============

The router's estimate was 25 ps pessimistic on setup and 2 ps optimistic on
hold. Paths through the SRAMs rest on their typical view, so their figures
are estimates.

Not run here: the bench and everything that needs it (power, IR drop), the
equivalence of the final netlist, antennas, DRC and LVS. The partition
budgets were the constraints of the time, with a minimum input delay of 0,
which made the input registers of ``u_input`` miss hold by about 23 ps before
repair.
