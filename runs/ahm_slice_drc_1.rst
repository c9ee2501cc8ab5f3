ahm_slice DRC 1: M5 straps over a mirrored SRAM's pin edge
==========================================================

The top's first ``drc`` run (``ahm_top_signoff_1.rst``) found 40 M4.S.2
markers, 166.07 um into every slice it sampled, every 2.304 um up the pin
edge of the mirrored SRAM ``g_bank[3].u_bank.u_sram_low``. The slice's own
sign-off draws 36 to 56 of its windows and had not drawn that one.

Cause
-----

The slice was rebuilt at commit f9bb6e8 and its GDS read at the first
marker (slice x 166.07 um, y 69.61 um)::

    M5   166.020 - 166.140             power strap, VDD
    V4   166.034 - 166.058             via to the SRAM's M4 supply pin
    M4   166.023 - 166.069  y 69.588 - 69.612   the via's landing
    M4   166.096 - 168.681  y 69.600 - 69.624   router's wire to wd_in[36]

The SRAM's M4 supply pins end 48 nm short of its edge, and its signal pins
sit in the last 24 nm. One of the slice's M5 straps (offset 0.3 um, 2.7 um
apart) ran right over bank 3's mirrored pin edge, so its vias landed at the
end of the supply pins, 27 nm from the wires into the signal pins beside
them, where the deck wants 40 nm. Every third supply pin (2.304 um) lies at
the height of a signal pin, which is why the markers repeat at that pitch.
Only bank 3's low SRAM had a strap that close. The mirrored macros sit on
their tracks, since ``place_macro`` places them.

Fix
---

The power grid now fails the floorplan when a strap of a macro grid's upper
layer comes within 0.1 um of a macro signal pin on the grid's lower layer.
At the old offset it failed on 801 pins. An M5 offset of 0.84 um keeps every
strap 0.26 um clear of all eight pin edges, the best that the 2.7 um pitch
allows (commit 16a2e75). The slice's sign-off passes on the new layout, and
the statistics partition's grid passes the same check unchanged.

The top's ``drc`` on the rebuilt layout is recorded in the runs table
(``ahm_top signoff 2``).
