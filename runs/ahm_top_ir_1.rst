ahm_top IR 1: where the slices' current enters the top
======================================================

The top's first sign-off left ``ir`` open at VDD 1.039% (7.27 mV) against
the top's 1% share, at ``u_slice1``. The run was repeated with
``--only ir`` on the rebuilt top (commit 16a2e75) to read its files, and
gave the same figure::

    OPEN  ir           1 of 2 items passed, 717 s
            fail drop/VDD: 1.0389 % (at most 1), 7.27 mV at u_slice1 (327.069, 82.593)

Cause
-----

The analysis gives each hardened partition the power of its own sign-off
run and feeds it into the partition's supply pins at the partition's
centre. ``ir/VDD.current.csv`` shows 1.81 mA leaving each of the slice's 25
M6 pins there and running along the pin to the nearest M7 strap of the top.
The four slices' centres lie at different places under the 10.8 um M7
pitch::

    slice     centre x (um)   nearest VDD strap   voltage at the centre
    u_slice0  117.117         0.64 um             0.697954 V
    u_slice1  327.069         5.40 um (midway)    0.692728 V
    u_slice2  537.021         0.76 um             0.697906 V
    u_slice3  746.973         4.09 um             0.693122 V

5.4 um of a 0.288 um M6 pin (0.38 ohm a square) each way is 3.6 ohm, which
with 1.81 mA is the 6.4 mV that, with the via, makes the 7.27 mV. The top's
own grid over the slices (432 M6-to-M7 via arrays over ``u_slice1`` on VDD)
carries nothing near the limit.

A denser M7 grid had been tried before without reading this, and read worse
in the north strip. Moving the slices to line their centres up with the
straps would change the channels or the die, which are fixed.

Fix
---

The slice's M6 straps, which are its supply pins, are 0.576 um wide in
place of 0.288 um (commit c1aa67a). The slice passes its own sign-off on the
new layout. Run again with ``--only ir`` on the top rebuilt over it, with
the slice's power from its previous sign-off report::

    VDD  Worstcase IR drop: 4.42e-03 V   Percentage drop: 0.63 %
    VSS  Worstcase IR drop: 4.35e-03 V   Percentage drop: 0.62 %

==================== ============= =============
figure               before        after
==================== ============= =============
top VDD drop         1.039%        0.63%
top VSS drop         0.984%        0.62%
==================== ============= =============

The rebuilt top then missed setup by 18 ps at the lane port's capture
clock gate, which the top's timing ECO stage mends (``ahm_top_eco_1``
in the runs table).
