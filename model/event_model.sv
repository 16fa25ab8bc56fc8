package event_model;

  // room for the largest channel count the block accepts
  localparam int CHANNELS = 9;
  localparam int EVENT_LIMIT = 255;
  localparam int MARKER_CHANNEL = 15;
  localparam longint WATERMARK_LAG = 384;
  localparam longint BOUNDARY = 64'h8000_0000;
  localparam longint TS_MASK = 64'hFFFF_FFFF_FFFF;

  // a marker this close to the start or end of its epoch may or may not be sent
  localparam longint MARKER_MARGIN = 1024;

  // time within a quarter sample on coarse x 256 + fine
  localparam int TIME_TOLERANCE = 64;

  // energy candidates: the decimation phase, and offsets of the trigger step around the specified one
  localparam int PHASES = 8;
  localparam int OFFSETS = 1;
  localparam int CANDIDATES = PHASES * OFFSETS;

  // energy within 2% + 16 counts
  function automatic int energy_tolerance(int energy);
    return energy / 50 + 16;
  endfunction

  class item;
    bit marker;
    int channel;
    longint n;
    int epoch;
    longint ts;
    int fine;
    bit cfd_valid;
    int energy[CANDIDATES];
    bit energy_dc;
    bit energy_exact;
    bit pileup;
    bit pileup_dc;
    bit lost;
    bit lost_dc;
    bit start;
    bit start_dc;
    bit optional;
    bit lost_check;
    bit atomic;
    int group;
    int generation;
    bit matched;
    bit [63:0] got;
    int got_index;
  endclass

  typedef struct {
    longint n_start;
    longint ts_start;
    bit known;
  } epoch_t;

  typedef struct {
    longint n_from;
    longint n_to;
    longint settle;
    bit lost_check;
    bit atomic;
    bit exact;
  } zone_t;

  typedef struct {
    longint n_from;
    int window;
    int mult_min;
    int mult_max;
    int required;
    int veto;
  } builder_t;

  epoch_t epochs[$];
  zone_t zones[$];
  builder_t builders[$];
  item hits[$];
  item stream[$];

  int expected_truncated;
  int expected_accepted;
  int expected_rejected;
  int expected_rejected_records;
  int expected_markers;
  bit counts_certain;
  int group_count;

  longint delta_lock[$];
  // candidates still open for each epoch, channel and setting generation
  bit [CANDIDATES-1:0] energy_lock[longint];

  class model;

    // setup

    static function automatic void reset_model();
      epoch_t first;
      builder_t defaults;
      epochs.delete();
      zones.delete();
      builders.delete();
      hits.delete();
      stream.delete();
      first.n_start = 0;
      first.ts_start = 0;
      first.known = 0;
      epochs.push_back(first);
      defaults.n_from = 0;
      defaults.window = 16;
      defaults.mult_min = 1;
      defaults.mult_max = 15;
      defaults.required = 0;
      defaults.veto = 0;
      builders.push_back(defaults);
    endfunction

    static function automatic void new_epoch(longint n_start, longint ts_start, bit known);
      epoch_t e;
      e.n_start = n_start;
      e.ts_start = ts_start & TS_MASK;
      e.known = known;
      epochs.push_back(e);
    endfunction

    static function automatic int epoch_of(longint n);
      for (int e = epochs.size() - 1; e > 0; e--) begin
        if (epochs[e].n_start <= n) return e;
      end
      return 0;
    endfunction

    static function automatic longint ts_of(longint n);
      int e = epoch_of(n);
      return (epochs[e].ts_start + n - epochs[e].n_start) & TS_MASK;
    endfunction

    // hits of a zone may be missing; exact keeps their fields checked
    static function automatic void add_zone(longint n_from, longint n_to, longint settle = 700,
                                     bit lost_check = 0, bit atomic = 0, bit exact = 0);
      zone_t z;
      z.n_from = n_from;
      z.n_to = n_to;
      z.settle = settle;
      z.lost_check = lost_check;
      z.atomic = atomic;
      z.exact = exact;
      zones.push_back(z);
    endfunction

    static function automatic bit in_zone(longint n);
      foreach (zones[i]) begin
        if (n >= zones[i].n_from && n <= zones[i].n_to) return 1;
      end
      return 0;
    endfunction

    static function automatic void set_builder(longint n_from, int window, int mult_min, int mult_max,
                                        int required, int veto);
      builder_t b;
      b.n_from = n_from;
      b.window = window;
      b.mult_min = mult_min;
      b.mult_max = mult_max;
      b.required = required;
      b.veto = veto;
      builders.push_back(b);
    endfunction

    static function automatic builder_t builder_at(longint n);
      for (int i = builders.size() - 1; i > 0; i--) begin
        if (builders[i].n_from <= n) return builders[i];
      end
      return builders[0];
    endfunction

    static function automatic void add_hit(item h);
      hits.push_back(h);
    endfunction

    // record fields

    static function automatic string describe(bit [63:0] r);
      return $sformatf("ch %0d coarse %08h fine %0d energy %0d start %0d pileup %0d lost %0d cfd %0d",
                       r[59:56], r[31:0], r[39:32], r[55:40], r[63], r[62], r[61], r[60]);
    endfunction

    static function automatic string describe_item(item x);
      if (x.marker) begin
        return $sformatf("marker %04h_%08h%s", x.ts[47:32], x.ts[31:0], x.optional ? " (optional)" : "");
      end
      return $sformatf("ch %0d coarse %08h fine %0d energy %0d start %0d%s pileup %0d%s cfd %0d%s",
                       x.channel, x.ts[31:0], x.fine, x.energy[0], x.start, x.start_dc ? "?" : "",
                       x.pileup, x.pileup_dc ? "?" : "", x.cfd_valid,
                       x.optional ? " (optional)" : "");
    endfunction

    // expected stream

    static function automatic bit precedes(item a, item b);
      if (a.ts != b.ts) return a.ts < b.ts;
      if (a.marker != b.marker) return a.marker;
      return a.channel < b.channel;
    endfunction

    static function automatic void insert_sorted(ref item list[$], input item x);
      int p = list.size();
      while (p > 0 && precedes(x, list[p-1])) p--;
      list.insert(p, x);
    endfunction

    static function automatic void mark_zones();
      longint settled[CHANNELS];
      foreach (settled[c]) settled[c] = -1;
      foreach (hits[i]) begin
        item h = hits[i];
        foreach (zones[z]) begin
          if (h.n >= zones[z].n_from && h.n <= zones[z].n_to) begin
            h.optional = 1;
            if (!zones[z].exact) begin
              h.pileup_dc = 1;
              h.energy_dc = 1;
            end
            if (zones[z].lost_check) h.lost_check = 1;
            else h.lost_dc = 1;
            if (zones[z].atomic) h.atomic = 1;
          end else if (!zones[z].exact && h.n > zones[z].n_to && h.n <= zones[z].n_to + zones[z].settle) begin
            // filters and the pile-up inspector may hold state from before the zone
            h.energy_dc = 1;
            h.pileup_dc = 1;
            if (!zones[z].lost_check) h.lost_dc = 1;
          end
        end
      end
    endfunction

    static function automatic void add_markers(ref item list[$], input int e, input longint n_first,
                                        input longint n_last);
      longint ts_first = epochs[e].ts_start;
      longint wm_first = ts_first - WATERMARK_LAG;
      longint wm_last = ts_first + (n_last - n_first) - WATERMARK_LAG;
      longint b;
      b = (wm_first < 0) ? 0 : ((wm_first / BOUNDARY) + 1) * BOUNDARY;
      for (; b <= wm_last; b += BOUNDARY) begin
        item m = new;
        m.marker = 1;
        m.channel = MARKER_CHANNEL;
        m.epoch = e;
        m.ts = b & TS_MASK;
        m.n = n_first + (b - ts_first);
        m.optional = (b - wm_first < MARKER_MARGIN) || (wm_last - b < MARKER_MARGIN) ||
                     in_zone(m.n + WATERMARK_LAG) || !epochs[e].known;
        insert_sorted(list, m);
      end
    endfunction

    static function automatic void form_events(ref item list[$]);
      int k = 0;
      bit carried = 0;
      while (k < list.size()) begin
        item first = list[k];
        builder_t cfg;
        longint window_end;
        int j;
        int pattern = 0;
        int distinct = 0;
        int count = 0;
        int kept = 0;
        bit uncertain = carried;
        bit accept;
        bit first_hit = 1;
        item members[$];
        if (first.marker) begin
          stream.push_back(first);
          if (!first.optional) expected_markers++;
          k++;
          continue;
        end
        cfg = builder_at(first.n);
        window_end = first.ts + ((cfg.window == 0) ? 1 : cfg.window);
        j = k;
        while (j < list.size() && list[j].ts < window_end) begin
          if (!list[j].marker) begin
            pattern |= 1 << list[j].channel;
            count++;
            if (list[j].optional) uncertain = 1;
            // a record on the window edge joins or not depending on its coarse tolerance
            if (list[j].ts == window_end - 1 && list[j].fine > 256 - TIME_TOLERANCE) uncertain = 1;
          end
          members.push_back(list[j]);
          j++;
        end
        if (j < list.size() && !list[j].marker && list[j].ts == window_end &&
            list[j].fine < TIME_TOLERANCE) uncertain = 1;
        for (int c = 0; c < 16; c++) distinct += (pattern >> c) & 1;
        accept = distinct >= cfg.mult_min && distinct <= cfg.mult_max &&
                 (pattern & cfg.required) == cfg.required && (pattern & cfg.veto) == 0;
        group_count++;
        foreach (members[i]) begin
          item x = members[i];
          if (x.marker) begin
            stream.push_back(x);
            if (!x.optional) expected_markers++;
            continue;
          end
          kept++;
          if (kept > EVENT_LIMIT) begin
            expected_truncated++;
            continue;
          end
          if (!accept) expected_rejected_records++;
          if (accept || uncertain) begin
            x.start = first_hit;
            first_hit = 0;
            x.group = group_count;
            if (uncertain) begin
              x.optional = 1;
              x.start_dc = 1;
            end
            stream.push_back(x);
          end
        end
        if (uncertain) counts_certain = 0;
        else if (accept) expected_accepted++;
        else expected_rejected++;
        carried = uncertain;
        k = j;
      end
    endfunction

    static function automatic void build(longint n_end);
      item list[$];
      stream.delete();
      expected_truncated = 0;
      expected_accepted = 0;
      expected_rejected = 0;
      expected_rejected_records = 0;
      expected_markers = 0;
      counts_certain = 1;
      group_count = 0;
      mark_zones();
      for (int e = 0; e < epochs.size(); e++) begin
        longint n_first = epochs[e].n_start;
        longint n_last = (e + 1 < epochs.size()) ? epochs[e+1].n_start - 1 : n_end;
        list.delete();
        foreach (hits[i]) begin
          if (hits[i].epoch == e) insert_sorted(list, hits[i]);
        end
        add_markers(list, e, n_first, n_last);
        form_events(list);
      end
    endfunction

    // comparison with the received stream

    static function automatic longint lock_key(item x);
      return (longint'(x.epoch) * 16 + x.channel) * 4096 + x.generation;
    endfunction

    static function automatic bit try_match(item x, bit [63:0] r, output longint delta,
                                     output bit [CANDIDATES-1:0] mask);
      int channel = r[59:56];
      int fine = r[39:32];
      int energy = r[55:40];
      longint coarse = r[31:0];
      longint predicted;
      longint diff;
      delta = 0;
      mask = '0;
      if (x.marker) begin
        return r == {4'b0000, 4'd15, x.ts[47:32], 8'd0, x.ts[31:0]};
      end
      if (channel != x.channel) return 0;
      if (r[60] != x.cfd_valid) return 0;
      if (epochs[x.epoch].known) begin
        delta = 0;
      end else if (delta_lock[x.epoch] >= 0) begin
        delta = delta_lock[x.epoch];
      end else begin
        // first record after a reset fixes the offset of the restarted counter
        delta = (x.ts - coarse) & 64'hFFFF_FFFF;
        if (delta >= 64'h8000_0000) delta -= 64'h1_0000_0000;
        if (fine - x.fine > 128) delta++;
        if (x.fine - fine > 128) delta--;
        if (delta < -4 || delta > 64) return 0;
      end
      predicted = (x.ts - delta) & 64'hFFFF_FFFF;
      diff = (coarse - predicted) & 64'hFFFF_FFFF;
      if (diff >= 64'h8000_0000) diff -= 64'h1_0000_0000;
      if (diff > 2 || diff < -2) return 0;
      diff = diff * 256 + fine - x.fine;
      if (diff > TIME_TOLERANCE || diff < -TIME_TOLERANCE) return 0;
      if (!x.energy_dc) begin
        bit [CANDIDATES-1:0] lock = energy_lock.exists(lock_key(x)) ? energy_lock[lock_key(x)] : '1;
        for (int i = 0; i < CANDIDATES; i++) begin
          int e = x.energy[i];
          int tolerance = x.energy_exact ? 0 : energy_tolerance(e);
          if (lock[i] && energy - e <= tolerance && e - energy <= tolerance)
            mask[i] = 1;
        end
        if (mask == '0) return 0;
      end
      if (!x.pileup_dc && r[62] != x.pileup) return 0;
      if (!x.lost_dc && !x.lost_check && r[61] != x.lost) return 0;
      if (!x.start_dc && r[63] != x.start) return 0;
      return 1;
    endfunction

    static function automatic int check(bit [63:0] got[$], realtime got_at[$], int report_limit = 10);
      int errors = 0;
      int i = 0;
      delta_lock.delete();
      energy_lock.delete();
      foreach (epochs[e]) begin
        delta_lock.push_back(-1);
      end
      foreach (stream[s]) stream[s].matched = 0;
      for (int g = 0; g < got.size(); g++) begin
        int reference = -1;
        int found = -1;
        longint delta;
        bit [CANDIDATES-1:0] mask;
        for (int j = i; j < stream.size(); j++) begin
          if (!stream[j].matched && !stream[j].optional) begin
            reference = j;
            break;
          end
        end
        for (int j = i; j < stream.size(); j++) begin
          if (stream[j].matched) continue;
          // records within two samples of the next owed one may arrive in either order
          if (reference >= 0 && j > reference &&
              (stream[j].epoch != stream[reference].epoch ||
               stream[j].ts > stream[reference].ts + 2)) break;
          if (try_match(stream[j], got[g], delta, mask)) begin
            found = j;
            break;
          end
        end
        if (found < 0) begin
          int later = -1;
          errors++;
          // a record owed further on means the ones in between are missing or out of order
          for (int j = i; j < stream.size() && later < 0; j++) begin
            if (!stream[j].matched && try_match(stream[j], got[g], delta, mask)) later = j;
          end
          if (errors <= report_limit) begin
            $display("BENCH FAIL record %0d taken at %0t: %s%s", g, got_at[g], describe(got[g]),
                     (later >= 0) ? ", owed later in the stream" : ", not owed");
            if (reference >= 0) $display("  next owed: %s", describe_item(stream[reference]));
            else $display("  nothing more owed");
          end
          if (later < 0) continue;
          found = later;
        end
        if (!stream[found].marker) begin
          if (!epochs[stream[found].epoch].known) delta_lock[stream[found].epoch] = delta;
          if (!stream[found].energy_dc)
            energy_lock[lock_key(stream[found])] = mask;
        end
        stream[found].matched = 1;
        stream[found].got = got[g];
        stream[found].got_index = g;
        while (i < stream.size() && (stream[i].matched || (stream[i].optional && i < found))) i++;
      end
      foreach (stream[j]) begin
        if (!stream[j].matched && !stream[j].optional) begin
          errors++;
          if (errors <= report_limit) $display("BENCH FAIL missing record: %s", describe_item(stream[j]));
        end
      end
      errors += check_groups(report_limit);
      errors += check_lost_bits(report_limit);
      return errors;
    endfunction

    // an event of an atomic zone arrives whole or not at all
    static function automatic int check_groups(int report_limit);
      int errors = 0;
      int total[int];
      int seen[int];
      foreach (stream[j]) begin
        if (stream[j].marker || !stream[j].atomic) continue;
        total[stream[j].group]++;
        if (stream[j].matched) seen[stream[j].group]++;
      end
      foreach (total[g]) begin
        if (seen.exists(g) && seen[g] != total[g]) begin
          errors++;
          if (errors <= report_limit)
            $display("BENCH FAIL event %0d arrived in part: %0d of %0d records", g, seen[g], total[g]);
        end
      end
      return errors;
    endfunction

    // after hits lost in the sample domain the next written record carries the lost bit
    static function automatic int check_lost_bits(int report_limit);
      int errors = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        bit missing = 0;
        bit checking = 0;
        foreach (stream[j]) begin
          item x = stream[j];
          if (x.marker || x.channel != c) continue;
          if (!x.matched) begin
            if (x.lost_check) missing = 1;
            continue;
          end
          if (x.lost_check || missing) begin
            if (x.got[61] != missing) begin
              errors++;
              if (errors <= report_limit)
                $display("BENCH FAIL lost bit %0d, expected %0d: %s", x.got[61], missing, describe(x.got));
            end
          end
          missing = 0;
        end
      end
      return errors;
    endfunction

    // summaries for the counter checks

    static function automatic int unmatched_hits(int channel, longint n_from, longint n_to);
      int count = 0;
      foreach (hits[i]) begin
        if (hits[i].channel == channel && hits[i].n >= n_from && hits[i].n <= n_to && !hits[i].matched)
          count++;
      end
      return count;
    endfunction

    static function automatic int matched_hits();
      int count = 0;
      foreach (stream[j]) if (!stream[j].marker && stream[j].matched) count++;
      return count;
    endfunction

    static function automatic string describe_lock(item x);
      string text = "";
      bit [CANDIDATES-1:0] lock = energy_lock.exists(lock_key(x)) ? energy_lock[lock_key(x)] : '1;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (lock[i]) text = {text, $sformatf(" %0d/%0d", i / OFFSETS, i % OFFSETS - OFFSETS / 2)};
      end
      return text;
    endfunction

    static function automatic int unmatched_markers(longint n_from, longint n_to);
      int count = 0;
      foreach (stream[j]) if (stream[j].marker && !stream[j].matched && stream[j].n >= n_from && stream[j].n <= n_to) count++;
      return count;
    endfunction

    static function automatic int matched_markers();
      int count = 0;
      foreach (stream[j]) if (stream[j].marker && stream[j].matched) count++;
      return count;
    endfunction

    static function automatic int pileup_records(int channel);
      int count = 0;
      foreach (hits[i]) if (hits[i].channel == channel && hits[i].pileup) count++;
      return count;
    endfunction

    static function automatic bit pileup_certain(int channel);
      foreach (hits[i]) if (hits[i].channel == channel && (hits[i].pileup_dc || hits[i].optional)) return 0;
      return 1;
    endfunction

    // records discarded on the link side leave one unbroken gap in stream order
    static function automatic bit gap_is_contiguous(longint n_from, longint n_to, output int missing);
      int first = -1;
      int last = -1;
      missing = 0;
      foreach (stream[j]) begin
        if (stream[j].n >= n_from && stream[j].n <= n_to && !stream[j].matched) begin
          if (first < 0) first = j;
          last = j;
          missing++;
        end
      end
      if (first < 0) return 1;
      for (int j = first; j <= last; j++) if (stream[j].matched) return 0;
      return 1;
    endfunction

  endclass

endpackage
