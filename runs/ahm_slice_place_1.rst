ahm_slice: first synthesis and placement
========================================

This run set the slice outline from its first synthesis and judged the
floorplan at placement. The RTL was the slice as it stood in the working tree
while its author was still adding to it, so the cell count will move a
little.

Synthesis
---------

Synthesis gave 20,773 cells, 5,082 of them flops, in 2,895 um2 of standard
cells beside the eight ``fakeram_256x128`` (an earlier draft of the same RTL
gave 21,193). The requirements' estimate was 24,000. The scan swap of every
flop (DFFHQNx1, 1.08 um wide, for SDFHx1, 1.35 um) adds 0.073 um2 a flop, so
the cells with scan need 3,494 um2. SLVT cells were 8.9% of the netlist and
9.2% after placement, against the limit of 28%.

Outline
-------

The four bank columns set the width. A column is a pair of macros (16.72 um
each) and its 16 um channel, 49.44 um, so the core is 197.76 um wide,
rounded up to 3,663 sites of 0.054 um (197.802 um). The height then gives
56% to the cells with scan and the macros::

    (3,494 + 11,236) / 0.56 / 197.802 = 132.98 um, cut to 492 rows = 132.840 um

The core is 197.802 x 132.840 um and the die, with 1.08 um around it,
199.962 x 135.000 um. The architecture's estimate was 205 x 136 um. Taps and
endcaps (3,520 cells) come on top of the target, so the floorplan reads
56.45%, and buffers of placement bring it to 57.22%. The macro row stands
20.5 um above the core's bottom edge, which leaves 60% of the free height
to the north strip.

Placement
---------

========================= =================== ===================
figure                    estimate            this run
========================= =================== ===================
cells                     24,000              20,773 (23,426 placed)
core                      205 x 136 um        197.8 x 132.8 um
utilization               56%                 56.45% floorplan, 57.22% placed
setup WNS at SS, ideal    (none)              +41.6 ps, TNS 0
hold WNS at FF, ideal     (none)              -6.3 ps
global placement overflow (none)              0.099
scan chains               8                   8 of 635 or 636 flops
========================= =================== ===================

The latest paths are a bank's field-wise add and the lane products::

    Startpoint: g_bank[0].u_bank.stored[143]$_DFF_P_
    Endpoint: g_bank[0].u_bank.write_data[167]$_SDFF_PP0_
                                  41.6   slack (MET)
    Startpoint: u_input.sample_q[6]$_DFF_P_
    Endpoint: g_lane[0].u_lane.qq_low_reg[16]$_DFF_P_
                                  42.9   slack (MET)
    Startpoint: u_input.sample_ref[3]$_DFF_P_
    Endpoint: g_lane[0].u_lane.i_ref_i_low_reg[18]$_DFF_P_
                                  49.2   slack (MET)

No RTL path needs a change for timing at this stage. The input registers of
the reference (``u_input.sample_ref``) feed the eight partial products of
both lanes, so their fan-out costs 25 to 30 ps on the product paths. If the
lanes lose margin later, a copy of that register for each lane is the first
thing to try.

In the picture the lane arithmetic fills the north strip around the middle,
and the bank logic fills the channels. Between 495 and 556 of each bank's 803
flops sit in its own channel. The rest are the bank's input and update
registers, which the placer pulled north towards the crossbar. Timing and
routing were met without placement guidance, so we left the placer free.

Not checked here: hold with a real clock tree (see the routing record), and
sign-off's own slack, which needs the routed design.
