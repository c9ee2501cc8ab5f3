// Self-checking top-level testbench of ahm_top.
`timescale 1ns/1ps

`include "ahm_stimulus.svh"

module ahm_tb;
  import ahm_model::*;
  import ahm_stimulus::*;

  // Clocks and resets

  real  period_ns = 0.943;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift across
  // the core clock's.
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Design

  logic [255:0] lane_tdata = '0;
  logic [64:0]  lane_tuser = '0;
  logic         lane_tlast = 1'b0;
  logic         lane_tvalid = 1'b0;
  wire          lane_tready;
  logic [31:0]  ref_tdata = '0;
  wire  [63:0]  res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  logic         res_tready = 1'b1;
  wire  [63:0]  alarm;
  logic [7:0]   ring_in = '0;
  wire  [7:0]   ring_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  ahm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .lane_tdata  (lane_tdata),
    .lane_tuser  (lane_tuser),
    .lane_tlast  (lane_tlast),
    .lane_tvalid (lane_tvalid),
    .lane_tready (lane_tready),
    .ref_tdata   (ref_tdata),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
    .alarm       (alarm),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench state

  string     test_name = "workload";
  bit        verbose = 0;
  int        words_checked = 0;
  longint    beats_accepted = 0;
  int        errors = 0;
  longint    cycle = 0;
  longint    watchdog_cycles = 400000;
  ahm_ref    model;
  ahm_ref    model_other_phase;
  stimulus   stim;
  config_t   shadow;

  always @(posedge clk) cycle <= cycle + 1;

  // A transfer at the first clk edge after rst_n falls still completes, and
  // goes with the reset like the beats and words already inside. So a clk
  // edge belongs to the reset if rst_n is low at it or fell since the edge
  // before, even where a short pulse has already ended.
  longint core_reset_fall_cycle = -1;

  always @(negedge rst_n) core_reset_fall_cycle = cycle;

  function automatic bit core_reset_edge();
    return !rst_n || core_reset_fall_cycle == cycle;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s: expected %0d, got %0d", what, expected, got));
  endfunction

  task automatic finish_test();
    $display("checked %0d result words of %0d passes, %0d beats accepted",
             words_checked, model.pass_count, beats_accepted);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_test();
    end

  // Lane driver. Beats wait in lane_queue, each with the idle cycles to put
  // before it. Idle cycles carry random data, which the design must ignore.

  typedef struct {
    beat_t beat;
    int    gap;
  } lane_item_t;

  lane_item_t lane_queue [$];
  lane_item_t lane_current;
  bit         lane_pending = 0;
  int         lane_gap_left = 0;
  int         lane_density_permille = 1000;
  int         gap_pattern [$];
  int         gap_index = 0;
  bit         lane_ready_seen = 0;
  longint     swap_cycle [4];
  longint     last_accept_cycle = 0;
  longint     first_accept_cycle = 0;
  bit         mark_next_accept = 0;

  function automatic int next_gap();
    int gap = 0;
    if (gap_pattern.size() > 0) begin
      gap = gap_pattern[gap_index % gap_pattern.size()];
      gap_index++;
    end else begin
      while (gap < 1000 && !stim.chance(lane_density_permille)) gap++;
    end
    return gap;
  endfunction

  function automatic void accepted(beat_t b);
    last_accept_cycle = cycle;
    if (mark_next_accept) first_accept_cycle = cycle;
    mark_next_accept = 0;
    beats_accepted++;
    if (b.slot_end) swap_cycle[model.epoch] = cycle;
    model.accept(b, cycle);
    model_other_phase.accept(b, cycle);
    if (b.slot_end) begin
      compare_phases();
      if (verbose)
        $display("swap: epoch %0d ends at cycle %0d, alarm %016h, running %0d, waiting %0d",
                 model.last_pass.epoch, cycle, model.last_pass.alarm,
                 model.running != null, model.waiting != null);
    end
  endfunction

  always @(posedge clk) begin
    logic [255:0] data;
    logic [64:0]  user;
    bit           stalled;

    stalled = lane_tvalid && !lane_tready;
    if (lane_tvalid && lane_tready && !core_reset_edge()) accepted(lane_current.beat);

    if (!stalled) begin
      if (!lane_pending && lane_queue.size() > 0) begin
        lane_current = lane_queue.pop_front();
        lane_pending = 1;
        lane_gap_left = lane_current.gap;
      end
      if (lane_pending && lane_gap_left == 0) begin
        for (int l = 0; l < LANES; l++) begin
          logic [31:0] word;
          word = stim.random32();
          word[11:0] = lane_current.beat.lane[l].i[11:0];
          word[27:16] = lane_current.beat.lane[l].q[11:0];
          data[32 * l +: 32] = word;
          user[8 * l +: 6] = lane_current.beat.lane[l].antenna[5:0];
          user[8 * l + 6] = lane_current.beat.lane[l].is_null;
          user[8 * l + 7] = lane_current.beat.lane[l].clip;
        end
        user[64] = lane_current.beat.slot_end;
        lane_tvalid <= 1'b1;
        lane_tdata <= data;
        lane_tuser <= user;
        lane_tlast <= lane_current.beat.symbol_end;
        ref_tdata <= {lane_current.beat.ref_q[15:0], lane_current.beat.ref_i[15:0]};
        lane_pending = 0;
      end else begin
        if (lane_pending) lane_gap_left--;
        for (int l = 0; l < LANES; l++) data[32 * l +: 32] = stim.random32();
        user = {stim.random32(), stim.random32(), 1'(stim.random32())};
        lane_tvalid <= 1'b0;
        lane_tdata <= data;
        lane_tuser <= user;
        lane_tlast <= 1'(stim.random32());
        ref_tdata <= stim.random32();
      end
    end
  end

  // Once lane_tready has risen it stays high until the next core reset
  always @(posedge clk)
    if (core_reset_edge()) lane_ready_seen <= 1'b0;
    else if (lane_tready) lane_ready_seen <= 1'b1;
    else if (lane_ready_seen) fail("lane_tready fell after it had risen");

  function automatic bit lane_idle();
    return lane_queue.size() == 0 && !lane_pending && !lane_tvalid;
  endfunction

  // Reference model, run at both read phases. A stream whose outcome
  // depends on the banks' read phase cannot be judged from the ports, so
  // every test stream must give one answer.
  function automatic void compare_phases();
    pass_result p0 = model.last_pass;
    pass_result p1 = model_other_phase.last_pass;
    bit same = (model.top_drop_count == model_other_phase.top_drop_count);
    for (int s = 0; s < SLICES; s++)
      same &= (model.drop_count[s] == model_other_phase.drop_count[s]) &&
              (model.hazard_count[s] == model_other_phase.hazard_count[s]);
    foreach (p0.words[a]) same &= (p0.words[a] == p1.words[a]);
    if (!same) fail("test stream gives different results at the two read phases");
  endfunction

  // Result monitor and scoreboard

  bit          stream_open = 0;
  int          word_index = 0;
  bit          last_offered = 0;
  logic        previous_valid = 0;
  logic        previous_ready = 0;
  logic [63:0] previous_data = '0;
  logic        previous_last = 0;
  longint      alarm_due = -1;
  logic [63:0] previous_alarm = '0;
  bit          alarm_known = 0;
  longint      pass_cycles [$];

  function automatic void check_word(logic [63:0] got, logic [63:0] expected);
    string names [9] = '{"received power", "noise floor", "image ratio", "DC ratio",
                         "reference correlation", "flags", "valid", "antenna", "epoch"};
    int low [9] = '{0, 10, 20, 30, 40, 50, 55, 56, 62};
    int width [9] = '{10, 10, 10, 10, 10, 5, 1, 6, 2};
    for (int f = 0; f < 9; f++) begin
      longint mask = (64'd1 << width[f]) - 1;
      longint g = longint'(got >> low[f]) & mask;
      longint e = longint'(expected >> low[f]) & mask;
      if (g != e) fail($sformatf("result word %0d, epoch %0d, %s: expected %0d, got %0d",
                                 word_index, model.running.epoch, names[f], e, g));
    end
  endfunction

  always @(posedge clk) begin
    if (core_reset_edge() || !lane_ready_seen) begin
      stream_open = 0;
      previous_valid <= 0;
    end else begin
      if ($isunknown({res_tvalid, res_tlast, lane_tready}))
        fail("control output unknown after reset");
      if (previous_valid && !previous_ready) begin
        if (!res_tvalid) fail("res_tvalid fell before its word was transferred");
        else if (res_tdata !== previous_data || res_tlast !== previous_last)
          fail("res_tdata or res_tlast changed while stalled");
      end
      if (res_tvalid && !stream_open) begin
        stream_open = 1;
        word_index = 0;
        last_offered = 0;
        if (model.running == null) fail("result stream with no pass expected");
        else if (verbose) $display("stream: epoch %0d starts at cycle %0d", model.running.epoch, cycle);
        model.stream_started();
        model_other_phase.stream_started();
      end
      if (res_tvalid && word_index == ANTENNAS - 1 && !last_offered) begin
        last_offered = 1;
        if (model.running != null) pass_cycles.push_back(cycle - swap_cycle[model.running.epoch]);
      end
      if (res_tvalid && res_tready) begin
        if (model.running != null && word_index < ANTENNAS) begin
          check_word(res_tdata, model.running.words[word_index]);
          words_checked++;
        end
        if (res_tlast != (word_index == ANTENNAS - 1))
          fail($sformatf("res_tlast is %0d on word %0d", res_tlast, word_index));
        if (res_tlast || word_index == ANTENNAS - 1) begin
          stream_open = 0;
          alarm_due = cycle + 1;
          model.stream_done();
          model_other_phase.stream_done();
        end
        word_index++;
      end
      previous_valid <= res_tvalid;
      previous_ready <= res_tready;
      previous_data <= res_tdata;
      previous_last <= res_tlast;
    end
  end

  // The alarm vector is zero after reset and changes only in the cycle
  // after the last word of a pass
  always @(posedge clk) begin
    if (core_reset_edge() || !lane_ready_seen) begin
      alarm_known = 0;
    end else if (!alarm_known || cycle == alarm_due) begin
      if (alarm !== model.alarm)
        fail($sformatf("alarm: expected %016h, got %016h", model.alarm, alarm));
      alarm_known = 1;
    end else if (alarm !== previous_alarm) begin
      fail($sformatf("alarm changed from %016h to %016h outside a pass end", previous_alarm, alarm));
    end
    previous_alarm <= alarm;
  end

  // res_tready: ready_permille of the cycles, and low until stall_until

  int     ready_permille = 1000;
  longint stall_until = -1;

  always @(posedge clk)
    res_tready <= (cycle + 1 >= stall_until) && stim.chance(ready_permille);

  // Ring driver and monitor. Every byte sampled on ring_in must come back
  // on ring_out, except the data byte of a read frame, which is captured as
  // the read's answer.

  typedef enum { RING_IDLE, RING_PASS, RING_READ_DATA } ring_kind_t;

  typedef struct {
    logic [7:0] value;
    ring_kind_t kind;
    int         id;
    bit         frame_end;
  } ring_byte_t;

  // A byte sampled at edge k leaves on ring_out at edge k+6. The monitor
  // reads ring_out as it was before each edge, so it sees the byte at k+7.
  localparam int RING_LATENCY = 7;
  ring_byte_t ring_send [$];
  ring_byte_t ring_sent [64];
  logic [7:0] ring_in_history [64];
  longint     ring_edge = 0;
  longint     ring_valid_from = 0;
  int         ring_read_value [int];
  int         ring_next_id = 0;
  int         ring_done_id = -1;

  always @(posedge ring_clk) begin
    // Bytes sampled while the ring's reset synchronizer releases are not
    // checked, so the monitor starts eight cycles after ring_rst_n rises.
    if (!ring_rst_n) begin
      ring_valid_from = ring_edge + 8;
    end else begin
      int now;
      int back;
      ring_byte_t next;
      now = int'(ring_edge % 64);
      back = int'((ring_edge - RING_LATENCY) % 64);
      ring_in_history[now] = ring_in;
      if (ring_edge >= ring_valid_from + RING_LATENCY) begin
        if (ring_sent[back].kind == RING_READ_DATA)
          ring_read_value[ring_sent[back].id] = ring_out;
        else if (ring_out !== ring_in_history[back])
          fail($sformatf("ring byte %02h came back as %02h", ring_in_history[back], ring_out));
        if (ring_sent[back].frame_end) ring_done_id = ring_sent[back].id;
      end
      if (ring_send.size() > 0) begin
        next = ring_send.pop_front();
      end else begin
        next.value = 8'(stim.random32() & 32'h7f);
        next.kind = RING_IDLE;
        next.id = -1;
        next.frame_end = 0;
      end
      ring_sent[(ring_edge + 1) % 64] = next;
      ring_in <= next.value;
    end
    ring_edge++;
  end

  function automatic int ring_frame(int node, int address, int data, bit write);
    ring_byte_t b;
    int id = ring_next_id++;
    b.id = id;
    b.kind = RING_PASS;
    b.frame_end = 0;
    b.value = 8'h80 | (write ? 8'h40 : 8'h00) | 8'(node);
    ring_send.push_back(b);
    b.value = 8'(address);
    ring_send.push_back(b);
    b.value = 8'(data);
    b.kind = (write || node > 5) ? RING_PASS : RING_READ_DATA;
    b.frame_end = 1;
    ring_send.push_back(b);
    return id;
  endfunction

  // Test API
  //   reset_all()                       both resets, then wait for lane_tready
  //   send_beat(beat [, gap])           queue one beat; gap -1 draws from the lane density or gap_pattern
  //   send_re(order, re [, symbol_end, slot_end, full_rate])
  //   send_symbol(order, res [, slot_end, full_rate]), send_slot(order, res [, full_rate])
  //   flush_lanes()                     until every queued beat has been accepted
  //   ring_write(node, address, data)   the RW registers of node 0 are mirrored in shadow
  //   ring_read(node, address, data), ring_expect(node, address, value [, mask])
  //   commit_config()                   COMMIT, wait until the core has copied, tell the model
  //   wait_pass()                       until the model has no pass running or waiting
  //   expect_results(count)             passes with results since reset
  //   check_status()                    every status register against the model
  //   stall_results(cycles), ready_permille, lane_density_permille, gap_pattern
  //   stim (profiles, orders, beats), model (expected records, counts, pass state)
  // Result words and the alarm vector are checked against the model in
  // every run. A new run is a task in its own tb/*.svh, included below and
  // given a line in run_test.

  task automatic send_beat(beat_t b, int gap = -1);
    lane_item_t item;
    item.beat = b;
    item.gap = (gap < 0) ? next_gap() : gap;
    lane_queue.push_back(item);
  endtask

  task automatic send_re(order_t order, int re, bit symbol_end = 0, bit slot_end = 0,
                         bit full_rate = 0);
    beat_t beats [$];
    stim.re_beats(order, re, symbol_end, slot_end, beats);
    foreach (beats[j]) send_beat(beats[j], full_rate ? 0 : -1);
    // keep the queue short, so that tests can watch the model between REs
    while (lane_queue.size() >= 16) @(posedge clk);
  endtask

  task automatic send_symbol(order_t order, int res, bit slot_end = 0, bit full_rate = 0);
    for (int re = 0; re < res; re++)
      send_re(order, re, re == res - 1, slot_end && re == res - 1, full_rate);
  endtask

  task automatic send_slot(order_t order, int res, bit full_rate = 0);
    send_symbol(order, res, 1, full_rate);
  endtask

  task automatic flush_lanes();
    while (!lane_idle()) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic ring_write(int node, int address, int data);
    int id = ring_frame(node, address, data, 1);
    while (ring_done_id < id) @(posedge ring_clk);
    if (node == 0) begin
      case (address)
        1: shadow.width = data;
        2: shadow.mult = data;
        3: shadow.floor = data;
        4: shadow.mask = data;
        default: ;
      endcase
    end
  endtask

  task automatic ring_read(int node, int address, output int data, input int filler = 0);
    int id = ring_frame(node, address, filler, 0);
    while (ring_done_id < id) @(posedge ring_clk);
    data = (node > 5) ? filler : ring_read_value[id];
  endtask

  task automatic ring_expect(int node, int address, int expected, int mask = 'hff);
    int data;
    ring_read(node, address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("ring node %0d register %0d: expected %02h, got %02h (mask %02h)",
                     node, address, expected & mask, data & mask, mask));
  endtask

  // Status registers are at most 64 ring cycles old
  task automatic wait_status();
    repeat (80) @(posedge ring_clk);
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    shadow = default_config();
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    model.core_reset(shadow);
    model_other_phase.core_reset(shadow);
    alarm_due = -1;
    wait_ready();
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (lane_tready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("lane_tready did not rise after reset");
        finish_test();
      end
    end
  endtask

  task automatic commit_config();
    int status = 1;
    longint start = cycle;
    ring_write(0, 5, 1);
    while (status & 1) begin
      ring_read(0, 5, status);
      if (cycle - start > 20000) begin
        fail("COMMIT stayed in progress");
        break;
      end
    end
    model.commit(shadow);
    model_other_phase.commit(shadow);
  endtask

  task automatic wait_pass();
    flush_lanes();
    while (model.running != null || model.waiting != null) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic stall_results(longint cycles);
    stall_until = cycle + cycles;
  endtask

  task automatic expect_results(int count);
    check_equal("passes with results", model.pass_count, count);
  endtask

  task automatic check_status();
    int value;
    int low;
    int high;
    wait_status();
    ring_expect(0, 6, model.saturate8(model.top_drop_count));
    ring_read(0, 7, value);
    check_equal("CORE_STATUS ready", value & 1, 1);
    if (model.running == null && model.waiting == null)
      check_equal("CORE_STATUS pass running", (value >> 1) & 1, 0);
    for (int s = 0; s < SLICES; s++) begin
      ring_expect(1 + s, 0, model.saturate8(model.drop_count[s]));
      ring_expect(1 + s, 1, model.saturate8(model.hazard_count[s]));
      ring_expect(1 + s, 2, 0);
      ring_expect(1 + s, 3, 1, 1);
    end
    ring_expect(5, 0, model.saturate8(model.pass_count));
    ring_expect(5, 1, model.saturate8(model.overrun_count));
    ring_read(5, 2, low);
    ring_read(5, 3, high);
    if (pass_cycles.size() > 0) begin
      longint measured = pass_cycles[pass_cycles.size() - 1];
      longint reported = 256 * high + low;
      // The bench counts at the ports, from the edge that accepts the
      // slot-end beat to the edge that sees the last word. The statistics
      // partition counts from its own cfg_swap to its own res_tvalid, so
      // the registers between it and the ports shorten the count a little.
      if (measured > 65535 + 8) begin
        if (reported != 65535)
          fail($sformatf("PASS_CYCLES %0d after a pass of %0d cycles, saturated value expected", reported, measured));
      end else if (reported > measured || reported < measured - 8) begin
        fail($sformatf("PASS_CYCLES %0d against %0d measured", reported, measured));
      end
    end
  endtask

  // Runs

  `include "ahm_tb_tests.svh"
  `include "ahm_tests_review.svh"
  `include "ahm_tests_limits.svh"

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "ring":         test_ring();
      "backpressure": test_backpressure();
      "clip":         test_clip();
      "violations":   test_violations();
      "subbands":     test_subbands();
      "panel":        test_panel();
      "r1_r2_banks":     test_r1_r2_banks();
      "r3_r4_epochs":    test_r3_r4_epochs();
      "r5_r6_s4_resets": test_r5_r6_s4_resets();
      "r7_windows":      test_r7_windows();
      "s1_s2_s3_passes": test_s1_s2_s3_passes();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int seed;
    int model_errors;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    stim = new(seed);
    model = new(0);
    model_other_phase = new(1);
    shadow = default_config();
    model_errors = self_check();
    if (model_errors != 0) fail($sformatf("model self-check: %0d errors", model_errors));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test(test_name);
    finish_test();
  end

endmodule
