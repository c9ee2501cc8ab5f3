ahm_slice_eco 1: the clipping change on the routed slice
=======================================================

The clipping revision is built in the base slice's final database. The
patched RTL is synthesized, ``scripts/eco_cones.py`` compares the two
netlists by random simulation of every register input and output port, and
``flow/lib/functional_eco.tcl`` builds the cones that differ.

First try
---------

The first patch summed the four banks' ``write_clip`` and added the sum to
the saturating count in one cycle. The cone listing found exactly the
expected sinks (the eight SRAMs' write enables, the eight count flops and
``stat_clip_count``), and the change was 47 new cells. After extraction the
count missed setup::

    Startpoint: g_bank[0].u_bank.write_clip$_SDFF_PP0_
    Endpoint: u_status.stat_clip_count[4]$_SDFF_PP0_
    FINAL figures: stage final wns_ss_ps -246.5 tns_ss_ps -1341.5 hold_ff_ps 10.1

The ``write_clip`` registers sit beside the four banks' macros, up to
150 um apart, and the path then runs through a chain of full adders of
drive 1 (1.18 ns of data). The patch now registers the sum
(``u_status.clip_increment``) a cycle ahead of the count, which no reader
of ``CLIP_COUNT`` can see.

A first sign-off of that layout failed ``parasitics`` on 25 nets, each
touching one of the new flops. The flops had been created with bare
brackets in their names, which the timer reads as bus bits, while the base
keeps synthesis's escaped names. New flops now take the escaped form.

Result
------

On the base slice of commit c1aa67a the change adds 53 cells (11 flops and
42 gates), moves none, and removes 14 that the new write enables leave
without loads: nine hold buffers in front of the macros' write enables, the
four inverters that turned each bank's ``write_enable`` register output into
the macros' enable, and the clip count's tie cell. The new flops join ``clknet_leaf_23_clk``, an ungated
leaf, and scan chain 6 ahead of ``u_input.g_counter[13].count[3]``. The
flow's timing after extraction equals the base's (setup +17.5 ps, hold
+10.2 ps), so the timing repair stage had nothing to mend.

The revised slice's whole sign-off (``signoff/ahm_slice_eco.toml``, with
``--record``) passes::

    PASS  frozen       7 of 7 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  drc          3 of 3 items passed, 2430 s
    PASS  mutants      2 of 2 items passed, 2601 s
    figures: ... synth_cells=20145 power_mw=33.008 setup_slack_ns=0.020778 hold_slack_ns=0.00858
    SIGNOFF PASS ahm_slice_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

``frozen`` gives cells_added 53, cells_moved 0, cells_resized 0,
cells_removed 14 and nets_rerouted 94. Its exceptions list the 14 removed
cells and the 11 new flops on the clock tree by name, and a rebuild that
removed other cells would fail it.

=================== ============== ==============
figure              base slice     revised slice
=================== ============== ==============
setup at SS         +20.8 ps       +20.8 ps
hold at FF          +8.4 ps        +8.6 ps
power               32.98 mW       33.01 mW
cells added, moved  (none)         53, 0
=================== ============== ==============

The scan shift passes through all eight chains of the revised slice (chain
6 now 623 flops) and of the revised top, and the four-state reset passes on
the patched RTL (``make checks-eco``).

Revised top
-----------

``ahm_top_eco`` is the base top's layout over the revised slices' views and
GDS. The change listing finds no change in the top's own logic, and its DEF
and netlist equal the base top's byte for byte. Every check but ``drc`` ran
in one run::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  levels       2 of 2 items passed
    ERROR frozen       0 of 1 items passed, 17 s
            error run: frozen.start is the final layout itself
    figures: ... power_mw=155.71 setup_slack_ns=0.004029 hold_slack_ns=0.018275
    SIGNOFF FAIL ahm_top_eco (not signed off): 28 passed; failed: frozen; ...; not run: drc

The frozen check cannot compare a layout with an identical one, so it stands
as a ``tool:`` row in ``signoff/pending``, and ``make
check-top-eco-unchanged`` compares the two DEFs and netlists in its place.
The revised top's ``drc`` was started and stopped after 31 of its 346
windows, to give the base top's run the machine.
