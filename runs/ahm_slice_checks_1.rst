ahm_slice: the CI checks on bad inputs
======================================

Each check that CI runs on the placed slice was run once on an input made
bad on purpose, to see it fail. The bad inputs were copies of the placed
database, its DEF or its constraints under ``build/``, never committed.

Placement checks (``flow/lib/check_place.tcl``)
-----------------------------------------------

==================================================== ============================================================
bad input                                            result
==================================================== ============================================================
constraints with ``[get_ports lane_no_such_port]``   ``FAIL sdc: 1 queries match nothing``
constraints without the output delays of ``stat_*``  ``FAIL constrained``, 17 output ports missing set_output_delay
one macro moved onto its neighbour                   ``FAIL macros: ... overlaps ...`` and ``is not fixed``
one macro moved past the die's east edge             ``FAIL macros: ... lies outside the core``
a macro's VDD pin taken off its net                  ``FAIL supply: ... /VDD is not on a POWER net``
the unchanged placed slice                           ``PASS placement checks of ahm_slice place``
==================================================== ============================================================

The supply check also failed once on a real input. The first placed
database had its 5,082 scan flops off the supply nets, because they were
swapped in after the grid had connected the cells. Each stage now connects
new cells before it saves.

The manufacturing grid of the kit is one database unit (1 nm), so no
position in the database can be off it, and that part of the macro check
cannot fail here.

Floorplan and scan targets (``scripts/check_floorplan.tcl``)
------------------------------------------------------------

======================================================= =====================================================================
bad input                                               result
======================================================= =====================================================================
every second logic cell removed                         ``FAIL utilization: 53.70% of the core (target 56%)``
a buffer moved next to a macro                          ``FAIL keepouts: 2 cells inside the halo of 8 macros``
``lane_beat`` moved to the east edge                    ``FAIL pin_sides: ... {lane_beat not north}``
the left macro of bank 0 turned to R0                   ``FAIL macro_orientation: ... faces the core edge on the west``
the SI pin of one flop taken off its net                ``FAIL scan_chains: ... 374 outside a chain``
settings with ``top_routing_layer M7``                  ``FAIL routing_layers: flow routes to M7 ... (targets M6, M6)``
every cell with an SLVT twin swapped to it              ``FAIL slvt_share: 100.0% of 23639 cells (at most 28%)``
======================================================= =====================================================================

The first run of this check also failed on a real input: the M5 straps ran
out to the die's edge and left supply pins on M5 there. Only the top strap
layer now reaches the pins.

Equivalence
-----------

In a copy of the proof's folder, one ``AND2x2`` of the placed netlist was
changed to an ``OR2x2``. The proof then ended with
``Verdict: NOT-EQUIVALENT (exit 1)``, which the script reports as a failure.
