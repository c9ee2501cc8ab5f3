ahm_slice: first clock tree and routing
=======================================

These runs took the placed slice of ``ahm_slice_place_1.rst`` through the
clock tree and routing, to see whether the floorplan routes before more RTL
lands.

The first run stopped in the router. Every signal pin of every macro had no
access point::

    [ERROR DRT-0073] No access point for g_bank\[3\].u_bank.u_sram_low.u_macro/rd_out[0] (fakeram_256x128).
    2136 pins have none ... 2136 pins of blocks lie on no track of their layer

The floorplan placed the macros at exact positions (macro row at 20.520 um
above the core), which put their M4 pins between the M4 tracks. We dropped
the exact placement, so that the placer moves each macro the least step that
puts its pins on the tracks (the row now stands at 20.544 um). The second
attempt stopped at fill, because the filler list held RVT cells only and gaps
between SLVT cells found no filler (DPL-0050). The fill list now has every
threshold flavour.

The third attempt routed. Detailed routing ended with no violations after
eight passes.

=========================== ============== ==============
figure                      placement      routing
=========================== ============== ==============
setup WNS at SS             +41.6 ps       +18.1 ps, TNS 0
hold WNS at FF              -6.3 (ideal)   +10.9 ps
utilization                 57.22%         58.87%
clock buffers               (none)         245
hold buffers                (none)         4,173
global route                (none)         42 gcell edges over the adjusted capacity, all with free tracks
router violations           (none)         0
=========================== ============== ==============

Most hold buffers sit on the macro inputs. Of the 4,173, 659 drive scan
inputs and 376 flop data pins, and the rest drive the macros' data, address
and enable pins or other hold buffers, because the SRAM's Liberty asks for
about 50 ps of hold at every corner. The clock tree has 245 buffers on M5 and
its insertion delay reaches about 250 ps at SS.

Not checked here: sign-off's timing on extracted parasitics (the figures
above are the router's estimates), the GDS, and IR drop.
