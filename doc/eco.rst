Quemado-AHM clipping ECO
========================

The clipping revision of the antenna health monitor differs from the base
revision in one behaviour. A sample whose clip flag is set (bit 7 of its lane
in ``lane_tuser``) updates no accumulator, and each slice counts such samples
in ``CLIP_COUNT``. Ports, outlines, macros, pins and the clock tree are those
of the base revision. The top's RTL is unchanged, because the top already
carries each slice's ``stat_clip_count`` through its status snapshot to
register 2 of ring nodes 1 to 4.

Behaviour
---------

A clipped sample travels through the slice like any other. It passes the
input registers, advances its antenna's subband counter and takes its bank
slot in the update crossbar. At the bank it reads its row in the read slot,
and its write is suppressed in the paired write slot, so the record keeps
every field, ``EPOCH`` included. A clipped null sample changes neither
``N0`` nor ``P0``. A record whose samples in a slot were all clipped keeps
the epoch of an earlier slot and reads back as zero, like a record that the
slot never touched.

The read of a clipped sample is a bank read, so it still counts in
``HAZARD_COUNT`` when it meets a write in flight. Because it writes nothing,
the older update is no longer lost in that case. A read two cycles after a
clipped update of the same row counts in ``HAZARD_COUNT`` as well, although
that update writes nothing and nothing is lost. A clipped sample that is
dropped before it reaches its bank counts in ``TOP_DROP_COUNT`` or
``DROP_COUNT`` as before, and not in ``CLIP_COUNT``.

``CLIP_COUNT`` counts the suppressed writes, one per clipped sample that
reached its bank:

============ ====================================================================
property     value
============ ====================================================================
register     node 1 to 4 (slices 0 to 3), register 2, read-only
width        8 bits, saturating at 255
increment    up to two a cycle, since a bank pair writes in one cycle
reset        0 after the slice's core reset, and cleared by nothing else
ring write   changes nothing
age          at most 64 ``ring_clk`` cycles, as every status register
============ ====================================================================

RTL change
----------

The change is a patch, ``eco/clip.patch``, to the frozen RTL, testbench and
model. It touches three slice modules.

====================== ==========================================================
module                 change
====================== ==========================================================
``ahm_bank``           the macros' write enable is ``write_enable`` gated by the
                       existing ``write_clip`` register, which becomes an output
``ahm_slice_status``   the four banks' ``write_clip`` are summed into a
                       register, which feeds a saturating 8-bit counter, both
                       on ``clk`` with the slice's synchronous reset, beside
                       the drop and hazard counters
``ahm_slice``          wires the banks' ``write_clip`` to the counter, which
                       drives ``stat_clip_count`` in place of the base zero
====================== ==========================================================

With the write enable off, the macro reads the row in the write slot. The
read data register loads only in the cycle after a read slot, so that data
is never used. The sum is registered because the banks' ``write_clip``
registers lie across the whole slice, and the count lags its writes by one
cycle, which no reader can see. The new flops are on ``clk`` and join the existing scan
chains in layout. The reference model skips the write of a clipped sample
and counts it per slice.

Building the ECO source
-----------------------

``make eco-source`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/eco/source/`` and applies the patch there with ``patch -p1``. It
fails when a hunk is rejected or needs an offset or fuzz, since the patch was
made against the frozen files. It runs again only when the patch or a copied
file changes in content. The design descriptions ``designs/ahm_slice_eco.json``
and ``designs/ahm_top_eco.json`` list the patched copies, and the sign-off
configurations ``signoff/ahm_slice_eco.toml`` and ``signoff/ahm_top_eco.toml``
include the base limits. The slice's configuration drops the base allowance
for a constant ``stat_clip_count``. The top's drops the static crossing entry
for it, because the count now leaves the slice from a register on ``clk`` and
reaches ``ring_clk`` only through the qualified status snapshot.

Test
----

The sign-off command takes at most twelve bench runs, and the base revision
uses all twelve, so the ECO's test is part of the ``clip`` run of the
patched bench. It sends two
slots in identity order with clip flags set by a fixed plan. Four antennas
are clipped in every RE and six in every third RE, on all four slices, both
slice lanes and all four banks. Antennas 3 and 11 are clipped in the same
beat. Clipped samples are full scale, so that any of them accumulated would
move its antenna's metrics. In the second slot every sample of slice 2 is
clipped as well.

The run checks the result words against the model, the model's totals
against counts made from the plan, and each slice's ``CLIP_COUNT`` over the
ring against the clipped samples it was sent. Slice 2 receives 360 and must
read 255. Ring writes to ``CLIP_COUNT`` must change nothing, and a core reset
alone must clear it. The base slots of the ``clip`` run follow, now expecting
exclusion. Every other run compares ``CLIP_COUNT`` with the model in its
status check.

The patched bench was also run on the base RTL and on three altered copies
of the patched RTL, and the ``clip`` run failed on each: a write enable left
ungated, a counter that wraps instead of saturating, and a counter that adds
at most one a cycle.

Layout
------

The revision is built in the base slice's routed database, not laid out
afresh. ``make eco LEVEL=ahm_slice_eco`` synthesizes the patched RTL, and
``scripts/eco_cones.py`` compares that netlist with the base synthesis by
random simulation of every register input and output port, with each
register, macro and input port given the same random values in both. The
ports and register inputs whose values differ are the change: the eight
SRAMs' write enables, the eleven new flops and ``stat_clip_count``. Their
cones are copied from the new netlist into the database by
``flow/lib/functional_eco.tcl``. The new flops become scan flops on the
ungated clock leaf and in the scan chain of the nearest flop on that leaf,
cells left without loads are removed, only the new cells are legalized, and
only the touched nets are routed again. The revised top is the base top's
layout over the revised slices' views and GDS (``ahm_top_eco``).

The all-layer clipping ECO takes no spare cells (specification, Spare cells). It is
a change of the base layers in any case, since its cones are new cells, and
the spare groups stay whole in both revisions for a later metal-only change
of either one. The groups are fixed in the base layout, so the legalizer of
the ECO moves none of them, and ``make check-spares-ahm_slice_eco`` holds
the revised slice to the base slice's groups and stated distance.

==================== ===========================================================
figure               value
==================== ===========================================================
cells added          54 (11 flops, 42 gates, 1 hold delay cell of the timing
                     ECO), against 150 allowed
cells moved          0
cells removed        13 (8 hold buffers, 4 write enable inverters, 1 tie cell)
clock leaf           ``clknet_leaf_23_clk``, no clock gate above it
scan chain           6, now 623 flops
==================== ===========================================================

What has been run
-----------------

On the patched source, sign-off's lock, design and bench checks pass on both
configurations, and its coverage and mutant checks pass on the slice's. Two
mutants survive there, both in base logic that the ECO does not touch and
both survivors of the base revision's run as well. One makes the readback
take ``rb_req_epoch`` in every cycle, and the statistics partition changes
that signal only together with ``rb_req``. The other lets bank 1 take a
clear row in every cycle, and the clear runs only while no update or
readback can reach the bank. Neither can be seen from the top-level
testbench.

The revised slice passes its whole sign-off, ``frozen`` and ``equiv``
included (``runs/ahm_slice_eco_1.rst``). The revised top and the scan,
reset and flat timing checks of the revision are recorded in the README's
table with the runs that made them.

Metal-only revision
-------------------

Once the base layers are committed, the clipping change can no longer add
or move a cell. The third implementation, ``ahm_slice_metal`` under
``ahm_top_metal``, wires the same change from the spare cells that the base
slice already holds (specification, Spare cells), in metal and vias alone.
Its function is exactly ``eco/clip.patch``, and the proof compares it with
the all-layer revision's synthesis of the patched RTL.

Plan of the change
~~~~~~~~~~~~~~~~~~

The change starts from the base slice's final database. No cell, tap or fill
cell moves, and none is added, removed or resized. The spare groups hold
INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI22x1, XOR2x2 and SDFHx1 cells,
so the change is written as gates of those kinds. Because a spare flop has
only an inverted output, the sum runs on inverted register outputs.

=========================== ================= ==================================
function                    spares            groups
=========================== ================= ==================================
macro write enable, per net NAND2, INV        the bank's own group (``bank0``
of a bank's ``we_in`` pins                    to ``bank3``)
clip increment register     3 SDFH            nearest the status counters
clip count register         8 SDFH            nearest the status counters
sum of the four clip flags  2 XOR2, 4 NOR2,   nearest free spare of the kind to
and its clear               2 NAND2, 2 OAI22, the cells each gate joins
                            1 AOI21
saturating add, clear       6 XOR2, 10 NOR2,  as above
                            6 NAND2, 4 OAI22,
                            8 AOI21, 3 INV
count outputs               8 INV             as above
reset polarity              1 INV             as above
=========================== ================= ==================================

Each bank's write enable reaches its two macros' ``we_in`` pins through an
inverter and hold buffers that the base placed. Each net that drives
``we_in`` pins becomes the first input of a NAND2 whose second input is the
bank's ``write_clip`` register output (QN, so the inverted flag), and the
pins move to an INV behind the NAND2. The hold buffers therefore still
delay the enable, and the new path from ``write_clip`` is two gates long.

The eleven spare flops take the synthesized registers' names
(``u_status.clip_increment[0..2]`` and ``u_status.stat_clip_count[0..7]``).
The clip increment is the sum of the four flags, computed from the four
``write_clip`` outputs as two half adders and a carry merge. The count adds
the increment with a ripple carry over eight bits. The carry out of bit 7
saturates every bit to one. The clear is the slice's synchronous reset,
taken from the reset net of true polarity nearest the status counters, and
it forces every D input to zero in the same gate as the saturation where an
AOI21 serves. The count's eight output port buffers, tied low in the base,
are moved to INV gates on the count flops' outputs.

Each new flop joins the clock leaf of the nearest flop that the clock
reaches through buffers alone, and the scan chain of that flop just ahead
of it (its scan input takes the neighbour's, and the neighbour's scan input
takes the new flop's output). The scan enable is the neighbour's. The
chains that gain flops are written to ``scan_chains.txt``, which the scan
shift bench reads.

Nets cut and joined: the ``we_in`` nets (pins moved), the four ``write_clip``
output nets (new loads), one reset net (new loads), the clock leaves and
scan links of the new flops, the eight count port buffers' inputs, the tie
nets of the groups whose spares are taken (pins removed), and the new nets
between spares. Only those nets lose their wires and are routed again, by
the incremental global and detailed router on the slice's signal layers
(M2 to M6). Cells, and with them every layer up to M1, stay as they are.

As built
~~~~~~~~

The change is the flow stage ``route`` of ``ahm_slice_metal``:
``flow/lib/metal_eco.tcl`` reads the base slice's final database and the
change from ``flow/ahm_slice_metal/metal_eco.tcl``, which writes the logic
as gates of the spare mix and finds the registers, the clip flags, the
write enable nets, the reset and the count's port buffers by query. It
differs from the plan in five ways, each from the review or from a layout
of the plan.

- The first layout took the nearest free spare for each gate and missed
  setup at SS by 1002 ps, since x1 gates 40 to 100 um apart drove long
  wires with slow edges. The carries into bits 4 to 8 now come from the
  carry into bit 3 and ANDs of the count's bits 3 to 7 (look-ahead), so
  that no path crosses more than eight gates, and the nets with many loads
  far apart are copied: the reset's inverse through two buffers, the
  saturation through three NAND2 gates, the carry into bit 3 through a
  buffer. ``scripts/spare_assign.py`` then picks every spare against an
  estimate of arrival and slew from each net's bounding box, by annealing
  from fixed seeds, so the same database always gives the same picks.
- Each bank's clip flag passes the bank group's BUFx2 before it reaches the
  write enable gate and the sum. Without it the flag register's x1 output
  broke the slew limit on its way to the sum, and the flag reached a
  ``we_in`` pin 0.6 ps inside the macro's hold time (review finding M5).
- The registers take the spare flops of the six groups nearest the status
  counters (``grid3_2``, ``bank2``, ``bank3``, ``grid2_2``, ``grid4_2`` and
  ``grid3_1``), and the gates the ten nearest groups.
- The spare flops keep their places and take the synthesized registers'
  names, so that the proof pairs them with the patched synthesis.

- The clear of release 1.2 ran from the port buffer's net through one
  inverter and a buffer copy, in three groups, and missed setup by 7.0 ps
  in flat timing of the top. The respin takes the clear from three NAND2
  gates with joined inputs (the status groups' inverters all serve the
  count), one for the increment and one for each half of the count with a
  BUFx2 behind it, and each reads the pin of the slice's reset tree that
  the spare choice finds beside it. Those pins' arrivals come from timing
  on the restated port budgets. The rest keeps release 1.2's picks: the
  choice runs first as it did then, with the old clear, and the clear's
  gates and taps are picked in a second pass around the kept picks.
  Re-picking every spare came out 30 to 60 ps worse on the count's own
  path, and x1 NAND2 gates alone broke the slew limit at the clear pins
  (``runs/metal_respin_1.rst``).

Spares taken
~~~~~~~~~~~~

The change takes 96 spare cells (11 flops and 85 gates) and adds, moves,
removes or resizes none, against the bound of 150 cells added or moved per
slice. ``build/ahm_slice_metal/eco_cells.txt`` lists each spare with its
group and function, and ``make check-spares-ahm_slice_metal`` checks that
the taken ones are off their tie nets and the rest still tied.

========== ======================================================================
group      spares taken (cell, function)
========== ======================================================================
bank0      buf0 clip flag copy; nand20, inv0 write enable of both macros
bank1      buf0 clip flag copy; nand20/inv0 and nand21/inv1 write enables of
           the two macros; xor20 sum bit 7; nor20, nor21 saturation and clear
           of bit 1 and 2; aoi210 clear of bit 7
bank2      sdf0 ``stat_clip_count[0]``; sdf1 ``clip_increment[0]``; buf0
           clip flag copy; nand20/inv0 and nand21/inv1 write enables; oai220,
           xor20 sum bits 0 and 1; nor20, nor21 bit 1 and 2 carries;
           aoi210 clear of bit 0
bank3      sdf0 ``stat_clip_count[5]``; sdf1 ``clip_increment[2]``; buf0
           clip flag copy; nand21/inv1 write enable; inv0 count output 4;
           nor20 AND of bits 3 and 4; nor21 carry 4; nand20 sum 3; xor20 sum
           5; aoi210 clear of bit 5
grid3_2    sdf0, sdf1 ``stat_clip_count[2]``, ``[3]``; inv0, inv1 count
           outputs 0 and 3; nand20, oai220 sums 0 and 3; xor20 half sum of
           bit 2; nor20, nand21 ANDs of bits 3 to 6; nor21 carry 6; aoi210
           clear of bit 3
grid3_1    sdf0 ``stat_clip_count[1]``; sdf1 ``clip_increment[1]``; nand20
           clear of the increment; nand21, oai220 flag sum bit 1; aoi210,
           nor21 clear of sum bits 1 and 2; inv0, inv1 count outputs 1 and 2;
           xor20, nor20 half sum and carry of bit 1
grid4_2    sdf0 ``stat_clip_count[4]``; inv0 count output 5; inv1, nand20
           ANDs of bits 3 to 5; nor20 carry 5; xor20 sum 4; aoi210 clear of
           bit 4; nand21, buf0 clear of bits 4 to 7
grid2_2    sdf0, sdf1 ``stat_clip_count[7]``, ``[6]``; inv0, inv1 count
           outputs 7 and 6; nor21 AND of bits 3 to 7; nor20 carry 7; nand20,
           nand21 saturation copies; xor20 sum 6; aoi210 clear of bit 6
grid4_1    xor20, nor20, nand21, oai220 flag sum of banks 2 and 3 and bit 0;
           nor21 clear of sum bit 0
crossbar   xor20, nor20 flag sum of banks 0 and 1; aoi210, inv1 carry into
           bit 2; nor21 clear of bit 1; nand20, buf0 clear of bits 0 to 3
grid1_2    xor20 sum 2; aoi210, buf0 carry into bit 3 and its copy; inv0,
           inv1, nor20, nand21 saturation; nor21 saturation of bit 2
========== ======================================================================

================ ======= ===== ======= ======= ====== ====== ====== ====== =====
kind             INVx1   BUFx2 NAND2x1 NOR2x1  AOI21  OAI22  XOR2x2 SDFHx1 all
================ ======= ===== ======= ======= ====== ====== ====== ====== =====
taken            18      7     18      19      9      4      10     11     96
in the slice     38      19    38      38      19     19     19     38     228
================ ======= ===== ======= ======= ====== ====== ====== ====== =====


Clock leaves and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new flop joins the leaf of the nearest flop that the clock reaches
through buffers alone, and that flop's chain just ahead of it.

``make check-clock-leaves`` compares every leaf of the metal-only slice
with the base's, on sign-off's parasitics at SS. A leaf that gains sinks
may carry at most 10 fF more, about eight scan flops' clock pins with
their wire, and the arrival at every sink that both layouts share may move
by at most 15 ps, half of the 30 ps that the port registers may lie from
the mean. The check fails past either bound.

=================================== ================= ===== =====================================
register                            leaf              chain ahead of
=================================== ================= ===== =====================================
``u_status.stat_clip_count[0]``     clknet_leaf_23    6     ``g_bank[2].u_bank.address[5]``
``u_status.clip_increment[0]``      clknet_leaf_23    6     ``g_bank[2].u_bank.chip_enable``
``u_status.stat_clip_count[1]``     clknet_leaf_17    5     ``g_bank[1].u_bank.add_readback``
``u_status.clip_increment[1]``      clknet_leaf_17    5     ``g_bank[1].u_bank.add_readback``
``u_status.stat_clip_count[2]``     clknet_leaf_25    7     ``g_bank[3].u_bank.address[2]``
``u_status.stat_clip_count[3]``     clknet_leaf_26    7     ``g_bank[3].u_bank.add_valid``
``u_status.stat_clip_count[4]``     clknet_leaf_37    7     ``g_bank[3].u_bank.write_enable``
``u_status.stat_clip_count[5]``     clknet_leaf_37    7     ``g_bank[3].u_bank.chip_enable``
``u_status.clip_increment[2]``      clknet_leaf_37    7     ``g_bank[3].u_bank.chip_enable``
``u_status.stat_clip_count[6]``     clknet_leaf_21    4     ``g_bank[0].u_bank.address[4]``
``u_status.stat_clip_count[7]``     clknet_leaf_21    4     ``g_bank[0].u_bank.address[4]``
=================================== ================= ===== =====================================

The slice's chains 4 to 7 grow from 612, 613, 612 and 613 flops to 614,
615, 614 and 618, and ``scan_chains.txt`` carries the new lengths and
parities. The six leaves that gain sinks gain 0.45 to 4.43 fF, and
the clock reaches their other sinks 0.3 to 8.8 ps later at SS (make
signoff 8, ``make check-clock-leaves``); the table is in
``runs/make_signoff_8.rst``. The scan shift bench passes through
every chain of the slice and of the metal-only top, whose chains 4, 5 and 6
grow from 3,337, 3,341 and 6,345 flops to 3,345, 3,349 and 6,373.

Layers and masks
~~~~~~~~~~~~~~~~

The change alters the slice's metal and vias from V1 to M6: M2, M3, M4, M5
and M6 and V1, V2, V3, V4 and V5, ten masks. Every routing layer of the
slice changed, so ``frozen`` holds no metal layer; it keeps the cells, taps
and fill in their places (``base_layers``) instead. Every layer below V1 is equal in
the GDS. M1 holds 90 more shapes, the enclosures of new V1 vias, which lie
inside the cells' pins, so its drawing is the same (``make
check-gds-layers``, which fails when a layer below M2 other than V1
differs). At the top the same ten layers differ, inside the
four slices, and the top's own M7 and V6 are equal.

``runs/ahm_slice_metal.png`` draws the shapes that differ on V1 to M6 over
the base slice (``scripts/image_metal.py`` on the two slices' GDS of make
signoff 8, commit 61680d9, 6,416 shapes).

Timing
~~~~~~

The metal-only revision is held to the same limits, in both modes, and its
slice to the restated port budgets (timing budgets document). Setup at SS
and hold at FF from each level's sign-off and from flat timing of the top
(make signoff 8, release 1.4, commit 61680d9):

================= ================== ================== ==================
level             base               all-layer          metal-only
================= ================== ================== ==================
slice             +26.7 / +10.1 ps   +26.7 / +10.1 ps   +26.7 / +9.0 ps
top               +34.6 / +13.0 ps   +34.6 / +13.0 ps   +34.6 / +13.0 ps
flat, inside      +26.7 / +10.1 ps   +26.7 / +10.1 ps   +26.7 / +9.0 ps
flat, top ports   +34.6 / +13.0 ps   +34.6 / +13.0 ps   +34.6 / +13.0 ps
================= ================== ================== ==================

The slice's worst path through the spares is the count's look-ahead carry,
``stat_clip_count[2]`` to ``stat_clip_count[6]``, through six spares in
four groups (+27.4 ps at SS in the flow's report of make signoff 8). The
places where new loads join base nets are chosen by estimated arrival,
which counts the slice's ports at their restated budgets, so the wires
follow the budgets; with those of release 1.4 the change routes 139 nets
again. The write enable gates keep +23.8 ps of hold at the macro pins at
FF. In release 1.2 flat timing of the metal-only
top missed setup by 7.0 ps on the clear of the count, since the reset
reached the slice from the top's reset pipeline later than the slice's
150 ps input budget assumed and then crossed three groups (510 ps). After
the respin that path no longer binds, and the slice's reset input is timed
at its restated 210 ps.

The top
~~~~~~~

The metal-only top is the base top's layout over the metal-only slices'
views and GDS. Its own ``final.def`` and ``final.v`` are the base top's
byte for byte, so its ``frozen`` check stops as the all-layer top's does:
that ``tool:`` row of ``signoff/pending`` and ``make check-top-eco-unchanged
ECO_TOP=build/ahm_top_metal`` apply to it in the same way, and no other row
stands for it.
