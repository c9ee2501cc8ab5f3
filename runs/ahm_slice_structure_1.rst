ahm_slice: scan outputs with two drivers
========================================

Sign-off's structure check found two drivers on each of the eight
``scan_out`` nets of the routed slice. The RTL ties ``scan_out`` low, and
synthesis drives each bit from a shared ``TIELOx1`` through a ``BUFx2``.
Stitching moved each port to the last flop of its chain but left that buffer
on its old net, which kept the port's name, so a netlist written from the
DEF showed the buffer and the chain both driving ``scan_out[k]``.

Stitching now removes the logic that only fed the old net, back to the shared
tie, which still drives the other outputs that the RTL holds low. The placed
netlist then has one port buffer on each scan output, and the proof of the
placed netlist against the RTL still passes.

====================================== ======== =========
check on the routed slice              before   after
====================================== ======== =========
structure, drivers of ``scan_out``     8 nets   none
====================================== ======== =========

The structure check now reports that the pending row for these drivers has
nothing left to cover, so that row can go. Only the structure group of
sign-off was run. The router's own figures for this layout (newer RTL, core
197.802 x 131.760 um) were +16.7 ps of setup at SS, +11.7 ps of hold at FF and
no router violations.
