Quemado-AHM antenna health monitor: specification
====================================================

The antenna health monitor (AHM) takes the uplink frequency-domain samples of
64 antennas from the FFT, accumulates statistics per antenna and subband over
each slot, and after every slot reduces them to five log-domain metrics per
antenna. An antenna whose metric stands apart from its 3x3 panel neighbours is
flagged on the alarm vector and in the result stream. The design is built in
ASAP7 for 1.06 GHz (a 0.943 ns period) at the slow corner.

The design has three levels. Four identical slices (``ahm_slice``, instances
``u_slice0`` to ``u_slice3``) accumulate. The statistics partition
(``ahm_stats``, instance ``u_stats``) reduces and flags. The top (``ahm_top``)
holds the port registers, the 8x8 lane crossbar, the configuration ring, the
clock-domain crossings and the transport registers between partitions. Both
partition kinds are hardened blocks with their own layout and sign-off.

Port lists of every level and the ring registers are in the interface
document. This document defines the behaviour, bit by bit where a test needs
it. The reference model in ``model/`` follows it.

Input stream
------------

A beat on the ``lane_`` interface carries eight samples, one per lane, of one
resource element (RE), with that RE's beamformed reference on ``ref_tdata``.
Lane ``k`` carries I in ``lane_tdata[32k+11:32k]`` and Q in
``lane_tdata[32k+27:32k+16]`` (12-bit two's complement; bits 15:12 and 31:28
of each lane are ignored), the antenna number in ``lane_tuser[8k+5:8k]``, the
null flag in ``lane_tuser[8k+6]`` and the clip flag in ``lane_tuser[8k+7]``.
``lane_tuser[64]`` marks the last beat of a slot and ``lane_tlast`` the last
beat of an OFDM symbol. The reference has I in ``ref_tdata[15:0]`` and Q in
``ref_tdata[31:16]``.

Accepted order
~~~~~~~~~~~~~~

The 64 antennas of an RE arrive in eight consecutive valid beats. A stream is
accepted without loss when:

1. in every beat each slice (antenna bits 5:4) owns exactly two samples;
2. the two samples of a slice differ in antenna bit 3 and agree in bit 0;
3. antenna bit 0 of a slice's samples alternates from one valid beat to the
   next;
4. every RE of a slot puts each antenna on the same lane and in the same beat
   position, so an antenna recurs exactly eight valid beats apart.

The identity order (lane ``l`` carries antenna ``8l+j`` in beat ``j`` of the
RE) meets all four. ``lane_tvalid`` may drop for any number of cycles between
beats. The design never stalls a beat once ``lane_tready`` is high.

Violations
~~~~~~~~~~

A beat that breaks the order is accepted and not stalled. The outcome is
fixed:

========================================= ================================================ ===================
case                                      sample lost                                      counted in
========================================= ================================================ ===================
three or more samples for one slice       every sample after the second, in lane order     ``TOP_DROP_COUNT``
two samples of a slice in one bank        the second (higher lane)                         slice ``DROP_COUNT``
two samples of a slice differ in bit 0    the second (higher lane)                         slice ``DROP_COUNT``
beat meets a held beat at the bank slot   both samples of the newer beat                   slice ``DROP_COUNT``
row read again before its write lands     the older update (overwritten by the newer one)  slice ``HAZARD_COUNT``
========================================= ================================================ ===================

A slice's "second" sample is the one on the higher slice lane. Slice lane 0
takes the lower-numbered top lane of the two that the crossbar gives it.
``DROP_COUNT`` counts one per sample lost and ``HAZARD_COUNT`` one per bank
read that meets its write in flight, so the stream of finding R2 (identity
order, then order 6, 7, 4, 5, 2, 3, 0, 1) gives four hazards in a slice.
Samples lost in the first three ways do not advance the subband counter.
Samples lost at the bank slot already have. A beat with no sample for a slice
leaves that slice's hold as it was. Whether the read phase after reset favours
banks 0 and 1 or banks 2 and 3 cannot be seen at the ports and may differ
from slice to slice, so a test of the held-beat rule must accept either phase
in each slice.

Throughput and load
~~~~~~~~~~~~~~~~~~~

The design accepts a beat of eight samples in every cycle, 8.48 G samples/s
at 1.06 GHz. We size the rest of the design for a 100 MHz carrier at 30 kHz
subcarrier spacing. It has 3,276 subcarriers and 28,000 symbols a second, so
64 antennas deliver 3,276 x 28,000 x 64 = 5.87 G samples/s. That is 69% of
the peak, and the budgets below round it to 70% and call it the carrier's
load. One symbol is 3,276 REs, or 26,208 beats, and a symbol period is about
37,860 cycles. A slot of 14 symbols lasts 0.5 ms, about 530,000 cycles.

With the default ``SUBBAND_WIDTH`` of 103, the 32 subbands span 3,296 REs, so
every subcarrier falls in one of them and subband 31 takes the last 83.

Slices
------

Lane crossbar and transport
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top, the port registers (cycle 0) capture the beat. The lane crossbar
(cycle 1) sends each sample to slice ``antenna[5:4]``: the first valid sample
in lane order to slice lane 0, the second to slice lane 1. The slice receives
the local antenna ``antenna[3:0]``. A transport register beside each slice
(cycle 2) drives the slice inputs. Every slice receives every beat's markers
(``lane_beat``, ``lane_symbol_end``, ``lane_slot_end``, ``lane_epoch``) even
when it has no sample in the beat. Slice lane ``k`` takes bits ``12k+11:12k``
of ``lane_i`` and ``lane_q``, bits ``4k+3:4k`` of ``lane_antenna`` and bit
``k`` of ``lane_valid``, ``lane_null`` and ``lane_clip``.

Epoch and page
~~~~~~~~~~~~~~

The top keeps a 2-bit slot counter, the epoch. It is attached to each beat at
cycle 0 and increments after the beat that carries ``lane_tuser[64]``. Epoch
bit 0 is the page: a slot writes page ``epoch[0]`` of every bank, and the
statistics pass of the previous slot reads the other page. Updates in flight
therefore finish in the old page with the old epoch.

Subband counter
~~~~~~~~~~~~~~~

Each slice keeps, for each of its 16 antennas, an RE count (8 bits) and a
subband number (5 bits). A sample of antenna ``a`` is accumulated in subband
``subband[a]``. The count then increments, and when it reaches the subband
width ``W`` it returns to zero and the subband number increments, saturating at
31. ``W`` is ``SUBBAND_WIDTH``, with 0 read as 1. A beat with
``lane_symbol_end`` or ``lane_slot_end`` clears every count and subband number
after its own samples. The slice takes ``cfg_subband_width`` into its working
register on the beat that carries ``lane_slot_end``, so the new width applies
from the first beat of the next slot. Until the first beat after a core
reset it takes the width in every cycle, so the width copied after the reset
applies from the first slot.

Lane arithmetic
~~~~~~~~~~~~~~~

For a sample ``x = I + jQ`` with reference ``r = rI + j rQ`` (16-bit), the
slice forms (``>>>`` is an arithmetic shift, rounding toward minus infinity):

=========== ======================================= ========
term        value                                   width
=========== ======================================= ========
``p``       ``I*I + Q*Q``                           24 unsigned
``c2r``     ``(I*I - Q*Q) >>> 6``                   18 signed
``c2i``     ``(I*Q) >>> 6``                         18 signed
``xr``      ``(I*rI + Q*rQ) >>> 10``                19 signed
``xi``      ``(Q*rI - I*rQ) >>> 10``                19 signed
=========== ======================================= ========

A null sample updates only ``N0`` and ``P0``. Any other sample updates every
other field. The clip flag does not change the update in this revision. It
travels with the update to the bank write stage, where it is registered.

Record
~~~~~~

A record is 256 bits, one per antenna, subband and page. An update has the
same layout.

============ ========= ========== ===========================================
field        bits      format     accumulates
============ ========= ========== ===========================================
``N``        10:0      unsigned   1 per non-null sample
``N0``       21:11     unsigned   1 per null sample
``EPOCH``    23:22     unsigned   slot epoch of the last write
``P``        58:24     unsigned   ``p`` of non-null samples
``P0``       93:59     unsigned   ``p`` of null samples
``SI``       116:94    signed     ``I``
``SQ``       139:117   signed     ``Q``
``C2R``      168:140   signed     ``c2r``
``C2I``      197:169   signed     ``c2i``
``XR``       226:198   signed     ``xr``
``XI``       255:227   signed     ``xi``
============ ========= ========== ===========================================

The add stage reads the stored record, replaces it by zero when its
``EPOCH`` differs from the beat's, adds the update field by field and writes
the result with the beat's epoch. A non-null sample is not added when the
record's ``N`` is 2047, and a null sample is not added when ``N0`` is 2047, so
no field can overflow (2047 samples of the largest ``p``, 2^23, need 34 bits).

In normal operation the limit is far away. With the default width a record
collects 103 REs in each of 14 symbols, 1,442 samples a slot. It reaches
2,047 only with a width of 147 or more, or in subband 31 when the width is
too small for the carrier, because the subband number saturates there. The
table shows the margin of each field after 2,047 samples, with I and Q from
-2048 to 2047 and the reference from -32768 to 32767. The largest terms come
from I = Q = -2048 (and rI = rQ = -32768 for ``xr``).

================ ============== ===================== ============ ======
field            largest term   after 2,047 samples   bits needed  bits
================ ============== ===================== ============ ======
``N``, ``N0``    1              2,047                 11           11
``P``, ``P0``    2^23           1.72e10, below 2^34   34           35
``SI``, ``SQ``   2,048          4,192,256             23 signed    23
``C2R``, ``C2I`` 65,536         1.34e8, below 2^27    28 signed    29
``XR``, ``XI``   131,072        2.68e8, below 2^28    29 signed    29
================ ============== ===================== ============ ======

Banks
~~~~~

A slice has four banks. Bank ``{a[0], a[3]}`` of local antenna ``a`` holds
antennas with those two bits, so the two samples of a legal beat go to two
banks of one pair: banks 0 and 1 (``a[0] = 0``) or banks 2 and 3. A bank is
two ``fakeram_256x128`` macros side by side, one 256-bit word per row, row
address ``{page, a[2], a[1], subband[4:0]}``.

The macros are single-port. Each bank reads on alternate cycles and writes in
the cycles between: banks 0 and 1 read in even cycles of a free-running phase
bit and banks 2 and 3 in odd ones. A read in cycle ``t`` is paired with the
write in cycle ``t+3``. No macro is read and written in one cycle.

The update crossbar aligns each beat to its banks' read phase. A beat whose
antenna bit 0 does not match the phase on arrival is held for one cycle. The
hold changes only after a gap of odd length, so the latency from the lane port
to the bank write is 11 cycles, or 12 while the hold is on.

========== ========== =====================================================
cycle      level      stage
========== ========== =====================================================
0          top        port registers; epoch attached; ``lane_tready`` from a register
1          top        lane crossbar
2          top        transport register beside each slice
3          slice      input registers; subband counter
4, 5       slice      lane arithmetic
6          slice      update crossbar and phase hold
7          slice      bank read: address and enable at the macro pins
8          slice      read data registered beside the macros
9          slice      field-wise add and epoch check
10         slice      write: data, address and write enable at the macro pins
========== ========== =====================================================

A bank row recurs every eight cycles in a legal stream and its
read-modify-write closes in four, so no forwarding is needed. Each bank
compares the row of every read with the row of the write still in flight; a
match increments ``HAZARD_COUNT`` (the later update overwrites the earlier one).

Latency
^^^^^^^

Lane input to accumulator write may take at most 12 cycles. Take a beat that
the port registers capture on edge 0. Its write data, address and enable are
at the macro pins in cycle 10, and the macro stores them on the edge that
ends cycle 10, eleven edges after capture. The hold adds one cycle, so the
bound is met with no cycle to spare while the hold is on. A stage added
anywhere on this path must be paid for by removing another.

Bank slots
^^^^^^^^^^

In identity order at full rate, beat 0 of an RE carries antennas with bit 0
clear and beat 1 those with bit 0 set. Beat 0 reads banks 0 and 1 in cycle 7
and writes them in cycle 10, and beat 1 reads banks 2 and 3 in cycle 8 and
writes them in cycle 11. Bank 0 therefore reads in cycles 7, 9, 11 and so on,
and writes in the even cycles between. Its read-modify-write of one row takes
cycles 7 to 10. The same antenna comes back with beat 8, which reads the row
in cycle 15, four cycles after the write has landed.

A gap moves the beats against the banks' phase. With beats at cycles 0, 1
and 3, beat 2 would read banks 0 and 1 in cycle 10, a write cycle, so it is
held and reads in cycle 11. Beat 3 is held as well, and so is every later
beat until another gap of odd length. The hold is never released without a
gap of at least one cycle, so it cannot bring two beats of one antenna closer
than eight cycles.

After core reset each bank writes zero (epoch 0) to all 256 rows, then raises
``stat_ready``.

Readback
~~~~~~~~

The statistics partition starts a pass with ``rb_req`` high for exactly one
cycle and the epoch ``e`` of the finished slot on ``rb_req_epoch`` in that
cycle. A slice keeps the request until it has sent ``rb_last`` or stopped, and
serves it once its current input epoch is ``e+1`` and no beat of epoch ``e``
is left in its pipeline. A slice's input epoch becomes ``e+1`` in the cycle
after the slot-end beat of epoch ``e`` enters its input registers, whether or
not another beat follows. It
reads page ``e[0]`` in the bank read slots that updates leave free and writes
each record back as zero in the paired write slot, so a page is clean when it
becomes active again. A record whose ``EPOCH`` differs from ``e`` reads as
zero, all 256 bits, ``EPOCH`` included.

Records leave on ``rb_data`` as four beats each (record bits 63:0 first), for
local antennas 0 to 15 and, within an antenna, subbands 0 to 31.
``rb_valid`` qualifies each beat, ``rb_last`` marks the final one and
``rb_epoch`` carries ``e`` on every beat. The bus has no backpressure.

A slice stops a readback, mid-record if need be, when a beat of epoch ``e+2``
(the same page) reaches its input, or when a request with another epoch
arrives. It sends nothing more for ``e``.

A slice's page holds 512 records (16 antennas of 32 subbands). A bank offers
a read slot every second cycle, and at the carrier's load updates take 70% of
them, so a bank has a free slot every 6.7 cycles on average. Read in output
order, one bank at a time, the page takes about 512 x 6.7 = 3,400 cycles, or
about 3,500 with the start and end of the pipeline. The bus needs four cycles
a record (2,048 for the page), so at this load the free read slots set the
length. At full rate no slot is free and the readback waits. The worst case
is in the pass length below.

Statistics partition
--------------------

Pass control
~~~~~~~~~~~~

The top sends ``cfg_swap`` with the finished slot's epoch on
``cfg_swap_epoch`` when the last beat of a slot leaves its port registers, and
with it the configuration under which that slot was measured. The partition
keeps that configuration for the pass and never changes it mid-pass.

A pass has four steps: readback and reduction, log conversion, the median
engine, and the result stream. At a swap:

* with no pass running, the pass for the finished slot starts;
* with a pass in readback, reduction or the median engine, that pass is
  aborted (``OVERRUN_COUNT`` increments, no results) and the new one starts;
* with a pass streaming results (from the cycle in which its median engine
  is done), the stream completes; the new pass waits and starts when the
  stream ends. A second swap while it waits drops it
  (``OVERRUN_COUNT`` increments) and the newest waits in its place.

Readback beats whose ``rb_epoch`` is not the running pass's epoch are
discarded, and a lane takes nothing after its ``rb_last``. A pass whose swap
arrives in the same cycle as the last transfer of a stream waits behind it as
above. An unclean pass that is aborted counts one overrun, not two.

Epoch alias guard
~~~~~~~~~~~~~~~~~

The record epoch is two bits, so a record of slot ``k-4`` looks current to slot
``k`` unless page ``k[0]`` was read back completely in between. The partition
keeps, per page, a count of consecutive passes of that page that ended early,
saturating at 2. Both counts are 0 after reset. A pass ends early when a swap
aborts it, in readback or in the median engine, or drops it while it waits.
A page's count returns to 0 when a pass of that page starts its result
stream, or when an unclean pass of that page has received ``rb_last`` from
all four slices. At a swap, the pass that the swap aborts or drops is counted
first. The page that becomes active is then judged: if its count is 2, the
slot now starting is marked unclean. The pass of an unclean slot reads its
page back (which cleans it), gives no result and counts as an overrun when
its readback ends.

A pass aborted in the median engine has already read its page, so counting
it is cautious. It can cost the results of a slot that was in fact clean,
but it never lets a stale record through, and the rule needs no record of
how far each pass got.

For example, with ``res_tready`` held low from slot 1 on, slot 0's readback
completes and its stream starts but cannot finish, so the passes of slots
1, 2 and 3 wait and are dropped in turn. Page 1's count reaches 1 at the swap that ends
slot 2 and 2 at the swap that ends slot 4, so slot 5 is unclean and cannot
add to slot 1's stale rows.

Reduction
~~~~~~~~~

Four reduction lanes, one per slice, sum each antenna's 32 records field by
field into totals ``Nt`` (16 bits), ``N0t`` (16), ``Pt`` (40), ``P0t`` (40),
``SIt`` and ``SQt`` (28, signed), ``C2Rt``, ``C2It``, ``XRt`` and ``XIt`` (34,
signed).

Each total is five bits wider than its record field, which is enough for 32
full records. For example, ``Pt`` reaches at most 32 x 1.72e10 = 5.49e11,
just below 2^39.

Metrics
~~~~~~~

``L(x)`` is a base-2 logarithm with four fractional bits. For ``x = 0`` it is
0. Otherwise, with ``e`` the position of the leading one of ``x``, ``L(x) =
16*e + f``, where ``f`` is the four bits just below the leading one (bits below
bit 0 read as zero). ``M(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)``
estimates a magnitude. Each metric is clamped to 0 to 1023 and is 0 where its
condition is not met.

======== ================ =============================================================== ==========================
index    metric           value                                                           condition
======== ================ =============================================================== ==========================
0        received power   ``L(Pt) - L(Nt)``                                               ``Nt > 0``
1        noise floor      ``L(P0t) - L(N0t)``                                             ``N0t > 0``
2        image ratio      ``L(M(C2Rt, C2It)) + 96 - L(Pt) + 512``                         ``Pt > 0``, magnitude > 0
3        DC ratio         ``2*L(M(SIt, SQt)) - L(Nt) - L(Pt) + 512``                      ``Nt > 0``, magnitude > 0
4        reference corr.  ``L(M(XRt, XIt)) + 160 - L(Pt) + 512``                          ``Pt > 0``, magnitude > 0
======== ================ =============================================================== ==========================

One metric step is 1/16 of a factor of two, about 0.19 dB. The offsets 96 and
160 undo the record's scaling, and 512 centres the three ratios. An antenna is
valid when ``Nt > 0``. An antenna that is not valid still takes part in its
neighbours' windows with its metrics of zero, and is flagged by the same
rule. The alarm does not look at the valid bit, so a silent antenna among
healthy ones raises its alarm.

Three ``fakeram7_64x21`` macros hold the metrics, addressed by antenna:
metrics 0 and 1, metrics 2 and 3, and metric 4 with the five flags in bits
14:10. Each has the valid bit in bit 20, and the result stream reads it from
the third.

Outlier test
~~~~~~~~~~~~

Antenna ``a`` sits at row ``a[5:3]`` and column ``a[2:0]`` of the panel. Its
window is the 3x3 block centred on row and column each clamped to 1 to 6, so
every antenna is judged against nine values, its own among them. For each
metric ``m``, with ``v`` the nine values of the window:

* ``med`` is the median (fifth smallest) of ``v``;
* ``mad`` is the median of ``|v_i - med|``;
* the flag ``F[m]`` is set when ``|v_a - med| > ((OUTLIER_MULT * mad) >> 2) + OUTLIER_FLOOR``.

``OUTLIER_MULT`` is in quarters of the deviation and ``OUTLIER_FLOOR`` in
metric steps. The engine has ``MEDIAN_COMPARATORS`` compare units (8 to 32).

Results
~~~~~~~

A pass that gives results sends 64 words on ``res_tdata``, antenna 0 first,
with ``res_tlast`` on antenna 63, under the AXI4-Stream handshake:

========== ================================================
bits       contents
========== ================================================
9:0        metric 0, received power
19:10      metric 1, noise floor
29:20      metric 2, image ratio
39:30      metric 3, DC ratio
49:40      metric 4, reference correlation
54:50      flags ``F[4:0]``
55         valid
61:56      antenna number
63:62      epoch of the slot
========== ================================================

``alarm[a]`` is ``|(F & METRIC_MASK)`` of antenna ``a``, and 0 after core
reset. The alarm vector
changes once per pass, in the cycle after the word with ``res_tlast`` is
transferred.

The pass length is counted from the cycle in which ``cfg_swap`` reaches the
partition (four cycles after the slot-end beat enters the port registers) to
the cycle in which the last result word is first offered at the partition,
and is kept in ``PASS_CYCLES`` (saturating at
65535).

Pass length
~~~~~~~~~~~

At the carrier's load a pass must end within 40,000 cycles of its swap. It is
the readback, which the reduction follows beat by beat, then the log
conversion, the median engine and the result stream. For the median engine
we assume that each of the 320 windows (64 antennas, five metrics) is ranked
by comparing all 36 pairs of its nine values, once for the median and once
for the deviation. That is about 23,000 comparisons, 2,880 cycles with 8
compare units, 1,440 with 16 and 720 with 32. The log conversion, the
engine's control and the 64 result words get an allowance of 3,000 cycles.

=============================== ========================= ===================
step                            carrier's load, 16 units  worst case, 8 units
=============================== ========================= ===================
wait for free read slots        within the readback       26,208
readback                        3,500                     2,048
median engine                   1,440                     2,880
log conversion, control, stream 3,000                     3,000
total                           about 8,000               about 34,100
=============================== ========================= ===================

The worst case has the swap followed at once by a whole symbol at full rate,
which leaves no read slot free for 26,208 cycles. The readback then runs at
the bus's rate in the gap after the symbol, about 11,650 cycles long, which
holds it with room to spare. This assumes that the FFT delivers each symbol
within its own symbol period. Two symbols back to back at full rate would
take the pass past 40,000 cycles. The figures also assume that ``res_tready``
stays high, because a stalled stream adds its stall to the pass.

Schedule of the median engine and the stream
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The last two steps of a pass follow a fixed schedule. The engine fetches a
window's nine values from one metric macro, one read a cycle, and each value
returns three cycles after its read, so a fetch takes 13 cycles. It fetches
the next window while it works on the current one. With ``C`` compare units
the work on a window takes 2 x ceil(36/C) + ceil(9/C) + 6 cycles: the pair
steps of the median round and of the deviation round, the distance steps,
two counts, two selections, the product and the flag test. The engine takes
the next window in the cycle of the flag test when its fetch is complete,
so a window lasts the longer of the two.

=========== ========== ========== ==================== ===================
units       work       fetch      cycles a window      engine, 320 windows
=========== ========== ========== ==================== ===================
8           18         13         18                   5,774
16          13         13         13                   4,174
32          11         13         13                   4,172
=========== ========== ========== ==================== ===================

The engine's length is the first fetch, 319 windows, the work on the last
window and one cycle to report done, 13 + 319 x 13 + 13 + 1 = 4,174 cycles
with 16 units. More units than 16 gain only the two cycles of the last
window's work. With 8 units the engine takes about twice the
2,880 cycles assumed above, which brings the worst case to about 37,000
cycles, still within the bound. The stream reads one antenna at a time and,
with ``res_tready`` high, offers its first word six cycles after the engine
is done and every later word four cycles after the one before. Its last word
is first offered 6 + 63 x 4 = 258 cycles after done, so a pass ends exactly
4,174 + 258 = 4,432 cycles after its median engine starts.

What comes before the median engine depends on the read slots that beats
leave free, so at the carrier's load, and in any test that sends beats
during the readback, only the 40,000-cycle bound applies to the whole pass.
In the workload run, for example, the four passes whose readback met the
next slot's beats took 8,284 to 8,549 cycles in ``PASS_CYCLES``, each 4,432
cycles plus 3,852 to 4,117 before the engine started.

The whole pass is exact when it starts at its own swap with no pass
running or waiting, no beat is offered from the slot-end beat until its last
result word, and ``res_tready`` stays high. The readback then runs at the
bus's rate, and with 16 units ``PASS_CYCLES`` is exactly 2,122 + 4,432 =
6,554. The 2,122 cycles from ``cfg_swap`` to the start of the engine are
counted at ``u_slice0``, the slice farthest from the partition:

================================================================ =======
step                                                             cycles
================================================================ =======
swap registered, pass started and ``rb_req`` sent                2
request transport to ``u_slice0``                                4
request taken and readback started                               2
first record read, up to its first beat                          4
512 records at four cycles, from the first beat to the last      2,062
transport to the partition and the lane's input register         5
lane done                                                        1
metric unit, the last antenna of each of the four lanes          42
total                                                            2,122
================================================================ =======

Consecutive antennas sit in banks of opposite read phase, so each of the 15
changes of antenna costs the readback one cycle, and the last beat leaves
511 x 4 + 3 + 15 = 2,062 cycles after the first. The metric unit works on
one antenna for eight cycles, so the four last antennas and its pipeline
take the 42 cycles. At the ports the same pass is six cycles longer,
counted in clock edges from the edge that takes the slot-end beat to the
first edge that sees the last word: four to ``cfg_swap``, one for the result
port register, and one because a word is seen at the edge that ends its
first cycle on the port. The ``pass_length`` run of the top's second
testbench checks both figures on four such passes.

Clocks, resets and configuration
--------------------------------

============ =========== ======================================== ==============
clock        source      period                                   used in
============ =========== ======================================== ==============
``clk``      top, west   0.943 ns in ``func``, 10 ns in ``shift`` every level
``ring_clk`` top, north  10 ns, asynchronous to ``clk``           top only
============ =========== ======================================== ==============

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring
domain. Each is synchronized at the top with asynchronous assertion and
synchronous release. The core reset is stretched to at least 64 ``clk``
cycles after its release is synchronized, then reaches the partitions through
a register pipeline as a synchronous reset. The synchronized reset also
clears the registers behind ``lane_tready`` and ``res_tvalid`` at the first
``clk`` edge after ``rst_n`` falls, or at the second where it falls just
before an edge, ahead of the pipeline, and a flag holds
the result port closed until the pipelined reset reaches it (interface
document, Top ports).

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring domain holds shadow configuration registers. A write to ``COMMIT``
starts a four-phase handshake: the ring domain holds the shadow copy stable
and raises a request, the core copies it into its committed registers and
acknowledges, and both return to zero. The core applies the committed
configuration at the next swap, so a slot is measured under one
configuration; the finished slot's configuration goes with ``cfg_swap`` to
the statistics pass. The swap takes the committed registers as they were
before that cycle's copy, so a commit copied in the cycle of a swap is applied
at the following swap. A commit copies the shadow registers into a transfer
register that stays still while the handshake runs, so the shadow registers
can be written at any time, and a write made during a commit goes to the
core with the next one.

After core reset the first copy the core makes, whatever started it,
satisfies the refresh request. Every copy made before ``lane_tready`` rises
loads both the committed and the working configuration, so a commit copied
after the refresh and before that rise also applies to the first slot. Later
copies apply at the next swap. After a ring reset the ring domain raises the
request for the default commit only once it has seen the core's acknowledge
low. While the ring domain is in reset, ``ring_out`` is 0 and ``ring_in`` is
ignored. The first byte sampled after the reset ends may be a header.

Outside a core reset, status returns to the ring domain by a similar
handshake that runs all the time: the core snapshots every status counter,
the ring domain copies the snapshot, and the ring registers are never
more than 64 ``ring_clk`` cycles old. A read of ``PASS_CYCLES_LO`` latches the high byte of the same copy,
which the next read of ``PASS_CYCLES_HI`` returns.

Reset alone
~~~~~~~~~~~

=================== =========================================================== =====================================================
reset               what it does                                                what the other domain sees
=================== =========================================================== =====================================================
core (``rst_n``)    clears core state and status, clears every bank, then       the ring keeps its registers; it sees a refresh
                    raises a refresh request held until the ring's commit has   request and commits the shadow registers once;
                    been copied; ``lane_tready`` rises when the copy and the    every status register, ``CORE_STATUS`` and
                    bank clear are both done                                    ``READY`` included, keeps its last copy until the
                                                                                stretch ends, and reads the cleared status within
                                                                                64 ``ring_clk`` cycles after that
ring                resets the shadow registers and ring nodes, then commits    the core keeps running and takes the default
(``ring_rst_n``)    the defaults once                                           configuration at its next swap
=================== =========================================================== =====================================================

Because the refresh request is a level held until satisfied, a core reset of
any length gets a fresh commit.

``lane_tready`` cannot rise sooner than 578 ``clk`` cycles after ``rst_n``
rises: two for the synchronizer, 64 for the stretch, and 512 for the bank
clear, which writes the 256 rows in alternate cycles. The refresh copy takes a
few ``ring_clk`` cycles and usually ends first. The design as built rises 590
cycles after ``rst_n`` in the workload run.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1, every
clock runs at 100 MHz, and clock gates are open through their test enable.
Each partition has eight scan chains; the top joins them in floorplan order
into eight top-level chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains
never mix clock domains, so top chain 7 holds the ``ring_clk`` flops alone,
and partition chains 6 and 7 both join top chain 6. ASAP7 scan flops have no asynchronous reset, so only
the reset synchronizers use one.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge of the top. The top's tree drives the top's
own registers and the ``clk`` pin of each partition, and each partition
builds its own tree from that pin. Every signal between the top and a
partition runs from a register to a register, for example from the transport
register beside a slice to that slice's input registers, so a boundary path
is one short wire and its hold margin depends on the skew between the two
trees. The top therefore balances its registers beside each partition to that
partition's insertion delay, as given in the partition's timing views.

``ring_clk`` enters on the north edge and reaches only the ring nodes and the
ring side of the two crossings. Every signal between the domains passes a
synchronizer, and no path between them is timed as synchronous.

The lane registers, the bank pipeline and the statistics engine are gated
through the clock gate wrapper. The three ``fakeram7_64x21`` macros sit
behind the statistics engine's gate, so they are clocked only during a pass.
The bank macros are clocked every cycle. In ``shift`` every gate is open and
every clock runs at 100 MHz.

Floorplan
---------

The data flows west to east and the floorplan follows it. Every figure in
this section is an estimate, made from the cell estimates of the
requirements at about 0.18 um2 a cell, and is recomputed from the first
synthesis.

Top
~~~

The four slices stand in one row, ``u_slice0`` at the west end, with 10 um
channels between them. The statistics partition stands east of ``u_slice3``
across another 10 um channel, its bottom edge in line with the slices'. A
strip about 20 um high runs north of the row. It carries the lane transport
from the port registers and the lane crossbar at the west end to each
slice's north edge, and it holds the ring nodes. A strip about 15 um high
runs south of the row and carries the readback east. The readback turns
north into the channel beside ``u_slice3`` to reach the statistics
partition's west edge, which makes that channel the most crowded spot of the
top. Results and alarms leave from a narrow band at the east edge.

============================= ============== ===============================
part                          size (um)      how it is reached
============================= ============== ===============================
slice                         205 x 136      four in a row
statistics partition          80 x 80        east of ``u_slice3``
channels                      10 wide        four, between partitions
row width                     940            4 x 205 + 80 + 4 x 10
west and east bands           30 together    ports, crossbar, result band
die                           970 x 171      136 + 20 + 15 high
============================= ============== ===============================

The die is 165,900 um2, of which the partitions take 117,900. The top's own
10,000 cells need about 1,800 um2, so the top's size is set by the row and
by the tracks its buses need, not by its cells. The utilization target does
not apply to the top.

Outlines as built
~~~~~~~~~~~~~~~~~

The routed layouts of commit a55a5a0 give the outlines below. Each
partition's core is sized so that its cells, taps and macros take about 56%
of it (58.4% in the slice and 59.8% in the statistics partition after the
tree and repair), and the die adds 1.08 um on each side. The top's die is
the row of four slices and the statistics partition with 10 um channels
between them, and the north and south strips. These areas are the goals on
``die_area_um2`` for every later run, and the layouts of commit 1cff44d
keep them.

================= =================== =================== ==============
level             die (um)            core (um)           die area (um2)
================= =================== =================== ==============
``ahm_slice``     199.962 x 133.920   197.802 x 131.760   26,778.9
``ahm_stats``     79.434 x 79.110     77.274 x 76.950     6,284.0
``ahm_top``       953.478 x 171.450   951.318 x 169.290   163,474.0
================= =================== =================== ==============

Sizes as built
~~~~~~~~~~~~~~

The requirements estimate 24,000 cells a slice, 20,000 for the statistics
partition and 10,000 at the top, about 126,000 in all. Synthesis gives fewer
in the slice and at the top. These estimates were set from the function
before any RTL was written, and the RTL implements the whole specification,
so the synthesized counts are now the planned sizes. No logic was added to
reach an estimate and none was removed to stay under one.
``MEDIAN_COMPARATORS`` stays at the planned 16, because the statistics
partition then lies within 5% of its estimate.

Placement then adds the clock tree, timing and hold repair, scan lockup
latches and the long-wire buffers of the top, and the taps, and the spare
cell stage adds the spare groups (Spare cells, below). A placed instance
below is a standard cell with all of these, taps and spares included, and
without fill and decap cells. The spares are given apart: they hold no
function until a later fix connects them. The top's own cells grow most,
because its 860 um hops between the crossbar, the slices and the
statistics partition need repeaters.

=================== ========= ========= =========== ======= ====== =========
level               estimate  synthesis placed      of them taps   placed
                                        cells       spares         instances
=================== ========= ========= =========== ======= ====== =========
``ahm_slice``       24,000    20,152    27,005      247     3,498  30,503
``ahm_stats``       20,000    19,022    21,225      234     1,138  22,363
``ahm_top``         10,000    7,729     15,630      195     8,709  24,339
four slices, stats  126,000   107,359   144,875     1,417   23,839 168,714
and top
=================== ========= ========= =========== ======= ====== =========

With the 35 SRAM macros the design has 168,749 placed instances, 1,417 of
them spare cells; without the spares, 167,332. The clipping revision adds
54 cells to each slice (the change's 53 and one hold delay cell of its
timing ECO) and removes 13 that are left without loads (27,046 placed
cells), and leaves the top's own cells as they are. The figures come from
make signoff 8 (synthesis from sign-off's ``size`` check, placed cells from
the final DEFs, ``runs/make_signoff_8.rst``); release 1.0 had 164,871
standard cells with taps and no spares.

Spare cells
~~~~~~~~~~~

Every level carries groups of spare cells, so that a fix found after the
base layers are committed can be made in metal and vias alone. The groups
are inserted, placed and fixed by the layout stage ``spares``
(``flow/lib/spares.tcl``), after placement and before the clock tree, and
the clipping revision takes them from its base unchanged. Each spare cell is
named ``spare_GROUP_KINDN``, so that no reader counts it as function.

One group holds 13 cells:

============ ========= ==================================================
cell         how many  why
============ ========= ==================================================
``INVx1``    2         the most used cell of every synthesized netlist,
                       and the start of any polarity fix
``BUFx2``    1         a buffer or delay for a late timing repair
``NAND2x1``  2         the two-input gates from which any function of a
``NOR2x1``   2         few inputs can be built
``AOI21x1``  1         and-or and or-and gates, the netlists' most used
``OAI22x1``  1         complex gates after the inverter and full adder
``XOR2x2``   1         comparisons and parity, used in every lane
``SDFHx1``   2         the design's own scan register cell, for a late
                       added state bit
``TIELOx1``  1         holds every input of the group low
============ ========= ==================================================

All cells are of the regular threshold flavour (``_R``), which holds three
quarters of the synthesized cells of the slice and the statistics partition
(15,033 of 20,152 and 15,052 of 19,022). A late fix is a change of function
that seldom lies on the slowest path, and the regular flavour keeps the SLVT
share where it is. The full adder, the slices' most used cell after the
inverter and the flop, is left out: a late fix rarely needs one, and the
gates above make one.

The spare flops are on no clock net and on no scan chain: their clock, data,
scan enable and scan inputs are tied low. On a clock leaf they would add
load to the tree that was balanced without them, and a later connection of
their data would still need its own clock wire; tied, they change neither
the tree nor its skew, and a metal-only fix connects a spare flop's clock to
the nearest leaf net of its domain, whose skew grows by that one wire. Off
the chains, the scan shift simulation and the chain lengths stay as they
were; a spare flop that a fix puts into use is added to the nearest chain
in the same fix. The gates and tie cells are kept from every repair
(``dont_touch``); the flops are left free, since the tree builder stops on a
``dont_touch`` flop, and nothing repairs a flop whose clock is tied.

Places: one group beside each place where a late fix is likeliest, at the
mean place of the registers named below, and one on each tile of a regular
grid over the core, at the free row site nearest the tile's centre (no
further from it than an eighth of the tile's perimeter, or the tile gets no
group). A group at a tile's centre leaves no cell of its tile further than
half the tile's perimeter from it; the allowed offset adds a quarter, which
gives each level's stated distance. ``scripts/check_spares.py`` measures the
Manhattan distance from every other standard cell's origin to the nearest
group's centre (the mean of its cells' origins) on the final layout (``make check-spares``, in ``make checks`` and
``make checks-eco``), and fails above the stated distance, for a group that
is not whole or fixed, for a spare input that is not on its group's tie net
and for a share of the cells outside 0.5% to 2%.

============= ========================================== ======= ============== ==========
level         groups beside                              grid    tile (um)      distance
============= ========================================== ======= ============== ==========
``ahm_slice`` each bank's write enable (4), the update   5 x 3   39.56 x 43.92  52.2 um
              crossbar (1)
``ahm_stats`` the median engine, the alarm logic         4 x 4   19.32 x 19.24  24.1 um
``ahm_top``   each ring node (6), the lane port (1)      4 x 2   237.83 x 84.65 201.6 um
============= ========================================== ======= ============== ==========

One tile of the slice lies on its macros and holds no group, so the slice
has 19 groups of 13 cells, the statistics partition 18 and the top 15:
247, 234 and 195 spare cells, 0.91%, 1.10% and 1.25% of the level's
standard cells in make signoff 8, where the furthest cells lie 39.8, 21.3
and 142.9 um from a group (``make check-spares``,
``runs/make_signoff_8.rst``). In make signoff 4 they were 0.83%, 0.91% and
1.21% of the standard-cell area (``runs/make_signoff_4.rst``; the groups'
places are in ``runs/spare_groups_4.rst``).

Tracks at the top
~~~~~~~~~~~~~~~~~

A slice takes 99 lane wires (two lanes of I, Q, antenna, null and clip with
their valids, the reference and the markers) and 8 configuration wires from
the north strip, and gives 68 readback wires to the south strip. The busiest
cross-section of each strip is counted below, with the horizontal tracks of
M4 (48 nm pitch) and M6 (64 nm) and, in the channel, the vertical tracks of
M3 (36 nm), M5 (48 nm) and M7 (64 nm).

======================================= ========= =========== =========
place                                   wires     tracks      ratio
======================================= ========= =========== =========
north strip, west of ``u_slice0``       about 430 about 730   1.7
south strip, west of the channel        275       about 550   2.0
channel beside ``u_slice3`` (10 um)     275       about 640   2.3
======================================= ========= =========== =========

M2 adds about 550 tracks to the north strip where the top's cells leave it
free. The longest hops are about 860 um (the crossbar to ``u_slice3``, and
the readback of ``u_slice0`` to the statistics partition). On M4 with
repeaters such a hop takes about 880 ps, which fits one cycle of 943 ps
less the 28 ps of setup uncertainty, so each is a single register to
register cycle.

Slice
~~~~~

The slice's eight ``fakeram_256x128`` macros (16.72 x 84 um each) form four
bank columns. In each column the two macros of a bank face each other across
a logic channel about 16 um wide. The left macro is mirrored (MY), so both
pin edges face the channel, which holds the bank's read, add and write
registers. A column is 2 x 16.72 + 16 = 49.4 um wide and the four take
198 um of the 205 um width. The 7 um left over are split between the two edges
and the three gaps between columns, where only the pinless backs of macros
meet. The 52 um above and below the macros hold the lane arithmetic, the
subband counters and the update crossbar (north) and the readback registers
(south). The update buses reach the channels from the north on M5, over the
macros.

A channel is 16 x 84 um, 1,344 um2. Its bank holds about 800 scan flops of
about 0.36 um2, some 300 um2, plus the 256-bit adders. Pin access is the
tight part. Each macro has 267 signal pins on its 84 um edge on M4, one
every 0.31 um, and the channel takes 534 of them from its two sides.

Statistics partition
~~~~~~~~~~~~~~~~~~~~

The statistics partition is about 80 x 80 um. Its three ``fakeram7_64x21``
macros (5.51 x 11.2 um each) stand along the north edge. The four readback
buses enter the west edge and ``res_*`` and ``alarm`` leave the east edge.

Utilization
~~~~~~~~~~~

Utilization is the area of cells, taps and macros over the core area, and
must be at least 56% in each partition. Every partition outline is a
rectangle.

======================= ============ ============ =========== ============
partition               core (um2)   macros (um2) cells (um2) utilization
======================= ============ ============ =========== ============
slice, 205 x 136        27,880       11,236       4,377       56%
statistics, 80 x 80     6,400        185          3,600       59%
======================= ============ ============ =========== ============

For the slice we solved for the cell area, which gives 0.18 um2 a cell for
24,000 cells. The same figure gives the statistics partition 59% at
80 x 80 um, and 56% at about 82 x 82 um.

Routing layers
~~~~~~~~~~~~~~

Partitions route up to M6 and the top up to M7. Because M7 is vertical, a top
wire crosses a partition only north to south. Every east-west bus of the top
must therefore run in a strip or a channel.

Power
-----

Each partition has M1 and M2 rails along its rows and M5 (vertical) and M6
(horizontal) straps, with its supply pins on M6. The macros' own M4 rails
are joined by the M5 straps that cross them. The top uses nothing above M7,
power included. Its strips get the same M1, M2, M5 and M6 grid as a
partition, and vertical M7 straps run over the whole die, join the
partitions' M6 pins through V6 and are the top's supply pins.

The static IR drop may be 3% of the supply on each rail. The drops of the
levels add, because a cell in a slice sees the top's drop at the slice's M6
pins plus the slice's own. We give each partition 2% and the top 1%, which at
the typical corner's 0.7 V is 14 mV and 7 mV.

The IR analysis must hold at least 3 mW in each ``fakeram_256x128`` and
0.4 mW in each ``fakeram7_64x21``. The kit's Liberty gives both macros
1.345 pJ on each clock edge and 0.129 mW of leakage. A bank macro clocked in
every cycle therefore draws 2 x 1.345 pJ x 1.06 GHz + 0.13 mW, about 3.0 mW,
or 24 mW a slice, and needs nothing added. A metric macro runs only during a
pass, so over the workload it can draw less than 0.4 mW. Our own check reads each
macro's power from the sign-off power report, and where the workload gives
less than these figures the project's sign-off configuration adds the
difference. The SRAM Liberty is a typical view only, so every figure that
rests on it (macro timing at the slow and fast corners, macro power) is an
estimate.
