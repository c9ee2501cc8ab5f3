Quemado-AHM interfaces
======================

Configuration ring
------------------

The ring is eight bits wide on ``ring_clk``. ``ring_in`` is sampled on the
rising edge and ``ring_out`` comes from a register. Inside the top the byte
stream passes six nodes in order, node 0 to node 5, each adding one cycle, so
a byte leaves on ``ring_out`` six ``ring_clk`` cycles after it is sampled.

A frame is three consecutive bytes: a header, an address and a data byte.
Bytes with bit 7 clear between frames are idle and pass unchanged.

========== ======== ======================================================
byte       bits     meaning
========== ======== ======================================================
header     7        1: frame start
header     6        1: write, 0: read
header     5:3      zero
header     2:0      node number
address    7:0      register number within the node
data       7:0      write data, or ignored on a read
========== ======== ======================================================

A node recognizes a header only between frames. A write frame addressed to
the node updates the register when its data byte passes and leaves the frame
unchanged. A read frame addressed to the node leaves with the register's value
in place of its data byte. Frames for other nodes pass unchanged. A write to a
read-only or undefined register changes nothing, and a read of an undefined
register returns zero.

Ring registers
~~~~~~~~~~~~~~

Node 0 holds the configuration and the top's own status. Nodes 1 to 4 hold
the status of slices 0 to 3 and node 5 that of the statistics partition.
Status counters saturate at their largest value and are cleared only by core
reset.

===== ==== =================== ====== ======= ===============================================
node  reg  name                access reset   contents
===== ==== =================== ====== ======= ===============================================
0     0    ``ID``              R      0x4D    fixed identifier
0     1    ``SUBBAND_WIDTH``   RW     103     REs per subband; 0 reads as 1 in the core
0     2    ``OUTLIER_MULT``    RW     12      multiple of the deviation, in quarters
0     3    ``OUTLIER_FLOOR``   RW     16      floor, in metric steps (1/16 of a factor of two)
0     4    ``METRIC_MASK``     RW     0x1F    bits 4:0: metrics that raise an alarm
0     5    ``COMMIT``          RW     0       write: commit the shadow registers 1 to 4;
                                              read bit 0: a commit is in progress
0     6    ``TOP_DROP_COUNT``  R      0       samples dropped by the lane crossbar
0     7    ``CORE_STATUS``     R      0       bit 0: core ready (``lane_tready`` may rise);
                                              bit 1: statistics pass running
1-4   0    ``DROP_COUNT``      R      0       samples dropped in the slice
1-4   1    ``HAZARD_COUNT``    R      0       rows read again before their write landed
1-4   2    ``CLIP_COUNT``      R      0       clipped samples (zero in the base revision)
1-4   3    ``READY``           R      0       bit 0: bank clear done
5     0    ``PASS_COUNT``      R      0       passes that gave results
5     1    ``OVERRUN_COUNT``   R      0       passes aborted, dropped or unclean
5     2    ``PASS_CYCLES_LO``  R      0       length of the last pass, bits 7:0
5     3    ``PASS_CYCLES_HI``  R      0       bits 15:8
===== ==== =================== ====== ======= ===============================================
