package bench_pkg;

  import event_model::*;

  // room for the largest channel count the block accepts; the testbench loops over its own
  localparam int CHANNELS = 9;
  localparam int MAX_SAMPLES = 640000;
  localparam int SHAPE_LENGTH = 11;

  // pulse shape in 1/256 of the amplitude: fast rise, the constant-fraction crossing on the fall
  localparam int SHAPE[SHAPE_LENGTH] = '{96, 256, 224, 176, 120, 80, 48, 24, 12, 6, 3};

  typedef struct {
    int threshold;
    int gap;
    int holdoff;
    int pileup;
    int rise;
    int flat;
    int shift;
    int pole_zero;
    int cfd_delay;
    int cfd_fraction;
    int baseline_shift;
  } channel_setting_t;

  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [11:0] address;
    bit [31:0] data;
  } transfer_t;

  typedef struct {
    bit [31:0] data;
    bit error;
    int waits;
    bit error_first;
    realtime sampled_at;
  } response_t;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;


  // transfers handed to the bus master
  transfer_t batch[$];
  response_t batch_result[$];
  bit batch_go;
  bit batch_done;

  channel_setting_t written[CHANNELS];
  channel_setting_t applied[CHANNELS];
  bit enabled[CHANNELS];
  bit strict[CHANNELS];
  int generation[CHANNELS];

  // energies of new hits compared exactly, for settings whose result has no rounding to hide
  bit exact_energy;

  int baseline[CHANNELS];
  int samples[CHANNELS][MAX_SAMPLES];

  // samples from repeat_from up to repeat_until repeat the first repeat_length of them, for runs
  // longer than the table
  longint repeat_from = -1;
  longint repeat_length = 1;
  longint repeat_until = -1;

  // sample edges of clk_smp since time 0; an edge's index is the value before it counts
  longint smp_edge;

  // timestamp synchronisation handed to the sample driver
  bit sync_request;
  int sync_cycles;
  longint sync_preset;
  longint sync_edge;
  bit sync_done;

  // strobe bookkeeping
  int strobes[CHANNELS];
  longint last_trigger[CHANNELS];
  item last_hit[CHANNELS];
  longint last_strobe_edge;

  int unsigned random_state = 32'h1234_5679;

  class stimulus;

    static function automatic transfer_t make(bit write, bit [11:0] address, bit [31:0] data = 0,
                                       bit [1:0] trans = NONSEQ, bit [2:0] size = 3'd2,
                                       bit select = 1);
      transfer_t t;
      t.select = select;
      t.trans = trans;
      t.write = write;
      t.size = size;
      t.address = address;
      t.data = data;
      return t;
    endfunction

    static function automatic void seed(int unsigned value);
      random_state = (value == 0) ? 32'h1234_5679 : value * 32'h9E37_79B9 + 1;
      void'(random());
    endfunction

    static function automatic int unsigned random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random() % (high - low + 1));
    endfunction

    static function automatic channel_setting_t default_setting();
      channel_setting_t s;
      s.threshold = 100;
      s.gap = 2;
      s.holdoff = 32;
      s.pileup = 64;
      s.rise = 4;
      s.flat = 4;
      s.shift = 3;
      s.pole_zero = 0;
      s.cfd_delay = 2;
      s.cfd_fraction = 4;
      s.baseline_shift = 6;
      return s;
    endfunction

    static function automatic void reset_bench();
      for (int c = 0; c < CHANNELS; c++) begin
        written[c] = default_setting();
        applied[c] = default_setting();
        enabled[c] = 0;
        strict[c] = 0;
        baseline[c] = 900 + 37 * c;
        strobes[c] = 0;
        last_trigger[c] = -100000;
        last_hit[c] = null;
        for (int n = 0; n < MAX_SAMPLES; n++) samples[c][n] = baseline[c];
      end
      model::reset_model();
    endfunction

    // samples

    static function automatic int x_at(int c, longint n);
      if (repeat_from >= 0 && n >= repeat_from && n < repeat_until)
        n = repeat_from + (n - repeat_from) % repeat_length;
      else if (repeat_from >= 0 && n >= repeat_until)
        return baseline[c];
      if (n < 0 || n >= MAX_SAMPLES) return baseline[c];
      return samples[c][n];
    endfunction

    static function automatic int y_at(int c, longint n);
      return x_at(c, n) - baseline[c];
    endfunction

    static function automatic void add_pulse(int c, longint n0, int amplitude);
      for (int i = 0; i < SHAPE_LENGTH; i++) begin
        longint n = n0 + i;
        if (n >= 0 && n < MAX_SAMPLES) begin
          int value = samples[c][n] + ((amplitude * SHAPE[i]) >> 8);
          samples[c][n] = (value > 32767) ? 32767 : value;
        end
      end
    endfunction

    // a step held for length samples, so c[n] turns positive only D samples after it starts
    static function automatic void add_step(int c, longint n0, int amplitude, int length);
      for (longint n = n0; n < n0 + length; n++) begin
        if (n >= 0 && n < MAX_SAMPLES) begin
          int value = samples[c][n] + amplitude;
          samples[c][n] = (value > 32767) ? 32767 : value;
        end
      end
    endfunction

    static function automatic void mute(longint n_from, longint n_to);
      for (int c = 0; c < CHANNELS; c++) begin
        for (longint n = n_from; n <= n_to; n++) begin
          if (n >= 0 && n < MAX_SAMPLES) samples[c][n] = baseline[c];
        end
      end
    endfunction

    // the ADC level of a channel moves by amount from sample n_from on
    static function automatic void shift_level(int c, longint n_from, int amount);
      baseline[c] += amount;
      for (longint n = n_from; n < MAX_SAMPLES; n++) begin
        if (n >= 0) samples[c][n] += amount;
      end
    endfunction

    // random pulse trains, spacing drawn per channel
    static function automatic int schedule(int mask, longint n_from, longint n_to, int gap_min, int gap_max,
                                    int amplitude_min, int amplitude_max);
      int count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        longint n;
        if (!mask[c]) continue;
        n = n_from + random_range(0, gap_max);
        while (n + SHAPE_LENGTH < n_to) begin
          add_pulse(c, n, random_range(amplitude_min, amplitude_max));
          count++;
          n += random_range(gap_min, gap_max);
        end
      end
      return count;
    endfunction

    // filter settings as the hardware applies them

    static function automatic int gap_of(channel_setting_t s);
      return (s.gap == 0) ? 1 : s.gap;
    endfunction

    static function automatic int holdoff_of(channel_setting_t s);
      return (s.holdoff < 16) ? 16 : s.holdoff;
    endfunction

    static function automatic void trapezoid_of(channel_setting_t s, output int k, output int m);
      k = (s.rise == 0) ? 1 : ((s.rise > 32) ? 32 : s.rise);
      m = (k + s.flat > 32) ? 32 - k : s.flat;
    endfunction

    static function automatic bit crossing(int c, longint n);
      return x_at(c, n) - x_at(c, n - gap_of(applied[c])) >= applied[c].threshold;
    endfunction

    static function automatic longint floor_div8(longint a);
      return (a >= 0) ? a / 8 : -((-a + 7) / 8);
    endfunction

    // hit prediction from the specification's formulas

    static function automatic int cfd_value(int c, longint n, int delay, int fraction);
      return y_at(c, n - delay) - ((fraction * y_at(c, n)) >>> 3);
    endfunction

    // s at one step with M = 0: the decimated samples weighted by the trapezoid
    static function automatic longint trapezoid_sum(longint v[], longint bin_low, longint point, int k, int l);
      longint sum = 0;
      for (int q = 0; q <= l + k - 1; q++) begin
        int weight = q + 1;
        if (k < weight) weight = k;
        if (l + k - 1 - q < weight) weight = l + k - 1 - q;
        sum += weight * v[point - q - bin_low];
      end
      return sum;
    endfunction

    // sum of floor(M x d[j] / 256) over the steps after step_early up to step_late
    static function automatic longint pole_zero_sum(longint v[], longint bin_low, longint step_early,
                                                    longint step_late, int k, int l, int pole_zero);
      longint sum = 0;
      for (longint j = step_early + 1; j <= step_late; j++) begin
        longint d = v[j - bin_low] - v[j - k - bin_low] - v[j - l - bin_low] + v[j - k - l - bin_low];
        sum += (longint'(pole_zero) * d) >>> 8;
      end
      return sum;
    endfunction

    static function automatic void predict_energy(int c, longint n_t, channel_setting_t s, item h);
      int k, m, l;
      longint bin_low, bin_high;
      longint v[];
      trapezoid_of(s, k, m);
      l = k + m;
      bin_low = floor_div8(n_t - 8 - 7) - 2 - (l + k);
      bin_high = floor_div8(n_t + 8) + k + m / 2 + 2;
      v = new[bin_high - bin_low + 1];
      for (int phase = 0; phase < PHASES; phase++) begin
        for (longint j = bin_low; j <= bin_high; j++) begin
          longint sum = 0;
          for (int i = 0; i < 8; i++) sum += y_at(c, 8 * j + phase + i);
          v[j - bin_low] = sum;
        end
        for (int offset = 0; offset < OFFSETS; offset++) begin
          // energy is the rise of s from step j_t - 2 to step j_t + k + floor(m/2)
          longint step = floor_div8(n_t + offset - OFFSETS / 2 - phase);
          longint s_late = trapezoid_sum(v, bin_low, step + k + m / 2, k, l);
          longint s_early = trapezoid_sum(v, bin_low, step - 2, k, l);
          longint energy;
          if (s.pole_zero != 0)
            s_late += pole_zero_sum(v, bin_low, step - 2, step + k + m / 2, k, l, s.pole_zero);
          energy = (s_late - s_early) >>> s.shift;
          if (energy < 0) energy = 0;
          if (energy > 65535) energy = 65535;
          h.energy[phase * OFFSETS + offset] = int'(energy);
        end
      end
    endfunction

    static function automatic item predict_hit(int c, longint n_t);
      item h = new;
      channel_setting_t s = applied[c];
      int delay = (s.cfd_delay == 0) ? 1 : s.cfd_delay;
      int fraction = (s.cfd_fraction == 0) ? 1 : s.cfd_fraction;
      longint coarse_n = n_t;
      int k, m;
      h.channel = c;
      h.generation = generation[c];
      h.cfd_valid = 0;
      h.fine = 0;
      for (longint n = n_t - 2; n <= n_t + 13; n++) begin
        int before_value = cfd_value(c, n - 1, delay, fraction);
        int value = cfd_value(c, n, delay, fraction);
        if (before_value < 0 && value >= 0) begin
          coarse_n = n - 1;
          h.cfd_valid = 1;
          h.fine = (256 * (-before_value)) / (value - before_value);
          if (h.fine > 255) h.fine = 255;
          break;
        end
      end
      h.n = coarse_n;
      h.epoch = model::epoch_of(coarse_n);
      h.ts = model::ts_of(coarse_n);
      predict_energy(c, n_t, s, h);
      h.energy_dc = 0;
      h.energy_exact = exact_energy;

      // pile-up with the channel's previous trigger
      trapezoid_of(s, k, m);
      if (last_hit[c] != null && n_t - last_trigger[c] < s.pileup) begin
        longint spacing = n_t - last_trigger[c];
        longint written_after = 8 * (k + m / 2 + 1);
        h.pileup = 1;
        if (spacing < written_after - 16) last_hit[c].pileup = 1;
        else if (spacing < written_after + 64) last_hit[c].pileup_dc = 1;
      end
      last_trigger[c] = n_t;
      last_hit[c] = h;
      return h;
    endfunction

    static function automatic void on_strobe(int c, longint n_t);
      strobes[c]++;
      model::add_hit(predict_hit(c, n_t));
    endfunction

    static function automatic void forget_history();
      for (int c = 0; c < CHANNELS; c++) begin
        last_trigger[c] = -100000;
        last_hit[c] = null;
      end
    endfunction

  endclass

endpackage
