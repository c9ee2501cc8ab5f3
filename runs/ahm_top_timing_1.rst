Top timing: flow against sign-off
=================================

The top's flow read +15.8 ps of setup slack at SS after its timing ECO, where
sign-off read +4.0 ps on the same layout (make signoff 1, commit e437904).
The gap was as large in the run before, so we looked for its cause before
trusting any flow figure near the limit.

Cause
-----

We timed the final database of make signoff 1 in OpenROAD with sign-off's
libraries, netlist and functional SDC, and changed one input at a time.
Extraction is the whole gap. The router's own extraction of the top gives
7% more wire capacitance in total (72.3 pF against 67.6 pF over the 15,599
nets that both have) but less on the clock nets (``clknet_4_0_0_clk``
17.1 fF against 19.7 fF), so the clock tree comes out faster and the port
reference register moves. Both extractions use the kit's rules and the same
via resistances. Picking the port reference register with the slow and fast
corners loaded together, as the flow's own reports do, moves the figure by
0.2 ps only.

================================================ =============
SS, func, same database and SDC                  worst setup
================================================ =============
sign-off's parasitics, SS loaded alone           +4.0 ps
the flow's ECO parasitics (router's extraction)  +15.7 ps
sign-off's parasitics, SS and FF loaded together +3.8 ps
================================================ =============

Fix
---

``make timing-report`` (commit 34e7dda) times the final DEF as sign-off
does: OpenROAD extracts it with the kit's rules, and each mode at each
corner runs in a session of its own. ``make signoff`` runs it for all five
levels beside the sign-offs. On the layouts of make signoff 1 it gives the
sign-off figures to the tenth of a picosecond in the functional mode.

========== ============ ============ ============ ============
level      setup SS     sign-off     hold FF      sign-off
========== ============ ============ ============ ============
ahm_top    +4.0 ps      +4.0 ps      +18.3 ps     +18.3 ps
ahm_slice  +20.8 ps     +20.8 ps     +8.4 ps      +8.4 ps
ahm_stats  +30.4 ps     +30.4 ps     +10.1 ps     +10.1 ps
========== ============ ============ ============ ============

In the shift mode the report agrees on hold within 1.2 ps (slice +7.2 ps
against +8.4 ps) but reads setup differently (top +4.5 ns against +4.2 ns),
because the two pick different worst paths through the lockup latches. Both
lie nanoseconds inside the shift period, so this was not pursued.

Thinnest margin
---------------

Every one of the top's thirty worst setup paths starts at a lane input
port, whose budget is 380 ps after the port reference register's clock.

============================================ ========
endpoint                                     slack
============================================ ========
``u_lane_port.u_capture_gate.u_icg/ENA``     +4.0 ps
``u_lane_port.beat_ref[12]`` D               +16.9 ps
``u_lane_port.beat_ref[4]`` D                +19.4 ps
``u_lane_port.beat_ref[5]`` D                +20.1 ps
``u_lane_port.beat_iq[20]`` D                +20.8 ps
============================================ ========

The worst is the clock gate enable of the lane capture registers, driven
from ``lane_tvalid``. The gate sits eight buffers down the tree, so its
clock arrives at 426 ps while the reference register's arrives at 743 ps,
and the gating check loses those 317 ps of the cycle. The data path is the
input buffer, two repair buffers in series (``load_slew1246`` and
``rebuffer3652``, both BUFx12f), the AND2x6 of the enable and a last
buffer, 168 ps in all.

The flow's timing ECO repaired on the router's parasitics and so stopped
12 ps short of what sign-off needs. What we would try next, in this order:
run the top's timing ECO on OpenROAD's extraction (the ECO stage already
takes sign-off's SPEF with ``ECO_PARASITICS``), which should remove or size
one of the two series buffers on this net; then clock the capture gate
from a later branch of the tree, closer to the lane port registers it
gates. Both change the layout, so neither was tried yet: the layouts stay
those that make signoff 2 signs off.

What was run: the three STA sessions above, and ``make timing-report``'s
script on the final DEFs of ahm_top, ahm_slice and ahm_stats. The revised
levels were not timed this way yet.
