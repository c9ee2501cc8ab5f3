// Self-checking testbench of the statistics partition alone, driven from its ports.
`timescale 1ns/1ps

module ahm_stats_tb #(
  parameter string DEFAULT_TEST = "passes"
);
  import ahm_model::*;

  localparam int RECORDS = ANTENNAS * SUBBANDS;
  localparam int BEATS = 16 * SUBBANDS * 4;
  localparam int STATUS_LAG = 4;
  localparam int MEDIAN_SAFE = 1500;

  // Clock

  real  period_ns = 0.943;
  logic clk = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Design

  logic        rst_n = 1'b0;
  logic        cfg_swap = 1'b0;
  logic [1:0]  cfg_swap_epoch = '0;
  logic [7:0]  cfg_outlier_mult = '0;
  logic [7:0]  cfg_outlier_floor = '0;
  logic [4:0]  cfg_metric_mask = '0;
  wire         rb_req;
  wire  [1:0]  rb_req_epoch;
  logic [3:0]  rb_valid = '0;
  logic [63:0] rb_data [4];
  logic [3:0]  rb_last = '0;
  logic [1:0]  rb_epoch [4];
  wire  [63:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  logic        res_tready = 1'b1;
  wire  [63:0] alarm;
  wire  [7:0]  stat_pass_count;
  wire  [7:0]  stat_overrun_count;
  wire  [15:0] stat_pass_cycles;
  wire         stat_busy;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      rb_data[s] = '0;
      rb_epoch[s] = '0;
    end
  end

  ahm_stats dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_swap           (cfg_swap),
    .cfg_swap_epoch     (cfg_swap_epoch),
    .cfg_outlier_mult   (cfg_outlier_mult),
    .cfg_outlier_floor  (cfg_outlier_floor),
    .cfg_metric_mask    (cfg_metric_mask),
    .rb_req             (rb_req),
    .rb_req_epoch       (rb_req_epoch),
    .rb0_valid          (rb_valid[0]),
    .rb0_data           (rb_data[0]),
    .rb0_last           (rb_last[0]),
    .rb0_epoch          (rb_epoch[0]),
    .rb1_valid          (rb_valid[1]),
    .rb1_data           (rb_data[1]),
    .rb1_last           (rb_last[1]),
    .rb1_epoch          (rb_epoch[1]),
    .rb2_valid          (rb_valid[2]),
    .rb2_data           (rb_data[2]),
    .rb2_last           (rb_last[2]),
    .rb2_epoch          (rb_epoch[2]),
    .rb3_valid          (rb_valid[3]),
    .rb3_data           (rb_data[3]),
    .rb3_last           (rb_last[3]),
    .rb3_epoch          (rb_epoch[3]),
    .res_tdata          (res_tdata),
    .res_tvalid         (res_tvalid),
    .res_tlast          (res_tlast),
    .res_tready         (res_tready),
    .alarm              (alarm),
    .stat_pass_count    (stat_pass_count),
    .stat_overrun_count (stat_overrun_count),
    .stat_pass_cycles   (stat_pass_cycles),
    .stat_busy          (stat_busy),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Random numbers, the same sequence in every simulator

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(draw() % 100) < percent;
  endfunction

  function automatic longint unsigned draw64();
    return {draw(), draw()};
  endfunction

  // Bookkeeping

  string  test_name = DEFAULT_TEST;
  bit     verbose = 0;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int     words_checked = 0;
  int     passes_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Pages. page holds the records of the newest slot of each epoch as the
  // slices send them, and slot the expected outcome of that slot.

  localparam int STYLE_MIXED = 0;
  localparam int STYLE_EXTREME = 1;

  logic [255:0] page [4][RECORDS];
  pass_result   slot [4];
  int           page_style = STYLE_MIXED;

  function automatic longint signed_value(int bits);
    longint limit = 64'sd1 <<< (bits - 1);
    return longint'(draw64() % longint'(2 * limit)) - limit;
  endfunction

  function automatic longint unsigned_value(int bits);
    return longint'(draw64() & ((64'd1 << bits) - 1));
  endfunction

  function automatic longint at_most(longint value, int bits);
    longint largest = (64'sd1 <<< bits) - 1;
    return (value > largest) ? largest : value;
  endfunction

  function automatic record_t extreme_record(int kind);
    record_t r = zero_record();
    if (kind == 0 || kind == 1) begin
      r.n = COUNT_MAX;
      r.n0 = COUNT_MAX;
      r.p = (64'sd1 <<< 35) - 1;
      r.p0 = (64'sd1 <<< 35) - 1;
      r.si = (kind == 0) ? (64'sd1 <<< 22) - 1 : -(64'sd1 <<< 22);
      r.sq = (kind == 0) ? (64'sd1 <<< 22) - 1 : -(64'sd1 <<< 22);
      r.c2r = (kind == 0) ? (64'sd1 <<< 28) - 1 : -(64'sd1 <<< 28);
      r.c2i = (kind == 0) ? (64'sd1 <<< 28) - 1 : -(64'sd1 <<< 28);
      r.xr = (kind == 0) ? (64'sd1 <<< 28) - 1 : -(64'sd1 <<< 28);
      r.xi = (kind == 0) ? -(64'sd1 <<< 28) : (64'sd1 <<< 28) - 1;
    end else if (kind == 2) begin
      r.n = 1;
    end else if (kind == 3) begin
      r.n0 = draw_range(1, 3);
      r.p0 = draw_range(0, 1);
    end else begin
      r.n = draw_range(0, 1);
      r.p = draw_range(0, 1);
      r.si = signed_value(23);
      r.sq = signed_value(23);
      r.c2r = signed_value(29);
      r.c2i = signed_value(29);
      r.xr = signed_value(29);
      r.xi = signed_value(29);
    end
    return r;
  endfunction

  // Most antennas of a page share a level and a few stand apart, so that
  // windows see both small and large deviations.
  function automatic void fill_page(int epoch);
    pass_result result = new();
    int base_power = draw_range(8, 20);
    int base_signal = draw_range(4, 18);
    for (int a = 0; a < ANTENNAS; a++) begin
      int kind = draw_range(0, 99);
      int extreme_kind = draw_range(0, 5);
      int power_bits = base_power + draw_range(-1, 1);
      int noise_bits = base_power - draw_range(2, 6);
      int signal_bits = base_signal + draw_range(-1, 1);
      int image_bits = draw_range(2, 26);
      int correlation_bits = draw_range(2, 28);
      if (kind >= 85) begin
        power_bits = draw_range(1, 24);
        signal_bits = draw_range(1, 22);
      end
      for (int b = 0; b < SUBBANDS; b++) begin
        record_t r = zero_record();
        if (page_style == STYLE_EXTREME && extreme_kind < 5) begin
          r = extreme_record(extreme_kind);
        end else if (kind < 3) begin
          r = zero_record();
        end else if (kind < 6 && chance(80)) begin
          r = zero_record();
        end else begin
          r.n = draw_range(0, COUNT_MAX);
          r.p = at_most(longint'(r.n) * unsigned_value(power_bits), 35);
          if (kind >= 6 && kind < 9) begin
            r.n0 = 0;
            r.p0 = 0;
          end else begin
            r.n0 = draw_range(0, 300);
            r.p0 = at_most(longint'(r.n0) * unsigned_value(noise_bits < 1 ? 1 : noise_bits), 35);
          end
          r.si = signed_value(signal_bits);
          r.sq = signed_value(signal_bits);
          r.c2r = signed_value(image_bits);
          r.c2i = signed_value(image_bits);
          r.xr = signed_value(correlation_bits);
          r.xi = signed_value(correlation_bits);
        end
        r.epoch = epoch;
        result.records[a * SUBBANDS + b] = r;
        page[epoch][a * SUBBANDS + b] = pack_record(r);
      end
    end
    slot[epoch] = result;
  endfunction

  // Slices: each serves the newest request, after a wait and with gaps. A
  // readback that a new request stops may still send a few beats, and a
  // slice may send beats after its rb_last, both of which the partition
  // must ignore.

  typedef struct {
    bit     serving;
    int     epoch;
    int     next;
    int     wait_cycles;
    bit     finished;
    longint last_cycle;
    int     old_epoch;
    int     old_next;
    int     old_left;
  } slice_t;

  slice_t slices [SLICES];
  int     gap_percent = 0;
  int     start_delay = 0;
  int     stray_percent = 0;

  // Reference of the pass control

  class stats_pass;
    pass_result expected;
    int         epoch;
    bit         unclean;
    longint     swap_cycle;
    bit         streaming;
    int         offered;
    longint     readback_end;
  endclass

  typedef struct {
    int     epoch;
    longint at;
  } request_t;

  stats_pass   running;
  stats_pass   waiting;
  stats_pass   newest;
  int          swaps_taken = 0;
  int          alias_count [2];
  bit          slot_unclean;
  int          expected_passes;
  int          expected_overruns;
  logic [63:0] expected_alarm;
  request_t    requests [$];
  longint      busy_changed;
  longint      passes_changed;
  longint      overruns_changed;
  bit          previous_busy;
  bit          cycles_pending;
  int          expected_cycles;
  bit          previous_reset = 1'b0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic        previous_last;
  bit          request_seen;
  logic [1:0]  request_epoch;

  function automatic void reference_reset();
    running = null;
    waiting = null;
    newest = null;
    alias_count[0] = 0;
    alias_count[1] = 0;
    slot_unclean = 0;
    expected_passes = 0;
    expected_overruns = 0;
    expected_alarm = '0;
    requests.delete();
    busy_changed = cycle;
    passes_changed = cycle;
    overruns_changed = cycle;
    cycles_pending = 0;
    previous_valid = 0;
  endfunction

  // The simulators may evaluate both sides of && on a class handle, so
  // these test the handle first.
  function automatic bit streaming();
    if (running == null) return 0;
    return running.streaming;
  endfunction

  function automatic bit unclean();
    if (running == null) return 0;
    return running.unclean;
  endfunction

  function automatic int offered();
    if (running == null) return 0;
    return running.offered;
  endfunction

  function automatic longint readback_end();
    if (running == null) return -2;
    return running.readback_end;
  endfunction

  function automatic bit reference_busy();
    return (running != null) || (waiting != null);
  endfunction

  function automatic void count_overrun(int page_number, bit early);
    expected_overruns++;
    overruns_changed = cycle;
    if (early && alias_count[page_number] < 2) alias_count[page_number]++;
  endfunction

  function automatic void start_pass(stats_pass pass, longint trigger);
    request_t request;
    running = pass;
    pass.streaming = 0;
    pass.offered = 0;
    pass.readback_end = -1;
    request.epoch = pass.epoch;
    request.at = trigger + 2;
    requests.push_back(request);
  endfunction

  function automatic void take_swap();
    stats_pass pass = new();
    int epoch = int'(cfg_swap_epoch);
    pass.epoch = epoch;
    pass.swap_cycle = cycle;
    pass.unclean = slot_unclean;
    pass.expected = slot[epoch];
    pass.expected.epoch = epoch;
    pass.expected.cfg.mult = int'(cfg_outlier_mult);
    pass.expected.cfg.floor = int'(cfg_outlier_floor);
    pass.expected.cfg.mask = int'(cfg_metric_mask);
    pass.expected.evaluate();
    newest = pass;
    swaps_taken++;

    // a pass before its stream is aborted, a waiting one dropped
    if (!streaming()) begin
      if (running != null) count_overrun(running.epoch & 1, 1);
      running = null;
    end
    if (running != null) begin
      if (waiting != null) count_overrun(waiting.epoch & 1, 1);
      waiting = pass;
    end else begin
      start_pass(pass, cycle);
    end

    // the page that the next slot writes is judged
    slot_unclean = (alias_count[1 - (epoch & 1)] == 2);
  endfunction

  // Monitor of one cycle, with the port values of that cycle

  task automatic observe();
    bit offer_new;

    if (previous_reset) begin
      if (res_tvalid !== 1'b0 || rb_req !== 1'b0 || alarm !== '0 || stat_busy !== 1'b0 ||
          stat_pass_count !== '0 || stat_overrun_count !== '0 || stat_pass_cycles !== '0)
        fail("outputs after a reset cycle are not at their reset values");
    end
    previous_reset = !rst_n;
    request_seen = 0;
    if (!rst_n) begin
      reference_reset();
      return;
    end

    // readback requests
    if (rb_req === 1'b1) begin
      request_seen = 1;
      request_epoch = rb_req_epoch;
      if (requests.size() == 0) begin
        fail($sformatf("rb_req for epoch %0d with no pass starting", rb_req_epoch));
      end else begin
        request_t request = requests.pop_front();
        if (request.at != cycle || request.epoch != int'(rb_req_epoch))
          fail($sformatf("rb_req for epoch %0d, expected epoch %0d in cycle %0d",
                         rb_req_epoch, request.epoch, request.at));
      end
    end else if (rb_req !== 1'b0) begin
      fail("rb_req unknown");
    end
    if (requests.size() > 0 && requests[0].at < cycle) begin
      fail($sformatf("no rb_req for epoch %0d in cycle %0d", requests[0].epoch, requests[0].at));
      void'(requests.pop_front());
    end

    // result words, new or held
    if (cycles_pending) begin
      if (stat_pass_cycles !== 16'(expected_cycles))
        fail($sformatf("stat_pass_cycles %0d, expected %0d", stat_pass_cycles, expected_cycles));
      cycles_pending = 0;
    end
    offer_new = 0;
    if (res_tvalid === 1'b1) begin
      if (previous_valid && !previous_ready) begin
        if (res_tdata !== previous_data || res_tlast !== previous_last)
          fail("result word changed while offered");
      end else begin
        offer_new = 1;
      end
    end else if (res_tvalid !== 1'b0) begin
      fail("res_tvalid unknown");
    end
    if (offer_new) begin
      if (running == null) begin
        fail($sformatf("result word %016h with no pass streaming", res_tdata));
      end else if (running.unclean) begin
        fail($sformatf("result word %016h in an unclean pass", res_tdata));
      end else if (running.offered >= ANTENNAS) begin
        fail("more than 64 result words in a pass");
      end else begin
        int index = running.offered;
        if (res_tdata !== running.expected.words[index])
          fail($sformatf("epoch %0d antenna %0d: word %016h, expected %016h", running.epoch, index,
                         res_tdata, running.expected.words[index]));
        if (res_tlast !== (index == ANTENNAS - 1))
          fail($sformatf("res_tlast %b on word %0d", res_tlast, index));
        if (index == 0) begin
          running.streaming = 1;
          alias_count[running.epoch & 1] = 0;
        end
        if (index == ANTENNAS - 1) begin
          cycles_pending = 1;
          expected_cycles = (cycle - running.swap_cycle > 65535) ? 65535 : int'(cycle - running.swap_cycle);
        end
        running.offered++;
        words_checked++;
      end
    end

    if (alarm !== expected_alarm)
      fail($sformatf("alarm %016h, expected %016h", alarm, expected_alarm));

    // a swap is judged before a transfer of the same cycle
    if (cfg_swap === 1'b1) begin
      take_swap();
    end else if (cfg_swap !== 1'b0) begin
      fail("cfg_swap unknown");
    end

    if (res_tvalid === 1'b1 && res_tready && res_tlast === 1'b1 && streaming()) begin
      expected_passes++;
      passes_changed = cycle;
      passes_checked++;
      expected_alarm = running.expected.alarm;
      if (verbose)
        $display("cycle %0d: pass of epoch %0d ends, mult %0d floor %0d mask %02h, alarm %016h", cycle,
                 running.epoch, running.expected.cfg.mult, running.expected.cfg.floor,
                 running.expected.cfg.mask, running.expected.alarm);
      running = null;
      if (waiting != null) begin
        start_pass(waiting, cycle);
        waiting = null;
      end
    end
    previous_valid = (res_tvalid === 1'b1);
    previous_ready = res_tready;
    previous_data = res_tdata;
    previous_last = res_tlast;

    // readback of the running pass and the end of an unclean one
    if (readback_end() == -1) begin
      int     finished = 0;
      longint latest = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (slices[s].serving && slices[s].epoch == running.epoch && slices[s].finished) begin
          finished++;
          if (slices[s].last_cycle > latest) latest = slices[s].last_cycle;
        end
      end
      if (finished == SLICES) running.readback_end = latest;
    end
    if (unclean() && readback_end() >= 0 && cycle == readback_end() + 2) begin
      count_overrun(running.epoch & 1, 0);
      alias_count[running.epoch & 1] = 0;
      running = null;
    end

    // status, once settled
    if (reference_busy() != previous_busy) busy_changed = cycle;
    previous_busy = reference_busy();
    if (cycle - busy_changed >= STATUS_LAG && stat_busy !== reference_busy())
      fail($sformatf("stat_busy %b, expected %b", stat_busy, reference_busy()));
    if (cycle - passes_changed >= STATUS_LAG && stat_pass_count !== 8'(expected_passes > 255 ? 255 : expected_passes))
      fail($sformatf("stat_pass_count %0d, expected %0d", stat_pass_count, expected_passes));
    if (cycle - overruns_changed >= STATUS_LAG &&
        stat_overrun_count !== 8'(expected_overruns > 255 ? 255 : expected_overruns))
      fail($sformatf("stat_overrun_count %0d, expected %0d", stat_overrun_count, expected_overruns));
  endtask

  function automatic logic [63:0] beat_data(int s, int epoch, int beat);
    int local_antenna = beat / (SUBBANDS * 4);
    int subband = (beat / 4) % SUBBANDS;
    return page[epoch][(16 * s + local_antenna) * SUBBANDS + subband][64 * (beat % 4) +: 64];
  endfunction

  task automatic drive_slices(bit next_reset);
    for (int s = 0; s < SLICES; s++) begin
      logic       valid = 1'b0;
      logic       last = 1'b0;
      logic [1:0] epoch = 2'(draw());
      logic [63:0] data = draw64();

      if (next_reset || !rst_n) begin
        slices[s] = '{default: 0};
        if (next_reset) begin
          valid = 1'(draw());
          last = 1'(draw());
        end
      end else begin
        if (request_seen) begin
          if (slices[s].serving && !slices[s].finished && chance(stray_percent)) begin
            slices[s].old_epoch = slices[s].epoch;
            slices[s].old_next = slices[s].next;
            slices[s].old_left = draw_range(1, 4);
          end
          slices[s].serving = 1;
          slices[s].epoch = int'(request_epoch);
          slices[s].next = 0;
          slices[s].finished = 0;
          slices[s].wait_cycles = draw_range(0, start_delay);
        end
        if (slices[s].old_left > 0 && slices[s].old_next < BEATS) begin
          valid = 1'b1;
          epoch = 2'(slices[s].old_epoch);
          data = beat_data(s, slices[s].old_epoch, slices[s].old_next);
          last = (slices[s].old_next == BEATS - 1);
          slices[s].old_next++;
          slices[s].old_left--;
        end else if (slices[s].serving && !slices[s].finished) begin
          slices[s].old_left = 0;
          if (slices[s].wait_cycles > 0) begin
            slices[s].wait_cycles--;
          end else if (!chance(gap_percent)) begin
            valid = 1'b1;
            epoch = 2'(slices[s].epoch);
            data = beat_data(s, slices[s].epoch, slices[s].next);
            last = (slices[s].next == BEATS - 1);
            if (last) begin
              slices[s].finished = 1;
              slices[s].last_cycle = cycle + 1;
            end
            slices[s].next++;
          end
        end else if (slices[s].serving && slices[s].finished && chance(stray_percent)) begin
          valid = 1'b1;
          epoch = 2'(slices[s].epoch);
          last = 1'(draw());
        end
      end
      rb_valid[s] <= valid;
      rb_last[s] <= last;
      rb_epoch[s] <= epoch;
      rb_data[s] <= data;
    end
  endtask

  // Driver of the next cycle. A test asks for a swap with swap_wanted. It
  // goes out only where its outcome is fixed: never from MEDIAN_SAFE cycles
  // after a readback ends until the first result word, where the swap may
  // meet the start of the stream, and never near the end of an unclean
  // pass's readback.

  int          reset_left = 0;
  bit          swap_wanted = 0;
  bit          swap_on_last_transfer = 0;
  int          swaps_issued = 0;
  int          next_epoch = 0;
  logic [7:0]  swap_mult;
  logic [7:0]  swap_floor;
  logic [4:0]  swap_mask;
  bit          config_noise = 1;
  int          ready_percent = 100;
  bit          ready_low = 0;

  function automatic bit swap_allowed();
    if (running == null) return 1;
    if (running.streaming) return 1;
    if (running.unclean) begin
      for (int s = 0; s < SLICES; s++)
        if (slices[s].finished || slices[s].next > BEATS - 16) return 0;
      return 1;
    end
    if (running.readback_end < 0) return 1;
    return (cycle + 1 - running.readback_end) < MEDIAN_SAFE;
  endfunction

  task automatic drive();
    bit next_reset = (reset_left > 0);
    bit swap = 0;
    bit ready;

    if (next_reset) reset_left--;
    rst_n <= !next_reset;

    // result handshake; with swap_on_last_transfer the last word is held
    // until it can be taken in the cycle of the swap
    ready = !ready_low && chance(ready_percent);
    if (swap_wanted && swap_on_last_transfer && streaming() && !next_reset) begin
      bit held = (res_tvalid === 1'b1) && !res_tready;
      if (held && res_tlast === 1'b1) begin
        ready = 1;
        swap = 1;
      end else if (offered() >= ANTENNAS - 1 && !held) begin
        ready = 0;
      end
    end else if (swap_wanted && !next_reset && swap_allowed()) begin
      swap = 1;
    end
    if (next_reset) ready = 1'(draw());
    res_tready <= ready;

    if (swap) begin
      fill_page(next_epoch);
      cfg_swap <= 1'b1;
      cfg_swap_epoch <= 2'(next_epoch);
      cfg_outlier_mult <= swap_mult;
      cfg_outlier_floor <= swap_floor;
      cfg_metric_mask <= swap_mask;
      next_epoch = (next_epoch + 1) % 4;
      swap_wanted = 0;
      swap_on_last_transfer = 0;
      swaps_issued++;
    end else begin
      cfg_swap <= next_reset ? 1'(draw()) : 1'b0;
      if (config_noise || next_reset) begin
        cfg_swap_epoch <= 2'(draw());
        cfg_outlier_mult <= 8'(draw());
        cfg_outlier_floor <= 8'(draw());
        cfg_metric_mask <= 5'(draw());
      end
    end

    drive_slices(next_reset);
  endtask

  always @(posedge clk) begin
    observe();
    drive();
    cycle++;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_test();
    end
  end

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_for(int count);
    reset_left = count;
    wait_cycles(count + 2);
  endtask

  task automatic choose_config();
    case (draw_range(0, 5))
      0: begin swap_mult = 8'd12; swap_floor = 8'd16; swap_mask = 5'h1f; end
      1: begin swap_mult = 8'd0; swap_floor = 8'(draw()); swap_mask = 5'(draw()); end
      2: begin swap_mult = 8'hff; swap_floor = 8'(draw_range(0, 8)); swap_mask = 5'h1f; end
      3: begin swap_mult = 8'(draw()); swap_floor = 8'hff; swap_mask = 5'(draw()); end
      default: begin swap_mult = 8'(draw()); swap_floor = 8'(draw_range(0, 40)); swap_mask = 5'(draw()); end
    endcase
  endtask

  task automatic swap_now();
    int target = swaps_taken + 1;
    choose_config();
    swap_wanted = 1;
    while (swaps_taken < target) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (running != null || waiting != null) @(posedge clk);
  endtask

  task automatic wait_streaming(int words);
    while (running != newest || !streaming() || offered() < words) @(posedge clk);
  endtask

  task automatic wait_readback(int beats);
    while (running != newest || running == null) @(posedge clk);
    while (slices[0].epoch != newest.epoch || slices[0].next < beats) @(posedge clk);
  endtask

  task automatic wait_median(int after);
    while (running != newest || readback_end() < 0) @(posedge clk);
    while (cycle < readback_end() + after) @(posedge clk);
  endtask

  task automatic finish_test();
    $display("checked %0d result words of %0d passes, %0d swaps, %0d overruns",
             words_checked, passes_checked, swaps_issued, expected_overruns);
    if (errors == 0) begin
      $display("PASS %s: %0d passes checked over %0d cycles", test_name, passes_checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // drains and compares the counters exactly
  task automatic end_test();
    wait_idle();
    wait_cycles(2 * STATUS_LAG);
    if (requests.size() != 0) fail($sformatf("%0d readback requests never seen", requests.size()));
    if (stat_pass_count !== 8'(expected_passes > 255 ? 255 : expected_passes) ||
        stat_overrun_count !== 8'(expected_overruns > 255 ? 255 : expected_overruns))
      fail($sformatf("counters %0d passes and %0d overruns, expected %0d and %0d", stat_pass_count,
                     stat_overrun_count, expected_passes, expected_overruns));
  endtask

  // Tests

  // Passes with stalls, gaps, late slices and configuration that changes
  // between swaps. Each new pass starts right behind the last one.
  task automatic test_passes();
    ready_percent = 70;
    gap_percent = 25;
    start_delay = 300;
    stray_percent = 30;
    swap_now();
    repeat (2) begin
      wait_streaming(60);
      swap_on_last_transfer = chance(50);
      swap_now();
    end
    wait_idle();
    wait_cycles(draw_range(0, 30));
    swap_now();
    end_test();
  endtask

  // Swaps during a stalled stream: the new pass waits with the configuration
  // of its own swap, a later swap drops it, and a pass that waits long
  // saturates its cycle count.
  task automatic test_waiting();
    ready_percent = 80;
    gap_percent = 10;
    start_delay = 40;
    swap_now();
    wait_streaming(3);
    ready_low = 1;
    swap_now();
    wait_cycles(draw_range(50, 400));
    ready_low = 0;
    wait_streaming(10);
    ready_low = 1;
    swap_now();
    wait_cycles(draw_range(10, 100));
    swap_now();
    wait_cycles(draw_range(10, 100));
    ready_low = 0;
    wait_streaming(30);
    ready_low = 1;
    swap_now();
    wait_cycles(66000);
    ready_low = 0;
    end_test();
  endtask

  // Swaps in readback and in the median engine, up to unclean slots on
  // both pages, one of them aborted in its own readback.
  task automatic test_aborts();
    ready_percent = 90;
    gap_percent = 15;
    start_delay = 100;
    stray_percent = 50;
    swap_now();
    wait_readback(draw_range(100, 1500));
    swap_now();
    wait_median(draw_range(5, 1000));
    swap_now();
    wait_readback(draw_range(10, 2000));
    swap_now();
    wait_idle();
    swap_now();
    wait_idle();
    wait_cycles(draw_range(20, 80));
    swap_now();
    wait_idle();
    repeat (3) begin
      swap_now();
      wait_readback(draw_range(10, 1800));
    end
    swap_now();
    wait_readback(draw_range(10, 1800));
    swap_now();
    wait_readback(draw_range(10, 1800));
    swap_now();
    wait_idle();
    swap_now();
    wait_idle();
    swap_now();
    end_test();
  endtask

  // Full and empty records, records with sums far beyond what their power
  // allows, and the extremes of the configuration
  task automatic test_extremes();
    page_style = STYLE_EXTREME;
    ready_percent = 100;
    start_delay = 5;
    repeat (3) begin
      swap_now();
      wait_idle();
    end
    end_test();
  endtask

  // Core reset in readback, in the median engine and while a word is
  // offered, each followed by a swap in the first cycle after it
  task automatic test_reset();
    ready_percent = 60;
    gap_percent = 10;
    start_delay = 20;
    swap_now();
    wait_readback(draw_range(50, 1500));
    choose_config();
    swap_wanted = 1;
    reset_for(draw_range(1, 6));
    wait_median(draw_range(10, 800));
    reset_left = draw_range(1, 6);
    choose_config();
    swap_wanted = 1;
    wait_cycles(reset_left + 2);
    wait_streaming(draw_range(1, 60));
    ready_low = 1;
    wait_cycles(3);
    reset_left = 1;
    choose_config();
    swap_wanted = 1;
    wait_cycles(3);
    ready_low = 0;
    wait_idle();
    end_test();
  endtask

  // Saturation of the pass count, for a run outside sign-off's time budget
  task automatic test_pass_count();
    watchdog_cycles = 4000000;
    config_noise = 0;
    for (int pass = 1; pass <= 256; pass++) begin
      swap_now();
      wait_idle();
      wait_cycles(STATUS_LAG + 1);
      if (stat_pass_count !== 8'(pass > 255 ? 255 : pass))
        fail($sformatf("stat_pass_count %0d after %0d passes", stat_pass_count, pass));
    end
    end_test();
  endtask

  task automatic run_test(string name);
    case (name)
      "passes":     test_passes();
      "waiting":    test_waiting();
      "aborts":     test_aborts();
      "extremes":   test_extremes();
      "reset":      test_reset();
      "pass_count": test_pass_count();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
    for (int e = 0; e < 4; e++) fill_page(e);
    if (self_check() != 0) fail("model self-check");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    reset_left = draw_range(2, 8);
    wait_cycles(reset_left + 2);
    next_epoch = draw_range(0, 3);
    run_test(test_name);
    finish_test();
  end

endmodule
