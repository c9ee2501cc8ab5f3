// Second top-level testbench: reference levels, exact pass length and readback stops.
`timescale 1ns/1ps

`include "ahm_stimulus.svh"

module ahm_top_extra_tb;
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

  initial begin
    #2.731;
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

  string   test_name = "reference";
  int      errors = 0;
  int      words_checked = 0;
  longint  cycle = 0;
  longint  watchdog_cycles = 200000;
  ahm_ref  model;
  ahm_ref  model_other_phase;
  stimulus stim;
  config_t shadow;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s: expected %0d, got %0d", what, expected, got));
  endfunction

  task automatic finish_test();
    $display("checked %0d result words of %0d passes", words_checked, model.pass_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_test();
    end

  // Lane driver. Idle cycles carry random data and a random reference.

  typedef struct {
    beat_t beat;
    int    gap;
  } lane_item_t;

  lane_item_t lane_queue [$];
  lane_item_t lane_current;
  bit         lane_pending = 0;
  int         lane_gap_left = 0;
  int         lane_density_permille = 700;
  bit         lane_ready_seen = 0;
  longint     slot_end_cycle [4];

  function automatic void accepted(beat_t b);
    if (b.slot_end) slot_end_cycle[model.epoch] = cycle;
    model.accept(b, cycle);
    model_other_phase.accept(b, cycle);
    if (b.slot_end)
      foreach (model.last_pass.words[a])
        if (model.last_pass.words[a] != model_other_phase.last_pass.words[a])
          fail($sformatf("antenna %0d gives different results at the two read phases", a));
  endfunction

  always @(posedge clk) begin
    logic [255:0] data;
    logic [64:0]  user;

    if (lane_tvalid && lane_tready && rst_n) accepted(lane_current.beat);

    if (!(lane_tvalid && !lane_tready)) begin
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
          user[8 * l +: 8] = {lane_current.beat.lane[l].clip, lane_current.beat.lane[l].is_null,
                              lane_current.beat.lane[l].antenna[5:0]};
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
        lane_tvalid <= 1'b0;
        lane_tdata <= data;
        lane_tuser <= {stim.random32(), stim.random32(), 1'(stim.random32())};
        lane_tlast <= 1'(stim.random32());
        ref_tdata <= stim.random32();
      end
    end
  end

  always @(posedge clk)
    if (!rst_n) lane_ready_seen <= 1'b0;
    else if (lane_tready) lane_ready_seen <= 1'b1;

  function automatic bit lane_idle();
    return lane_queue.size() == 0 && !lane_pending && !lane_tvalid;
  endfunction

  // Result monitor

  bit          stream_open = 0;
  int          word_index = 0;
  bit          last_seen = 0;
  bit          zero_correlation = 0;
  logic        previous_valid = 0;
  logic        previous_ready = 0;
  logic [63:0] previous_data = '0;
  longint      alarm_due = -1;
  bit          alarm_known = 0;
  logic [63:0] previous_alarm = '0;
  longint      port_cycles [$];

  always @(posedge clk) begin
    if (!rst_n || !lane_ready_seen) begin
      stream_open = 0;
      previous_valid <= 0;
    end else begin
      if (previous_valid && !previous_ready && (!res_tvalid || res_tdata !== previous_data))
        fail("result word changed or withdrawn while stalled");
      if (res_tvalid && !stream_open) begin
        stream_open = 1;
        word_index = 0;
        last_seen = 0;
        if (model.running == null) fail("result stream with no pass expected");
        model.stream_started();
        model_other_phase.stream_started();
      end
      if (res_tvalid && res_tlast && !last_seen) begin
        last_seen = 1;
        if (model.running != null) port_cycles.push_back(cycle - slot_end_cycle[model.running.epoch]);
      end
      if (res_tvalid && res_tready) begin
        if (model.running != null && word_index < ANTENNAS) begin
          if (res_tdata !== model.running.words[word_index])
            fail($sformatf("epoch %0d word %0d: expected %016h, got %016h",
                           model.running.epoch, word_index, model.running.words[word_index], res_tdata));
          if (zero_correlation && res_tdata[49:40] != 0)
            fail($sformatf("word %0d: reference correlation %0d with a zero reference",
                           word_index, res_tdata[49:40]));
          words_checked++;
        end
        if (res_tlast != (word_index == ANTENNAS - 1))
          fail($sformatf("res_tlast is %0d on word %0d", res_tlast, word_index));
        if (word_index == ANTENNAS - 1) begin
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
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !lane_ready_seen) begin
      alarm_known = 0;
    end else if (!alarm_known || cycle == alarm_due) begin
      if (alarm !== model.alarm) fail($sformatf("alarm: expected %016h, got %016h", model.alarm, alarm));
      alarm_known = 1;
    end else if (alarm !== previous_alarm) begin
      fail("alarm changed outside a pass end");
    end
    previous_alarm <= alarm;
  end

  // Ring driver. A byte driven after edge k is sampled at edge k+1 and
  // leaves ring_out six edges later, so the monitor sees it at edge k+8.

  typedef struct {
    logic [7:0] value;
    bit         is_read_data;
    int         id;
    bit         frame_end;
  } ring_byte_t;

  localparam int RING_LATENCY = 7;

  ring_byte_t ring_send [$];
  ring_byte_t ring_sent [64];
  longint     ring_edge = 0;
  longint     ring_check_from = 0;
  int         ring_answer [int];
  int         ring_next_id = 0;
  int         ring_done_id = -1;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_check_from = ring_edge + 8 + RING_LATENCY;
    end else begin
      ring_byte_t sent;
      ring_byte_t next;
      if (ring_edge >= ring_check_from) begin
        sent = ring_sent[(ring_edge - RING_LATENCY) % 64];
        if (sent.is_read_data) ring_answer[sent.id] = ring_out;
        else if (ring_out !== sent.value) fail($sformatf("ring byte %02h came back as %02h", sent.value, ring_out));
        if (sent.frame_end) ring_done_id = sent.id;
      end
      if (ring_send.size() > 0) begin
        next = ring_send.pop_front();
      end else begin
        next.value = 8'(stim.random32() & 32'h7f);
        next.is_read_data = 0;
        next.id = -1;
        next.frame_end = 0;
      end
      ring_sent[(ring_edge + 1) % 64] = next;
      ring_in <= next.value;
    end
    ring_edge++;
  end

  task automatic ring_frame(int node, int address, int data, bit write, output int answer);
    ring_byte_t b;
    int id = ring_next_id++;
    b.id = id;
    b.is_read_data = 0;
    b.frame_end = 0;
    b.value = 8'h80 | (write ? 8'h40 : 8'h00) | 8'(node);
    ring_send.push_back(b);
    b.value = 8'(address);
    ring_send.push_back(b);
    b.value = 8'(data);
    b.is_read_data = !write;
    b.frame_end = 1;
    ring_send.push_back(b);
    while (ring_done_id < id) @(posedge ring_clk);
    answer = write ? data : ring_answer[id];
  endtask

  task automatic ring_write(int node, int address, int data);
    int answer;
    ring_frame(node, address, data, 1, answer);
    if (node == 0 && address == 1) shadow.width = data;
    if (node == 0 && address == 2) shadow.mult = data;
    if (node == 0 && address == 3) shadow.floor = data;
    if (node == 0 && address == 4) shadow.mask = data;
  endtask

  task automatic ring_read(int node, int address, output int data);
    ring_frame(node, address, 0, 0, data);
  endtask

  task automatic ring_expect(int node, int address, int expected);
    int data;
    ring_read(node, address, data);
    check_equal($sformatf("ring node %0d register %0d", node, address), data, expected & 'hff);
  endtask

  // Common steps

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
    while (lane_tready !== 1'b1) begin
      @(posedge clk);
      if (cycle > 20000) begin
        fail("lane_tready did not rise after reset");
        finish_test();
      end
    end
  endtask

  task automatic commit_config();
    int status = 1;
    ring_write(0, 5, 1);
    while (status & 1) ring_read(0, 5, status);
    model.commit(shadow);
    model_other_phase.commit(shadow);
  endtask

  task automatic flush_lanes();
    while (!lane_idle()) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_pass();
    flush_lanes();
    while (model.running != null || model.waiting != null) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // The status copy in the ring domain is at most 64 ring cycles old
  task automatic wait_status();
    repeat (80) @(posedge ring_clk);
  endtask

  task automatic check_counts();
    wait_status();
    ring_expect(0, 6, model.saturate8(model.top_drop_count));
    for (int s = 0; s < SLICES; s++) begin
      ring_expect(1 + s, 0, model.saturate8(model.drop_count[s]));
      ring_expect(1 + s, 1, model.saturate8(model.hazard_count[s]));
    end
    ring_expect(5, 0, model.saturate8(model.pass_count));
    ring_expect(5, 1, model.saturate8(model.overrun_count));
  endtask

  task automatic read_pass_cycles(output int cycles);
    int low;
    int high;
    wait_status();
    ring_read(5, 2, low);
    ring_read(5, 3, high);
    cycles = 256 * high + low;
  endtask

  // One RE of the identity order, with the reference drawn as the level asks
  typedef enum { REFERENCE_ZERO, REFERENCE_SMALL, REFERENCE_FULL, REFERENCE_USUAL } reference_t;

  function automatic int draw_reference(reference_t level);
    case (level)
      REFERENCE_ZERO:  return 0;
      REFERENCE_SMALL: return stim.range(-48, 48);
      REFERENCE_FULL:  return stim.chance(300) ? -32768 : (stim.chance(400) ? 32767 : stim.range(-32768, 32767));
      default:         return stim.range(-16000, 16000);
    endcase
  endfunction

  task automatic send_re(int re, reference_t level, bit symbol_end, bit slot_end, int gap = -1);
    order_t order = stimulus::identity_order();
    int ref_i = draw_reference(level);
    int ref_q = draw_reference(level);
    bit is_null = (re % stim.null_period) == stim.null_period - 1;
    for (int j = 0; j < 8; j++) begin
      lane_item_t item;
      item.beat = stim.beat(order[j], ref_i, ref_q, is_null);
      item.beat.symbol_end = symbol_end && j == 7;
      item.beat.slot_end = slot_end && j == 7;
      item.gap = gap;
      if (gap < 0) begin
        item.gap = 0;
        while (item.gap < 1000 && !stim.chance(lane_density_permille)) item.gap++;
      end
      lane_queue.push_back(item);
    end
    while (lane_queue.size() >= 16) @(posedge clk);
  endtask

  task automatic send_symbol(reference_t level, int res, bit slot_end);
    for (int re = 0; re < res; re++) send_re(re, level, re == res - 1, slot_end && re == res - 1);
  endtask

  // Runs

  // Reference levels that the main testbench never drives: zero, within a
  // few steps of zero, and full scale. With a zero reference every
  // correlation term is zero, so metric 4 must read 0 for every antenna.
  // Near zero the correlation totals stay within a few thousand, where a
  // wrong low bit of XRt or XIt moves the metric.
  task automatic test_reference();
    reference_t levels [4] = '{REFERENCE_ZERO, REFERENCE_ZERO, REFERENCE_SMALL, REFERENCE_FULL};
    watchdog_cycles = 120000;
    stim.faulty();
    reset_all();
    ring_write(0, 1, 2);
    commit_config();
    foreach (levels[k]) begin
      zero_correlation = (levels[k] == REFERENCE_ZERO);
      send_symbol(levels[k], (k == 0) ? 1 : 64, 1);
      wait_pass();
    end
    zero_correlation = 0;
    check_equal("passes with results", model.pass_count, 4);
    check_counts();
  endtask

  // A slot followed by no beat until its pass has given its last word. The
  // readback then runs at four cycles a record and PASS_CYCLES is exact.
  // Counted in edges at the ports, from the edge that takes the slot-end
  // beat to the first edge that sees the last word, the pass is six cycles
  // longer: four to cfg_swap, one result port register, and one because the
  // monitor sees a word at the edge that ends its first cycle on the port.
  localparam int IDLE_PASS_CYCLES = 6554;
  localparam int PORT_EXTRA_CYCLES = 6;

  task automatic test_pass_length();
    int reported;
    watchdog_cycles = 80000;
    stim.faulty();
    reset_all();
    for (int k = 0; k < 4; k++) begin
      // the gap before the last RE moves the swap against the banks' read phase
      send_symbol(REFERENCE_USUAL, 63, 0);
      send_re(63, REFERENCE_USUAL, 1, 1, k);
      wait_pass();
      read_pass_cycles(reported);
      check_equal($sformatf("PASS_CYCLES of idle pass %0d", k), reported, IDLE_PASS_CYCLES);
      check_equal($sformatf("cycles at the ports of idle pass %0d", k), port_cycles[k],
                  IDLE_PASS_CYCLES + PORT_EXTRA_CYCLES);
    end
    check_equal("passes with results", model.pass_count, 4);
    check_counts();
  endtask

  // Passes aborted in readback at eight offsets three cycles apart, so that
  // every reduction lane meets an abort at each beat position of a record.
  // In even rounds the next slot's beats follow the aborting slot at once, so
  // the slices stop on a beat of epoch e+2 before the new request reaches
  // them. In odd rounds the new request stops them. The pass after each
  // abort, and the next pass of the aborted page, must give exact results.
  task automatic test_readback_stop();
    watchdog_cycles = 300000;
    stim.faulty();
    reset_all();
    ring_write(0, 1, 2);
    commit_config();
    for (int round = 0; round < 8; round++) begin
      send_symbol(REFERENCE_USUAL, 64, 1);
      flush_lanes();
      repeat (700 + 3 * round) @(posedge clk);
      check_equal($sformatf("model pass in readback, round %0d", round), model.running != null, 1);
      send_re(0, REFERENCE_USUAL, 1, 1, 0);
      if (round % 2 == 1) begin
        flush_lanes();
        repeat (40) @(posedge clk);
      end
      send_re(0, REFERENCE_USUAL, 0, 0, 0);
      for (int re = 1; re < 64 || model.running != null || model.waiting != null; re++)
        send_re(re % 64, REFERENCE_USUAL, re % 64 == 63, 0);
      send_re(0, REFERENCE_USUAL, 1, 1);
      wait_pass();
    end
    check_equal("passes with results", model.pass_count, 16);
    check_equal("aborted passes", model.overrun_count, 8);
    check_counts();
  endtask

  task automatic run_test(string name);
    case (name)
      "reference":     test_reference();
      "pass_length":   test_pass_length();
      "readback_stop": test_readback_stop();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stim = new(seed);
    model = new(0);
    model_other_phase = new(1);
    shadow = default_config();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test(test_name);
    finish_test();
  end

endmodule
