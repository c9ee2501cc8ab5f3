// Stimulus for the top-level testbench: antenna profiles, lane orders and beats.
package ahm_stimulus;
  import ahm_model::*;

  typedef int order_t [8][8];

  class stimulus;
    int unsigned state;
    int gain [];
    int dc_i [];
    int dc_q [];
    int noise [];
    int q_scale [];
    int skew [];
    int clip_permille;
    int null_period;

    function new(int seed);
      state = 32'h9e37_79b9 ^ seed;
      if (state == 0) state = 1;
      gain = new[ANTENNAS];
      dc_i = new[ANTENNAS];
      dc_q = new[ANTENNAS];
      noise = new[ANTENNAS];
      q_scale = new[ANTENNAS];
      skew = new[ANTENNAS];
      clip_permille = 0;
      null_period = 16;
      healthy();
    endfunction

    // xorshift, so that every simulator draws the same sequence
    function int unsigned random32();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int permille);
      return (random32() % 1000) < permille;
    endfunction

    function void healthy();
      foreach (gain[a]) begin
        gain[a] = range(480, 540);
        dc_i[a] = range(-3, 3);
        dc_q[a] = range(-3, 3);
        noise[a] = range(20, 28);
        q_scale[a] = 256;
        skew[a] = 0;
      end
    endfunction

    // Antennas that the outlier test should find
    function void faulty();
      gain[0] = 900;
      gain[9] = 0;
      dc_i[22] = 420;
      dc_q[22] = -310;
      q_scale[36] = 150;
      skew[36] = 70;
      gain[50] = 130;
      noise[63] = 380;
    endfunction

    static function int saturate12(int x, inout bit clipped);
      if (x > 2047) begin
        clipped = 1;
        return 2047;
      end
      if (x < -2048) begin
        clipped = 1;
        return -2048;
      end
      return x;
    endfunction

    function sample_t sample(int antenna, int ref_i, int ref_q, bit is_null);
      sample_t s;
      int i = dc_i[antenna] + range(-noise[antenna], noise[antenna]);
      int q = dc_q[antenna] + range(-noise[antenna], noise[antenna]);
      bit clipped = 0;
      if (!is_null) begin
        int signal_i = (ref_i * gain[antenna]) >>> 13;
        int signal_q = (ref_q * gain[antenna]) >>> 13;
        i += signal_i;
        q += ((signal_q * q_scale[antenna]) >>> 8) + ((signal_i * skew[antenna]) >>> 8);
      end
      s.i = saturate12(i, clipped);
      s.q = saturate12(q, clipped);
      s.antenna = antenna;
      s.is_null = is_null;
      s.clip = clipped || chance(clip_permille);
      return s;
    endfunction

    function beat_t beat(int antennas [8], int ref_i, int ref_q, bit is_null);
      beat_t b;
      for (int l = 0; l < LANES; l++) b.lane[l] = sample(antennas[l], ref_i, ref_q, is_null);
      b.ref_i = ref_i;
      b.ref_q = ref_q;
      b.symbol_end = 0;
      b.slot_end = 0;
      return b;
    endfunction

    function beat_t random_beat(int antennas [8]);
      return beat(antennas, range(-16000, 16000), range(-16000, 16000), 0);
    endfunction

    // Lane orders: order[j][l] is the antenna on lane l in beat j of an RE

    static function order_t identity_order();
      order_t order;
      for (int j = 0; j < 8; j++)
        for (int l = 0; l < 8; l++) order[j][l] = 8 * l + j;
      return order;
    endfunction

    // The beats of an identity RE in the order 6, 7, 4, 5, 2, 3, 0, 1
    static function order_t swapped_order();
      order_t order;
      int beat_of [8] = '{6, 7, 4, 5, 2, 3, 0, 1};
      for (int j = 0; j < 8; j++)
        for (int l = 0; l < 8; l++) order[j][l] = 8 * l + beat_of[j];
      return order;
    endfunction

    function void shuffle(ref int values [8], input int count);
      for (int k = count - 1; k > 0; k--) begin
        int m = range(0, k);
        int t = values[k];
        values[k] = values[m];
        values[m] = t;
      end
    endfunction

    // A random order that is accepted without loss. Each slice takes local
    // antennas x and x+8 in a beat, x of the beat's parity, and the eight
    // samples of a beat go to random lanes.
    function order_t legal_order();
      order_t order;
      int evens [8];
      int odds [8];
      int lanes [8];
      int row [8];
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 4; k++) begin
          evens[k] = 2 * k;
          odds[k] = 2 * k + 1;
        end
        shuffle(evens, 4);
        shuffle(odds, 4);
        for (int j = 0; j < 8; j++) begin
          int x = (j & 1) ? odds[j >> 1] : evens[j >> 1];
          int upper = chance(500) ? 8 : 0;
          order[j][2 * s] = 16 * s + x + upper;
          order[j][2 * s + 1] = 16 * s + x + 8 - upper;
        end
      end
      for (int j = 0; j < 8; j++) begin
        for (int l = 0; l < 8; l++) begin
          lanes[l] = l;
          row[l] = order[j][l];
        end
        shuffle(lanes, 8);
        for (int l = 0; l < 8; l++) order[j][lanes[l]] = row[l];
      end
      return order;
    endfunction

    // The eight beats of one RE, with one reference for all of them
    function void re_beats(order_t order, int re, bit symbol_end, bit slot_end, ref beat_t beats [$]);
      int ref_i = range(-16000, 16000);
      int ref_q = range(-16000, 16000);
      bit is_null = (null_period > 0) && (re % null_period == null_period - 1);
      for (int j = 0; j < 8; j++) begin
        beat_t b = beat(order[j], ref_i, ref_q, is_null);
        b.symbol_end = symbol_end && j == 7;
        b.slot_end = slot_end && j == 7;
        beats.push_back(b);
      end
    endfunction
  endclass

endpackage
