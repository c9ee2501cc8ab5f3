ahm_slice: delay cells for hold repair
======================================

The routed slice of ``ahm_slice_final_1.rst`` carried 4,173 hold cells, all
of them buffers, because the bar on the kit's thin ``xp`` cells also held
back its delay cells (``HB1xp67`` to ``HB4xp67``). Hold repair now may use
them, at the clock tree stage and at routing, while the bar stays for every
other step.

The slice RTL had moved on between the two runs (20,536 cells and 4,898 flops
against 20,773 and 5,082), so the new floorplan script cut the core to
197.802 x 132.300 um. The clock tree stage alone shows the effect on the
same placed design: 1,536 hold cells with the delay cells against 2,989
without.

========================= ================ ================
figure                    final 1          final 2
========================= ================ ================
hold cells, routed        4,173            2,907
cell area (sign-off)      4,130 um2        3,882 um2
utilization               58.87%           58.16%
setup WNS, func, SS       +43.2 ps         +33.0 ps
hold WNS, func, FF        +9.1 ps          +9.1 ps
clock skew                26 ps            23 ps
router violations         0                0
========================= ================ ================

The same seven sign-off groups passed as before (placement, macros, grid,
routing, slack, clocks, electrical). The setup figure fell by 10 ps with the
new RTL, whose latest path now runs through a lane product
(``u_input.sample_q[21]`` to ``g_lane[1].u_lane.iq_high_reg[16]``).

Not run: the same groups as in ``ahm_slice_final_1.rst``.
