`timescale 1ns / 1ps

module release_compare;

  localparam int CHANNELS = 5;
  localparam int BANKS = 2;
  localparam int REPORT_LIMIT = 20;
  localparam int SHAPE_LENGTH = 11;
  localparam int SHAPE[SHAPE_LENGTH] = '{96, 256, 224, 176, 120, 80, 48, 24, 12, 6, 3};

  // clocks, with the phases of the locked testbench
  logic clk_smp = 1'b0;
  logic clk_link = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.3;
    forever #4.0 clk_smp = ~clk_smp;
  end

  initial begin
    #1.7;
    forever begin
      #4.000 clk_link = ~clk_link;
      #3.999 clk_link = ~clk_link;
    end
  end

  initial begin
    #5.1;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #13.3;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // shared inputs, with the resets high at first so that both designs see a reset edge
  logic rst_smp_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic hresetn = 1'b1;
  logic [15*CHANNELS-1:0] adc_sample = '0;
  logic link_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ts_sync = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic test_occ_smp = 1'b0;
  logic test_occ_link = 1'b0;
  logic test_occ_double = 1'b0;

  // address phase seen by the gated design alone, for the negative case
  logic one_sided = 1'b0;
  logic gated_hsel;
  logic [11:0] gated_haddr;
  logic [1:0] gated_htrans;
  logic gated_hwrite;

  assign gated_hsel = one_sided ? 1'b1 : ahb_hsel;
  assign gated_haddr = one_sided ? 12'h000 : ahb_haddr;
  assign gated_htrans = one_sided ? 2'b10 : ahb_htrans;
  assign gated_hwrite = one_sided ? 1'b0 : ahb_hwrite;

  // outputs of each design
  logic [CHANNELS-1:0] release_adc_trigger, gated_adc_trigger;
  logic [6*CHANNELS-1:0] release_adc_offset, gated_adc_offset;
  logic [15:0] release_link_data, gated_link_data;
  logic release_link_kchar, gated_link_kchar;
  logic release_hreadyout, gated_hreadyout;
  logic release_hresp, gated_hresp;
  logic [31:0] release_hrdata, gated_hrdata;
  logic [15:0] release_scan_out, gated_scan_out;

  r12_event_builder #(.CHANNELS(CHANNELS)) u_release (
    .clk_smp(clk_smp),
    .adc_sample(adc_sample),
    .adc_trigger(release_adc_trigger),
    .adc_offset(release_adc_offset),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .link_data(release_link_data),
    .link_kchar(release_link_kchar),
    .link_ready(link_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(release_hreadyout),
    .ahb_hresp(release_hresp),
    .ahb_hrdata(release_hrdata),
    .ts_sync(ts_sync),
    .rst_smp_n(rst_smp_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(release_scan_out),
    .test_occ_smp(test_occ_smp),
    .test_occ_link(test_occ_link),
    .test_occ_double(test_occ_double)
  );

  event_builder #(.CHANNELS(CHANNELS)) u_gated (
    .clk_smp(clk_smp),
    .adc_sample(adc_sample),
    .adc_trigger(gated_adc_trigger),
    .adc_offset(gated_adc_offset),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .link_data(gated_link_data),
    .link_kchar(gated_link_kchar),
    .link_ready(link_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(gated_hsel),
    .ahb_haddr(gated_haddr),
    .ahb_htrans(gated_htrans),
    .ahb_hwrite(gated_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(gated_hreadyout),
    .ahb_hresp(gated_hresp),
    .ahb_hrdata(gated_hrdata),
    .ts_sync(ts_sync),
    .rst_smp_n(rst_smp_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(gated_scan_out),
    .test_occ_smp(test_occ_smp),
    .test_occ_link(test_occ_link),
    .test_occ_double(test_occ_double)
  );

  // run state and figures
  string case_file = "";
  string kind = "";
  int unsigned seed = 0;
  longint cycles = 0;
  int frames = 0;
  int reset_cycles = 4;
  int reset_interval = 0;
  int hready_noise = 0;
  int sync_interval = 30000;
  bit bursts_only = 0;
  longint one_sided_cycle = -1;
  int inputs_given = 0;
  bit hready_from_case = 0;
  logic hready_case = 1'b1;

  int mismatches = 0;
  longint comparisons = 0;
  longint smp_cycles = 0;
  longint hclk_cycles = 0;
  longint fifo_writes[CHANNELS];
  longint buffer_writes = 0;
  longint record_words = 0;
  longint bus_reads = 0;
  longint bus_writes = 0;
  longint bus_errors = 0;
  longint bus_waits = 0;
  longint held_phases = 0;
  int resets_applied = 0;
  int gates_total = 0;
  int gates_toggled = 0;
  int syncs_applied = 0;

  // statements after $finish still run in this time step, so callers return on failed
  bit failed = 0;

  function automatic void fail_run(string message);
    if (!failed) $display("COMPARE FAIL: %s", message);
    failed = 1;
    $finish;
  endfunction

  // reporting

  function automatic string named(string path, int index);
    for (int i = 0; i + 2 < path.len(); i++) begin
      if (path[i] == "[" && path[i+2] == "]" && (path[i+1] == "c" || path[i+1] == "b"))
        return {path.substr(0, i), $sformatf("%0d", index), path.substr(i + 2, path.len() - 1)};
    end
    return path;
  endfunction

  function automatic void compare(string domain, string path, int index, logic [127:0] base, logic [127:0] gated);
    comparisons++;
    if (base === gated) return;
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH %0.3f ns %s %s: release 1.2 %0h, gated %0h", $realtime, domain, named(path, index),
               base, gated);
  endfunction

`define SAME(domain, path, index) compare(domain, `"path`", index, 128'(u_release.path), 128'(u_gated.path));

`define PINS(domain, macro, side, index) \
  `SAME(domain, macro.side``_CLK, index) \
  `SAME(domain, macro.side``_MEN, index) \
  `SAME(domain, macro.side``_WEN, index) \
  `SAME(domain, macro.side``_REN, index) \
  `SAME(domain, macro.side``_ADDR, index) \
  `SAME(domain, macro.side``_DIN, index) \
  `SAME(domain, macro.side``_DLY, index) \
  `SAME(domain, macro.side``_DOUT, index) \
  `SAME(domain, macro.side``_BM, index) \
  `SAME(domain, macro.side``_BIST_CLK, index) \
  `SAME(domain, macro.side``_BIST_EN, index) \
  `SAME(domain, macro.side``_BIST_MEN, index) \
  `SAME(domain, macro.side``_BIST_WEN, index) \
  `SAME(domain, macro.side``_BIST_REN, index) \
  `SAME(domain, macro.side``_BIST_ADDR, index) \
  `SAME(domain, macro.side``_BIST_DIN, index) \
  `SAME(domain, macro.side``_BIST_BM, index)

  // sample points a quarter period after each edge of every clock
  event sample_smp;
  event sample_link;
  event sample_hclk;
  event sample_scan;

  always @(posedge clk_smp) begin
    #2.0;
    ->sample_smp;
  end

  always @(negedge clk_smp) begin
    #2.0;
    ->sample_smp;
  end

  always @(posedge clk_link) begin
    #2.0;
    ->sample_link;
  end

  always @(negedge clk_link) begin
    #2.0;
    ->sample_link;
  end

  always @(posedge hclk) begin
    #5.0;
    ->sample_hclk;
  end

  always @(negedge hclk) begin
    #5.0;
    ->sample_hclk;
  end

  always @(posedge scan_clk) begin
    #10.0;
    ->sample_scan;
  end

  always @(negedge scan_clk) begin
    #10.0;
    ->sample_scan;
  end

  // output ports
  always @(sample_smp) begin
    compare("clk_smp", "adc_trigger", 0, 128'(release_adc_trigger), 128'(gated_adc_trigger));
    compare("clk_smp", "adc_offset", 0, 128'(release_adc_offset), 128'(gated_adc_offset));
  end

  always @(sample_link) begin
    compare("clk_link", "link_data", 0, 128'(release_link_data), 128'(gated_link_data));
    compare("clk_link", "link_kchar", 0, 128'(release_link_kchar), 128'(gated_link_kchar));
  end

  always @(sample_hclk) begin
    compare("hclk", "ahb_hreadyout", 0, 128'(release_hreadyout), 128'(gated_hreadyout));
    compare("hclk", "ahb_hresp", 0, 128'(release_hresp), 128'(gated_hresp));
    compare("hclk", "ahb_hrdata", 0, 128'(release_hrdata), 128'(gated_hrdata));
  end

  always @(sample_scan) begin
    compare("scan_clk", "scan_out", 0, 128'(release_scan_out), 128'(gated_scan_out));
  end

  // channel FIFOs write on the sample clock and read on the link clock
  for (genvar c = 0; c < CHANNELS; c++) begin : g_fifo
    always @(sample_smp) begin
      `PINS("clk_smp", g_channel[c].u_channel.u_fifo.u_memory.u_macro, A, c)
    end

    always @(sample_link) begin
      `PINS("clk_link", g_channel[c].u_channel.u_fifo.u_memory.u_macro, B, c)
    end

    always @(posedge clk_smp) begin
      if (u_release.g_channel[c].u_channel.u_fifo.u_memory.u_macro.A_MEN) fifo_writes[c]++;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    always @(sample_link) begin
      `PINS("clk_link", u_event_assembly.u_event_buffer.g_bank[b].u_memory.u_macro, A, b)
    end

    always @(posedge clk_link) begin
      if (u_release.u_event_assembly.u_event_buffer.g_bank[b].u_memory.u_macro.A_WEN) buffer_writes++;
    end
  end

  // random source
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return (random_word() % 1000) < 32'(per_mille);
  endfunction

  // one key and value a line in the case file, # for a comment
  function automatic logic [127:0] hex_of(string key, string text);
    logic [127:0] value;
    if ($sscanf(text, "%h", value) != 1) fail_run($sformatf("%s: no hex value in '%s'", case_file, text));
    return value;
  endfunction

  function automatic longint decimal_of(string key, string text);
    longint value;
    if ($sscanf(text, "%d", value) != 1) fail_run($sformatf("%s: no number for %s in '%s'", case_file, key, text));
    return value;
  endfunction

  function automatic void set_input(string key, logic [127:0] value);
    case (key)
      "scan_en": scan_en = value[0];
      "test_mode": test_mode = value[0];
      "test_occ_smp": test_occ_smp = value[0];
      "test_occ_link": test_occ_link = value[0];
      "test_occ_double": test_occ_double = value[0];
      "scan_in": scan_in = value[15:0];
      "adc_sample": adc_sample = value[15*CHANNELS-1:0];
      "ts_sync": ts_sync = value[0];
      "link_ready": link_ready = value[0];
      "ahb_hsel": ahb_hsel = value[0];
      "ahb_haddr": ahb_haddr = value[11:0];
      "ahb_htrans": ahb_htrans = value[1:0];
      "ahb_hwrite": ahb_hwrite = value[0];
      "ahb_hsize": ahb_hsize = value[2:0];
      "ahb_hburst": ahb_hburst = value[2:0];
      "ahb_hprot": ahb_hprot = value[3:0];
      "ahb_hwdata": ahb_hwdata = value[31:0];
      default: begin
        hready_case = value[0];
        hready_from_case = 1;
      end
    endcase
  endfunction

  task automatic read_case();
    int fd;
    string line;
    string key;
    string text;
    int line_number = 0;
    if (!$value$plusargs("case=%s", case_file)) begin
      fail_run("no case file given (+case=FILE)");
      return;
    end
    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      fail_run($sformatf("cannot open %s", case_file));
      return;
    end
    while (!failed && $fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      key = "";
      text = "";
      if ($sscanf(line, "%s %s", key, text) != 2)
        fail_run($sformatf("%s:%0d: unparsed line", case_file, line_number));
      case (key)
        "kind": kind = text;
        "seed": seed = 32'(decimal_of(key, text));
        "cycles": cycles = decimal_of(key, text);
        "frames": frames = int'(decimal_of(key, text));
        "reset_cycles": reset_cycles = int'(decimal_of(key, text));
        "reset_interval": reset_interval = int'(decimal_of(key, text));
        "hready_noise": hready_noise = int'(decimal_of(key, text));
        "sync_interval": sync_interval = int'(decimal_of(key, text));
        "bursts_only": bursts_only = decimal_of(key, text) != 0;
        "one_sided_read": one_sided_cycle = decimal_of(key, text);
        "scan_en", "test_mode", "test_occ_smp", "test_occ_link", "test_occ_double", "scan_in", "adc_sample",
        "ts_sync", "link_ready", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hburst",
        "ahb_hprot", "ahb_hwdata", "ahb_hready": begin
          set_input(key, hex_of(key, text));
          inputs_given++;
        end
        default: fail_run($sformatf("%s:%0d: unknown key %s", case_file, line_number, key));
      endcase
    end
    $fclose(fd);
    if (kind != "random" && kind != "witness") fail_run($sformatf("%s: kind must be random or witness", case_file));
    if (kind == "random" && (cycles <= 0 || seed == 0)) fail_run($sformatf("%s: a random case needs seed and cycles", case_file));
    if (kind == "witness" && frames <= 0) fail_run($sformatf("%s: a witness case needs frames", case_file));
    if (kind == "random" && inputs_given > 0) fail_run($sformatf("%s: a random case drives its own inputs", case_file));
  endtask

  // pipelined bus master that advances on ahb_hready, with noise on hready where the case asks
  logic hready_override = 1'b0;
  logic hready_forced = 1'b0;
  bit bus_running = 0;
  int bus_mode = 0;
  int bus_mode_left = 0;
  bit one_sided_done = 0;

  assign ahb_hready = hready_from_case ? hready_case : hready_override ? hready_forced : release_hreadyout;

  function automatic logic [11:0] random_address();
    logic [11:0] address;
    int channel = pick(0, CHANNELS - 1);
    case (pick(0, 9))
      0, 1: address = 12'(4 * pick(0, 8));
      2: address = 12'(12'h040 + 4 * pick(0, 5));
      3, 4, 5, 6: address = 12'(256 + 64 * channel + 4 * pick(0, 6));
      7: address = 12'(288 + 64 * channel + 4 * pick(0, 3));
      8: address = 12'(4 * pick(0, 1023));
      default: address = 12'(random_word());
    endcase
    return address;
  endfunction

  function automatic logic [31:0] write_value(logic [11:0] address);
    if (chance(100)) return random_word();
    if (address[11:8] == 4'h0) begin
      case (address[7:2])
        6'h02: begin
          // half the presets land just short of a 2^31 boundary, so that time markers follow
          if (chance(500)) return random_word();
          return (chance(500) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF) - 32'(pick(0, 20000));
        end
        6'h04: return 32'(pick(1, 64));
        6'h05: return 32'(pick(1, 3) | (pick(1, 15) << 8));
        6'h06: return chance(800) ? 32'h0 : 32'(random_word() & 32'h1F);
        6'h07: return chance(850) ? 32'h0 : 32'(random_word() & 32'h1F);
        6'h08: return chance(500) ? 32'h10_0000 : 32'(pick(20, 4000));
        default: return random_word();
      endcase
    end
    case (address[5:2])
      4'h0: return 32'((pick(0, 63) << 8) | int'(chance(850)));
      4'h1: return 32'(pick(30, 800) | (pick(0, 7) << 16));
      4'h2: return 32'(pick(0, 80) | (pick(4, 120) << 16));
      4'h3: return 32'(pick(0, 40) | (pick(0, 40) << 8) | (pick(0, 15) << 16));
      4'h4: return chance(500) ? 32'h0 : 32'(pick(0, 65535));
      4'h5: return 32'(pick(0, 15) | (pick(0, 7) << 4));
      4'h6: return 32'(pick(0, 15));
      default: return random_word();
    endcase
  endfunction

  task automatic next_address_phase();
    int rate;
    if (bus_mode_left == 0) begin
      bus_mode = pick(0, 9);
      bus_mode_left = pick(200, 5000);
    end
    bus_mode_left--;
    rate = (bus_mode < 4) ? 20 : (bus_mode < 8) ? 150 : 600;
    ahb_hburst <= 3'(pick(0, 7));
    ahb_hprot <= 4'(pick(0, 15));
    if (!chance(rate)) begin
      ahb_hsel <= chance(100);
      ahb_htrans <= chance(900) ? 2'b00 : 2'b01;
      ahb_haddr <= random_address();
      ahb_hwrite <= chance(500);
      ahb_hsize <= 3'd2;
      return;
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= chance(900) ? 2'b10 : 2'b11;
    ahb_haddr <= random_address();
    ahb_hwrite <= chance(450);
    ahb_hsize <= chance(970) ? 3'd2 : 3'(pick(0, 7));
  endtask

  always @(posedge hclk) begin
    hclk_cycles++;
    if (bus_running) begin
      if (ahb_hready) begin
        if (ahb_hsel && ahb_htrans[1]) begin
          if (ahb_hwrite) bus_writes++;
          else bus_reads++;
        end
        if (ahb_hsel && ahb_htrans[1] && ahb_hwrite) ahb_hwdata <= write_value(ahb_haddr);
        else if (chance(300)) ahb_hwdata <= random_word();
        next_address_phase();
      end
      if (hready_noise > 0) begin
        hready_override <= chance(hready_noise);
        hready_forced <= chance(500);
      end

      // one read of the ID word that only the gated design sees, for the negative case
      one_sided <= 1'b0;
      if (one_sided_cycle >= 0 && !one_sided_done && hclk_cycles >= one_sided_cycle && ahb_hready
          && !(ahb_hsel && ahb_htrans[1])) begin
        one_sided <= 1'b1;
        one_sided_done = 1;
      end
    end
    if (!release_hreadyout && release_hresp) bus_errors++;
    else if (!release_hreadyout) bus_waits++;

    // address phases in BUS_WAIT, BUS_HOLD or BUS_ERROR
    if (ahb_hready && ahb_hsel && ahb_htrans[1]
        && (u_release.u_ahb_regs.state == 3'd2 || u_release.u_ahb_regs.state == 3'd3 || u_release.u_ahb_regs.state == 3'd4))
      held_phases++;
  end

  // samples of baseline, noise and pulses, in stretches of normal, burst, quiet and noisy signal
  int stretch[CHANNELS];
  int stretch_left[CHANNELS];
  int pulse_wait[CHANNELS];
  int pulse_position[CHANNELS][2];
  int pulse_amplitude[CHANNELS][2];
  bit sample_running = 0;
  int sync_left = 0;

  function automatic int next_sample(int c);
    int value = 900 + 37 * c + pick(0, 8) - 4;
    if (stretch_left[c] == 0) begin
      int draw = pick(0, 19);
      stretch[c] = bursts_only ? 1 : (draw < 12) ? 0 : (draw < 15) ? 1 : (draw < 18) ? 2 : 3;
      stretch_left[c] = pick(500, 20000);
    end
    stretch_left[c]--;
    if (stretch[c] == 3) return pick(0, 32767);
    if (pulse_wait[c] > 0) begin
      pulse_wait[c]--;
    end else if (stretch[c] != 2) begin
      int slot = (pulse_position[c][0] >= SHAPE_LENGTH) ? 0 : 1;
      pulse_position[c][slot] = 0;
      pulse_amplitude[c][slot] = chance(20) ? pick(20000, 32000) : pick(150, 4000);
      pulse_wait[c] = (stretch[c] == 1) ? pick(2, 12) : pick(12, 150);
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (pulse_position[c][slot] < SHAPE_LENGTH) begin
        value += (pulse_amplitude[c][slot] * SHAPE[pulse_position[c][slot]]) >>> 8;
        pulse_position[c][slot]++;
      end
    end
    return (value > 32767) ? 32767 : (value < 0) ? 0 : value;
  endfunction

  always @(posedge clk_smp) begin
    smp_cycles++;
    if (sample_running) begin
      for (int c = 0; c < CHANNELS; c++) adc_sample[15*c +: 15] <= 15'(next_sample(c));
      if (sync_left > 0) begin
        sync_left--;
        ts_sync <= 1'b1;
      end else begin
        ts_sync <= 1'b0;
        if (sync_interval > 0 && random_word() % 32'(sync_interval) == 0) begin
          sync_left = pick(1, 3);
          syncs_applied++;
        end
      end
    end
  end

  // short link stalls, and now and then a long one past a short link timeout
  int stall_left = 0;
  bit link_running = 0;

  always @(posedge clk_link) begin
    if (link_running) begin
      if (stall_left > 0) begin
        stall_left--;
        link_ready <= stall_left == 0;
      end else if (link_ready) begin
        if (chance(20)) begin
          stall_left = (random_word() % 4000 == 0) ? pick(1000, 20000) : pick(1, 40);
          link_ready <= 1'b0;
        end
      end
    end
    if (release_link_kchar == 1'b0 && link_ready) record_words++;
  end

  // resets of one domain or all, at a hclk falling edge, away from the sample and link rising edges
  task automatic random_resets();
    forever begin
      @(negedge hclk);
      if (reset_interval > 0 && random_word() % 32'(reset_interval) == 0) begin
        int which = pick(0, 3);
        int length = pick(1, 8);
        if (which == 0 || which == 3) rst_smp_n = 1'b0;
        if (which == 1 || which == 3) rst_link_n = 1'b0;
        if (which == 2 || which == 3) hresetn = 1'b0;
        repeat (length) @(negedge hclk);
        rst_smp_n = 1'b1;
        rst_link_n = 1'b1;
        hresetn = 1'b1;
        resets_applied++;
      end
    end
  endtask

  task automatic run_random();
    random_state = seed * 32'h9E37_79B9 + 1;
    void'(random_word());
    #0.1;
    rst_smp_n = 1'b0;
    rst_link_n = 1'b0;
    hresetn = 1'b0;
    bus_running = 1;
    sample_running = 1;
    link_running = 1;
    #200;
    rst_smp_n = 1'b1;
    #13.7;
    rst_link_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    fork
      random_resets();
    join_none
    while (smp_cycles < cycles) @(posedge clk_smp);
  endtask

  // the inputs of the case held from reset, frames counted on the slowest clock
  task automatic run_witness();
    #0.1;
    rst_smp_n = 1'b0;
    rst_link_n = 1'b0;
    hresetn = 1'b0;
    repeat (reset_cycles) @(posedge scan_clk);
    @(negedge hclk);
    rst_smp_n = 1'b1;
    rst_link_n = 1'b1;
    hresetn = 1'b1;
    repeat (frames) @(posedge scan_clk);
    @(negedge scan_clk);
  endtask

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      stretch[c] = 0;
      stretch_left[c] = 0;
      pulse_wait[c] = 0;
      pulse_position[c] = '{SHAPE_LENGTH, SHAPE_LENGTH};
      pulse_amplitude[c] = '{0, 0};
      fifo_writes[c] = 0;
    end
    read_case();
    if (!failed) begin
      if (kind == "random") run_random();
      else run_witness();
      finish_run();
    end
  end

  task automatic finish_run();
    string activity;
    activity = $sformatf("clock gates opened and closed %0d of %0d, %0d sample cycles, %0d hclk cycles, bus %0d reads %0d writes %0d errors %0d wait cycles %0d address phases in hold or wait, record words %0d, event buffer writes %0d, resets %0d, ts_sync %0d, FIFO writes",
                         gates_toggled, gates_total, smp_cycles, hclk_cycles, bus_reads, bus_writes, bus_errors, bus_waits, held_phases,
                         record_words, buffer_writes, resets_applied, syncs_applied);
    for (int c = 0; c < CHANNELS; c++) activity = {activity, $sformatf(" %0d", fifo_writes[c])};
    $display("ACTIVITY %s", activity);
    if (failed) return;
    if (one_sided_cycle >= 0 && !one_sided_done) begin
      fail_run("the one-sided read was never placed");
    end else if (comparisons == 0) begin
      fail_run("nothing compared");
    end else if (mismatches > 0) begin
      fail_run($sformatf("%s, %0d mismatches in %0d comparisons", case_file, mismatches, comparisons));
    end else if (kind == "random" && (record_words == 0 || buffer_writes == 0 || bus_writes == 0 || bus_errors == 0)) begin
      fail_run($sformatf("%s: the run left the designs idle", case_file));
    end
    for (int c = 0; c < CHANNELS; c++)
      if (kind == "random" && fifo_writes[c] == 0) fail_run($sformatf("%s: channel %0d wrote nothing to its FIFO", case_file, c));
    if (failed) return;
    $display("COMPARE PASS: %s, %0d comparisons, no mismatch", case_file, comparisons);
    $finish;
  endtask

endmodule

// counts the gated design's clock gates whose enable was seen both high and low at a clock edge
module release_compare_gate_probe (
  input logic clk,
  input logic enable
);

  bit opened = 0;
  bit closed = 0;

  initial release_compare.gates_total++;

  always @(posedge clk) begin
    if (!(opened && closed)) begin
      if (enable) opened = 1;
      else closed = 1;
      if (opened && closed) release_compare.gates_toggled++;
    end
  end

  final if (!(opened && closed)) $display("GATE %m enable seen only %s", opened ? "high" : "low");

endmodule

bind clock_gate release_compare_gate_probe u_gate_probe (.clk(clk), .enable(enable));
