// Bit-exact reference model of the antenna health monitor, without timing.
package ahm_model;

  localparam int ANTENNAS  = 64;
  localparam int SUBBANDS  = 32;
  localparam int LANES     = 8;
  localparam int SLICES    = 4;
  localparam int COUNT_MAX = 2047;
  localparam int METRICS   = 5;

  typedef struct {
    int width;
    int mult;
    int floor;
    int mask;
  } config_t;

  typedef struct {
    int i;
    int q;
    int antenna;
    bit is_null;
    bit clip;
  } sample_t;

  typedef struct {
    sample_t lane [LANES];
    int      ref_i;
    int      ref_q;
    bit      symbol_end;
    bit      slot_end;
  } beat_t;

  typedef struct {
    int     n;
    int     n0;
    int     epoch;
    longint p;
    longint p0;
    longint si;
    longint sq;
    longint c2r;
    longint c2i;
    longint xr;
    longint xi;
  } record_t;

  typedef struct {
    longint nt;
    longint n0t;
    longint pt;
    longint p0t;
    longint sit;
    longint sqt;
    longint c2rt;
    longint c2it;
    longint xrt;
    longint xit;
  } totals_t;

  function automatic config_t default_config();
    config_t c;
    c.width = 103;
    c.mult  = 12;
    c.floor = 16;
    c.mask  = 'h1f;
    return c;
  endfunction

  function automatic record_t zero_record();
    record_t r;
    r.n = 0;
    r.n0 = 0;
    r.epoch = 0;
    r.p = 0;
    r.p0 = 0;
    r.si = 0;
    r.sq = 0;
    r.c2r = 0;
    r.c2i = 0;
    r.xr = 0;
    r.xi = 0;
    return r;
  endfunction

  // Arithmetic

  function automatic longint abs64(longint x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic int clamp_metric(int x);
    if (x < 0) return 0;
    if (x > 1023) return 1023;
    return x;
  endfunction

  // L(x): 16 times the position of the leading one, plus the four bits below it
  function automatic int log2q(longint x);
    int lead;
    longint fraction;
    if (x <= 0) return 0;
    lead = 62;
    while (((x >> lead) & 1) == 0) lead--;
    if (lead >= 4) fraction = (x >> (lead - 4)) & 15;
    else fraction = (x << (4 - lead)) & 15;
    return 16 * lead + int'(fraction);
  endfunction

  // M(a, b)
  function automatic longint magnitude(longint a, longint b);
    longint ua = abs64(a);
    longint ub = abs64(b);
    return (ua > ub) ? ua + (ub >> 1) : ub + (ua >> 1);
  endfunction

  // The terms are kept at full precision. At I = Q = -2048 the c2r and c2i
  // terms reach 65536 and xr reaches 131072 with a reference of -32768, one
  // bit more than the widths listed for the lane terms.
  function automatic record_t sample_update(sample_t s, int ref_i, int ref_q);
    record_t u = zero_record();
    longint i = s.i;
    longint q = s.q;
    longint ri = ref_i;
    longint rq = ref_q;
    longint power = i * i + q * q;
    if (s.is_null) begin
      u.n0 = 1;
      u.p0 = power;
    end else begin
      u.n = 1;
      u.p = power;
      u.si = i;
      u.sq = q;
      u.c2r = (i * i - q * q) >>> 6;
      u.c2i = (i * q) >>> 6;
      u.xr = (i * ri + q * rq) >>> 10;
      u.xi = (q * ri - i * rq) >>> 10;
    end
    return u;
  endfunction

  // Add stage: epoch check, then field-wise add unless the count is full
  function automatic record_t add_update(record_t stored, record_t u, int epoch);
    record_t r = (stored.epoch == epoch) ? stored : zero_record();
    r.epoch = epoch;
    if (u.n != 0 && r.n < COUNT_MAX) begin
      r.n   += u.n;
      r.p   += u.p;
      r.si  += u.si;
      r.sq  += u.sq;
      r.c2r += u.c2r;
      r.c2i += u.c2i;
      r.xr  += u.xr;
      r.xi  += u.xi;
    end
    if (u.n0 != 0 && r.n0 < COUNT_MAX) begin
      r.n0 += u.n0;
      r.p0 += u.p0;
    end
    return r;
  endfunction

  // 256-bit record as written to the banks
  function automatic logic [255:0] pack_record(record_t r);
    logic [255:0] w;
    w[10:0]    = r.n[10:0];
    w[21:11]   = r.n0[10:0];
    w[23:22]   = r.epoch[1:0];
    w[58:24]   = r.p[34:0];
    w[93:59]   = r.p0[34:0];
    w[116:94]  = r.si[22:0];
    w[139:117] = r.sq[22:0];
    w[168:140] = r.c2r[28:0];
    w[197:169] = r.c2i[28:0];
    w[226:198] = r.xr[28:0];
    w[255:227] = r.xi[28:0];
    return w;
  endfunction

  // Metrics

  function automatic totals_t reduce(const ref record_t records [], input int first, int count);
    totals_t t = '{default: 0};
    for (int k = first; k < first + count; k++) begin
      t.nt   += records[k].n;
      t.n0t  += records[k].n0;
      t.pt   += records[k].p;
      t.p0t  += records[k].p0;
      t.sit  += records[k].si;
      t.sqt  += records[k].sq;
      t.c2rt += records[k].c2r;
      t.c2it += records[k].c2i;
      t.xrt  += records[k].xr;
      t.xit  += records[k].xi;
    end
    return t;
  endfunction

  // Flat index of a record
  function automatic int row_index(int page, int antenna, int subband);
    return (page * ANTENNAS + antenna) * SUBBANDS + subband;
  endfunction

  function automatic void compute_metrics(totals_t t, output int metric [METRICS], output bit valid);
    longint image = magnitude(t.c2rt, t.c2it);
    longint dc = magnitude(t.sit, t.sqt);
    longint corr = magnitude(t.xrt, t.xit);
    metric[0] = (t.nt > 0) ? clamp_metric(log2q(t.pt) - log2q(t.nt)) : 0;
    metric[1] = (t.n0t > 0) ? clamp_metric(log2q(t.p0t) - log2q(t.n0t)) : 0;
    metric[2] = (t.pt > 0 && image > 0) ? clamp_metric(log2q(image) + 96 - log2q(t.pt) + 512) : 0;
    metric[3] = (t.nt > 0 && dc > 0) ?
                clamp_metric(2 * log2q(dc) - log2q(t.nt) - log2q(t.pt) + 512) : 0;
    metric[4] = (t.pt > 0 && corr > 0) ? clamp_metric(log2q(corr) + 160 - log2q(t.pt) + 512) : 0;
    valid = (t.nt > 0);
  endfunction

  function automatic int median9(int values [9]);
    int sorted [9] = values;
    for (int j = 1; j < 9; j++)
      for (int k = j; k > 0 && sorted[k - 1] > sorted[k]; k--) begin
        int swap_value = sorted[k];
        sorted[k] = sorted[k - 1];
        sorted[k - 1] = swap_value;
      end
    return sorted[4];
  endfunction

  function automatic int clamp_centre(int x);
    if (x < 1) return 1;
    if (x > 6) return 6;
    return x;
  endfunction

  // Outlier flags of antenna a for one metric column
  function automatic bit outlier(const ref int column [], input int a, int mult, int floor);
    int values [9];
    int deviations [9];
    int row = clamp_centre(a >> 3);
    int col = clamp_centre(a & 7);
    int k = 0;
    int med;
    int mad;
    int distance;
    for (int dr = -1; dr <= 1; dr++)
      for (int dc = -1; dc <= 1; dc++) begin
        values[k] = column[(row + dr) * 8 + col + dc];
        k++;
      end
    med = median9(values);
    foreach (values[j]) deviations[j] = (values[j] > med) ? values[j] - med : med - values[j];
    mad = median9(deviations);
    distance = (column[a] > med) ? column[a] - med : med - column[a];
    return distance > (((mult * mad) >> 2) + floor);
  endfunction

  function automatic logic [63:0] result_word(int metric [METRICS], logic [4:0] flags, bit valid,
                                              int antenna, int epoch);
    logic [63:0] w;
    w[9:0]   = metric[0][9:0];
    w[19:10] = metric[1][9:0];
    w[29:20] = metric[2][9:0];
    w[39:30] = metric[3][9:0];
    w[49:40] = metric[4][9:0];
    w[54:50] = flags;
    w[55]    = valid;
    w[61:56] = antenna[5:0];
    w[63:62] = epoch[1:0];
    return w;
  endfunction

  // Expected outcome of one slot
  class pass_result;
    int          epoch;
    config_t     cfg;
    bit          unclean;
    record_t     records [];
    totals_t     totals [];
    int          metric [][METRICS];
    bit          valid [];
    logic [4:0]  flags [];
    logic [63:0] words [];
    logic [63:0] alarm;

    function new();
      records = new[ANTENNAS * SUBBANDS];
      totals = new[ANTENNAS];
      metric = new[ANTENNAS];
      valid = new[ANTENNAS];
      flags = new[ANTENNAS];
      words = new[ANTENNAS];
    endfunction

    // Record of antenna a, subband b
    function record_t record_of(int a, int b);
      return records[a * SUBBANDS + b];
    endfunction

    function void evaluate();
      int column [] = new[ANTENNAS];
      foreach (totals[a]) begin
        totals[a] = reduce(records, a * SUBBANDS, SUBBANDS);
        compute_metrics(totals[a], metric[a], valid[a]);
        flags[a] = '0;
      end
      for (int m = 0; m < METRICS; m++) begin
        foreach (column[a]) column[a] = metric[a][m];
        foreach (column[a]) flags[a][m] = outlier(column, a, cfg.mult, cfg.floor);
      end
      alarm = '0;
      foreach (words[a]) begin
        words[a] = result_word(metric[a], flags[a], valid[a], a, epoch);
        alarm[a] = |(flags[a] & cfg.mask[4:0]);
      end
    endfunction
  endclass

  // The design from the lane port to the result stream. Beats are given in
  // the order and cycle in which they were accepted. The phase of the banks'
  // read slots relative to that cycle count is not visible at the ports, so
  // it is a setting of the model (read_phase).
  class ahm_ref;
    int          read_phase;
    config_t     committed;
    config_t     applied;
    int          work_width;
    int          epoch;
    int          re_count [];
    int          subband [];
    longint      last_slot [SLICES];
    record_t     memory [];
    record_t     previous [];
    longint      last_read [];

    // status counters, unsaturated
    int          top_drop_count;
    int          drop_count [SLICES];
    int          hazard_count [SLICES];
    int          pass_count;
    int          overrun_count;

    // pass control
    pass_result  running;
    bit          streaming;
    pass_result  waiting;
    pass_result  last_pass;
    int          incomplete [2];
    bit          slot_unclean;
    logic [63:0] alarm;
    pass_result  finished [$];

    function new(int phase = 0);
      read_phase = phase;
      core_reset(default_config());
    endfunction

    function void core_reset(config_t ring_shadow);
      committed = ring_shadow;
      applied = ring_shadow;
      work_width = width_of(applied);
      epoch = 0;
      top_drop_count = 0;
      pass_count = 0;
      overrun_count = 0;
      for (int s = 0; s < SLICES; s++) begin
        drop_count[s] = 0;
        hazard_count[s] = 0;
        last_slot[s] = -100;
      end
      re_count = new[ANTENNAS];
      subband = new[ANTENNAS];
      memory = new[2 * ANTENNAS * SUBBANDS];
      previous = new[2 * ANTENNAS * SUBBANDS];
      last_read = new[2 * ANTENNAS * SUBBANDS];
      foreach (memory[k]) begin
        memory[k] = zero_record();
        previous[k] = zero_record();
        last_read[k] = -100;
      end
      running = null;
      waiting = null;
      last_pass = null;
      streaming = 0;
      incomplete[0] = 0;
      incomplete[1] = 0;
      slot_unclean = 0;
      alarm = '0;
      finished.delete();
    endfunction

    // The core has copied a commit from the ring
    function void commit(config_t c);
      committed = c;
    endfunction

    static function int width_of(config_t c);
      return (c.width == 0) ? 1 : c.width;
    endfunction

    // Lane crossbar, subband counter, update crossbar and banks for one beat
    function void accept(beat_t beat, longint cycle);
      sample_t kept [SLICES][$];
      int      slot_of [SLICES][$];

      // lane crossbar: the first two samples of a slice in lane order
      for (int l = 0; l < LANES; l++) begin
        int s = beat.lane[l].antenna[5:4];
        if (kept[s].size() < 2) kept[s].push_back(beat.lane[l]);
        else top_drop_count++;
      end

      for (int s = 0; s < SLICES; s++) begin
        int subband_of [$];
        int a0;
        longint issue;

        // subband counter at the slice input
        for (int k = 0; k < kept[s].size(); k++) begin
          int a = kept[s][k].antenna;
          subband_of.push_back(subband[a]);
          re_count[a]++;
          if (re_count[a] >= work_width) begin
            re_count[a] = 0;
            if (subband[a] < SUBBANDS - 1) subband[a]++;
          end
        end

        // second sample in the first one's bank, or of the other bit 0
        if (kept[s].size() == 2) begin
          int first = kept[s][0].antenna;
          int second = kept[s][1].antenna;
          if (first[0] != second[0] || first[3] == second[3]) begin
            void'(kept[s].pop_back());
            void'(subband_of.pop_back());
            drop_count[s]++;
          end
        end

        // phase hold: a beat that arrives in the slot of a held beat is lost
        if (kept[s].size() > 0) begin
          a0 = kept[s][0].antenna[0];
          issue = (((cycle + read_phase) & 1) == a0) ? cycle : cycle + 1;
          if (issue == last_slot[s]) begin
            drop_count[s] += kept[s].size();
            kept[s].delete();
          end else begin
            last_slot[s] = issue;
          end
        end

        // read-modify-write, losing the older update when a row is read
        // again before its write lands
        for (int k = 0; k < kept[s].size(); k++) begin
          int a = kept[s][k].antenna;
          int b = subband_of[k];
          int row = row_index(epoch & 1, a, b);
          record_t u = sample_update(kept[s][k], beat.ref_i, beat.ref_q);
          record_t base;
          if (issue - last_read[row] <= 3) begin
            hazard_count[s]++;
            base = previous[row];
          end else begin
            base = memory[row];
          end
          previous[row] = base;
          memory[row] = add_update(base, u, epoch);
          last_read[row] = issue;
        end
      end

      // markers clear the counters after the beat's own samples
      if (beat.symbol_end || beat.slot_end) begin
        foreach (re_count[a]) begin
          re_count[a] = 0;
          subband[a] = 0;
        end
      end
      if (beat.slot_end) swap();
    endfunction

    // End of a slot: the expected pass and the pass control of the
    // statistics partition
    function void swap();
      pass_result pass = new();
      int page = epoch & 1;
      int next_page;
      pass.epoch = epoch;
      pass.cfg = applied;
      pass.unclean = slot_unclean;
      foreach (pass.records[k]) begin
        record_t stored = memory[row_index(page, 0, 0) + k];
        pass.records[k] = (stored.epoch == epoch) ? stored : zero_record();
      end
      pass.evaluate();
      last_pass = pass;

      if (running != null && !streaming) begin
        abort(running);
        running = null;
      end
      if (running != null) begin
        if (waiting != null) abort(waiting);
        waiting = pass;
      end else begin
        start(pass);
      end

      // the page that becomes active is judged
      epoch = (epoch + 1) & 3;
      applied = committed;
      work_width = width_of(applied);
      next_page = epoch & 1;
      slot_unclean = (incomplete[next_page] >= 2);
    endfunction

    local function void abort(pass_result pass);
      int page = pass.epoch & 1;
      overrun_count++;
      if (incomplete[page] < 2) incomplete[page]++;
    endfunction

    // An unclean slot is read back, which cleans its page, and gives no
    // result. We assume its readback ends before the next swap.
    local function void start(pass_result pass);
      if (pass.unclean) begin
        overrun_count++;
        clean(pass);
        running = null;
        streaming = 0;
      end else begin
        running = pass;
        streaming = 0;
      end
    endfunction

    local function void clean(pass_result pass);
      int first = row_index(pass.epoch & 1, 0, 0);
      incomplete[pass.epoch & 1] = 0;
      for (int k = first; k < first + ANTENNAS * SUBBANDS; k++) memory[k] = zero_record();
    endfunction

    // The first word of the running pass has been offered
    function void stream_started();
      streaming = 1;
      if (running != null) clean(running);
    endfunction

    // The word with res_tlast has been transferred
    function void stream_done();
      if (running != null) begin
        alarm = running.alarm;
        pass_count++;
        finished.push_back(running);
      end
      running = null;
      streaming = 0;
      if (waiting != null) begin
        pass_result next = waiting;
        waiting = null;
        start(next);
      end
    endfunction

    function int saturate8(int x);
      return (x > 255) ? 255 : x;
    endfunction
  endclass

  // Worked values, computed by hand from the definitions
  function automatic int self_check();
    int errors = 0;
    int column [] = new[ANTENNAS];
    int log_in [12] = '{0, 1, 2, 3, 5, 7, 16, 17, 31, 255, 1023, 1000000};
    int log_out [12] = '{0, 0, 16, 24, 36, 44, 64, 65, 79, 127, 159, 318};
    sample_t s;
    record_t u;
    record_t r;

    foreach (log_in[k])
      if (log2q(log_in[k]) != log_out[k]) begin
        $display("BENCH FAIL: model L(%0d) = %0d, expected %0d", log_in[k], log2q(log_in[k]), log_out[k]);
        errors++;
      end
    if (log2q(64'sd1 <<< 39) != 624) errors++;
    if (magnitude(-7, 4) != 9 || magnitude(3, -10) != 11 || magnitude(0, 0) != 0) errors++;

    // I = 100, Q = -37, reference 3000 - j1200
    s = '{i: 100, q: -37, antenna: 5, is_null: 0, clip: 0};
    u = sample_update(s, 3000, -1200);
    if (u.p != 11369 || u.c2r != 134 || u.c2i != -58 || u.xr != 336 || u.xi != 8) begin
      $display("BENCH FAIL: model lane terms %0d %0d %0d %0d %0d", u.p, u.c2r, u.c2i, u.xr, u.xi);
      errors++;
    end

    // epoch mismatch clears, count limit holds
    r = zero_record();
    r.epoch = 1;
    r.n = 5;
    r = add_update(r, u, 2);
    if (r.n != 1 || r.epoch != 2 || r.p != 11369) errors++;
    r.n = COUNT_MAX;
    r = add_update(r, u, 2);
    if (r.n != COUNT_MAX || r.p != 11369) errors++;

    // window at corner 0 uses rows and columns 0 to 2: a failed pair at
    // antennas 0 and 1 against healthy 100 gives median 100, deviation 0
    foreach (column[a]) column[a] = 100;
    column[0] = 0;
    column[1] = 0;
    if (!outlier(column, 0, 12, 16) || !outlier(column, 1, 12, 16) || outlier(column, 2, 12, 16)) begin
      $display("BENCH FAIL: model corner window");
      errors++;
    end

    // antenna 27 (row 3, column 3) among 90 to 98: median 94, deviation 2
    for (int k = 0; k < 9; k++) column[(2 + k / 3) * 8 + 2 + k % 3] = 90 + k;
    // with its own value at 121 the window is 90..93, 95..98 and 121: median
    // 95, deviation 3, bound (12 * 3 >> 2) + 16 = 25 against a distance of 26
    column[27] = 121;
    if (!outlier(column, 27, 12, 16)) errors++;
    column[27] = 120;
    if (outlier(column, 27, 12, 16)) errors++;

    return errors;
  endfunction

endpackage
