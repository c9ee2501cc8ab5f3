// Directed runs for the design review findings and the second-reading cases.

  // Reset watch

  // lane_tready and res_tvalid change only on clk edges. From the second clk
  // edge after rst_n falls, lane_tready stays low until the core is ready
  // again, which is no sooner than READY_CYCLES_MIN cycles after rst_n rises,
  // and res_tvalid stays low until lane_tready has risen, since no new pass
  // can stream before. ring_out must read zero from the second ring_clk edge
  // of a ring reset, since its register clears on the first.
  localparam int READY_CYCLES_MIN = 2 + 64 + 512;

  bit      watch_resets = 0;
  bit      core_closed = 0;
  bit      ring_reset_seen = 0;
  longint  core_release_cycle = 0;
  realtime last_clk_edge = 0;

  always @(posedge rst_n) core_release_cycle = cycle;

  always @(lane_tready or res_tvalid)
    if (watch_resets && $realtime != last_clk_edge)
      fail($sformatf("lane_tready %b or res_tvalid %b changed between clk edges", lane_tready, res_tvalid));

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    if (watch_resets && core_closed) begin
      if (lane_tready !== 1'b0 && (!rst_n || cycle - core_release_cycle < READY_CYCLES_MIN))
        fail($sformatf("lane_tready %b during a core reset, %0d cycles after rst_n rose",
                       lane_tready, cycle - core_release_cycle));
      if (res_tvalid !== 1'b0)
        fail($sformatf("res_tvalid %b after a core reset before lane_tready rose", res_tvalid));
    end
    if (core_reset_edge()) core_closed <= 1'b1;
    else if (lane_tready === 1'b1 && cycle - core_release_cycle >= READY_CYCLES_MIN) core_closed <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (watch_resets && !ring_rst_n && ring_reset_seen && ring_out !== 8'h00)
      fail($sformatf("ring_out %02h while the ring is in reset", ring_out));
    ring_reset_seen <= !ring_rst_n;
  end

  // Stimulus

  // Every antenna sends its gain times the reference over 8192, with no
  // noise or offset
  function automatic void flat_profiles(int gain);
    for (int a = 0; a < ANTENNAS; a++) begin
      stim.gain[a] = gain;
      stim.dc_i[a] = 0;
      stim.dc_q[a] = 0;
      stim.noise[a] = 0;
      stim.q_scale[a] = 256;
      stim.skew[a] = 0;
    end
  endfunction

  task automatic send_fixed_re(order_t order, int ref_i, int ref_q, bit is_null = 0,
                               bit slot_end = 0, int gap = -1);
    for (int j = 0; j < 8; j++) begin
      beat_t b = stim.beat(order[j], ref_i, ref_q, is_null);
      b.symbol_end = slot_end && j == 7;
      b.slot_end = slot_end && j == 7;
      send_beat(b, gap);
    end
  endtask

  // All but the last RE, then the slot end once the previous pass is over,
  // so that the swap aborts nothing
  task automatic send_clean_slot(order_t order, int res);
    for (int re = 0; re < res - 1; re++) send_re(order, re);
    wait_pass();
    send_re(order, res - 1, 1, 1);
    flush_lanes();
  endtask

  // Background traffic in whole REs until lanes_stop is set
  bit lanes_stop = 0;

  task automatic lanes_until_stop(order_t order);
    for (int re = 0; !lanes_stop; re++) send_re(order, re);
  endtask

  // An unclean pass offers no words to wait for. We wait well over a whole
  // pass with idle lanes, so that its readback is done and a pass that
  // wrongly gives results has offered them.
  task automatic wait_unclean_readback();
    flush_lanes();
    repeat (15000) @(posedge clk);
  endtask

  task automatic wait_pass_within(longint cycles, string what);
    longint start;
    flush_lanes();
    start = cycle;
    while ((model.running != null || model.waiting != null) && cycle - start < cycles) @(posedge clk);
    if (model.running != null || model.waiting != null)
      fail($sformatf("%s: no result within %0d cycles", what, cycles));
  endtask

  // Configuration

  task automatic write_config(config_t c);
    ring_write(0, 1, c.width);
    ring_write(0, 2, c.mult);
    ring_write(0, 3, c.floor);
    ring_write(0, 4, c.mask);
  endtask

  task automatic expect_config(config_t c);
    ring_expect(0, 1, c.width);
    ring_expect(0, 2, c.mult);
    ring_expect(0, 3, c.floor);
    ring_expect(0, 4, c.mask, 'h1f);
  endtask

  // A check of the configuration that a pass uses means nothing unless the
  // other candidate gives different words or alarms from the same records
  function automatic void expect_visible(pass_result pass, config_t other, string what);
    pass_result copy = new();
    bit same = 1;
    copy.epoch = pass.epoch;
    copy.cfg = other;
    copy.records = pass.records;
    copy.evaluate();
    foreach (copy.words[a]) same &= (copy.words[a] == pass.words[a]);
    same &= (copy.alarm == pass.alarm);
    if (same) fail($sformatf("%s: both configurations give the same results", what));
  endfunction

  function automatic void expect_flag(int antenna, int metric, bit expected);
    check_equal($sformatf("model flag %0d of antenna %0d", metric, antenna),
                model.last_pass.flags[antenna][metric], expected);
  endfunction

  // Resets

  task automatic assert_core_reset();
    rst_n = 1'b0;
    model.core_reset(shadow);
    model_other_phase.core_reset(shadow);
    alarm_due = -1;
    pass_cycles.delete();
  endtask

  // rst_n falls just after an edge that takes a beat, and with with_result
  // also a result word. The lanes run on, so the next beat stays offered
  // through the reset and must be taken in the first cycle of lane_tready.
  // With low_cycles at zero the ring is read back while the core is in
  // reset, which takes a few hundred cycles.
  task automatic core_reset_in_traffic(order_t order, int low_cycles, bit with_result);
    lanes_stop = 0;
    fork
      lanes_until_stop(order);
      begin
        do @(posedge clk);
        while (!(lane_tvalid && lane_tready && (!with_result || (res_tvalid && res_tready))));
        #0.1;
        assert_core_reset();
        if (low_cycles == 0) begin
          expect_config(shadow);
          @(posedge clk);
        end else begin
          repeat (low_cycles) @(posedge clk);
        end
        #0.1;
        rst_n = 1'b1;
        wait_ready();
        if (lane_tvalid !== 1'b1) fail("no beat offered in the first cycle of lane_tready");
        repeat (30) @(posedge clk);
        lanes_stop = 1;
      end
    join
    flush_lanes();
  endtask

  // Short core resets in traffic. rst_n falls phase_ns after an edge that
  // takes a beat, and with with_result also a result word, and rises low_ns
  // later, with or without a clk edge inside the pulse. The watch above
  // checks both handshakes through the reset and the scoreboard checks every
  // word after it.
  task automatic core_pulse_in_traffic(order_t order, real phase_ns, real low_ns, bit with_result);
    lanes_stop = 0;
    fork
      lanes_until_stop(order);
      begin
        do @(posedge clk);
        while (!(lane_tvalid && lane_tready && (!with_result || (res_tvalid && res_tready))));
        #(phase_ns);
        assert_core_reset();
        #(low_ns);
        rst_n = 1'b1;
        wait_ready();
        repeat (30) @(posedge clk);
        lanes_stop = 1;
      end
    join
    flush_lanes();
  endtask

  // PASS_CYCLES_HI returns the high byte latched by the last read of
  // PASS_CYCLES_LO, through a new pass and a core reset, and zero after a
  // ring reset until the first PASS_CYCLES_LO read
  task automatic pass_cycles_latch(order_t order);
    int low;
    int high;
    int latched;
    send_clean_slot(order, 3);
    wait_pass();
    wait_status();
    ring_read(5, 2, low);
    ring_read(5, 3, latched);
    if (latched == 0) fail("PASS_CYCLES_HI is zero after a pass");
    ring_read(5, 2, low);
    send_clean_slot(order, 3);
    wait_pass();
    wait_status();
    core_pulse_in_traffic(order, 0.4, 2.0, 0);
    wait_status();
    ring_expect(5, 3, latched);
    ring_expect(5, 2, 0);
    ring_expect(5, 3, 0);
    send_clean_slot(order, 3);
    wait_pass();
    pulse_ring_reset(4);
    repeat (40) @(posedge ring_clk);
    ring_expect(0, 5, 0, 1);
    model.commit(shadow);
    model_other_phase.commit(shadow);
    wait_status();
    ring_expect(5, 3, 0);
    ring_read(5, 2, low);
    ring_read(5, 3, high);
    if (high == 0) fail("PASS_CYCLES_HI is zero after a PASS_CYCLES_LO read of a pass");
  endtask

  // Core reset alone with idle lanes, with the ready bits read while rst_n is
  // low. The ring keeps its registers through a core reset, so a status copy
  // that is still on its way when rst_n falls must carry the values from
  // before it. The delay moves rst_n against the status handshakes.
  task automatic core_reset_keeps_status(int delay, int slice);
    flush_lanes();
    wait_status();
    repeat (delay) @(posedge clk);
    #0.1;
    assert_core_reset();
    ring_expect(0, 7, 1, 1);
    ring_expect(1 + slice, 3, 1, 1);
    #0.1;
    rst_n = 1'b1;
    wait_ready();
  endtask

  // The ring's reset synchronizer holds the nodes for two ring_clk edges
  // after ring_rst_n rises, so the first byte that can start a frame is
  // sampled at the third edge.
  localparam int RING_RELEASE_EDGES = 2;

  // Ring reset alone, then a read of SUBBAND_WIDTH whose header is the first
  // byte that the nodes sample. The bench's ring monitor skips the bytes
  // around a reset, so the frame is checked here as it leaves on ring_out
  // six cycles after each byte is sampled.
  task automatic pulse_ring_reset(int low_cycles);
    logic [7:0] expected [3] = '{8'h80, 8'h01, 8'd103};
    while (ring_send.size() > 0 || ring_done_id < ring_next_id - 1) @(posedge ring_clk);
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    shadow = default_config();

    // the driver puts a queued byte on ring_in at one edge for the next
    repeat (RING_RELEASE_EDGES - 1) @(posedge ring_clk);
    #0.1;
    void'(ring_frame(0, 1, 0, 0));
    repeat (7) @(posedge ring_clk);
    for (int k = 0; k < 3; k++) begin
      @(posedge ring_clk);
      #0.1;
      if (ring_out !== expected[k])
        fail($sformatf("byte %0d of the first frame after a ring reset: expected %02h, got %02h",
                       k, expected[k], ring_out));
    end
  endtask

  // Ring reset in mid-traffic. The ring then commits its defaults once,
  // which the core takes at its next swap.
  task automatic ring_reset_in_traffic(order_t order);
    lanes_stop = 0;
    fork
      lanes_until_stop(order);
      begin
        repeat (3) @(posedge ring_clk);
        pulse_ring_reset(4);
        repeat (40) @(posedge ring_clk);
        ring_expect(0, 5, 0, 1);
        model.commit(shadow);
        model_other_phase.commit(shadow);
        lanes_stop = 1;
      end
    join
    flush_lanes();
  endtask

  // R1 and R2: bank slots

  task automatic send_gap_res(order_t order, int gaps [$], int first_re, int res,
                              bit slot_end = 0);
    gap_pattern = gaps;
    gap_index = 0;
    for (int re = first_re; re < first_re + res; re++)
      send_re(order, re, 0, slot_end && re == first_re + res - 1);
    gap_pattern.delete();
  endtask

  task automatic expect_no_loss(string when);
    wait_status();
    check_equal({"model TOP_DROP_COUNT ", when}, model.top_drop_count, 0);
    ring_expect(0, 6, 0);
    for (int s = 0; s < SLICES; s++) begin
      check_equal($sformatf("model DROP_COUNT of slice %0d %s", s, when), model.drop_count[s], 0);
      check_equal($sformatf("model HAZARD_COUNT of slice %0d %s", s, when), model.hazard_count[s], 0);
      ring_expect(1 + s, 0, 0);
      ring_expect(1 + s, 1, 0);
    end
  endtask

  task automatic test_r1_r2_banks();
    order_t order = stimulus::identity_order();
    watchdog_cycles = 60000;
    stim.faulty();
    reset_all();

    // R1: gaps that move the beats against the read phase. (1, 0, 2) is the
    // case of the review, beats at cycles 0, 2, 3 and 6.
    send_gap_res(order, '{1, 2}, 0, 2);
    send_gap_res(order, '{2, 1}, 2, 2);
    send_gap_res(order, '{1, 1}, 4, 2);
    send_gap_res(order, '{2, 2}, 6, 2);
    send_gap_res(order, '{1, 0, 2}, 8, 3, 1);
    wait_pass();
    expect_no_loss("after the gap patterns");

    // R1 and R2: a legal random order at 69% of the cycles, then at full rate
    order = stim.legal_order();
    lane_density_permille = 690;
    for (int re = 0; re < 12; re++) send_re(order, re);
    for (int re = 12; re < 18; re++) send_re(order, re, re == 17, re == 17, 1);
    wait_pass();
    expect_no_loss("after legal random streams");

    // R2: RE 1 in identity order and RE 2 in beat order 6, 7, 4, 5, 2, 3,
    // 0, 1 at full rate. Antennas 6 and 7 of each slice half come back two
    // beats apart, so each slice counts four hazards and loses RE 1 for
    // them. RE 1 is eight times stronger than RE 2 to make the loss show.
    order = stimulus::identity_order();
    lane_density_permille = 1000;
    send_re(order, 0);
    send_fixed_re(order, 16000, -12000, 0, 0, 0);
    send_fixed_re(stimulus::swapped_order(), 2000, -1500, 0, 1, 0);
    flush_lanes();
    for (int s = 0; s < SLICES; s++)
      check_equal($sformatf("model HAZARD_COUNT of slice %0d", s), model.hazard_count[s], 4);
    for (int a = 0; a < ANTENNAS; a++)
      check_equal($sformatf("model samples of antenna %0d", a), model.last_pass.record_of(a, 0).n,
                  ((a & 7) >= 6) ? 2 : 3);
    wait_pass();
    check_status();
    expect_results(3);
  endtask

  // R3 and R4: epochs

  task automatic test_r3_r4_epochs();
    order_t order = stimulus::identity_order();
    watchdog_cycles = 250000;
    stim.null_period = 0;
    reset_all();
    lane_density_permille = 700;

    // slot 0 commits one RE per subband for the slots after it
    send_re(order, 0);
    flush_lanes();
    ring_write(0, 1, 1);
    commit_config();
    send_re(order, 1, 1, 1);
    wait_pass();

    // R3: slot 1 puts REs 31 to 39 into subband 31 and ends at full rate,
    // and slot 2 follows without a gap. The earlier subbands get weak
    // samples, so that subband 31 sets the metrics.
    for (int re = 0; re < 31; re++) send_fixed_re(order, stim.range(-600, 600), stim.range(-600, 600));
    for (int re = 31; re < 40; re++)
      send_fixed_re(order, stim.range(-16000, 16000), stim.range(-16000, 16000), 0, re == 39, 0);
    for (int re = 0; re < 3; re++) send_re(order, re, 0, 0, 1);
    flush_lanes();
    for (int a = 0; a < ANTENNAS; a++)
      check_equal($sformatf("model subband 31 samples of antenna %0d", a),
                  model.last_pass.record_of(a, 31).n, 9);
    wait_pass();

    // R4: slot 2 fills every subband of page 0 with epoch 2, and three
    // one-RE slots abort the passes of slots 2, 3 and 4
    for (int re = 3; re < 40; re++) send_re(order, re, re == 39, re == 39);
    for (int slot = 3; slot <= 5; slot++) send_re(order, 0, 1, 1, 1);
    flush_lanes();
    check_equal("model overruns after the one-RE slots", model.overrun_count, 3);

    // slot 6 is page 0 with epoch 2 again, so record (63, 20) would still
    // hold slot 2's sample. It must give no result and count as an overrun.
    for (int re = 0; re < 39; re++) send_re(order, re);
    wait_pass();
    send_re(order, 39, 1, 1);
    flush_lanes();
    check_equal("model slot 6 unclean", model.last_pass.unclean, 1);
    check_equal("model samples of record (63, 20)", model.last_pass.record_of(63, 20).n, 2);
    wait_unclean_readback();

    // slots 7 and 8 must show no stale sums. Slot 8 has epoch 0 on page 0,
    // like slot 4, whose record (a, 0) the unclean pass cleared.
    send_clean_slot(order, 40);
    send_clean_slot(order, 40);
    for (int a = 0; a < ANTENNAS; a++)
      check_equal($sformatf("model subband 0 samples of antenna %0d", a),
                  model.last_pass.record_of(a, 0).n, 1);
    wait_pass();
    check_equal("model overruns", model.overrun_count, 4);
    expect_results(5);
    check_status();

    // A pass aborted in the median engine has read its page, but it still
    // counts as ended early. With idle lanes the readback takes about 2,100
    // cycles and the median engine at least 1,440 more with 16 compare
    // units, so a swap 3,000 cycles after slot 9's meets its pass in the
    // median engine. The one-RE slots 11 and 12 then abort passes in
    // readback, which takes page 1 to a count of two, so slot 13 (page 1,
    // epoch 1 like slot 9) is unclean and gives no result.
    send_slot(order, 3);
    flush_lanes();
    repeat (3000) @(posedge clk);
    send_re(order, 0, 1, 1, 1);
    flush_lanes();
    send_re(order, 0, 1, 1, 1);
    send_re(order, 0, 1, 1, 1);
    for (int re = 0; re < 39; re++) send_re(order, re);
    wait_pass();
    send_re(order, 39, 1, 1);
    flush_lanes();
    check_equal("model slot 13 unclean", model.last_pass.unclean, 1);
    wait_unclean_readback();
    check_status();
  endtask

  // R5, R6 and S4: resets alone

  // phases after a clk edge and lengths of the short core resets, 0.3 ns and
  // 0.7, 1.2, 1.5, 2.2 and 3.3 cycles
  real pulse_phase_ns [3] = '{0.1, 0.4, 0.8};
  real pulse_low_ns [6] = '{0.3, 0.66, 1.13, 1.41, 2.07, 3.11};

  task automatic test_r5_r6_s4_resets();
    order_t order = stim.legal_order();
    config_t first = '{width: 6, mult: 4, floor: 6, mask: 'h1b};
    config_t second;
    config_t third;
    config_t fourth;
    watchdog_cycles = 300000;
    stim.faulty();
    reset_all();
    watch_resets = 1;
    lane_density_permille = 700;

    // core reset after one commit and five ring writes, with a result word
    // and a beat taken at the edge before rst_n falls
    write_config(first);
    commit_config();
    send_slot(order, 3);
    core_reset_in_traffic(order, 0, 1);
    expect_config(first);
    ring_expect(0, 5, 0, 1);
    check_status();
    send_re(order, 0, 1, 1);
    flush_lanes();
    expect_visible(model.last_pass, default_config(), "first slot after a core reset");
    wait_pass();

    // core reset after two commits and four ring writes
    send_re(order, 0);
    flush_lanes();
    ring_write(0, 2, 8);
    commit_config();
    ring_write(0, 3, 10);
    commit_config();
    second = shadow;
    send_re(order, 1, 1, 1);
    core_reset_in_traffic(order, 0, 1);
    expect_config(second);

    // S4: a core reset of three cycles right after that one
    core_reset_in_traffic(order, 3, 0);
    send_re(order, 0);
    flush_lanes();
    ring_write(0, 2, 3);
    ring_write(0, 3, 2);
    commit_config();
    third = shadow;
    send_re(order, 1, 1, 1);
    flush_lanes();
    expect_visible(model.last_pass, default_config(), "slot after a short core reset");
    expect_visible(model.last_pass, first, "slot after a short core reset");
    wait_pass();

    // ring reset after one commit and three ring writes, in a slot that
    // runs under the third configuration
    ring_reset_in_traffic(order);
    expect_config(default_config());
    send_re(order, 0, 1, 1);
    flush_lanes();
    expect_visible(model.last_pass, default_config(), "slot that ran through a ring reset");
    wait_pass();

    // ring reset after two commits and four ring writes, counting from the
    // default commit of the first ring reset
    send_re(order, 0);
    flush_lanes();
    ring_write(0, 2, 20);
    commit_config();
    ring_write(0, 3, 4);
    commit_config();
    fourth = shadow;
    send_re(order, 1, 1, 1);
    flush_lanes();
    expect_visible(model.last_pass, third, "first slot after a ring reset");
    wait_pass();
    ring_reset_in_traffic(order);
    expect_config(default_config());
    send_re(order, 0, 1, 1);
    flush_lanes();
    expect_visible(model.last_pass, default_config(), "slot that ran through a ring reset");
    wait_pass();
    send_re(order, 0);
    send_re(order, 1, 1, 1);
    flush_lanes();
    expect_visible(model.last_pass, fourth, "first slot after a ring reset");
    wait_pass();
    expect_results(5);
    check_status();

    // ready bits through core resets at spread phases
    for (int k = 0; k < 8; k++) core_reset_keeps_status(7 * k + 3, k % SLICES);
    check_status();

    // short core resets at several phases and lengths, in a lane stream
    // and in a result stream
    foreach (pulse_low_ns[k]) begin
      core_pulse_in_traffic(order, pulse_phase_ns[k % 3], pulse_low_ns[k], 0);
      if (k < 4) begin
        send_re(order, 0, 1, 1);
        core_pulse_in_traffic(order, pulse_phase_ns[(k + 1) % 3], pulse_low_ns[k], 1);
      end
    end
    send_clean_slot(order, 3);
    wait_pass();
    check_status();
    pass_cycles_latch(order);
  endtask

  // R7: windows at the panel edges

  // Four null REs with noise, then sixteen REs at a reference of +8192 or
  // -8192, which makes I and Q equal to plus or minus the antenna's gain.
  // With 16 samples, received power is exactly L(2 * gain^2), for example
  // 304 at a gain of 512 and 208 at 64.
  task automatic send_window_slot(order_t order, int loud = -1);
    for (int a = 0; a < ANTENNAS; a++) stim.noise[a] = stim.range(20, 28);
    if (loud >= 0) stim.noise[loud] = 400;
    for (int re = 0; re < 4; re++) send_fixed_re(order, 0, 0, 1);
    flush_lanes();
    for (int a = 0; a < ANTENNAS; a++) stim.noise[a] = 0;
    for (int re = 0; re < 16; re++) begin
      int reference = (re & 1) ? -8192 : 8192;
      send_fixed_re(order, reference, reference, 0, re == 15);
    end
    flush_lanes();
  endtask

  task automatic test_r7_windows();
    order_t order = stimulus::identity_order();
    int corner_pairs [8] = '{0, 1, 7, 15, 48, 56, 54, 63};
    int edge_pairs [8] = '{3, 4, 59, 60, 24, 32, 31, 39};
    watchdog_cycles = 50000;
    stim.null_period = 0;
    reset_all();
    lane_density_permille = 800;

    // metric 1 raises no alarm from slot 1 on
    ring_write(0, 4, 'h1d);
    commit_config();

    // Slot 0: a failed pair at each corner, horizontal, vertical and
    // diagonal. Every window has at most three values away from 304, so its
    // deviation is zero and the floor alone decides: antenna 27 at 287 is
    // flagged and antenna 45 at 288 is not.
    flat_profiles(512);
    foreach (corner_pairs[k]) stim.gain[corner_pairs[k]] = 64;
    stim.gain[27] = 357;
    stim.gain[45] = 363;
    send_window_slot(order);
    check_equal("model received power of antenna 2", model.last_pass.metric[2][0], 304);
    check_equal("model received power of antenna 0", model.last_pass.metric[0][0], 208);
    check_equal("model received power of antenna 27", model.last_pass.metric[27][0], 287);
    check_equal("model received power of antenna 45", model.last_pass.metric[45][0], 288);
    foreach (corner_pairs[k]) expect_flag(corner_pairs[k], 0, 1);
    expect_flag(27, 0, 1);
    expect_flag(45, 0, 0);
    expect_flag(9, 0, 0);
    expect_flag(2, 0, 0);
    wait_pass();

    // Slot 1: a failed pair in the middle of each edge, among healthy
    // antennas that differ by a step or two, so that deviations are not all
    // zero. Antenna 20 has a high noise floor, flagged but masked.
    for (int a = 0; a < ANTENNAS; a++) stim.gain[a] = stim.range(500, 524);
    foreach (edge_pairs[k]) stim.gain[edge_pairs[k]] = 128;
    send_window_slot(order, 20);
    foreach (edge_pairs[k]) expect_flag(edge_pairs[k], 0, 1);
    expect_flag(20, 1, 1);
    check_equal("model alarm of antenna 20", model.last_pass.alarm[20], 0);
    wait_pass();
    expect_results(2);
    check_status();
  endtask

  // S1, S2 and S3: passes that wait, abort and keep their configuration

  task automatic test_s1_s2_s3_passes();
    order_t order = stimulus::identity_order();
    config_t loose;
    config_t tight;
    watchdog_cycles = 150000;
    stim.faulty();
    reset_all();
    lane_density_permille = 700;
    loose = shadow;

    // slot 0 commits one RE per subband for the slots after it
    send_re(order, 0);
    flush_lanes();
    ring_write(0, 1, 1);
    commit_config();
    send_re(order, 1, 1, 1);
    flush_lanes();

    // S1: res_tready low from the end of slot 0 until early in slot 5. Slot
    // 1 fills page 1 and slot 3 covers subbands 0 to 15 only, so slot 5
    // would add to slot 1's rows of subbands 16 to 31.
    stall_results(longint'(1) << 40);
    for (int re = 0; re < 39; re++) send_re(order, re);
    while (!stream_open) @(posedge clk);
    send_re(order, 39, 1, 1);
    send_slot(order, 2);
    send_slot(order, 16);

    // S3 on a late pass: thresholds committed during slot 4 apply to slot 5,
    // while the pass of slot 4 waits and starts only in slot 5
    send_re(order, 0);
    flush_lanes();
    ring_write(0, 2, 4);
    ring_write(0, 3, 4);
    commit_config();
    tight = shadow;
    send_re(order, 1, 1, 1);
    flush_lanes();
    check_equal("model overruns while the results wait", model.overrun_count, 3);
    expect_visible(model.last_pass, tight, "pass of slot 4");

    // slot 5 lets the results go, then must be marked unclean
    send_re(order, 0);
    flush_lanes();
    stall_results(0);
    for (int re = 1; re < 39; re++) send_re(order, re);
    wait_pass();
    check_status();
    send_re(order, 39, 1, 1);
    flush_lanes();
    check_equal("model slot 5 unclean", model.last_pass.unclean, 1);
    check_equal("model samples of record (5, 20)", model.last_pass.record_of(5, 20).n, 2);
    wait_unclean_readback();
    check_equal("model overruns after slot 5", model.overrun_count, 4);

    // S2: the swaps after slots 7 and 8 abort readbacks in full flow, 700
    // and 1,500 cycles after their own swaps
    send_slot(order, 3);
    flush_lanes();
    repeat (700) @(posedge clk);
    send_re(order, 0, 1, 1, 1);
    flush_lanes();
    repeat (1500) @(posedge clk);
    send_re(order, 0, 1, 1, 1);
    wait_pass();
    send_clean_slot(order, 6);
    check_equal("model overruns after the aborted readbacks", model.overrun_count, 6);

    // S3: thresholds committed during slot 10 apply to slot 11 only
    send_re(order, 0);
    send_re(order, 1);
    flush_lanes();
    ring_write(0, 2, loose.mult);
    ring_write(0, 3, loose.floor);
    commit_config();
    wait_pass();
    send_re(order, 2, 1, 1);
    flush_lanes();
    expect_visible(model.last_pass, loose, "pass of slot 10");
    send_clean_slot(order, 3);
    expect_visible(model.last_pass, tight, "pass of slot 11");
    wait_pass();
    expect_results(6);
    check_status();
  endtask
