ahm_slice signoff 1: input hold on extracted wires and the timing ECO
=====================================================================

The first whole sign-off of the routed slice failed hold at the fast corner
on one path, an input port through its port buffer into a scan input::

    fail hold/func/FF: -0.00084 ns (at least 0), scan_in[7] to u_status.stat_hazard_count[6]$_SDFF_PP0_/SI; 1 of 10918 endpoints miss, by 0.00084 ns in all
    fail hold/shift/FF: -0.00084 ns (at least 0), scan_in[7] to u_status.stat_hazard_count[6]$_SDFF_PP0_/SI; 1 of 10918 endpoints miss, by 0.00084 ns in all

The flow repairs hold to a 10 ps margin at the clock tree and at routing,
and its routing report gave +11.7 ps. The final stage's report gave
-19.8 ps, but it timed the layout without any wires, so it said nothing
about the routed design.

Cause
-----

We timed that path on the same routed layout in four ways:

=================================================== ========== ========================================
timing of ``scan_in[7]`` to ``..._SDFF_PP0_/SI``    slack (ps) input delay counts from (FF)
=================================================== ========== ========================================
routing stage: global-route estimate                +23.2      ``g_bank[0].u_bank.add_update``, 128.6 ps
same estimate, constraints read again on the wires  +17.7      ``u_input.sample_q[13]``, 123.1 ps
wires extracted with the platform's rules           +2.0       ``u_input.sample_q[13]``, 111.8 ps
sign-off                                            -0.8       ``g_bank[1].u_bank.stored[7]``, 110.2 ps
=================================================== ========== ========================================

Three things hid the miss. The port delays count from the register nearest
the mean clock arrival, and the constraints pick that register when they are
read. The flow read them right after loading the database, before any wire
was estimated, so the input arrived 5.5 ps later than it would have on the
estimated wires. On the whole design the worst hold at routing read +11.7 ps
that way and +6.6 ps with the register picked on the wires. The larger part
is the estimate itself. The global-route estimate loads this net and the
clock tree more heavily than the extracted wires do (the port buffer
``HB1xp67`` took 34.4 ps against 25.1 ps), and on a hold path that reads as
slack. The rest, about 3 ps, is the flow timing both corners in one session
while sign-off times one at a time and picks another register.

Fix
---

The cts and routing stages now read the constraints again once the wires
are estimated, and the final stage extracts the routed wires with the
platform's rules and via resistances as sign-off does. Its hold figure now
shows what the estimate hides.

The new ``eco`` stage runs after ``final``. It extracts the routed database,
puts a delay cell (``HB1xp67_ASAP7_75t_R``) in front of every endpoint under
the 10 ps hold margin, legalizes only the new cells, destroys the wires of
the touched nets, routes them again and writes the final stage's files and
the GDS anew. The slice was rebuilt from synthesis with the flow fix and the
frozen outline. Its final stage then showed five endpoints under the margin,
one of them missing::

    u_input.input_i[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  139.53  139.10   -0.43 (VIOLATED)
    u_input.g_counter[2].count[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  135.75  144.01    8.26 (MET)

The ECO added five delay cells (``eco_hold7154`` to ``eco_hold7158``),
moved no other cell and routed ten nets again with no router violation.

========================================= ================ ================
figure                                    before           after
========================================= ================ ================
sign-off hold, func and shift, FF         -0.84 ps         +9.84 ps
sign-off setup, func, SS                  +39.1 ps         +27.3 ps
flow's final report, hold at FF           -19.8 (no wires) +10.2 ps
endpoints under the 10 ps margin          (not seen)       0
cells added or moved by the ECO           (none)           5
router violations                         0                0
========================================= ================ ================

The "before" column is the first whole run, on the layout built before the
fix. The "after" column is the rebuilt layout with its ECO, so its setup
figure also reflects the new placement. Its latest path now runs through a
lane product (``g_lane[1].u_lane.ii_low_reg[0]`` to
``g_lane[1].u_lane.power[23]``), and the closest hold path starts at the
port ``lane_valid[0]``.

Outline
-------

The outline is frozen at 488 rows: core 197.802 x 131.760 um, die
199.962 x 133.920 um (26,779 um2).

Sign-off
--------

The whole sign-off (``signoff run signoff/ahm_slice.toml -j 6``) on that
layout, rebuilt from commit 2081771, ended::

    PASS  slack        36 of 36 items passed, 109 s
    PASS  gatesim      24 of 24 items passed, 600 s
    PASS  drc          3 of 3 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 696 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    figures: ... synth_cells=20152 die_area_um2=26779 ... power_mw=32.962
      period_ns=0.943 setup_slack_ns=0.027323 hold_slack_ns=0.00984
    SIGNOFF PASS ahm_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults
