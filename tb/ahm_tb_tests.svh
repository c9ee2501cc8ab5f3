// Runs of the top-level testbench, selected by +test=NAME.

  // Symbols of 64 REs until the previous pass has given its results, then
  // one more symbol that ends the slot
  task automatic send_slot_after_pass(order_t order, int min_symbols = 1);
    int symbols = 0;
    bit last = 0;
    flush_lanes();
    while (!last) begin
      last = (symbols + 1 >= min_symbols) && model.running == null && model.waiting == null;
      send_symbol(order, 64, last);
      symbols++;
    end
  endtask

  task automatic test_workload();
    order_t order = stimulus::identity_order();
    longint burst_beats;
    longint load_pass_max = 0;
    real samples_per_cycle;
    watchdog_cycles = 150000;
    stim.faulty();
    reset_all();
    lane_density_permille = 700;

    // slot 0, with the configuration committed before its last RE
    send_re(order, 0);
    flush_lanes();
    ring_write(0, 1, 2);
    ring_write(0, 2, 16);
    ring_write(0, 3, 24);
    ring_write(0, 4, 'h1f);
    commit_config();
    send_re(order, 1, 1, 1);

    // slots 1 to 3 at the carrier's load, each outlasting the previous pass
    for (int slot = 1; slot <= 3; slot++) begin
      order = (slot == 1) ? stimulus::identity_order() : stim.legal_order();
      send_slot_after_pass(order);
    end

    // slot 4: load until pass 3 is done, then a full-rate burst
    order = stim.legal_order();
    flush_lanes();
    while (model.running != null || model.waiting != null) send_symbol(order, 64);
    flush_lanes();
    burst_beats = beats_accepted;
    mark_next_accept = 1;
    for (int symbol = 0; symbol < 4; symbol++) send_symbol(order, 64, symbol == 3, 1);
    flush_lanes();
    burst_beats = beats_accepted - burst_beats;
    samples_per_cycle = 8.0 * burst_beats / (last_accept_cycle - first_accept_cycle + 1);
    wait_pass();

    for (int k = 0; k < pass_cycles.size() && k < 4; k++)
      if (pass_cycles[k] > load_pass_max) load_pass_max = pass_cycles[k];
    expect_results(5);
    check_status();
    $display("FIGURE samples_per_cycle %0.2f", samples_per_cycle);
    $display("FIGURE stats_pass_cycles %0d", load_pass_max);
    if (samples_per_cycle < 8.0) fail($sformatf("full-rate burst took %0.2f samples a cycle", samples_per_cycle));
    if (load_pass_max > 40000) fail($sformatf("statistics pass took %0d cycles", load_pass_max));
  endtask

  task automatic test_ring();
    int value;
    order_t order = stimulus::identity_order();
    int undefined_node0 [5] = '{8, 9, 'h40, 'h86, 'hff};
    int undefined_slice [4] = '{4, 5, 'h7f, 'h83};
    int undefined_stats [3] = '{4, 'h10, 'hc5};
    watchdog_cycles = 100000;
    stim.faulty();
    reset_all();
    lane_density_permille = 700;
    wait_status();

    // reset values
    ring_expect(0, 0, 'h4d);
    ring_expect(0, 1, 103);
    ring_expect(0, 2, 12);
    ring_expect(0, 3, 16);
    ring_expect(0, 4, 'h1f);
    ring_expect(0, 5, 0, 1);
    ring_expect(0, 6, 0);
    ring_expect(0, 7, 1, 3);
    for (int s = 0; s < SLICES; s++) begin
      ring_expect(1 + s, 0, 0);
      ring_expect(1 + s, 1, 0);
      ring_expect(1 + s, 2, 0);
      ring_expect(1 + s, 3, 1, 1);
    end
    for (int r = 0; r < 4; r++) ring_expect(5, r, 0);

    // undefined registers read zero, absent nodes pass frames unchanged
    foreach (undefined_node0[k]) ring_expect(0, undefined_node0[k], 0);
    for (int s = 0; s < SLICES; s++)
      foreach (undefined_slice[k]) ring_expect(1 + s, undefined_slice[k], 0);
    foreach (undefined_stats[k]) ring_expect(5, undefined_stats[k], 0);
    ring_read(6, 1, value, 'ha5);
    ring_read(7, 0, value, 'h3c);
    ring_write(6, 1, 'h11);
    ring_write(7, 2, 'h22);

    // writes to read-only and undefined registers change nothing
    ring_write(0, 0, 'h12);
    ring_write(0, 6, 'h34);
    ring_write(0, 7, 'h00);
    ring_write(0, 9, 'h5a);
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 0, 'h55);
      ring_write(1 + s, 2, 'h77);
      ring_write(1 + s, 3, 'h00);
      ring_write(1 + s, 4, 'h66);
    end
    ring_write(5, 0, 'h99);
    ring_write(5, 1, 'h98);
    ring_write(5, 3, 'h97);
    wait_status();
    ring_expect(0, 0, 'h4d);
    ring_expect(0, 1, 103);
    ring_expect(0, 6, 0);
    ring_expect(0, 7, 1, 3);
    ring_expect(0, 9, 0);
    for (int s = 0; s < SLICES; s++) begin
      ring_expect(1 + s, 0, 0);
      ring_expect(1 + s, 2, 0);
      ring_expect(1 + s, 3, 1, 1);
      ring_expect(1 + s, 4, 0);
    end
    for (int r = 0; r < 4; r++) ring_expect(5, r, 0);

    // slot A under the defaults; new values are written and committed
    // during it. Data bytes 85h and C5h look like headers for node 5 and
    // must not start a frame.
    send_re(order, 0);
    send_re(order, 1);
    flush_lanes();
    ring_write(0, 1, 'h85);
    ring_write(0, 3, 'hc5);
    ring_write(0, 2, 4);
    ring_write(0, 3, 2);
    ring_write(0, 4, 'h15);
    ring_expect(0, 1, 'h85);
    ring_expect(0, 2, 4);
    ring_expect(0, 3, 2);
    ring_expect(0, 4, 'h15, 'h1f);
    commit_config();
    ring_expect(0, 5, 0, 1);
    send_re(order, 2, 1, 1);
    flush_lanes();

    // a pass is running well after the swap
    wait_status();
    ring_read(0, 7, value);
    check_equal("CORE_STATUS pass running during a pass", (value >> 1) & 1, 1);

    // slot B under the committed values
    order = stim.legal_order();
    send_re(order, 0);
    while (model.running != null) send_re(order, 1);
    send_re(order, 2, 1, 1);
    wait_pass();
    expect_results(2);
    check_status();
    ring_expect(0, 1, 'h85);
  endtask

  task automatic test_backpressure();
    order_t order = stimulus::identity_order();
    watchdog_cycles = 150000;
    stim.faulty();
    reset_all();
    ring_write(0, 1, 4);
    commit_config();
    lane_density_permille = 850;

    // random res_tready
    ready_permille = 500;
    send_slot(order, 3);
    wait_pass();
    ready_permille = 250;
    send_slot(stim.legal_order(), 3);
    wait_pass();

    // a long stall on the first word of pass 2: the pass of slot 3 waits,
    // and the swap after slot 4 drops it
    ready_permille = 700;
    order = stim.legal_order();
    stall_results(1000000);
    send_slot(order, 3);
    flush_lanes();
    while (!stream_open) @(posedge clk);
    send_slot(order, 2);
    send_slot(order, 2);
    repeat (500) @(posedge clk);
    stall_results(0);
    wait_pass();

    // page 1 was not read back after slot 3, whose stale rows must read as
    // zero in slot 5
    send_slot(order, 2);
    wait_pass();
    expect_results(5);
    check_status();
    check_equal("overrun count", model.overrun_count, 1);
  endtask

  // All samples of one RE at I = Q = -2048 with the reference at -32768
  task automatic send_corner_re(order_t order, bit slot_end);
    for (int j = 0; j < 8; j++) begin
      beat_t b = stim.beat(order[j], -32768, -32768, 0);
      for (int l = 0; l < LANES; l++) begin
        b.lane[l].i = -2048;
        b.lane[l].q = -2048;
        b.lane[l].clip = 1;
      end
      b.symbol_end = (j == 7);
      b.slot_end = slot_end && (j == 7);
      send_beat(b);
    end
  endtask

  // Full-rate symbols of full-scale samples. I = -2048 with Q = 0 or -2048
  // gives the largest c2r and c2i terms, and the reference of -32768 the
  // largest xr.
  task automatic send_limit_symbol(int res, bit slot_end);
    order_t order = stimulus::identity_order();
    for (int re = 0; re < res; re++) begin
      beat_t beats [$];
      stim.re_beats(order, re, re == res - 1, slot_end && re == res - 1, beats);
      foreach (beats[j]) begin
        beats[j].ref_i = -32768;
        beats[j].ref_q = -32768;
        for (int l = 0; l < LANES; l++) begin
          beats[j].lane[l].i = beats[j].lane[l].antenna[0] ? 2047 : -2048;
          beats[j].lane[l].q = beats[j].lane[l].antenna[1] ? 0 : -2048;
          beats[j].lane[l].clip = 1;
        end
        send_beat(beats[j], 0);
      end
      while (lane_queue.size() >= 16) @(posedge clk);
    end
  endtask

  task automatic test_clip();
    order_t order = stimulus::identity_order();
    watchdog_cycles = 120000;
    stim.null_period = 4;
    reset_all();
    lane_density_permille = 800;

    // row 0 of the panel overdriven, row 7 flagged without saturation, and
    // antenna 45 silent, so that its power metrics clamp at zero
    for (int a = 0; a < 8; a++) stim.gain[a] = 2400;
    stim.gain[45] = 0;
    stim.noise[45] = 0;
    stim.dc_i[45] = 0;
    stim.dc_q[45] = 0;
    stim.clip_permille = 0;
    send_symbol(order, 12);
    send_corner_re(order, 0);
    for (int a = 56; a < 64; a++) stim.gain[a] = 300;
    stim.clip_permille = 400;
    send_slot(order, 12);
    wait_pass();

    stim.clip_permille = 1000;
    order = stim.legal_order();
    send_re(order, 0);
    flush_lanes();
    ring_write(0, 1, 0);
    commit_config();
    send_slot(order, 10);
    wait_pass();

    // With a subband width of 0, read as 1, subband 31 takes 4169 of the first
    // symbol's 4200 REs, about half of them null, and stops at 2047 of each.
    // The second symbol starts again at subband 0.
    stim.null_period = 2;
    send_limit_symbol(4200, 0);
    send_limit_symbol(40, 1);
    wait_pass();
    expect_results(3);
    for (int a = 0; a < ANTENNAS; a++) begin
      record_t last = model.finished[2].record_of(a, 31);
      record_t first = model.finished[2].record_of(a, 0);
      if (last.n != 2047 || last.n0 != 2047 || first.n + first.n0 != 2)
        fail($sformatf("model records of antenna %0d: subband 31 N %0d N0 %0d, subband 0 N+N0 %0d",
                       a, last.n, last.n0, first.n + first.n0));
    end
    check_status();
  endtask

  task automatic test_violations();
    order_t order = stimulus::identity_order();
    int top_three [8] = '{0, 8, 2, 24, 32, 40, 48, 56};
    int top_four [8] = '{1, 9, 3, 11, 33, 41, 49, 57};
    int wrong_pairs [8] = '{0, 2, 16, 25, 32, 34, 48, 57};
    int held_first [8] = '{4, 12, 20, 28, 36, 44, 52, 60};
    int held_next [8] = '{6, 14, 22, 30, 38, 46, 54, 62};
    int antennas [8];
    beat_t b;
    watchdog_cycles = 60000;
    stim.null_period = 0;
    stim.faulty();
    reset_all();
    lane_density_permille = 1000;

    // one legal RE, then each violation after a gap of six cycles
    send_re(order, 0);
    send_beat(stim.random_beat(top_three), 6);
    send_beat(stim.random_beat(top_four), 6);
    send_beat(stim.random_beat(wrong_pairs), 6);

    // three beats of bit 0 clear in a row: one of the last two is lost at
    // either read phase, and they carry the same samples
    send_beat(stim.random_beat(held_first), 6);
    b = stim.random_beat(held_next);
    send_beat(b, 0);
    send_beat(b, 0);

    // antennas 6 and 7 of every slice come back two beats apart
    gap_pattern = '{6, 0, 0, 0, 0, 0, 0, 0};
    gap_index = 0;
    send_re(order, 1);
    gap_pattern = '{0};
    send_re(stimulus::swapped_order(), 2);
    gap_pattern = '{6, 0, 0, 0, 0, 0, 0, 0};
    gap_index = 0;
    send_re(order, 3, 1, 1);
    gap_pattern.delete();
    wait_pass();

    check_equal("model TOP_DROP_COUNT", model.top_drop_count, 3);
    for (int s = 0; s < SLICES; s++) begin
      check_equal($sformatf("model DROP_COUNT of slice %0d", s), model.drop_count[s], 3);
      check_equal($sformatf("model HAZARD_COUNT of slice %0d", s), model.hazard_count[s], 4);
    end
    check_status();

    // Counters saturate. Alternating identity and swapped REs give eight
    // hazards per slice and pair, then six crossbar drops a beat, then one
    // drop per slice a beat, with the kept antennas eight beats apart.
    for (int k = 0; k < 40; k++) begin
      send_re(order, 2 * k, 0, 0, 1);
      send_re(stimulus::swapped_order(), 2 * k + 1, 0, 0, 1);
    end
    for (int k = 0; k < 43; k++) begin
      int x = k & 7;
      antennas = '{x, x + 8, x ^ 2, x ^ 4, x ^ 6, (x ^ 2) + 8, (x ^ 4) + 8, (x ^ 6) + 8};
      send_beat(stim.random_beat(antennas), (k == 0) ? 6 : 0);
    end
    for (int k = 0; k < 255; k++) begin
      int x = k & 7;
      for (int s = 0; s < SLICES; s++) begin
        antennas[2 * s] = 16 * s + x;
        antennas[2 * s + 1] = 16 * s + (x ^ 2);
      end
      send_beat(stim.random_beat(antennas), (k == 0) ? 6 : 0);
    end
    gap_pattern = '{6, 0, 0, 0, 0, 0, 0, 0};
    gap_index = 0;
    send_re(order, 0, 1, 1);
    gap_pattern.delete();
    wait_pass();
    expect_results(2);
    for (int s = 0; s < SLICES; s++)
      if (model.hazard_count[s] < 255 || model.drop_count[s] < 255 || model.top_drop_count < 255)
        fail($sformatf("counters of slice %0d do not reach saturation in the model", s));
    check_status();
  endtask
