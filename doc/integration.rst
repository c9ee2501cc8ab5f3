Quemado-AHM integration notes
=============================

The antenna health monitor reaches radio unit integration as one hardened
block, ``ahm_top``, in ASAP7 at 1.06 GHz. It is 953.478 x 171.450 um and
holds four copies of the slice partition (``ahm_slice``, ``u_slice0`` to
``u_slice3``) and one statistics partition (``ahm_stats``, ``u_stats``),
each hardened on its own, with 35 SRAM macros from the kit inside them. The
radio unit places ``ahm_top`` as a macro. The partitions' views come with
it, so that the block can be timed flat and each level checked alone.

Three revisions ship with the same ports, outline, pins, macros and clock
tree. The base revision drives ``CLIP_COUNT`` with zero. In the two
clipping revisions a sample flagged as ADC-clipped updates no accumulator
and each slice counts it in ``CLIP_COUNT`` (register 2 of ring nodes 1 to
4). The all-layer clipping revision (``ahm_slice_eco`` under
``ahm_top_eco``) adds 54 cells to each slice (the change's 53 and one hold
delay cell), removes 13 that were left without loads and moves none. The
metal-only clipping revision (``ahm_slice_metal`` under ``ahm_top_metal``)
wires the same change from 96 of the slice's spare cells and changes only
metal and vias. The top's own layout is the same file in all three
revisions.

The metal-only revision is ready for integration (release 1.4, commit
61680d9, make signoff 8): ``ahm_slice_metal`` gives SIGNOFF PASS (setup
+26.7 ps at SS, hold +9.0 ps at FF), and flat timing of ``ahm_top_metal``
passes in every mode and corner (setup +26.7 ps inside, +34.6 ps at the
ports; hold +9.0 and +13.0 ps), all in the release run with its hand-off. The metal-only top's
own ``frozen`` row stays a ``tool:`` row, as for the all-layer top (below).
It changes ten masks: M2, M3, M4, M5 and M6 and V1, V2, V3, V4 and V5,
inside the four slices; every layer below V1, and the top's own M7 and V6,
are the base's.

Restated partition budgets
--------------------------

The partitions' port budgets are restated from the top's layout (timing
budgets document): 51 buses of the slice and the statistics partition take
more than 150 ps outside the partition, up to 570 ps in ``func`` (slice
``scan_in``) and 5,050 ps in ``shift`` (statistics ``scan_out``), and the
slice's ``rst_n`` takes 210 ps. Every revision of the partitions is signed
off against them, and the boundary check of flat timing holds every pin of
the three tops within them (least margin 6.1 ps, make signoff 8). They are
in ``constraints/ahm_slice.func.restated.sdc``, ``ahm_slice.shift``,
``ahm_stats.func`` and ``ahm_stats.shift``, which sign-off reads after the
layout's constraints. The hand-off constraints of the partitions
(``LEVEL_MODE_CORNER.sdc``) keep the layout's 150 ps; to time a partition
alone as it was signed off, read the restated file after them. Any new top
that reuses these partitions must meet the restated figures, or better the
150 ps by putting its pipe registers beside the pins.

What stands where in sign-off is in the README. In short, ``ahm_slice``,
``ahm_stats``, ``ahm_top`` and both revised slices give SIGNOFF PASS. The
revised tops pass every check but ``frozen``, which the sign-off command
cannot run on a layout that did not change, so they are not signed off;
``make check-top-eco-unchanged`` shows that their own layout is the base
top's, file for file.

Which clipping revision to take
-------------------------------

Until the base layers of the chip are committed, either clipping revision
can be taken. Once they are, only the metal-only revision can: it keeps
every cell, tap and fill cell of the base in its place, and its GDS differs
from the base's on M2, M3, M4, M5 and M6 and V1, V2, V3, V4 and V5 alone,
inside the four slices (``make check-gds-layers`` at the slice and at the top). That is ten masks. Every layer below V1
is the base's, and so are the top's own M7 and V6. The all-layer revision
places new cells and removes others, so it changes the front-end layers too
and needs a full mask set. Both clipping revisions behave alike at the
ports and over the ring, and both are proved against the same synthesis of
``eco/clip.patch``.

Hand-off views
--------------

``make handoff`` writes the views of the three revisions from the final
databases, ``build/handoff/base``, ``build/handoff/clip`` and
``build/handoff/metal``, and reads each one back before it counts. ``make -j3 -k signoff`` builds them too. Each
folder has a manifest with the sha256 of every file, the commit and the
sign-off verdict of each level from the run that built it.

======= ========================================================== =====
view    contents                                                   files
======= ========================================================== =====
GDS     final layout; the top's with the partitions merged in      1
LEF     abstract with pins and obstructions on every routing layer 1
Liberty SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C           3
netlist final gate netlist with scan; the top's keeps the
        partitions as instances                                    1
SPEF    slow and fast corners, from the final layout               2
SDC     ``func`` and ``shift`` at SS and FF, budgets as numbers    4
======= ========================================================== =====

Every level has these files, named after it, for example
``ahm_top_func_ss.sdc``. In the clipping revisions the revised slice's
files are named ``ahm_slice_eco`` and ``ahm_slice_metal``, while the cell
inside them is ``ahm_slice``, so the top's netlist links them unchanged. The SDC comes once for each corner, because the register from
whose clock arrival the port budgets count is picked at each corner. The
kit has one set of RC rules, so the slow and fast SPEF hold the same
extraction. The LEF is the same in every revision; the slice's GDS,
netlist, SPEF and Liberty differ.

Before a revision's manifest is written, every view is read back. The LEF
and Liberty link the top's netlist in OpenROAD at each corner, each GDS has
one top cell of its level's name and the LEF's size, and the top timed from
the hand-off netlists, SPEF and SDC gives sign-off's setup and hold figures
within 2 ps at SS and FF in both modes (``runs/handoff_1.rst``).

The partitions' Liberty views are written by OpenROAD from the final DEF,
extracted with the kit's rules, one corner in each session and from an SDC
without a driving cell on the clock port. With several corners loaded, every
view would carry the slow corner's clock-to-output, and the driving cell
would add its delay to every arc. The SRAM macros (``fakeram_256x128`` and
``fakeram7_64x21``) are the kit's and are not part of the hand-off. Their
Liberty is a typical view only, which stands in at every corner with a 10%
derate, so every timing and power figure through a macro is an estimate.

Clocks and resets
-----------------

============== ======= ===================== =====================================
port           side    period                notes
============== ======= ===================== =====================================
``clk``        west    0.943 ns (1.06 GHz)   10 ns in ``shift``
``ring_clk``   north   10 ns                 asynchronous to ``clk``
``rst_n``      north   none                  asserted asynchronously, active low
``ring_rst_n`` north   none                  asserted asynchronously, active low
============== ======= ===================== =====================================

Both resets may be asserted at any time and for any length, and each may be
asserted alone. ``lane_tready`` and ``res_tvalid`` come from registers and
fall at the first ``clk`` edge after ``rst_n`` falls, or at the second where
``rst_n`` falls just before an edge. Transfers up to the first ``clk`` edge
after ``rst_n`` falls, or up to the second where it falls just before an
edge, complete on both sides and are lost with the reset (interface
document, Top ports). After ``rst_n`` is released the core stretches its
reset to at least 64 cycles, clears every bank and asks the ring for a fresh
commit. ``lane_tready`` rises only when all of this is done, and
``CORE_STATUS`` bit 0 shows it on the ring. The FFT must hold its first
beat until ``lane_tready`` is high. A ring reset alone leaves the core
running and makes it take the default configuration at its next slot
boundary.

Port timing
-----------

The port budgets are external delays in ``func``. They count from the clock
arrival at the block's port registers, as the SDC in the hand-off states it
for each port group, and the radio unit's logic must meet them on its side.
The lane inputs must be valid within 380 ps of that edge, the reference
within 470 ps, and the results are valid 425 ps before the next edge. The
ring ports have 4 ns each way on ``ring_clk``. Every port is characterized
with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load; a larger load must be
buffered outside. In ``func`` the scan ports of chains 0 to 6 have 280 ps
on ``clk`` and those of chain 7 have 3 ns on ``ring_clk``, and ``scan_en``
is held by case analysis in both modes.

================== ========== ========== ========== ==========
level              setup, SS  hold, FF   IR drop    power
================== ========== ========== ========== ==========
``ahm_top``        +34.6 ps   +13.0 ps   0.63%      155.4 mW
``ahm_slice``      +26.7 ps   +10.1 ps   0.53%      33.0 mW
``ahm_stats``      +40.8 ps   +7.7 ps    1.06%      15.6 mW
================== ========== ========== ========== ==========

The margins are sign-off's, in ``func``, with 5% OCV and extracted
parasitics, from make signoff 8 (release 1.4). The top is timed there on
the partitions' Liberty views. The top's thinnest paths start at the result
port's ``res_tready`` (+34.6 ps into the skid buffer's clock gate) and at
``ref_tdata`` (+35.0 ps into the lane port), so the budgets of those inputs
are the ones to keep. Power is the sign-off workload's at
the typical corner: the top's figure holds the four slices and the
statistics partition, whose SRAMs take about 147 mW of it.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Positions are measured from the block's lower left corner.

===== ===== ================================================= ===================
edge  layer ports                                             span
===== ===== ================================================= ===================
west  M4    ``lane_tdata`` (256), ``lane_tuser`` (65),        y 2.5 to 168.0 um
            ``lane_tlast``, ``lane_tvalid``, ``lane_tready``,
            ``ref_tdata`` (32), ``clk`` (y 85.7),
            ``scan_en``, ``scan_in`` (8)
east  M4    ``alarm`` (64), ``res_tdata`` (64),               y 12.6 to 168.0 um
            ``res_tlast``, ``res_tready``, ``res_tvalid``
north M5    ``ring_clk``, ``ring_in`` (8), ``ring_rst_n``     x 5.0 to 23.0 um
north M5    ``rst_n``                                         x 476.7 um
north M5    ``scan_out[7]``, ``ring_out`` (8)                 x 873.5 to 948.3 um
south M5    ``scan_out[6:0]``                                 x 77.9 to 792.3 um
===== ===== ================================================= ===================

Supplies and layers
-------------------

The block routes signals and power up to M7 and uses nothing above it. Its
supply pins are the vertical M7 straps that run over the whole die, for
``VDD`` and ``VSS``. M8 and M9 above the block are free for the radio unit,
whose grid must land on the M7 straps along their length.

The static IR drop from the M7 pins to any cell is budgeted at 3% of the
supply, 2% in each partition and 1% at the top, and the table above gives
each level's drop in the sign-off workload. The radio unit's own drop down
to the M7 pins comes on top of that and is the radio unit's to budget. The
IR analysis holds at least 3 mW in each of the 32 bank macros and 0.4 mW in
each of the three metric macros.

Configuration ring
------------------

The ring is an 8-bit daisy chain on ``ring_clk``. The radio unit's ring
master drives ``ring_in`` and reads ``ring_out``, where every byte leaves
six ``ring_clk`` cycles after it entered. The frames, nodes and registers are
defined in the interface document. A typical configuration change writes the
registers 1 to 4 of node 0, writes ``COMMIT``, and reads ``COMMIT`` until
bit 0 is clear. The core applies the new configuration at the next slot
boundary, so every slot is measured under one configuration. Outside a
core reset, status registers are never more than 64 ``ring_clk`` cycles old.
During one they keep their last copy until the reset stretch ends
(specification, Reset alone), so ``CORE_STATUS`` bit 0 can still read 1
while ``rst_n`` is low.

Scan
----

Every functional flop except the reset and crossing synchronizers is a scan
flop. In ``shift`` ``scan_en`` is 1, every clock runs at 100 MHz and every
clock gate is open. Each partition has eight chains, and the top joins them
into eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with lockup
latches where a chain crosses between levels. Top chains 0 to 5 each pass
one chain of every partition, chain 6 passes chains 6 and 7 of every
partition, and chain 7 holds the ``ring_clk`` flops alone. A chain whose
length is odd inverts, because every scan flop drives its next one from QN.

====== ============ ============ ============ ============
chain  clock        base         all-layer    metal-only
====== ============ ============ ============ ============
0      ``clk``      3,337        3,337        3,337
1      ``clk``      3,337        3,337        3,337
2      ``clk``      3,341        3,341        3,341
3      ``clk``      3,337        3,337        3,337
4      ``clk``      3,337        3,337        3,345
5      ``clk``      3,341        3,341        3,349
6      ``clk``      6,345        6,389        6,373
7      ``ring_clk`` 344          344          344
====== ============ ============ ============ ============

The lengths are those of make signoff 8 (``make checks``,
``checks-eco``, ``checks-metal``).

``make checks`` shifts a pattern through every chain of the final netlists
of every level, and ``make checks-eco`` those of the clipping revision.

Spare cells
-----------

Every level holds groups of spare cells for a later metal-only change:
19 groups in each slice, 18 in the statistics partition and 15 at the
top's own level, 13 cells each (247, 234 and 195 cells; specification,
Spare cells). A group is two ``INVx1``, one ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, one ``AOI21x1``, one ``OAI22x1``, one ``XOR2x2`` and two
``SDFHx1``, all of the regular threshold flavour, laid side by side along
one row, and one ``TIELOx1`` whose output holds every input of the group
low, clocks and scan pins of the flops included. The spare flops are on no
clock net and no scan chain. Every spare cell is ``FIXED`` in the DEF and
named ``spare_GROUP_KINDN`` (for example ``spare_bank2_nand21``), and the
group's tie net is ``spare_GROUP_tie_lo``; no output of a spare cell is
wired.

Groups stand beside the logic that a late fix is likeliest to touch, and
on a grid of tiles over each level's core, at the free row site nearest
each tile's centre:

============= ======================================================= ===========
level         beside                                                  grid
============= ======================================================= ===========
``ahm_slice`` each bank's write enable (``bank0`` to ``bank3``) and     5 x 3
              the update crossbar (``crossbar``)
``ahm_stats`` the median engine (``median``) and the alarm logic        4 x 4
              (``alarm``)
``ahm_top``   each ring node (``ring0`` to ``ring5``) and the lane      4 x 2
              port (``lane_port``)
============= ======================================================= ===========

No standard cell lies further from a group than 52.2 um in a slice,
24.1 um in the statistics partition and 201.6 um at the top (Manhattan,
from the cell's origin to the group's centre); ``make check-spares``
measures it on the final layouts and gives each group's place with
``scripts/check_spares.py LEVEL build/LEVEL/final.def --list FILE``;
``runs/spare_groups_4.rst`` lists them; releases 1.2 and 1.3 keep them in the
same places. A change that takes a spare cell connects its inputs and
output in metal, disconnects them from the tie net, and for a flop joins
its clock to the nearest leaf net of its clock and, if it is to be tested,
its scan pins to the nearest chain. The all-layer clipping revision uses no
spare cell. The metal-only one takes 96 of each slice's 228 logic spares
in release 1.3 (94 in release 1.2), and leaves every group of the statistics partition and the top whole; the
ECO notes list them by group, and ``make check-spares-ahm_slice_metal``
holds the rest to their tie nets.

Rebuilding the views
--------------------

Every view is built from a clean checkout with ``make -j3 -k signoff``,
which lays out each level, signs it off, runs the project's own checks and
writes the hand-off. ``make handoff`` alone rewrites the views from the
final databases already built. The build needs the tools listed in
``tools/README.rst``, the ASAP7 kit where it is installed, and about 20 GB
under ``build/``.
