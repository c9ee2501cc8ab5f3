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
when it has no sample in the beat.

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
from the first beat of the next slot.

Lane arithmetic
~~~~~~~~~~~~~~~

For a sample ``x = I + jQ`` with reference ``r = rI + j rQ`` (16-bit), the
slice forms (``>>>`` is an arithmetic shift, rounding toward minus infinity):

=========== ======================================= ========
term        value                                   width
=========== ======================================= ========
``p``       ``I*I + Q*Q``                           24 unsigned
``c2r``     ``(I*I - Q*Q) >>> 6``                   17 signed
``c2i``     ``(I*Q) >>> 6``                         17 signed
``xr``      ``(I*rI + Q*rQ) >>> 10``                18 signed
``xi``      ``(Q*rI - I*rQ) >>> 10``                18 signed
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

After core reset each bank writes zero (epoch 0) to all 256 rows, then raises
``stat_ready``.

Readback
~~~~~~~~

The statistics partition starts a pass with ``rb_req`` and the epoch ``e`` of
the finished slot on ``rb_req_epoch``. A slice serves it once its current
input epoch is ``e+1`` and no beat of epoch ``e`` is left in its pipeline. It
reads page ``e[0]`` in the bank read slots that updates leave free and writes
each record back as zero in the paired write slot, so a page is clean when it
becomes active again. A record whose ``EPOCH`` differs from ``e`` reads as
zero.

Records leave on ``rb_data`` as four beats each (record bits 63:0 first), for
local antennas 0 to 15 and, within an antenna, subbands 0 to 31.
``rb_valid`` qualifies each beat, ``rb_last`` marks the final one and
``rb_epoch`` carries ``e`` on every beat. The bus has no backpressure.

A slice stops a readback, mid-record if need be, when a beat of epoch ``e+2``
(the same page) reaches its input, or when a request with another epoch
arrives. It sends nothing more for ``e``.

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
* with a pass streaming results, the stream completes; the new pass waits and
  starts when the stream ends. A second swap while it waits drops it
  (``OVERRUN_COUNT`` increments) and the newest waits in its place.

Readback beats whose ``rb_epoch`` is not the running pass's epoch are
discarded.

Epoch alias guard
~~~~~~~~~~~~~~~~~

The record epoch is two bits, so a record of slot ``k-4`` looks current to slot
``k`` unless page ``k[0]`` was read back completely in between. The partition
keeps, per page, the number of consecutive passes of that page whose readback
did not complete, saturating at 2. A pass that was aborted, dropped while it
waited, or never started counts as not completed. At each swap, the page that
becomes active is judged: if its count is 2, the slot now starting is marked
unclean. The pass of an unclean slot reads its page back (which cleans it),
gives no result and counts as an overrun.

Reduction
~~~~~~~~~

Four reduction lanes, one per slice, sum each antenna's 32 records field by
field into totals ``Nt`` (16 bits), ``N0t`` (16), ``Pt`` (40), ``P0t`` (40),
``SIt`` and ``SQt`` (28, signed), ``C2Rt``, ``C2It``, ``XRt`` and ``XIt`` (34,
signed).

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
valid when ``Nt > 0``.

Three ``fakeram7_64x21`` macros hold the metrics, addressed by antenna:
metrics 0 and 1, 2 and 3, and 4 alone, each with the valid bit in bit 20.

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

``alarm[a]`` is ``|(F & METRIC_MASK)`` of antenna ``a``. The alarm vector
changes once per pass, in the cycle after the word with ``res_tlast`` is
transferred.

The pass length is counted from the swap to the cycle in which the last
result word is first offered, and is kept in ``PASS_CYCLES`` (saturating at
65535).

Clocks, resets and configuration
--------------------------------

========== =========== ======================================= ==============
clock      source      period                                  used in
========== =========== ======================================= ==============
``clk``    top, west   0.943 ns in ``func``, 10 ns in ``shift`` every level
``ring_clk`` top, north 10 ns, asynchronous to ``clk``          top only
========== =========== ======================================= ==============

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring
domain. Each is synchronized at the top with asynchronous assertion and
synchronous release. The core reset is stretched to at least 64 ``clk``
cycles after its release is synchronized, then reaches the partitions through
a register pipeline as a synchronous reset. While ``rst_n`` is low,
``lane_tready`` and ``res_tvalid`` are forced low at the ports, from the cycle
in which it falls.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring domain holds shadow configuration registers. A write to ``COMMIT``
starts a four-phase handshake: the ring domain holds the shadow copy stable
and raises a request, the core copies it into its committed registers and
acknowledges, and both return to zero. The core applies the committed
configuration at the next swap, so a slot is measured under one
configuration; the finished slot's configuration goes with ``cfg_swap`` to
the statistics pass.

Status returns to the ring domain by a similar handshake that runs all the
time: the core snapshots every status counter, the ring domain copies the
snapshot, and the ring registers are never more than 64 ``ring_clk`` cycles
old.

Reset alone
~~~~~~~~~~~

=================== =========================================================== =====================================================
reset               what it does                                                what the other domain sees
=================== =========================================================== =====================================================
core (``rst_n``)    clears core state and status, clears every bank, then       the ring keeps its registers; it sees a refresh
                    raises a refresh request held until the ring's commit has   request and commits the shadow registers once;
                    been copied; ``lane_tready`` rises when the copy and the    status reads zero once the core is out of reset
                    bank clear are both done
ring                resets the shadow registers and ring nodes, then commits    the core keeps running and takes the default
(``ring_rst_n``)    the defaults once                                           configuration at its next swap
=================== =========================================================== =====================================================

Because the refresh request is a level held until satisfied, a core reset of
any length gets a fresh commit.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1, every
clock runs at 100 MHz, and clock gates are open through their test enable.
Each partition has eight scan chains; the top joins them in floorplan order
into eight top-level chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains
never mix clock domains. ASAP7 scan flops have no asynchronous reset, so only
the reset synchronizers use one.
