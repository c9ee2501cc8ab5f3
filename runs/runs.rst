Runs
====

One row for each run that decided something. Times are in ps: setup at the
slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, both with 5% OCV
and the 28 ps and 8 ps uncertainties. Before the clock tree the clocks are
ideal. Area is the core area. Figures that rest on the SRAMs' typical view
are estimates.

======================= ================ ======== ===== ====== ============== ====== ============ ============================
run                     stage reached    WNS      TNS   hold   overflow       DRC    area (um2)   record
======================= ================ ======== ===== ====== ============== ====== ============ ============================
ahm_slice place 1       placement        +41.6    0     -6.3   0.099 (place)  (none) 26,276       ``ahm_slice_place_1.rst``
ahm_slice route 1       detailed route   (none)   (none) (none) (none)        stop   26,276       ``ahm_slice_route_1.rst``
ahm_slice route 2       routing          +18.1    0     +10.9  42 edges, 0    0      26,276       ``ahm_slice_route_1.rst``
======================= ================ ======== ===== ====== ============== ====== ============ ============================
