Quemado-AHM integration notes
=============================

The antenna health monitor is delivered to radio unit integration as one
hardened block, ``ahm_top``, in ASAP7. Inside it stand four copies of the
slice partition (``ahm_slice``, ``u_slice0`` to ``u_slice3``) and one
statistics partition (``ahm_stats``, ``u_stats``), each hardened on its own.
The radio unit places ``ahm_top`` as a macro. The partition views are handed
over as well, so that timing can be run flat and each level can be checked
on its own.

Two revisions ship. The base revision carries each sample's clip flag to the
bank write stage and ignores it. The ECO revision stops clipped samples from
updating any accumulator and counts them per slice in ``CLIP_COUNT``. Both
have the same ports, outline, macros, pins and clock tree.

Nothing listed below has been built yet. The design is not signed off at any
level.

Hand-off views
--------------

Every view is built by the Makefile from a clean checkout. None is kept in
the repository.

=========================== =========== ============= ============= =============
view                        ``ahm_top`` ``ahm_slice`` ``ahm_stats`` state
=========================== =========== ============= ============= =============
GDS                         yes         yes           yes           not built yet
LEF abstract                yes         yes           yes           not built yet
Liberty, slow corner        yes         yes           yes           not built yet
Liberty, fast corner        yes         yes           yes           not built yet
gate netlist                yes         yes           yes           not built yet
SPEF, slow and fast         yes         yes           yes           not built yet
SDC, ``func`` and ``shift`` yes         yes           yes           not built yet
=========================== =========== ============= ============= =============

The slow corner is SS at 0.63 V and 100 C and the fast corner is FF at 0.77
V. Each Liberty view will be written from a session with one corner loaded
and from an SDC without a driving cell on the clock port, so that its arcs do
not carry the slow corner's figures or the clock driver's delay. The LEF is
the same in both revisions. The GDS, netlist, SPEF and Liberty differ, and
the ECO's added and moved cells are listed with its sign-off.

The SRAM macros (``fakeram_256x128`` and ``fakeram7_64x21``) come from the
ASAP7 kit and are not part of the hand-off. Their Liberty is a typical view
only, so every timing figure through a macro is an estimate.

Clocks and resets
-----------------

============== ======= ===================== =====================================
port           side    period                notes
============== ======= ===================== =====================================
``clk``        west    0.943 ns (1.06 GHz)   10 ns in ``shift``
``ring_clk``   north   10 ns                 asynchronous to ``clk``
``rst_n``      west    none                  asserted asynchronously, active low
``ring_rst_n`` north   none                  asserted asynchronously, active low
============== ======= ===================== =====================================

Both resets may be asserted at any time and for any length, and each may be
asserted alone. ``lane_tready`` and ``res_tvalid`` drop in the cycle in
which ``rst_n`` falls. After ``rst_n`` is released the core stretches its
reset to at least 64 cycles, clears every bank and asks the ring for a fresh
commit. ``lane_tready`` rises only when all of this is done, and
``CORE_STATUS`` bit 0 shows it on the ring. The FFT must simply hold its
first beat until ``lane_tready`` is high. A ring reset alone leaves the core
running and makes it take the default configuration at its next slot
boundary.

Port timing
-----------

The port budgets are external delays in ``func``, taken from the clock edge
at the port, and are listed with the top ports in the interface document.
The radio unit's logic must meet them on its side. For example, the lane
inputs must be valid at the ports within 380 ps of the ``clk`` edge, and the
results are valid 425 ps before the next edge. The ring ports have 4 ns each
way on ``ring_clk``. Every port is characterized with a ``BUFx4_ASAP7_75t_R``
driver and a 5 fF load, and a larger load must be buffered outside. The
scan ports are timed only in ``shift``.

Supplies and layers
-------------------

The block routes signals and power up to M7 and uses nothing above it. Its
supply pins are the vertical M7 straps that run over the whole die, for
``VDD`` and ``VSS``. M8 and M9 above the block are free for the radio unit,
whose grid must land on the M7 straps along their length.

The static IR drop inside the block, from its M7 pins to any cell, is
budgeted at 3% of the supply, 2% in each partition and 1% at the top. The
radio unit's own drop down to the M7 pins comes on top of that and must be
budgeted by the radio unit. The IR analysis holds at least 3 mW in each of
the 32 bank macros and 0.4 mW in each of the three metric macros, about
97 mW of macro power in all. The logic's power will be read from the sign-off
power run of the workload and is not known yet.

The layers of the signal pins on each edge are set by the top's floorplan
and are not fixed yet.

Configuration ring
------------------

The ring is an 8-bit daisy chain on ``ring_clk``. The radio unit's ring
master drives ``ring_in`` and reads ``ring_out``, where every byte leaves
six ``ring_clk`` cycles after it entered. The frames, nodes and registers are
defined in the interface document. A typical configuration change writes the
registers 1 to 4 of node 0, writes ``COMMIT``, and reads ``COMMIT`` until
bit 0 is clear. The core applies the new configuration at the next slot
boundary, so every slot is measured under one configuration. Status
registers are never more than 64 ``ring_clk`` cycles old.

Scan
----

Every functional flop except the reset and crossing synchronizers is a scan
flop. Each partition has eight chains, and the top joins them in floorplan
order into eight top-level chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
with lockup latches where a chain crosses between levels. In ``shift``
``scan_en`` is 1, every clock runs at 100 MHz and every clock gate is open.
A chain never mixes ``clk`` and ``ring_clk`` flops. Which top-level chain
carries the ring's flops, and the length of each chain, are not fixed yet.

Estimates
---------

These figures rest on estimates and will change with the first synthesis
and the first layouts:

* the outlines (slice about 205 x 136 um, statistics partition about
  80 x 80 um, top about 970 x 171 um)
* the cell counts (24,000 a slice, 20,000 in the statistics partition, 10,000
  at the top, about 126,000 placed instances in all with 35 macros)
* every figure that rests on the typical-only SRAM Liberty, which includes
  macro timing at both corners and macro power
* the pass length of about 8,000 cycles at the carrier's load and about
  34,100 in the worst case, against the bound of 40,000.
