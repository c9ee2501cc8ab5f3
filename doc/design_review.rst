Quemado-AHM design review
=========================

The plan was reviewed before design work by readers who had no part in it and
worked only from the requirements and the plan. They walked concrete cases
through it and kept only the faults they could show. Findings R1 to R9 came
from that review and were fixed in the plan. Findings S1 to S4 came from a
second reading and were checked against the current specification. The bench
runs are runs of ``tb/ahm_tb.sv`` selected with ``+test=NAME``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Valid beats at cycles 0, 2, 3 and 6. Beat 1 is held and reads banks 2
       and 3 at cycle 10, writing at 13. The old hold ended after the
       two-cycle gap, so beat 3 read banks 2 and 3 at 13, in the cycle of
       their write, and every later beat collided until the next odd gap.
     - High
     - The hold is a parity rule. A beat is held when its antenna bit 0 does
       not match its banks' read phase on arrival, so the hold changes only
       after a gap of odd length.
     - ``r1_r2_banks`` (gap patterns (1,2), (2,1), (1,1), (2,2) and random
       ``lane_tvalid`` at 69%, with an assertion that no macro is read and
       written in one cycle)
   * - R2
     - RE k in identity order and RE k+1 in the order 6, 7, 4, 5, 2, 3, 0, 1
       met the old contract, yet antenna 6 sat in beats 6 and 8. Its second
       read (cycle 15) came before its first write (cycle 16), and a sample
       was lost in a stream called lossless.
     - High
     - Every RE of a slot puts each antenna on the same lane and beat, so an
       antenna recurs exactly eight valid beats apart. A stream that breaks
       this loses the older update and raises ``HAZARD_COUNT``.
     - ``r1_r2_banks`` (that stream with the stated loss and count, and random
       legal streams with a hazard count of zero)
   * - R3
     - The slice advanced its slot count when the slot-end beat passed its
       input, so the last six beats of a slot reached the add stage in the
       old page with the new epoch and restarted their subband-31 records at
       one sample.
     - Medium
     - The 2-bit epoch is attached to the beat at cycle 0, with the page as
       its bit 0, and travels with it.
     - ``r3_r4_epochs`` (slot end at full rate in identity order, subband-31
       records compared with the model)
   * - R4
     - A full slot on page 0 (epoch 0), three one-RE slots whose passes all
       abort before antenna 63 is read, then a full slot on page 0 with epoch
       4, equal to 0 modulo 4. Record (63, 20) still holds slot 0's sums with
       a matching epoch and is added to.
     - High
     - The readback applies the epoch check, and the statistics partition
       counts, per page, passes whose readback did not complete. A slot on a
       page with two such passes gives no result and counts as an overrun.
     - ``r3_r4_epochs`` (that slot sequence against the model)
   * - R5
     - With a toggle handshake, a ring reset after an odd number of commits
       made the core copy the reset values mid-slot, and after an even number
       it copied nothing. A core reset alone was the mirror case.
     - High
     - After a ring reset the ring commits its defaults once and the core
       takes them at its next swap. After a core reset the core requests a
       fresh commit, and ``lane_tready`` rises once that copy and the bank
       clear are done. New configuration is applied only at a swap.
     - ``r5_r6_s4_resets`` (each reset alone in mid-traffic after odd and even
       numbers of ring writes, with an access in the first cycle after each
       reset ends)
   * - R6
     - ``rst_n`` falls just after edge c. ``lane_tready``, a scan flop with a
       synchronous clear, still reads 1 at edge c+1, so the FFT counts a beat
       that the design drops, and ``res_tvalid`` keeps offering words until
       the reset pipeline reaches the statistics partition.
     - High
     - The synchronized core reset clears the registers behind
       ``lane_tready`` and ``res_tvalid`` at edge c+1, ahead of the reset
       pipeline. The transfer at c+1 completes on both sides and is lost
       with the reset, and none follows until the core is ready again or a
       new pass streams. Both ports change only on ``clk`` edges.
     - ``r5_r6_s4_resets`` (``rst_n`` asserted just after an edge with
       ``lane_tvalid`` and ``res_tready`` high, and core resets of 0.3 ns
       and of 0.7 to 3.3 cycles at three phases in lane and result streams;
       no handshake from edge c+2 until ``lane_tready`` rises, no sooner than
       578 cycles after the release, and no port change between edges)
   * - R7
     - Healthy antennas at 100 and antennas 0 and 1 at 0. The clipped corner
       window {0, 0, 100, 100} cannot flag antenna 0 under any choice of
       median for an even count.
     - High
     - The window centre is the antenna's row and column, each clamped to 1
       to 6, so every antenna is judged against nine values.
     - ``r7_windows`` (failed pairs at each corner and edge, and a window
       whose deviation is zero)
   * - R8
     - The plan put the top's power straps on M8 while the top routes to M7.
     - Medium
     - Nothing above M7 at the top, power included. Vertical M7 straps join
       the partitions' M6 supply pins through V6 and are the top's supply
       pins.
     - CI layer check, and sign-off routing at the top
   * - R9
     - The kit's Liberty gives about 3 mW for every macro clocked each cycle.
       Adding 3 mW on top doubled the banks' current for IR, and the
       free-running 64x21 macros drew about 3 mW each against the 0.4 mW of
       the requirement.
     - Medium
     - No macro power is added in the locked limits. The 64x21 macros are
       clocked through the statistics engine's clock gate. Our own check reads
       each macro's power from the sign-off power report, and the project's
       configuration adds the difference where the workload gives less than
       3 mW or 0.4 mW.
     - Sign-off power runs of a slice and of the statistics partition, then
       the IR runs at every level
   * - S1
     - ``res_tready`` is held low across several slots, so no pass starts
       and page 1 is never read back after slot 1. Slot 3 touches only
       subbands 0 to 15, so slot 5 (epoch 1 again) adds to slot 1's stale
       rows on subbands 16 to 31.
     - High
     - Handled by the specification. A pass dropped while it waits counts as
       ended early for its page, and a page whose pass never got to its
       result stream is never counted clean, so page 1 reaches a count of 2 and slot 5 is marked unclean, read back and counted as an
       overrun.
     - ``s1_s2_s3_passes``
   * - S2
     - Readback beats of an aborted pass, still in the top's transport
       registers, are taken as the start of the next pass.
     - High
     - Handled by the specification. ``rb_req`` carries the epoch, every
       readback beat carries ``rb_epoch``, and the partition discards beats
       whose epoch is not the running pass's. A slice sends nothing more for
       an epoch once a request for another arrives, and two passes of one
       epoch are four swaps apart, so a stale beat cannot alias.
     - ``s1_s2_s3_passes``
   * - S3
     - A configuration committed during slot k is applied at the swap that
       ends slot k. Read live, it would judge slot k's pass with the new
       thresholds, and a pass that starts late could see two configurations.
     - Medium
     - Handled by the specification. The finished slot's configuration
       travels with ``cfg_swap``, and the pass keeps it until it ends.
     - ``s1_s2_s3_passes``
   * - S4
     - A core reset of three cycles loses a toggle request for a fresh
       configuration, so ``lane_tready`` never rises.
     - High
     - Handled by the specification. The core reset is stretched to at least
       64 cycles, and the refresh request is a level held until the commit
       has been copied.
     - ``r5_r6_s4_resets``

Metal-only revision
-------------------

The plan of the metal-only clipping revision (ECO notes, Metal-only
revision) was read by one reviewer who had only the specification and that
plan, and who was asked for a failing case for each finding. Findings M1 to
M19 came from that reading. Where a finding turned on the base netlist, the
netlist and the patched RTL were read to settle it. The runs named below are
those of make signoff 5 (``runs/make_signoff_5.rst``) unless a row names
make signoff 6 (``runs/make_signoff_6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The sum counts each bank's ``write_clip`` flag with no check that the
       bank writes in that cycle, so a flag held over a cycle would count a
       clipped sample twice.
     - High
     - None needed. ``write_clip`` loads ``add_valid & add_update &
       add_clip`` in the cycle before the write and clears otherwise, so it
       is high exactly in the write slot of a clipped update. The metal-only
       logic is the patch's function.
     - ``equiv`` against the patched synthesis; ``clip`` bench run on the
       final netlist (``gatesim``)
   * - M2
     - A stale ``write_clip`` during the bank clear after reset, or during a
       readback's zero write, would block that write.
     - High
     - None needed. ``write_clip`` has the synchronous reset and is set only
       for updates, so clears and readback writes pass the gate.
     - ``clip`` and ``r5_r6_s4_resets`` bench runs on the final netlist
   * - M3
     - The reset is taken from "the net of true polarity nearest the status
       counters", which could be another signal or another stage.
     - Medium
     - The script follows the ``rst_n`` port through buffers and inverters
       only, keeps the polarity, and picks among those nets. A wrong net
       fails the proof.
     - ``equiv``
   * - M4
     - A clip in the first write after reset.
     - Low
     - Handled by the specification. ``lane_tready`` rises at least 578
       cycles after reset, and the first writes are the bank clear (M2).
     - ``clip`` bench run (reset, then clipped traffic)
   * - M5
     - The new path from ``write_clip`` through a NAND2 and an INV to the
       macros' ``we_in`` bypasses the base's hold buffers and can miss the
       macro's hold time at the fast corner.
     - High
     - The flag reaches the NAND2 through the bank group's BUFx2. A first
       layout without it read +0.6 ps of hold at a ``we_in`` pin; with it
       the worst of those pins keeps +25.2 ps at FF.
     - ``slack`` (hold at FF, both modes)
   * - M6
     - The plan assumes that QN of ``write_clip`` is the inverted flag; if
       synthesis had put an inverter on D, the gate would write only
       clipped samples.
     - High
     - Settled by the proof, which pairs the registers and compares the
       macro pins' functions.
     - ``equiv``; ``clip`` bench run on the final netlist
   * - M7
     - A new flop clocked late from a long stub could shift out before its
       predecessor's bit arrives, losing a bit in the chain.
     - Medium
     - Each new flop takes the leaf of its chain neighbour, so the link's
       two flops share a leaf.
     - ``slack`` (hold in shift mode at FF); scan shift bench
   * - M8
     - Several new flops may pick the same neighbour, and their scan links
       could then share a source.
     - Medium
     - Flops with the same neighbour are chained one after another ahead
       of it, each scan input with one driver.
     - ``structure`` (drivers); scan shift bench
   * - M9
     - Every added flop flips the inversion of its chain. A chain of the top
       that passes the slice would then read with the wrong polarity or
       length.
     - Medium
     - The slice's chain file gains each chain's new length and parity, and
       the top's scan plan reads the metal-only slice's file.
     - ``make check-scan-ahm_slice_metal``, ``check-scan-ahm_top_metal``
   * - M10
     - Leaves chosen by distance could gain many sinks and long wires,
       slowing the base flops on them.
     - Medium
     - The leaves gain one to five sinks each. The load and the arrival
       change of their other sinks are listed.
     - ``make check-clock-leaves``; ``clocks``, ``slack``
   * - M11
     - Saturation near 255 with increments up to 4, and the clear against
       saturation.
     - Low
     - The logic was simulated against the RTL's function for every count,
       increment, flag and reset value before layout, and the proof covers
       all register values.
     - ``equiv``; ``clip`` bench run (slice 2 reads 255)
   * - M12
     - About a dozen x1 gates spread over nine groups, 40 to 80 um apart,
       may not meet 943 ps at SS, and their long wires may break the slew
       limit.
     - High
     - Confirmed: the first layout, with the nearest spare for each gate,
       missed setup by 1002 ps. The logic uses look-ahead carries for bits
       4 to 8, copies of the high-fanout nets (clear, saturation, carry
       into bit 3, clip flags), and ``scripts/spare_assign.py`` picks the
       spares against an estimate of arrival and slew.
     - ``slack`` (+18.6 ps at SS in make signoff 5; +4.8 ps after the
       respin, make signoff 6), ``electrical``; flat timing of
       ``ahm_top_metal`` missed by 7.0 ps on the clear's path in make
       signoff 5, and passes after the respin, which takes the clear from
       the slice's reset tree beside its gates (setup +4.8 ps inside,
       ``runs/make_signoff_6.rst``)
   * - M13
     - A clipped update that meets a read in flight still counts in
       ``HAZARD_COUNT``, though no update is lost.
     - Low
     - Handled by the specification (ECO notes, Behaviour): the read of a
       clipped sample is a bank read.
     - ``clip`` bench run
   * - M14
     - The count port becomes a register output where the base drove a
       constant, a new path into the top.
     - Medium
     - The top's layout is unchanged, and the new path is timed at the top.
     - ``ahm_top_metal`` sign-off; flat timing of ``ahm_top_metal``
   * - M15
     - The 150-cell bound is not counted, since no cell is added or moved.
     - Low
     - The spares taken are counted against it in the ECO notes.
     - ``make check-spares-ahm_slice_metal``
   * - M16
     - Rerouted nets could break antenna rules or DRC, and diodes would add
       cells.
     - Medium
     - The kit has no antenna rules (sign-off gives N/A). DRC and the
       traced connectivity are checked on the new GDS.
     - ``drc``, ``lvs``, ``routing``
   * - M17
     - The own spare check fails on a revision whose spares are in use.
     - Medium
     - ``scripts/check_spares.py --taken`` counts the taken spares in their
       groups and requires them off the tie nets.
     - ``make check-spares-ahm_slice_metal``
   * - M18
     - The count lags its writes by two cycles.
     - Low
     - The patch's behaviour, unseen at the ring.
     - ``clip`` bench run
   * - M19
     - The proof is against the all-layer revision's synthesis, not the
       RTL.
     - Low
     - Sign-off also compares the final netlist with the patched RTL.
     - ``rtl``

Checked and found sound
-----------------------

The review also recomputed these budgets and found them met.

* The 256-bit record holds 2,047 samples without overflow in any field.
* Lane input to accumulator write is 11 cycles, or 12 while the hold is on.
* The readback takes about 3,400 cycles at the carrier's load, and the pass
  about 34,000 cycles in the worst case of full-rate bursts with eight median
  comparators.
* A slice's four bank columns take about 198 um of its 205 um width.
* The north strip, the south strip and the channel beside slice 3 have about
  twice the tracks their buses need.
* The longest top hop, about 860 um on M4 with repeaters, takes about 880 ps
  of the 943 ps period.
* The ECO needs about 70 cells a slice, against the 150 allowed.
