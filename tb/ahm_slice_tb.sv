// Self-checking testbench of the slice partition, driven at its own ports.
`timescale 1ns/1ps

module ahm_slice_tb;
  import ahm_model::*;

  localparam int LOCAL_ANTENNAS = 16;
  localparam int RECORD_BEATS = 4;
  localparam int READBACK_BEATS = LOCAL_ANTENNAS * SUBBANDS * RECORD_BEATS;

  // Cycles counted from the first cycle in which rst_n is high, as the
  // interface document gives them for the bank clear
  localparam int PAGE0_CLEAN_CYCLE = 255;
  localparam int READY_CYCLE = 517;

  // A readback takes about 2,100 cycles with the traffic of these tests
  localparam int READBACK_TIMEOUT = 8000;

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

  logic         rst_n = 1'b0;
  logic         lane_beat = 1'b0;
  logic [1:0]   lane_valid = '0;
  logic [23:0]  lane_i = '0;
  logic [23:0]  lane_q = '0;
  logic [7:0]   lane_antenna = '0;
  logic [1:0]   lane_null = '0;
  logic [1:0]   lane_clip = '0;
  logic [31:0]  lane_ref = '0;
  logic         lane_symbol_end = 1'b0;
  logic         lane_slot_end = 1'b0;
  logic [1:0]   lane_epoch = '0;
  logic [7:0]   cfg_subband_width = 8'd103;
  wire  [7:0]   stat_drop_count;
  wire  [7:0]   stat_hazard_count;
  wire  [7:0]   stat_clip_count;
  wire          stat_ready;
  logic         rb_req = 1'b0;
  logic [1:0]   rb_req_epoch = '0;
  wire          rb_valid;
  wire  [63:0]  rb_data;
  wire          rb_last;
  wire  [1:0]   rb_epoch;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  ahm_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_beat         (lane_beat),
    .lane_valid        (lane_valid),
    .lane_i            (lane_i),
    .lane_q            (lane_q),
    .lane_antenna      (lane_antenna),
    .lane_null         (lane_null),
    .lane_clip         (lane_clip),
    .lane_ref          (lane_ref),
    .lane_symbol_end   (lane_symbol_end),
    .lane_slot_end     (lane_slot_end),
    .lane_epoch        (lane_epoch),
    .cfg_subband_width (cfg_subband_width),
    .stat_drop_count   (stat_drop_count),
    .stat_hazard_count (stat_hazard_count),
    .stat_clip_count   (stat_clip_count),
    .stat_ready        (stat_ready),
    .rb_req            (rb_req),
    .rb_req_epoch      (rb_req_epoch),
    .rb_valid          (rb_valid),
    .rb_data           (rb_data),
    .rb_last           (rb_last),
    .rb_epoch          (rb_epoch),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Bench state

  string       test_name = "request_epoch";
  int          seed = 1;
  int unsigned random_state;
  int          errors = 0;
  longint      cycle = 0;
  longint      watchdog_cycles = 40000;
  int          passes_checked = 0;
  int          beats_sent = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_test();
    $display("test %s, seed %0d: %0d beats sent, %0d readbacks checked", test_name, seed,
             beats_sent, passes_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_test();
    end

  // xorshift, so that every simulator draws the same sequence
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return (random32() % 1000) < permille;
  endfunction

  // Reference of the slice: subband counters and the records of both pages

  typedef struct {
    bit     valid [2];
    int     i [2];
    int     q [2];
    int     antenna [2];
    bit     is_null [2];
    int     ref_i;
    int     ref_q;
    bit     symbol_end;
    bit     slot_end;
    int     epoch;
  } slice_beat_t;

  record_t memory [2][LOCAL_ANTENNAS][SUBBANDS];
  int      re_count [LOCAL_ANTENNAS];
  int      subband [LOCAL_ANTENNAS];
  int      work_width = 103;
  bit      started = 0;

  function automatic void reference_reset();
    for (int page = 0; page < 2; page++)
      for (int a = 0; a < LOCAL_ANTENNAS; a++)
        for (int b = 0; b < SUBBANDS; b++)
          memory[page][a][b] = zero_record();
    foreach (re_count[a]) begin
      re_count[a] = 0;
      subband[a] = 0;
    end
    started = 0;
  endfunction

  // One cycle with rst_n high. The tests send only legal pairs, so no
  // sample is dropped.
  function automatic void reference_cycle(bit is_beat, slice_beat_t b, int width);
    if (!started || (is_beat && b.slot_end)) work_width = (width == 0) ? 1 : width;
    if (!is_beat) return;
    started = 1;

    for (int l = 0; l < 2; l++) begin
      if (b.valid[l]) begin
        int      a = b.antenna[l];
        int      page = b.epoch & 1;
        sample_t s = '{i: b.i[l], q: b.q[l], antenna: a, is_null: b.is_null[l], clip: 0};
        record_t u = sample_update(s, b.ref_i, b.ref_q);
        memory[page][a][subband[a]] = add_update(memory[page][a][subband[a]], u, b.epoch);
        re_count[a]++;
        if (re_count[a] >= work_width) begin
          re_count[a] = 0;
          if (subband[a] < SUBBANDS - 1) subband[a]++;
        end
      end
    end

    if (b.symbol_end || b.slot_end)
      foreach (re_count[a]) begin
        re_count[a] = 0;
        subband[a] = 0;
      end
  endfunction

  // Port driver. Every call drives one cycle, from the falling edge, because
  // the slice's input registers sit behind clock gates on the rising edge.
  // Between beats the lane inputs carry random values, which the slice must
  // ignore without lane_beat, and rb_req_epoch does so outside requests.

  bit     hold_reset = 1;
  int     drive_age = -1;
  int     cfg_width = 103;
  bit     cfg_scramble = 0;
  int     width_at_marker = -1;
  int     request_queue [$];
  bit     readback_busy = 0;
  int     requested_epoch = 0;
  longint request_cycle = 0;

  function automatic int random_width();
    int widths [8] = '{0, 1, 2, 3, 4, 5, 7, 9};
    return widths[random32() % 8];
  endfunction

  task automatic step(bit is_beat, slice_beat_t b);
    int width;

    @(negedge clk);
    rst_n = !hold_reset;
    drive_age = hold_reset ? -1 : drive_age + 1;

    if (is_beat) begin
      lane_beat = 1'b1;
      lane_valid = {b.valid[1], b.valid[0]};
      lane_i = {12'(b.i[1]), 12'(b.i[0])};
      lane_q = {12'(b.q[1]), 12'(b.q[0])};
      lane_antenna = {4'(b.antenna[1]), 4'(b.antenna[0])};
      lane_null = {b.is_null[1], b.is_null[0]};
      lane_ref = {16'(b.ref_q), 16'(b.ref_i)};
      lane_symbol_end = b.symbol_end;
      lane_slot_end = b.slot_end;
      lane_epoch = 2'(b.epoch);
      beats_sent++;
    end else begin
      lane_beat = 1'b0;
      lane_valid = 2'(random32());
      lane_i = 24'(random32());
      lane_q = 24'(random32());
      lane_antenna = 8'(random32());
      lane_null = 2'(random32());
      lane_ref = random32();
      lane_symbol_end = 1'(random32());
      lane_slot_end = 1'(random32());
      lane_epoch = 2'(random32());
    end
    lane_clip = 2'b00;

    // The width is taken on the first beat after reset and on slot ends
    width = cfg_scramble ? random_width() : cfg_width;
    if (is_beat && width_at_marker >= 0 && (b.slot_end || !started)) width = width_at_marker;
    cfg_subband_width = 8'(width);

    if (!hold_reset && !readback_busy && request_queue.size() > 0) begin
      requested_epoch = request_queue.pop_front();
      rb_req = 1'b1;
      rb_req_epoch = 2'(requested_epoch);
      readback_busy = 1;
      request_cycle = cycle;
    end else begin
      rb_req = 1'b0;
      rb_req_epoch = 2'(random32());
    end

    if (hold_reset) reference_reset();
    else reference_cycle(is_beat, b, width);
  endtask

  task automatic idle(int cycles);
    slice_beat_t none;
    for (int k = 0; k < cycles; k++) step(0, none);
  endtask

  task automatic apply_reset(int cycles);
    hold_reset = 1;
    idle(cycles);
    hold_reset = 0;
  endtask

  task automatic wait_ready();
    while (drive_age < READY_CYCLE + 2) idle(1);
  endtask

  // One slot in an accepted order. Every RE puts each antenna on the same
  // lane and beat, beat j of an RE carries an antenna pair (x, x + 8) with
  // x[0] = j[0], and an antenna recurs exactly eight beats apart.
  int pair_of_beat [8];
  bit swapped [8];

  function automatic void new_order();
    int even [4] = '{0, 2, 4, 6};
    int odd [4] = '{1, 3, 5, 7};
    for (int k = 3; k > 0; k--) begin
      int m = range(0, k);
      int t = even[k];
      even[k] = even[m];
      even[m] = t;
      m = range(0, k);
      t = odd[k];
      odd[k] = odd[m];
      odd[m] = t;
    end
    for (int j = 0; j < 8; j++) begin
      pair_of_beat[j] = (j % 2 == 0) ? even[j / 2] : odd[j / 2];
      swapped[j] = chance(500);
    end
  endfunction

  function automatic slice_beat_t make_beat(int j, int epoch);
    slice_beat_t b;
    for (int l = 0; l < 2; l++) begin
      b.valid[l] = 1;
      b.i[l] = range(-2048, 2047);
      b.q[l] = range(-2048, 2047);
      b.is_null[l] = chance(200);
      b.antenna[l] = pair_of_beat[j] + ((l == 1) != swapped[j] ? 8 : 0);
    end
    b.ref_i = range(-32768, 32767);
    b.ref_q = range(-32768, 32767);
    b.symbol_end = 0;
    b.slot_end = 0;
    b.epoch = epoch;
    return b;
  endfunction

  int gap_permille = 500;

  task automatic send_beat(slice_beat_t b);
    while (!chance(1000 - gap_permille)) idle(1);
    step(1, b);
  endtask

  // res REs of one slot, a symbol end after every symbol_res of them;
  // request_after queues the slot's readback after that many REs
  task automatic send_slot(int epoch, int res, int symbol_res, int request_after = -1);
    new_order();
    for (int r = 0; r < res; r++) begin
      if (r == request_after) request_queue.push_back(epoch);
      for (int j = 0; j < 8; j++) begin
        slice_beat_t b = make_beat(j, epoch);
        b.symbol_end = (j == 7) && ((r + 1) % symbol_res == 0);
        b.slot_end = (j == 7) && (r == res - 1);
        send_beat(b);
      end
    end
    if (request_after < 0 || request_after >= res) request_queue.push_back(epoch);
  endtask

  // A slot of epoch e + 2 would stop the readback of e, so it waits for it
  task automatic wait_passes(int count);
    while (passes_checked < count) idle(1);
  endtask

  task automatic wait_readbacks();
    while (readback_busy || request_queue.size() > 0) idle(1);
  endtask

  // Readback monitor. The expected records are taken from the reference
  // when the first beat appears, because by then every beat of the epoch
  // has been written. The readback leaves the page zero.

  logic [255:0] expected [LOCAL_ANTENNAS * SUBBANDS];
  bit           pass_open = 0;
  int           pass_beats = 0;
  int           pass_epoch = 0;
  int           monitor_age = -1;

  function automatic void open_pass(int epoch);
    int page = epoch & 1;
    for (int a = 0; a < LOCAL_ANTENNAS; a++)
      for (int b = 0; b < SUBBANDS; b++) begin
        record_t r = memory[page][a][b];
        expected[a * SUBBANDS + b] = (r.epoch == epoch) ? pack_record(r) : 256'd0;
        memory[page][a][b] = zero_record();
      end
    pass_open = 1;
    pass_beats = 0;
    pass_epoch = epoch;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      monitor_age = -1;
      pass_open = 0;
      readback_busy = 0;
    end else begin
      monitor_age++;

      if (stat_ready !== (monitor_age >= READY_CYCLE))
        fail($sformatf("stat_ready is %0d in cycle %0d after reset", stat_ready, monitor_age));
      if (stat_drop_count !== 8'd0)
        fail($sformatf("stat_drop_count: expected 0, got %0d", stat_drop_count));
      if (stat_hazard_count !== 8'd0)
        fail($sformatf("stat_hazard_count: expected 0, got %0d", stat_hazard_count));
      if (stat_clip_count !== 8'd0)
        fail($sformatf("stat_clip_count: expected 0, got %0d", stat_clip_count));

      if (readback_busy && cycle - request_cycle > READBACK_TIMEOUT) begin
        fail($sformatf("readback of epoch %0d not finished %0d cycles after its request",
                       requested_epoch, READBACK_TIMEOUT));
        finish_test();
      end

      if (rb_valid) begin
        if (!readback_busy) begin
          fail("readback beat with no request");
        end else begin
          logic [63:0] word;
          if (!pass_open) open_pass(requested_epoch);
          word = expected[pass_beats / RECORD_BEATS][64 * (pass_beats % RECORD_BEATS) +: 64];
          if (rb_epoch !== 2'(pass_epoch))
            fail($sformatf("rb_epoch: expected %0d, got %0d", pass_epoch, rb_epoch));
          if (rb_data !== word)
            fail($sformatf("readback of epoch %0d, antenna %0d, subband %0d, beat %0d: expected %016h, got %016h",
                           pass_epoch, pass_beats / (SUBBANDS * RECORD_BEATS),
                           (pass_beats / RECORD_BEATS) % SUBBANDS, pass_beats % RECORD_BEATS,
                           word, rb_data));
          if (rb_last !== (pass_beats == READBACK_BEATS - 1))
            fail($sformatf("rb_last is %0d on beat %0d", rb_last, pass_beats));
          pass_beats++;
          if (rb_last || pass_beats == READBACK_BEATS) begin
            pass_open = 0;
            readback_busy = 0;
            passes_checked++;
          end
        end
      end else if (rb_last) begin
        fail("rb_last without rb_valid");
      end
    end
  end

  // Tests

  // The request of each slot is made early, so that it waits for the slot
  // end, or while the previous readback is running
  task automatic test_request_epoch();
    cfg_width = range(1, 6);
    apply_reset(8);
    wait_ready();
    for (int e = 0; e < 5; e++) begin
      int res = range(6, 14);
      wait_passes(e - 1);
      send_slot(e % 4, res, range(2, 5), range(0, res - 1));
    end
    wait_readbacks();
  endtask

  // The width changes in every cycle. Only its value on the first beat
  // after reset and on each slot end may apply.
  task automatic test_width();
    cfg_scramble = 1;
    apply_reset(8);
    wait_ready();
    for (int e = 0; e < 4; e++) begin
      int res = range(20, 40);
      width_at_marker = random_width();
      wait_passes(e - 1);
      idle(range(0, 5));
      send_slot(e, res, range(res / 2, res));
    end
    width_at_marker = -1;
    wait_readbacks();
  endtask

  // A reset while a readback and a slot are running, then beats and their
  // readback before READY, once page 0 is clean
  task automatic test_clear();
    int first_beat;
    cfg_width = range(1, 3);
    apply_reset(8);
    wait_ready();
    send_slot(0, 8, 4);
    new_order();
    for (int r = 0; r < 100 && pass_beats < READBACK_BEATS / 2; r++)
      for (int j = 0; j < 8; j++) send_beat(make_beat(j, 1));
    if (!pass_open) fail("no readback running at the reset");

    apply_reset(range(2, 6));
    request_queue.delete();
    first_beat = PAGE0_CLEAN_CYCLE + range(0, 80);
    while (drive_age < first_beat - 1) idle(1);
    gap_permille = 300;
    send_slot(0, 3, 3);
    if (drive_age >= READY_CYCLE) fail($sformatf("beats before READY ended late, in cycle %0d", drive_age));
    wait_ready();
    wait_readbacks();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ seed;
    if (random_state == 0) random_state = 1;
    reference_reset();

    case (test_name)
      "request_epoch": test_request_epoch();
      "width": test_width();
      "clear": test_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    idle(20);
    if (readback_busy) fail("readback did not end");
    $display("ends in cycle %0d", cycle);
    finish_test();
  end

endmodule
