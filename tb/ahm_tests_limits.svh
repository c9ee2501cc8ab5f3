// Runs at the count limit of the records and at the edges of the outlier rule.

  // Fixed samples

  // Every RE of these runs is in identity order with the sample of antenna a
  // taken from level_i[a], level_q[a] and level_null[a], and no clip flag.
  int level_i [ANTENNAS];
  int level_q [ANTENNAS];
  bit level_null [ANTENNAS];

  function automatic void set_level(int amplitude, bit is_null = 0);
    for (int a = 0; a < ANTENNAS; a++) begin
      level_i[a] = amplitude;
      level_q[a] = -(amplitude / 2);
      level_null[a] = is_null;
    end
  endfunction

  task automatic send_level_re(int ref_i, int ref_q, bit symbol_end = 0, bit slot_end = 0,
                               int gap = 0);
    for (int j = 0; j < 8; j++) begin
      beat_t b;
      for (int l = 0; l < LANES; l++) begin
        int a = 8 * l + j;
        b.lane[l].i = level_i[a];
        b.lane[l].q = level_q[a];
        b.lane[l].antenna = a;
        b.lane[l].is_null = level_null[a];
        b.lane[l].clip = 0;
      end
      b.ref_i = ref_i;
      b.ref_q = ref_q;
      b.symbol_end = symbol_end && j == 7;
      b.slot_end = slot_end && j == 7;
      send_beat(b, gap);
    end
    while (lane_queue.size() >= 16) @(posedge clk);
  endtask

  // Core reset alone with idle lanes. The ring keeps its shadow registers,
  // and the refresh commit after the reset loads them into the core.
  // lane_tready cannot rise before the release has passed its synchronizer,
  // the reset has been stretched by 64 cycles and every bank has written its
  // 256 rows in alternate cycles (READY_CYCLES_MIN).

  task automatic reset_core_alone(int low_cycles);
    longint release_cycle;
    flush_lanes();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    model.core_reset(shadow);
    model_other_phase.core_reset(shadow);
    alarm_due = -1;
    pass_cycles.delete();
    wait_ready();
    if (cycle - release_cycle < READY_CYCLES_MIN)
      fail($sformatf("lane_tready rose %0d cycles after rst_n", cycle - release_cycle));
  endtask

  // A configuration check means nothing unless a configuration that
  // differs in the bit under test gives other results from the same records
  function automatic void expect_config_matters(pass_result pass, config_t other, string what);
    pass_result copy = new();
    bit same = 1;
    copy.epoch = pass.epoch;
    copy.cfg = other;
    copy.records = pass.records;
    copy.evaluate();
    foreach (copy.words[a]) same &= (copy.words[a] == pass.words[a]);
    if (same) fail($sformatf("%s: the stimulus gives the same results either way", what));
  endfunction

  function automatic void check_subband_n(pass_result pass, int subband, int expected, string what);
    for (int a = 0; a < ANTENNAS; a++) begin
      record_t r = pass.record_of(a, subband);
      if (r.n != expected)
        fail($sformatf("model, %s: antenna %0d subband %0d holds N %0d, expected %0d",
                       what, a, subband, r.n, expected));
    end
  endfunction

  // Subband counters

  // With a width of W, subbands 0 to 30 take the first 31 W REs of a symbol
  // and subband 31 the rest, until its N reaches 2047. Totals add up the
  // same whichever subband a sample lands in, so a wrong counter only shows
  // where it moves the point at which a record stops taking samples. The
  // amplitudes below make every such move large. The last four REs that
  // subband 31 takes carry most of the slot's power and the REs after them
  // far more. The 31 W REs from 2047 on are what a counter stuck in
  // subband 0 would lose.
  function automatic int edge_amplitude(int re, int width);
    int cut = 31 * width + COUNT_MAX;
    if (re >= cut) return 2047;
    if (re >= cut - 4) return 1000;
    if (re >= COUNT_MAX) return 40;
    return 2;
  endfunction

  task automatic test_subbands();
    watchdog_cycles = 200000;
    reset_all();

    // Slot 1 with a width of 1, written but not committed before a core
    // reset alone, so that it reaches the core with the refresh and applies
    // from the first beat
    ring_write(0, 1, 1);
    reset_core_alone(20);
    for (int re = 0; re < 31 + COUNT_MAX + 39; re++) begin
      set_level(edge_amplitude(re, 1));
      send_level_re(1024, 0, 0, 0, 0);
    end

    // width of slot 2
    ring_write(0, 1, 2);
    commit_config();

    send_level_re(1024, 0, 1, 1, 0);
    wait_pass();
    check_subband_n(model.finished[0], 0, 1, "width 1");
    check_subband_n(model.finished[0], 31, COUNT_MAX, "width 1");

    // Slot 2 with a width of 2. Its first REs have random gaps between
    // beats.
    lane_density_permille = 700;
    for (int re = 0; re < 31 * 2 + COUNT_MAX + 200; re++) begin
      set_level(edge_amplitude(re, 2));
      send_level_re(1024, 0, re == 31 * 2 + COUNT_MAX + 199, 0, (re < 64) ? -1 : 0);
    end

    // width of slot 3
    ring_write(0, 1, 200);
    commit_config();

    // The next symbol restarts at subband 0. Subband 31 is full, so only
    // the first 62 REs count.
    for (int re = 0; re < 90; re++) begin
      set_level((re < 62) ? 200 : 2047);
      send_level_re(1024, 0, re == 89, re == 89, 0);
    end
    wait_pass();
    check_subband_n(model.finished[1], 0, 4, "width 2");
    check_subband_n(model.finished[1], 31, COUNT_MAX, "width 2");

    // width of slot 4
    ring_write(0, 1, 16);
    commit_config();

    // Slot 3 with a width of 200: ten symbols of 210 REs put 2000 samples in
    // subband 0 and 100 in subband 1, so no record is full. The last 53 REs
    // are what a counter that never reached the width would lose.
    for (int symbol = 0; symbol < 10; symbol++)
      for (int re = 0; re < 210; re++) begin
        set_level((symbol == 9 && re >= 157) ? 300 : 2);
        send_level_re(1024, 0, re == 209, symbol == 9 && re == 209, 0);
      end
    wait_pass();
    check_subband_n(model.finished[2], 0, 2000, "width 200");
    check_subband_n(model.finished[2], 1, 100, "width 200");

    // Slot 4 with a width of 16 and three REs in four null, so that N0
    // totals pass 512
    lane_density_permille = 800;
    for (int re = 0; re < 700; re++) begin
      set_level(3 + re % 5, re % 4 != 3);
      send_level_re(-2000, 700, re == 699, re == 699, -1);
    end
    wait_pass();
    expect_results(4);
    if (model.finished[3].totals[0].n0t < 512)
      fail($sformatf("model N0 total of antenna 0 is %0d", model.finished[3].totals[0].n0t));
    check_status();
  endtask

  // Outlier rule

  // Metric 0 of an antenna whose 64 samples all have I = A and Q = 0 is
  // L(A*A), because L(64x) = L(x) + 96. Columns of 0, 137 and 337 (A = 1, 20
  // and 1500) put the same nine values in every window, with a median and a
  // deviation of 137. Antenna 9 sends I = Q = 5, whose complex square rounds
  // to zero, and antenna 54 sends I = +20 and -20 in turn, whose sums are
  // zero.
  function automatic void set_panel(int re);
    int column_amplitude [8] = '{1, 20, 1500, 1, 20, 1500, 1, 20};
    for (int a = 0; a < ANTENNAS; a++) begin
      level_i[a] = column_amplitude[a % 8];
      level_q[a] = 0;
      level_null[a] = 0;
    end
    level_i[9] = 5;
    level_q[9] = 5;
    level_i[54] = (re % 2 == 0) ? 20 : -20;
  endfunction

  // One slot of 64 panel REs. The reference of 1023 + j0 leaves the
  // product of I = 1 one short of a whole unit after the shift by 10, so xr
  // is 0 there.
  task automatic send_panel_slot(int gap = -1);
    for (int re = 0; re < 64; re++) begin
      set_panel(re);
      send_level_re(1023, 0, re == 63, re == 63, gap);
    end
  endtask

  // Null REs of zero samples at the carrier's load, which keep a pass's
  // readback to the read slots that they leave free. They add to N0 alone,
  // and with P0 at zero the noise floor stays 0.
  task automatic send_null_fill(int res);
    int density = lane_density_permille;
    lane_density_permille = 700;
    set_level(0, 1);
    for (int re = 0; re < res; re++) send_level_re(1024, 0, 0, 0, -1);
    lane_density_permille = density;
  endtask

  task automatic read_pass_cycles(output int value);
    int low;
    int high;
    ring_read(5, 2, low);
    ring_read(5, 3, high);
    value = 256 * high + low;
  endtask

  task automatic test_panel();
    order_t order = stimulus::identity_order();
    config_t wide = default_config();
    config_t floor_high = default_config();
    config_t waiting = default_config();
    config_t other;
    int overruns;
    int cycles_read;
    longint stall_start;
    beat_t last_beat;
    watchdog_cycles = 180000;
    stim.faulty();
    reset_all();
    lane_density_permille = 700;

    // Slot 0 ends normally. The pass of slot 1 is aborted while it reads
    // back with idle lanes, so its readback beats are still on their way to
    // the statistics partition when the pass of slot 2 starts. Slot 2 is a
    // single beat, which leaves most read slots to the readback.
    // Page 1 is left partly read, and the panel slot that follows (epoch 3)
    // meets its rows as the clear after reset left them. Slot 2 and that
    // panel slot are measured under a multiple of F0h.
    send_slot(order, 100);
    wait_pass();
    send_symbol(order, 100);
    wide.mult = 'hf0;
    ring_write(0, 2, wide.mult);
    commit_config();
    send_re(order, 100, 1, 1);
    flush_lanes();
    repeat (700) @(posedge clk);
    if (model.running == null || model.streaming) fail("no pass in readback before the abort");
    overruns = model.overrun_count;
    last_beat = stim.random_beat(order[0]);
    last_beat.symbol_end = 1;
    last_beat.slot_end = 1;
    send_beat(last_beat, 0);
    flush_lanes();
    check_equal("model overruns after a swap in readback", model.overrun_count, overruns + 1);
    wait_pass();

    // A multiple of 60 with a deviation of 137 sets the threshold far above
    // every distance, and a floor of 200 flags distances from 201 on
    floor_high.mult = 0;
    floor_high.floor = 200;
    ring_write(0, 2, floor_high.mult);
    ring_write(0, 3, floor_high.floor);
    commit_config();
    send_panel_slot();
    send_null_fill(300);
    wait_pass();
    other = wide;
    other.mult = 1;
    expect_config_matters(model.finished[model.finished.size() - 1], other, "multiple F0h");

    // The stream of the floor slot stalls until its pass has waited behind
    // it for longer than PASS_CYCLES can count. The three short slots in
    // between are dropped in turn, which leaves the page of the last slot
    // unclean.
    waiting.mult = 'h20;
    waiting.floor = 16;
    ring_write(0, 2, waiting.mult);
    ring_write(0, 3, waiting.floor);
    commit_config();
    stall_results(1000000);
    send_panel_slot();
    flush_lanes();
    while (!stream_open) @(posedge clk);
    other = floor_high;
    other.floor = 72;
    expect_config_matters(model.running, other, "floor C8h");
    for (int slot = 0; slot < 3; slot++) send_slot(order, 1);
    send_panel_slot();
    flush_lanes();
    stall_start = cycle;
    other = waiting;
    other.mult = 0;
    expect_config_matters(model.waiting, other, "multiple 20h of a waiting pass");
    if (!model.slot_unclean) fail("model: the slot after three dropped passes is not unclean");
    ring_write(0, 2, 12);
    ring_write(0, 3, 16);
    commit_config();
    while (cycle - stall_start < 66000) @(posedge clk);
    stall_results(0);
    wait_pass();
    wait_status();
    read_pass_cycles(cycles_read);
    check_equal("PASS_CYCLES of a pass that waited", cycles_read, 65535);

    // The unclean slot gives no result. Its readback is left time to end.
    send_slot(order, 2);
    flush_lanes();
    repeat (12000) @(posedge clk);
    send_panel_slot();
    wait_pass();
    expect_results(6);
    check_equal("model overruns", model.overrun_count, overruns + 5);
    check_status();
  endtask
