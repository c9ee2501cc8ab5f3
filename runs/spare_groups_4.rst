Spare groups of make signoff 4
==============================

Generated: each table below was written by
``python3 scripts/check_spares.py LEVEL build/LEVEL/final.def --list FILE``
on the final DEFs of make signoff 4 (commit 9d6a7fc) and joined here
unchanged. The revised slice keeps the slice's groups (its table equals the
slice's). Names are those of the DEF: a group's cells are
``spare_GROUP_KINDN`` and its tie net ``spare_GROUP_tie_lo``.

``ahm_slice``
-------------

Spare groups of ``ahm_slice``, written by scripts/check_spares.py from build/ahm_slice/final.def: each group's name and the mean place of its 13 cells' origins, in um from the die's origin.

================ ========= =========
group            x (um)    y (um)
================ ========= =========
bank0                36.20    107.46
bank1                80.92    107.73
bank2               126.76    102.33
bank3               158.89    105.84
crossbar             77.30     81.54
grid0_0              21.46     22.95
grid0_1              21.46     66.69
grid0_2              19.73    110.70
grid1_0              59.26     18.63
grid1_1              70.87     66.69
grid1_2              59.26    110.70
grid2_0              98.84     18.36
grid2_2              98.84    110.70
grid3_0             138.43     18.63
grid3_1             126.76     66.69
grid3_2             138.43    110.70
grid4_0             176.17     22.95
grid4_1             176.17     66.69
grid4_2             177.95    110.70
================ ========= =========

``ahm_stats``
-------------

Spare groups of ``ahm_stats``, written by scripts/check_spares.py from build/ahm_stats/final.def: each group's name and the mean place of its 13 cells' origins, in um from the die's origin.

================ ========= =========
group            x (um)    y (um)
================ ========= =========
alarm                73.95     21.87
median               64.72     50.22
grid0_0               9.58     10.53
grid0_1               9.58     29.70
grid0_2               9.58     49.14
grid0_3               9.58     68.31
grid1_0              28.91     10.53
grid1_1              28.91     29.70
grid1_2              28.91     49.14
grid1_3              28.91     65.34
grid2_0              48.25     10.80
grid2_1              48.25     29.70
grid2_2              48.25     49.14
grid2_3              48.25     64.80
grid3_0              67.58     10.53
grid3_1              67.58     29.70
grid3_2              67.58     49.14
grid3_3              66.88     68.31
================ ========= =========

``ahm_top``
-----------

Spare groups of ``ahm_top``, written by scripts/check_spares.py from build/ahm_top/final.def: each group's name and the mean place of its 13 cells' origins, in um from the die's origin.

================ ========= =========
group            x (um)    y (um)
================ ========= =========
lane_port            89.12    151.20
ring0               394.71    156.33
ring1               252.04    153.90
ring2               365.06    154.71
ring3               572.15    154.17
ring4               779.89    153.36
ring5               872.88    116.37
grid0_0             118.88     14.85
grid0_1             118.88    151.20
grid1_0             356.69     14.85
grid1_1             356.69    151.20
grid2_0             594.51     14.85
grid2_1             594.51    151.20
grid3_0             850.09     43.20
grid3_1             850.09    127.98
================ ========= =========

