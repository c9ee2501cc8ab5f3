Own checks 1: port paths in flat timing, and every own check on a bad input
===========================================================================

Flat timing (``scripts/flat_timing.tcl``) now judges the top's port paths
against the budgets of the top's own sign-off, and each own check of
``scripts/checks.mk`` was run once on an input made bad on purpose. Every
run used the final databases and sign-off reports of the build from
``make signoff 1`` and wrote only to copies under ``build/owncheck``.

Port paths in flat timing
-------------------------

Until now flat timing reported the port paths apart and did not judge
them. They read -10.7 ps of setup at SS, while the top's own sign-off
passed the same path at +4.0 ps::

    Startpoint: lane_tvalid (input port clocked by clk)
    Endpoint: u_lane_port.u_capture_gate.u_icg

    flat    757.46 ^ u_slice3/g_bank[3].u_bank.write_data[210]$_SDFF_PP0_/CLK
           1137.46 ^ input external delay         ... -10.74 slack (VIOLATED)
    top     0.7427 ^ g_slice[1].u_readback_pipe.chain[93]$_DFF_P_/CLK
            1.1227 ^ input external delay         ...  0.0040 slack (MET)

The data path is the same to 0.1 ps. Only the register that the budget
counts from differs. The SDC's ``at_mean_arrival`` picks the register
nearest the mean clock arrival of all the registers that the timer sees.
Sign-off reads the partitions as blocks and so averages the top's own
registers alone. Flat, most registers lie inside the partitions, whose
clock arrives later, and the register picked there was 14.8 ps later than
sign-off's. The flat script now cuts the helper's
register list down to the registers outside the partition instances, once
the SDC has sourced it. It prints the register that it picked, and stops if
the SDC set no budget from the clock arrival or picked a partition's
register. Port paths then count like all others.

A second difference came to light in the shift mode, where flat timing
picked other registers than sign-off. Sign-off reads its own copies of the
kit's sequential libraries, in which the clock gates' ``CLK`` to ``GCLK``
arcs have no ``when`` condition. With the kit's own files and ``SE`` held
high by ``scan_en``, every gated clock passes only its falling edge, so
18,838 register clock pins of the flat design had no active edge, and their
paths were not timed at all in the shift mode. The flat script now reads
sign-off's copies where they exist, and fails when any register clock pin
sees no active clock edge. With the copies, flat timing picks exactly the
registers that sign-off picks in both modes and at both corners:

========== ====== ======================================================= ==========
clock      corner register of the budget                                  arrival
========== ====== ======================================================= ==========
clk        SS     ``g_slice[1].u_readback_pipe.chain[93]``                742.7 ps
clk        FF     ``g_slice[3].u_readback_pipe.chain[22]``                474.6 ps
ring_clk   SS     ``u_ring.g_node[3].u_node.position[0]``                 477.8 ps
ring_clk   FF     ``u_ring.g_slice_status[3].u_slice_status.status[6]``   305.6 ps
========== ====== ======================================================= ==========

Worst port path of ``ahm_top`` in each mode and corner, before (script of
commit 6331efc, reports of ``make signoff 1`` in ``build/checks/flat``) and
after (``make check-flat-timing CHECK_THREADS=2``). Slack is in ps:

===== ====== ===== ======== ======= ==============================================
mode  corner check before   after   worst port path
===== ====== ===== ======== ======= ==============================================
func  SS     setup -10.7    +4.0    ``lane_tvalid`` to ``u_lane_port.u_capture_gate.u_icg``
func  SS     hold  +89.2    +85.3   ``res_tready`` to ``u_result.u_output_gate.u_icg``
func  FF     setup +204.2   +208.8  ``lane_tvalid`` to ``u_lane_port.u_capture_gate.u_icg``
func  FF     hold  +29.7    +28.9   ``res_tready`` to ``u_result.u_output_gate.u_icg``
shift SS     setup +5569.1  +5569.1 ``ring_in[3]`` to ``u_ring.ring_sample[3]``
shift SS     hold  +96.0    +85.3   ``res_tready`` to ``u_result.u_output_gate.u_icg``
shift FF     setup +5762.7  +5762.7 ``ring_in[4]`` to ``u_ring.ring_sample[4]``
shift FF     hold  +34.3    +28.9   ``res_tready`` to ``u_result.u_output_gate.u_icg``
===== ====== ===== ======== ======= ==============================================

Inside the levels the figures stay as they were in the functional mode
(setup +20.8 ps at SS, hold +9.9 ps at FF). In the shift mode the gated
registers now count: setup at SS fell from +4515.3 to +4212.4 ps and hold at
FF from +11.9 to +9.9 ps, the same worst hold as in the functional mode.
Every mode and corner passes, so nothing is left pending.

The revised top (``make check-flat-timing CHECK_THREADS=2 FLAT_TOP=ahm_top_eco
FLAT_MODULE=ahm_top FLAT_PARTITIONS="ahm_slice ahm_slice_eco ahm_stats
ahm_stats"``, as ``make checks-eco`` runs it) counts from the same registers
and gives the same port figures as the base top: setup +4.0 ps at SS and
+208.8 ps at FF, hold +85.3 ps at SS and +28.9 ps at FF in both modes, the
shift setup as in the table. Inside the levels its hold at FF is +10.3 ps in
both modes. The build kept no flat reports of the revised top from before
the change, so it has no "before" column.

Each check on a bad input
-------------------------

Each bad input is a copy under ``build/owncheck``, handed to the check by a
make variable (``CHECKS``, ``SCAN_NETLISTS_ahm_slice``, ``TOP_RTL``,
``SIGNOFF_OUT``, ``ECO_TOP``) or, for flat timing, by a copy of the sign-off
folder in which one file was replaced.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30 6

   * - check
     - bad input
     - command
     - line printed
     - exit
   * - scan shift
     - ``ahm_slice`` final netlist with the scan input of
       ``g_bank[0].u_bank.add_data[100]`` taken from ahead of
       ``add_data[101]``, so that chain 0 skips a flop
     - ``make check-scan-ahm_slice CHECKS=build/owncheck/checks_bad
       SCAN_NETLISTS_ahm_slice=build/owncheck/scan/ahm_slice_final.v``
     - ``FAIL chain 0: 612 flops, 69 of 130 bits wrong; it behaves as 611
       flops, inverting``
     - 2
   * - scan shift, clean
     - ``build/ahm_slice/final.v``
     - ``make check-scan-ahm_slice CHECKS=build/owncheck/checks``
     - ``PASS scan shift of ahm_slice: 8 chains, 741 cycles at 10 ns``
     - 0
   * - reset
     - ``rtl/ahm_top_result.v`` without the reset of ``result_valid``, which
       drives ``res_tvalid``
     - ``make check-reset CHECKS=build/owncheck/checks_bad TOP_RTL="..."``
       with the copy in place of the file
     - ``unknown res_tvalid = x, 1 clk cycles after reset`` and
       ``69 unknown control outputs after reset``
     - 2
   * - reset, clean
     - the RTL
     - ``make check-reset CHECKS=build/owncheck/checks``
     - ``PASS reset: every control output known over 7282 cycles after
       reset``
     - 0
   * - latency
     - ``rtl/ahm_top.v`` with two stages in ``u_transport`` of every slice
     - ``make check-latency CHECKS=build/owncheck/checks_bad TOP_RTL="..."``
     - ``latency: 1024 faults in 512 beats, longest 13 cycles (limit 12)``
     - 2
   * - latency, clean
     - the RTL
     - ``make check-latency CHECKS=build/owncheck/checks``
     - ``PASS latency: 512 beats in four slices, lane port to bank write 11
       to 12 cycles (limit 12)``
     - 0
   * - SRAM power
     - the slice's ``power/instances.tsv`` with
       ``g_bank[2].u_bank.u_sram_high.u_macro`` at 2.1 mW
     - ``make check-macro-power SIGNOFF_OUT=build/owncheck/power/signoff``
     - ``FAIL fakeram_256x128: 8 instances of 2.100 to 3.015 mW against
       3.0 mW; signoff/ahm_slice.toml needs under [power]:
       macro_mw.fakeram_256x128 = 0.90``
     - 2
   * - SRAM power, clean
     - sign-off's reports
     - ``make check-macro-power``
     - ``PASS ahm_slice SRAM power``, ``PASS ahm_stats SRAM power``
     - 0
   * - flat timing, slow port path
     - the top's ``SS.spef`` with 30 fF more on the net that ``_08990_``
       drives, on the path from ``lane_tvalid``
     - ``scripts/flat_timing.tcl`` in ``sta`` at func and SS, with
       ``SIGNOFF_OUT=build/owncheck/flat_bad/slow/signoff``
     - ``FAIL ahm_top func setup SS: worst slack 20.8 ps inside, -33.2 ps
       at the ports``
     - 1
   * - flat timing, slow path inside
     - the slice's ``SS.spef``, which all four slices read, with 30 fF more
       on the net into ``g_lane[1].u_lane.power[23]``
     - as above, ``SIGNOFF_OUT=build/owncheck/flat_bad/slow_inside/signoff``
     - ``FAIL ahm_top func setup SS: worst slack -81.3 ps inside, 4.0 ps at
       the ports``
     - 1
   * - flat timing, net without parasitics
     - the top's ``SS.spef`` without the net that ``_08990_`` drives
     - as above, ``SIGNOFF_OUT=build/owncheck/flat_bad/nospef/signoff``
     - ``FAIL ahm_top func SS: drivers of loads without parasitics
       (_08990_/Y)``
     - 1
   * - flat timing, kit libraries
     - the sign-off folder without its ``liberty`` copies
     - as above at shift and FF,
       ``SIGNOFF_OUT=build/owncheck/flat_bad/nolib/signoff``
     - ``flat_timing: 18838 register clock pins see no active clock edge
       in shift at FF (u_crossbar.slice_antenna[0]$_DFF_P_/CLK, ...)``
     - 1
   * - flat timing, clean
     - sign-off's netlists, parasitics and libraries
     - ``make check-flat-timing CHECKS=build/owncheck/checks
       CHECK_THREADS=2``
     - ``PASS flat timing of ahm_top, func at SS`` and likewise for the
       other three
     - 0
   * - revised top unchanged
     - the revised top's ``final.def`` with
       ``u_lane_port.u_capture_gate.u_icg`` one site (54 nm) to the east
     - ``make check-top-eco-unchanged ECO_TOP=build/owncheck/eco_top``
       (``ECO_TOP`` is new, see below)
     - ``FAIL ahm_top_eco final.def differs from build/ahm_top/final.def``
     - 2
   * - revised top unchanged, clean
     - ``build/ahm_top_eco``
     - ``make check-top-eco-unchanged``
     - ``PASS ahm_top_eco final.def equals build/ahm_top/final.def``
     - 0

The check of the revised top's layout compared ``ECO_TOP_BASE`` with a
fixed ``build/ahm_top_eco``, so the revised side could not be replaced by a
copy. ``scripts/checks.mk`` now takes it from ``ECO_TOP``, whose default is
that folder.

The net without parasitics also failed with the script as it was: it
counted 201 drivers without parasitics against 200 that drive nothing. A
count can hide a loaded net behind an unloaded one that the report does not
list, so the script now reads the names of the unannotated drivers
(``report_parasitic_annotation -report_unannotated``) and fails on each one
that has a load, naming it. On the clean databases the 200 unannotated
drivers are exactly the 200 that drive nothing.

With the port paths judged, the slow port path, which the old script would
have reported apart and passed, now fails the run.

Planted faults
--------------

Four of the bad inputs are also ``[[fault]]`` entries, so that sign-off's
``faults`` check plants them in a copy of the project and runs the check with
and without them. Patches and build scripts are in ``tests/faults``.

======================================= ============================= ===========================================
fault                                   configuration                 printed
======================================= ============================= ===========================================
``reset_result_valid`` (patch)          ``signoff/ahm_top.toml``      ``unknown res_tvalid``
``latency_transport_stage`` (patch)     ``signoff/ahm_top.toml``      ``longest 13 cycles (limit 12)``
``scan_link_skipped`` (netlist script)  ``signoff/ahm_top.toml``      ``behaves as 611 flops``
``eco_top_cell_moved`` (DEF script)     ``signoff/ahm_top_eco.toml``  ``FAIL ahm_top_eco final.def differs``
======================================= ============================= ===========================================

``signoff run signoff/ahm_top.toml --only faults -j 1 --out
build/signoff/owncheck`` gave ``PASS faults 3 of 3 items passed, 26 s``, and
``signoff/ahm_top_eco.toml`` with ``--out build/signoff/owncheck_eco`` gave
``PASS faults 1 of 1 items passed, 5 s``.

The SRAM power check has no entry. Sign-off's copy of the project leaves out
``build/signoff``, even when a fault names the power reports under
``needs``, so the check failed there without the fault as well (``macro_power:
build/signoff/ahm_slice/power/instances.tsv is missing``). Flat timing has no
entry either, because each mode and corner takes about five minutes and
reads parasitics of 35 to 46 MB per level.

Not covered
-----------

- Swapping two flops within a chain keeps its length and polarity, so the
  scan shift simulation cannot see it. The chain order is compared with
  nothing.
- The reset check reads only the control outputs that its testbench lists.
  A register without reset whose unknown value reaches none of them passes.
- Flat timing relies on sign-off's own copies of the sequential libraries
  for the gated clocks in the shift mode. Without them it now fails, as
  the bad input shows, rather than passing with 18,838 registers untimed.
- Flat timing picks the register of each budget by the same rule as
  sign-off, on its own view of the clock tree. Both picked the same
  registers in this build. Where two registers lie within a fraction of a
  picosecond of the mean, the two views can pick different ones, and the
  budgets then differ by that fraction.
- ``make checks`` and ``make checks-eco`` as wholes were not run. Their
  targets ran one by one as listed above.
