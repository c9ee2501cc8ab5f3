Runs
=============================

One row for each run that decided something. The rows from ``ahm_slice
signoff`` to ``ahm_top signoff 1`` are the layouts rebuilt from clean at
commit a55a5a0; those below them come from later flows, named in their
records. The rows ``ahm_top signoff 3`` and ``top_eco 2`` come from ``make signoff`` in
a clean checkout of commit e437904, the rows from ``ahm_slice sign 4``
to ``top_eco 3`` from make signoff 2, in a clean checkout of commit 3fab8a7,
the rows from ``ahm_slice sign 5`` to ``handoff 3`` from make signoff 3,
in a clean checkout of the release commit 3679051, and the rows from
``ahm_stats sign 6`` to ``release 3`` from make signoff 4 and its first
attempt (commits 9d6a7fc and d94e4e6, the same layouts), with the spare
cells of release 1.1, and the rows from ``ahm_slice sign 7`` on from make
signoff 5, a clean checkout of the release commit 5377557 of release 1.2.
The rows ``boundary 1`` to ``flat top_metal 2`` are single runs at commit
5d0332b on make signoff 5's base layouts, and the rows from ``ahm_stats
sign 8`` on come from make signoff 6, a clean checkout of the release
commit 2bd1e3c of release 1.3. The rows ``ahm_top sign 9`` and
``boundary 3`` come from make signoff 7, a clean checkout of commit cc05093
stopped after the top's sign-off, and the rows from ``ahm_stats sign 9`` on
from make signoff 8, a clean checkout of the release commit 61680d9 of
release 1.4. The boundary rows give the least margin against the budgets in
the hold column.
From those rows on, the overflow column gives the
last global route's gcell edges over their adjusted capacity (all with
free tracks) and the DRC column the router's violations after detailed
routing and the timing ECO; earlier rows read neither. Times are in ps: setup at the
slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, both with 5% OCV
and the 28 ps and 8 ps uncertainties. Before the clock tree the clocks are
ideal. Area is the core area. Figures that rest on the SRAMs' typical view
are estimates.

================= =============== ====== ====== ====== ================= ======= ========== =============================
run               stage reached   WNS    TNS    hold   overflow          DRC     area (um2) record
================= =============== ====== ====== ====== ================= ======= ========== =============================
ahm_slice place 1 placement       +41.6  0      -6.3   0.099 (placement) (none)  26,276     ``ahm_slice_place_1.rst``
ahm_slice route 1 detailed route  (none) (none) (none) (none)            stopped 26,276     ``ahm_slice_route_1.rst``
ahm_slice route 2 routing         +18.1  0      +10.9  42 gcell edges    0       26,276     ``ahm_slice_route_1.rst``
ahm_slice final 1 sign-off layout +43.2  0      +9.1   (as route 2)      0       26,276     ``ahm_slice_final_1.rst``
ahm_slice final 2 sign-off layout +33.0  0      +9.1   8 gcell edges     0       26,169     ``ahm_slice_final_2.rst``
ahm_slice final 3 routing         +16.7  0      +11.7  22 gcell edges    0       26,062     ``ahm_slice_structure_1.rst``
ahm_stats place 1 placement       +52.2  0      -5.9   0.10 (placement)  (none)  5,855      ``ahm_stats_place_1.rst``
ahm_stats final 1 sign-off, whole +31.7  0      +9.8   7 gcell edges     0       5,946      ``ahm_stats_final_1.rst``
ahm_top place 1   placement       +23.9  0      +5.1   0.100 (placement) (none)  161,966    ``ahm_top_place_1.rst``
ahm_top place 2   placement       -11.1  -2943  +3.1   0.100 (placement) (none)  161,049    ``ahm_top_place_2.rst``
ahm_slice signoff whole sign-off  +27.3  0      +9.8   (as final 3)      0       26,062     ``ahm_slice_signoff_1.rst``
ahm_stats signoff whole sign-off  +30.4  0      +10.1  (as final 1)      0       5,946      ``signoff.csv``
ahm_top signoff 1 sign-off 2 runs +18.8  0      +23.9  (not read)        40      161,049    ``ahm_top_signoff_1.rst``
ahm_slice drc 1   routing         (none) (none) (none) (none)            1 rule  26,062     ``ahm_slice_drc_1.rst``
ahm_top ir 1      sign-off ir     (none) (none) (none) (none)            (none)  161,049    ``ahm_top_ir_1.rst``
slice_eco 1       ECO, extracted  -246.5 -1342  +10.1  (none)            (none)  26,062     ``ahm_slice_eco_1.rst``
ahm_slice signoff whole sign-off  +20.8  0      +8.4   (not read)        0       26,062     ``signoff.csv``, 1cff44d
ahm_stats signoff whole sign-off  +30.4  0      +10.1  (not read)        0       5,946      ``signoff.csv``, 16a2e75
ahm_top eco 1     timing ECO      +15.8  0      +23.7  (not read)        (none)  161,049    ``ahm_top_ir_1.rst``
ahm_top signoff 2 sign-off 2 runs +4.0   0      +18.3  (not read)        0       161,049    ``ahm_top_signoff_2.rst``
slice_eco 2       whole sign-off  +20.8  0      +8.6   (not read)        0       26,062     ``ahm_slice_eco_1.rst``
top_eco 1         sign-off no drc +4.0   0      +18.3  (not read)        (none)  161,049    ``ahm_slice_eco_1.rst``
ahm_top signoff 3 whole sign-off  +4.0   0      +18.3  (not read)        0       161,049    ``make_signoff_1.rst``
top_eco 2         sign-off 2 runs +4.0   0      +18.3  (not read)        0       161,049    ``make_signoff_1.rst``
handoff 1         hand-off views  +4.0   0      +18.3  (not read)        (none)  161,049    ``handoff_1.rst``
ahm_slice sign 4  whole sign-off  +20.8  0      +8.4   (not read)        0       26,062     ``make_signoff_2.rst``
ahm_stats sign 4  whole sign-off  +30.4  0      +10.1  (not read)        0       5,946      ``make_signoff_2.rst``
slice_eco 3       whole sign-off  +20.8  0      +8.6   (not read)        0       26,062     ``make_signoff_2.rst``
ahm_top signoff 4 whole sign-off  +4.0   0      +18.3  (not read)        0       161,049    ``make_signoff_2.rst``
top_eco 3         whole, OPEN     +4.0   0      +18.3  (not read)        0       161,049    ``make_signoff_2.rst``
handoff 2         hand-off views  +4.0   0      +18.3  (not read)        (none)  161,049    ``handoff_2.rst``
release 1         release bars    +20.8  0      +8.4   (not read)        0       26,062     ``release_1.rst``
ahm_stats sign 5  whole sign-off  +30.4  0      +10.1  (not read)        0       5,946      ``make_signoff_3.rst``
ahm_slice sign 5  whole sign-off  +20.8  0      +8.4   (not read)        0       26,062     ``make_signoff_3.rst``
slice_eco 4       whole sign-off  +20.8  0      +8.6   (not read)        0       26,062     ``make_signoff_3.rst``
ahm_top signoff 5 whole sign-off  +4.0   0      +18.3  (not read)        0       161,049    ``make_signoff_3.rst``
top_eco 4         whole, OPEN     +4.0   0      +18.3  (not read)        0       161,049    ``make_signoff_3.rst``
handoff 3         hand-off views  +4.0   0      +18.3  (not read)        (none)  161,049    ``handoff_3.rst``
release 2         release bars    +4.0   0      +18.3  (not read)        0       161,049    ``release_2.rst``
ahm_stats sign 6  whole sign-off  +40.8  0      +7.7   none reported     0       5,946      ``make_signoff_4.rst``
ahm_slice sign 6  whole sign-off  +26.7  0      +10.1  30 gcell edges    0       26,062     ``make_signoff_4.rst``
slice_eco 5       whole sign-off  +26.7  0      +10.1  none reported     0       26,062     ``make_signoff_4.rst``
ahm_top signoff 6 whole sign-off  +26.4  0      +9.9   2 gcell edges     0       161,049    ``make_signoff_4.rst``
top_eco 5         whole, OPEN     +26.4  0      +9.9   as ahm_top        0       161,049    ``make_signoff_4.rst``
ahm_top timing 2  timing report   +26.4  0      +9.9   2 gcell edges     0       161,049    ``ahm_top_timing_2.rst``
handoff 4         hand-off views  +26.4  0      +9.9   2 gcell edges     0       161,049    ``handoff_4.rst``
release 3         release bars    +26.4  0      +9.9   2 gcell edges     0       161,049    ``release_3.rst``
ahm_top timing 3  timing report   +26.4  0      +12.8  1 gcell edge      0       161,049    ``ahm_top_timing_3.rst``
ahm_slice sign 7  whole sign-off  +26.7  0      +10.1  30 gcell edges    0       26,062     ``make_signoff_5.rst``
ahm_stats sign 7  whole sign-off  +40.8  0      +7.7   none reported     0       5,946      ``make_signoff_5.rst``
slice_eco 6       whole sign-off  +26.7  0      +10.1  none reported     0       26,062     ``make_signoff_5.rst``
slice_metal 1     whole sign-off  +18.6  0      +9.0   as ahm_slice      0       26,062     ``make_signoff_5.rst``
ahm_top signoff 7 whole sign-off  +26.4  0      +12.8  1 gcell edge      0       161,049    ``make_signoff_5.rst``
top_eco 6         whole, OPEN     +26.4  0      +12.8  as ahm_top        0       161,049    ``make_signoff_5.rst``
top_metal 1       whole, OPEN     +26.4  0      +12.8  as ahm_top        0       161,049    ``make_signoff_5.rst``
flat top_metal 1  flat timing     -7.0   -7.0   +9.0   as ahm_top        0       161,049    ``make_signoff_5.rst``
handoff 5         hand-off views  +26.4  0      +12.8  1 gcell edge      0       161,049    ``make_signoff_5.rst``
release 4         release bars    +26.4  0      +12.8  as ahm_top        0       161,049    ``release_4.rst``
boundary 1        budgets, 3 tops (none) (none) +7.2   as ahm_top        0       161,049    ``metal_respin_1.rst``
slice_metal 2     whole sign-off  +4.8   0      +8.9   as release 1.2    0       26,062     ``metal_respin_1.rst``
flat top_metal 2  flat timing     +4.8   0      +8.9   as ahm_top        0       161,049    ``metal_respin_1.rst``
ahm_stats sign 8  whole sign-off  +40.8  0      +7.7   as release 1.2    0       5,946      ``make_signoff_6.rst``
ahm_slice sign 8  whole sign-off  +26.7  0      +10.1  as release 1.2    0       26,062     ``make_signoff_6.rst``
slice_eco 7       whole sign-off  +26.7  0      +10.1  as release 1.2    0       26,062     ``make_signoff_6.rst``
slice_metal 3     whole sign-off  +4.8   0      +8.9   as ahm_slice      0       26,062     ``make_signoff_6.rst``
ahm_top signoff 8 whole sign-off  +26.4  0      +12.8  as release 1.2    0       161,049    ``make_signoff_6.rst``
top_eco 7         whole, OPEN     +26.4  0      +12.8  as ahm_top        0       161,049    ``make_signoff_6.rst``
top_metal 2       whole, OPEN     +26.4  0      +12.8  as ahm_top        0       161,049    ``make_signoff_6.rst``
flat top_metal 3  flat timing     +4.8   0      +8.9   as ahm_top        0       161,049    ``make_signoff_6.rst``
boundary 2        budgets, 3 tops (none) (none) +7.2   as ahm_top        0       161,049    ``make_signoff_6.rst``
handoff 6         hand-off views  +26.4  0      +12.8  as ahm_top        0       161,049    ``make_signoff_6.rst``
release 5         release bars    +26.4  0      +12.8  as ahm_top        0       161,049    ``release_5.rst``
ahm_top sign 9    whole sign-off  +34.6  0      +13.0  1 gcell edge      0       161,049    ``make_signoff_7.rst``
boundary 3        budgets, base   (none) (none) -63.3  as ahm_top        0       161,049    ``make_signoff_7.rst``
ahm_stats sign 9  whole sign-off  +40.8  0      +7.7   as release 1.2    0       5,946      ``make_signoff_8.rst``
ahm_slice sign 9  whole sign-off  +26.7  0      +10.1  as release 1.2    0       26,062     ``make_signoff_8.rst``
slice_eco 8       whole sign-off  +26.7  0      +10.1  as release 1.2    0       26,062     ``make_signoff_8.rst``
slice_metal 4     whole sign-off  +26.7  0      +9.0   as ahm_slice      0       26,062     ``make_signoff_8.rst``
ahm_top sign 10   whole sign-off  +34.6  0      +13.0  1 gcell edge      0       161,049    ``make_signoff_8.rst``
top_eco 8         whole, OPEN     +34.6  0      +13.0  as ahm_top        0       161,049    ``make_signoff_8.rst``
top_metal 3       whole, OPEN     +34.6  0      +13.0  as ahm_top        0       161,049    ``make_signoff_8.rst``
flat top_metal 4  flat timing     +26.7  0      +9.0   as ahm_top        0       161,049    ``make_signoff_8.rst``
boundary 4        budgets, 3 tops (none) (none) +6.1   as ahm_top        0       161,049    ``make_signoff_8.rst``
handoff 7         hand-off views  +34.6  0      +13.0  as ahm_top        0       161,049    ``make_signoff_8.rst``
release 6         release bars    +34.6  0      +13.0  as ahm_top        0       161,049    ``release_6.rst``
================= =============== ====== ====== ====== ================= ======= ========== =============================
