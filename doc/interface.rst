Quemado-AHM interfaces
======================

The monitor is seen from outside at the ports of ``ahm_top`` and over the
configuration ring. The slices and the statistics partition are hardened on
their own, so their ports are listed here as well. Every port is named as in
the RTL, and the behaviour behind the ports is defined in the specification.

Top ports
---------

The budget is the external delay in ``func``, taken from the clock edge at
the port. An input with a budget of 380 ps leaves 943 - 380 - 28 = 535 ps,
after the setup uncertainty, to the first register inside. A handshake
signal that runs against an interface's data has that interface's budget.
Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in every
mode. The sides are those of the top's outline.

=============== === ===== ============ ===== ========== ========================================
port            dir width clock        side  budget     meaning
=============== === ===== ============ ===== ========== ========================================
``clk``         in  1                  west             core clock, 0.943 ns in ``func``, 10 ns
                                                        in ``shift``
``rst_n``       in  1     async        north            core reset, active low
``ring_clk``    in  1                  north            ring clock, 10 ns, asynchronous to
                                                        ``clk``
``ring_rst_n``  in  1     async        north            ring reset, active low
``lane_tdata``  in  256   ``clk``      west  380 ps     lane k in bits 32k+31:32k, I in 11:0, Q
                                                        in 27:16
``lane_tuser``  in  65    ``clk``      west  380 ps     lane k in bits 8k+7:8k: antenna 5:0,
                                                        null 6, clip 7, and bit 64 ends the slot
``lane_tlast``  in  1     ``clk``      west  380 ps     ends the OFDM symbol
``lane_tvalid`` in  1     ``clk``      west  380 ps     beat offered
``lane_tready`` out 1     ``clk``      west  380 ps     beat accepted, low in reset and until
                                                        the core is ready
``ref_tdata``   in  32    ``clk``      west  470 ps     beamformed reference, I in 15:0, Q in
                                                        31:16, qualified by the lane handshake
``res_tdata``   out 64    ``clk``      east  425 ps     result word of one antenna
``res_tvalid``  out 1     ``clk``      east  425 ps     result word offered, low in reset
``res_tlast``   out 1     ``clk``      east  425 ps     last word of a pass (antenna 63)
``res_tready``  in  1     ``clk``      east  425 ps     result word taken
``alarm``       out 64    ``clk``      east  500 ps     one bit per antenna, changes once per
                                                        pass
``ring_in``     in  8     ``ring_clk`` north 4 ns       ring bytes in
``ring_out``    out 8     ``ring_clk`` north 4 ns       ring bytes out, from a register
``scan_en``     in  1                  any   none       1 in ``shift``, 0 in ``func``, held by
                                                        case analysis in both modes
``scan_in``     in  8     ``clk``      any   280 ps     scan chain inputs, bit 7 on ``ring_clk``
                                                        at 3 ns
``scan_out``    out 8     ``clk``      any   280 ps     scan chain outputs, bit 7 on
                                                        ``ring_clk`` at 3 ns
=============== === ===== ============ ===== ========== ========================================

Both resets are asserted asynchronously and released through a synchronizer.
``lane_tready`` and ``res_tvalid`` come from registers and change only on
``clk`` edges. Both fall at the first ``clk`` edge after ``rst_n`` falls, or
at the second where ``rst_n`` falls just before an edge. Transfers up to the
first ``clk`` edge after ``rst_n`` falls, or up to the second where it falls
just before an edge, complete on both sides and are lost with the reset,
like the beats and words already inside. From then on ``lane_tready`` stays
low until the core is ready again, no sooner than 578 cycles after ``rst_n``
rises, and ``res_tvalid`` stays low until a new pass offers its first word.
In ``shift`` every clock runs at 100 MHz and the scan ports carry the eight
top-level chains.

Slice ports
-----------

Each of ``u_slice0`` to ``u_slice3`` sees two slice lanes. Slice lane 0
carries the sample of the lower-numbered top lane of the two that the
crossbar gives the slice. Every lane input comes from a transport register of
the top beside the slice and goes straight into the slice's input registers. The sides are those of the slice's outline.

===================== === ===== ======= ===== ==========================================
port                  dir width clock   side  meaning
===================== === ===== ======= ===== ==========================================
``clk``               in  1             any   core clock
``rst_n``             in  1     ``clk`` north synchronous core reset from the top's
                                              reset pipeline, active low
``lane_beat``         in  1     ``clk`` north a beat passes, so the markers below are
                                              valid
``lane_valid``        in  2     ``clk`` north slice lane carries a sample
``lane_i``            in  24    ``clk`` north I of the two slice lanes, 12 bits each
``lane_q``            in  24    ``clk`` north Q of the two slice lanes, 12 bits each
``lane_antenna``      in  8     ``clk`` north local antenna (antenna bits 3:0) of each
                                              slice lane
``lane_null``         in  2     ``clk`` north null flag of each slice lane
``lane_clip``         in  2     ``clk`` north clip flag of each slice lane
``lane_ref``          in  32    ``clk`` north the beat's reference, laid out as
                                              ``ref_tdata``
``lane_symbol_end``   in  1     ``clk`` north the beat carried ``lane_tlast``
``lane_slot_end``     in  1     ``clk`` north the beat carried ``lane_tuser[64]``
``lane_epoch``        in  2     ``clk`` north the beat's epoch, bit 0 is the page
``cfg_subband_width`` in  8     ``clk`` north ``SUBBAND_WIDTH``, taken with the slot-end
                                              beat, and in every cycle up to and
                                              including the first beat after reset
``stat_drop_count``   out 8     ``clk`` north ``DROP_COUNT``
``stat_hazard_count`` out 8     ``clk`` north ``HAZARD_COUNT``
``stat_clip_count``   out 8     ``clk`` north ``CLIP_COUNT``, zero in the base revision
``stat_ready``        out 1     ``clk`` north bank clear done (``READY``)
``rb_req``            in  1     ``clk`` south start a readback
``rb_req_epoch``      in  2     ``clk`` south epoch of the slot to read back, read
                                              only while ``rb_req`` is high
``rb_valid``          out 1     ``clk`` south readback beat valid
``rb_data``           out 64    ``clk`` south a quarter record, bits 63:0 first
``rb_last``           out 1     ``clk`` south final beat of the readback
``rb_epoch``          out 2     ``clk`` south epoch of the readback, on every beat
``scan_en``           in  1             any   scan enable
``scan_in``           in  8             any   scan chain inputs
``scan_out``          out 8             any   scan chain outputs
===================== === ===== ======= ===== ==========================================

Statistics partition ports
--------------------------

``u_stats`` takes the four readback buses, ``rb0_*`` to ``rb3_*`` from
``u_slice0`` to ``u_slice3``, on its west edge and drives ``res_*`` and
``alarm`` on its east edge. The sides are those of the partition's outline.
``MEDIAN_COMPARATORS`` sets the number of compare units (8 to 32, default
16). It changes the pass length but no result.

====================== === ======= ======= ===== ========================================
port                   dir width   clock   side  meaning
====================== === ======= ======= ===== ========================================
``clk``                in  1               any   core clock
``rst_n``              in  1       ``clk`` north synchronous core reset from the top's
                                                 reset pipeline, active low
``cfg_swap``           in  1       ``clk`` north a slot ended
``cfg_swap_epoch``     in  2       ``clk`` north epoch of the finished slot, valid with
                                                 ``cfg_swap``
``cfg_outlier_mult``   in  8       ``clk`` north ``OUTLIER_MULT`` of the finished slot, valid
                                                 with ``cfg_swap``
``cfg_outlier_floor``  in  8       ``clk`` north ``OUTLIER_FLOOR`` of the finished slot,
                                                 valid with ``cfg_swap``
``cfg_metric_mask``    in  5       ``clk`` north ``METRIC_MASK`` of the finished slot, valid
                                                 with ``cfg_swap``
``rb_req``             out 1       ``clk`` west  start a readback in every slice
``rb_req_epoch``       out 2       ``clk`` west  epoch of the slot to read back
``rbN_valid``          in  1 each  ``clk`` west  readback beat valid from slice N (N = 0
                                                 to 3)
``rbN_data``           in  64 each ``clk`` west  readback data from slice N
``rbN_last``           in  1 each  ``clk`` west  final readback beat from slice N
``rbN_epoch``          in  2 each  ``clk`` west  epoch of each readback beat from slice N
``res_tdata``          out 64      ``clk`` east  result word
``res_tvalid``         out 1       ``clk`` east  result word offered
``res_tlast``          out 1       ``clk`` east  last word of a pass
``res_tready``         in  1       ``clk`` east  result word taken
``alarm``              out 64      ``clk`` east  alarm vector, as at the top
``stat_pass_count``    out 8       ``clk`` north ``PASS_COUNT``
``stat_overrun_count`` out 8       ``clk`` north ``OVERRUN_COUNT``
``stat_pass_cycles``   out 16      ``clk`` north ``PASS_CYCLES``
``stat_busy``          out 1       ``clk`` north a statistics pass is running
                                                 (``CORE_STATUS`` bit 1)
``scan_en``            in  1               any   scan enable
``scan_in``            in  8               any   scan chain inputs
``scan_out``           out 8               any   scan chain outputs
====================== === ======= ======= ===== ========================================

The pass control behind these ports is defined in the specification. A test
of the partition alone also needs the cycles in which its outputs answer,
which are given below for an event in cycle ``c``. ``cfg_swap`` is taken in
any cycle with ``rst_n`` high, the first one after a reset included, and the
configuration inputs are read only in that cycle. A status change is a
change of ``PASS_COUNT`` or ``OVERRUN_COUNT``, or of whether a pass runs or
waits.

================================= =====================================================
event in cycle ``c``              outputs
================================= =====================================================
``cfg_swap``, no stream running   ``rb_req`` for the new pass in cycle ``c + 2``
last transfer, a pass waiting     ``rb_req`` for the waiting pass in cycle ``c + 2``
first offer of the last word      ``stat_pass_cycles`` reads ``c`` less the cycle of
                                  the pass's ``cfg_swap`` (at most 65535) from cycle
                                  ``c + 1``
a status change                   ``stat_pass_count``, ``stat_overrun_count`` and
                                  ``stat_busy`` show it by cycle ``c + 4``
``rst_n`` low                     ``cfg_swap`` and the readback buses are ignored, and
                                  from cycle ``c + 1`` ``res_tvalid``, ``rb_req`` and
                                  ``stat_busy`` are low and ``alarm`` and the status
                                  outputs are zero
================================= =====================================================

An unclean pass ends in the cycle in which the last of the four ``rb_last``
beats arrives. For example, a swap in cycle 100 while the partition is idle
raises ``rb_req`` in cycle 102 and ``stat_busy`` by cycle 104.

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

A header whose bits 5:3 are not zero, or which names node 6 or 7, starts a
frame for no node, which passes unchanged. Any write to ``COMMIT`` starts a
commit, whatever its data. ``METRIC_MASK`` bits 7:5 read as zero. After
``ring_rst_n`` rises, bytes sampled on the first two rising edges of
``ring_clk`` are lost, and zero bytes leave in their place six cycles later.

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
                                              read bit 0: a commit is in progress;
                                              bits 7:1 read zero
0     6    ``TOP_DROP_COUNT``  R      0       samples dropped by the lane crossbar
0     7    ``CORE_STATUS``     R      0       bit 0: core ready (``lane_tready`` may rise);
                                              bit 1: statistics pass running
1-4   0    ``DROP_COUNT``      R      0       samples dropped in the slice
1-4   1    ``HAZARD_COUNT``    R      0       rows read again before their write landed
1-4   2    ``CLIP_COUNT``      R      0       clipped samples (zero in the base revision)
1-4   3    ``READY``           R      0       bit 0: bank clear done
5     0    ``PASS_COUNT``      R      0       passes that gave results, counted when the
                                              last word of the pass enters the result
                                              port, which is before its transfer while
                                              ``res_tready`` is low
5     1    ``OVERRUN_COUNT``   R      0       passes aborted, dropped or unclean
5     2    ``PASS_CYCLES_LO``  R      0       length of the last pass, bits 7:0
5     3    ``PASS_CYCLES_HI``  R      0       bits 15:8 of the copy that the last read of
                                              ``PASS_CYCLES_LO`` returned; 0 after a ring
                                              reset until the first such read
===== ==== =================== ====== ======= ===============================================

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, any outcome listed may occur and a test
must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Requests
     - Outcome
     - Counted in
   * - Two samples of one slice for one bank in one beat
     - The sample on slice lane 0 is accumulated. The one on slice lane 1 is
       dropped.
     - ``DROP_COUNT``
   * - Three or more samples for one slice in one beat
     - The first two in lane order go to the slice. The rest are dropped by
       the lane crossbar.
     - ``TOP_DROP_COUNT``
   * - A beat that needs the bank slot of a held beat
     - The held beat keeps its slot. Both samples of the newer beat are
       dropped.
     - ``DROP_COUNT``
   * - A row read again before its write has landed (a read two cycles after
       the first, possible only in a stream that breaks the accepted order)
     - The second read sees the record without the first update. The record
       ends as the stored value plus the second update, so the first update
       is lost. From four cycles on, the first write has landed and both
       updates count.
     - ``HAZARD_COUNT``
   * - A beat or a readback before ``stat_ready`` rises, and the bank clear
       after reset
     - The clear issues row ``r`` of banks 0 and 1 in cycle ``2r`` and of
       banks 2 and 3 in cycle ``2r + 1``, where cycle 0 is the first cycle in
       which the slice's ``rst_n`` is high, and each clear write reaches the
       macro pins four cycles after it is issued. ``stat_ready`` rises in
       cycle 517. An update or a readback read takes the bank's read slot
       ahead of the clear, and the row that the clear would have issued in
       that slot keeps what it held. A beat that reaches the slice's ports in
       cycle 255 or later finds page 0 clean and is accumulated as after
       ``READY``, and a readback of that page is exact. Page 1 then holds
       stale rows until it has been read back once.
     -
   * - Readback and updates on one bank
     - Updates take every read slot they need and are never delayed. The
       readback reads in the read slots left free and writes the record back
       as zero in the paired write slot. The two use different pages, so they
       never share a row. At full rate the readback waits.
     -
   * - Readback of epoch ``e`` and beats of epoch ``e`` still in the slice
     - The readback starts only when no beat of epoch ``e`` is left in the
       slice's pipeline.
     -
   * - Readback of epoch ``e`` and a beat of epoch ``e+2``
     - The beat writes its page as usual. The readback stops, mid-record if
       need be, and the slice sends nothing more for ``e``.
     -
   * - A swap while a pass is in readback, reduction or the median engine
     - That pass is aborted and gives no results. The pass of the finished
       slot starts. Readback beats of the aborted pass are discarded by their
       ``rb_epoch``.
     - ``OVERRUN_COUNT``
   * - ``res_tready`` held low across the next swap
     - The stream of the running pass waits and completes when ``res_tready``
       returns, and ``alarm`` changes only after its last word is taken. The
       new pass waits and starts when the stream ends. A further swap while
       it waits drops it and the newest pass waits in its place. A dropped
       pass counts as ended early for its page in the epoch alias guard.
       ``PASS_CYCLES`` of a pass counts from its own swap.
     - ``OVERRUN_COUNT``
   * - A commit copied by the core before the cycle of a swap
     - The swap applies it. The slot that starts at that swap is measured
       under it, and the pass of the finished slot keeps the configuration
       of its own slot.
     -
   * - A commit copied in the same cycle as a swap
     - The swap takes the committed registers as they were before the copy,
       so the new configuration applies from the following swap.
     -
   * - A write to ``COMMIT`` or to registers 1 to 4 of node 0 while
       ``COMMIT`` bit 0 reads 1
     - The shadow register takes the write at once. The commit in progress
       carries the values of its start, held in a transfer register. Writes
       to ``COMMIT``, however many, start one more commit in all after it,
       which carries the shadow registers as they are when it starts.
     -
   * - A ring read and a status copy into the ring registers
     - The order is free. A read returns the byte of one copy, either the
       one before or the one after. ``PASS_CYCLES_LO`` and ``PASS_CYCLES_HI``
       are read in two frames, but a read of ``PASS_CYCLES_LO`` latches
       the high byte of the same copy, which the next read of
       ``PASS_CYCLES_HI`` returns.
     -
   * - The refresh request after a core reset and a commit already in
       progress
     - The first copy that the core makes after its reset satisfies the
       refresh, whatever started it. Every copy made before ``lane_tready``
       rises loads both the committed and the working configuration, so it
       applies to the first slot. Later copies apply at the next swap.
     -
   * - A ring reset during a commit handshake
     - The ring domain waits until it sees the core's acknowledge low, then
       commits the default values once. The core keeps what it copied last
       until that commit arrives.
     -
   * - ``rst_n`` falling in a cycle with ``lane_tvalid`` or ``res_tvalid``
       high
     - Transfers up to the first ``clk`` edge after ``rst_n`` falls, or up
       to the second where it falls just before an edge, complete on both
       sides and are lost with the reset (Top ports). No transfer completes
       after them until the core is ready again (lane port) or a new pass
       streams (result port). A beat
       offered then is not taken and stays offered under the AXI4-Stream
       rules.
     -

An example of the commit row: ``OUTLIER_MULT`` is written to 8 and
``COMMIT`` is written during slot 4, and the core copies it in slot 4. Slot
4's pass is judged with the old multiple, and slot 5's pass with 8.
