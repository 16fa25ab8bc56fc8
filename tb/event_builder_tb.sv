`timescale 1ns / 1ps

module event_builder_tb;

  import bench_pkg::*;
  import event_model::*;

  // the design's own channel count, unless a build sets BENCH_CHANNELS (the eight-channel rate run)
`ifdef BENCH_CHANNELS
  localparam int CHANNELS = `BENCH_CHANNELS;
`else
  localparam int CHANNELS = 5;
`endif
  localparam int ALL = (1 << CHANNELS) - 1;

  // registers
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] TS_PRESET_LO = 12'h008;
  localparam bit [11:0] TS_PRESET_HI = 12'h00C;
  localparam bit [11:0] WINDOW = 12'h010;
  localparam bit [11:0] MULTIPLICITY = 12'h014;
  localparam bit [11:0] REQUIRED_MASK = 12'h018;
  localparam bit [11:0] VETO_MASK = 12'h01C;
  localparam bit [11:0] LINK_TIMEOUT = 12'h020;
  localparam bit [11:0] EVENTS_ACCEPTED = 12'h040;
  localparam bit [11:0] EVENTS_REJECTED = 12'h044;
  localparam bit [11:0] RECORDS_SENT = 12'h048;
  localparam bit [11:0] RECORDS_TRUNCATED = 12'h04C;
  localparam bit [11:0] RECORDS_EXPIRED = 12'h050;
  localparam bit [11:0] RECORDS_FLUSHED = 12'h054;
  localparam bit [11:0] CONTROL = 12'h100;
  localparam bit [11:0] TRIGGER = 12'h104;
  localparam bit [11:0] HOLDOFF = 12'h108;
  localparam bit [11:0] ENERGY = 12'h10C;
  localparam bit [11:0] POLE_ZERO = 12'h110;
  localparam bit [11:0] CFD = 12'h114;
  localparam bit [11:0] BASELINE = 12'h118;
  localparam bit [11:0] HITS = 12'h120;
  localparam bit [11:0] RECORDS = 12'h124;
  localparam bit [11:0] LOST = 12'h128;
  localparam bit [11:0] PILEUPS = 12'h12C;

  localparam bit [31:0] ID_VALUE = 32'h4542_0100 + CHANNELS;

  // clocks and ports
  logic clk_smp = 1'b0;
  logic clk_link = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic hresetn = 1'b1;
  logic link_ready = 1'b1;

  logic [15*CHANNELS-1:0] adc_sample;
  logic [CHANNELS-1:0] adc_trigger;
  logic [6*CHANNELS-1:0] adc_offset;
  logic [15:0] link_data;
  logic link_kchar;
  logic ts_sync;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic test_occ_smp = 1'b0;
  logic test_occ_link = 1'b0;
  logic test_occ_double = 1'b0;

  real smp_period = 8.0;

  initial begin
    if ($value$plusargs("period_ns=%f", smp_period)) begin end
    #0.3;
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  // 7.999 ns from alternating half periods at the 1 ps resolution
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

`ifdef BENCH_CHANNELS
  event_builder #(.CHANNELS(CHANNELS)) dut (
`else
  event_builder dut (
`endif
    .clk_smp(clk_smp),
    .adc_sample(adc_sample),
    .adc_trigger(adc_trigger),
    .adc_offset(adc_offset),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .link_data(link_data),
    .link_kchar(link_kchar),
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
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ts_sync(ts_sync),
    .rst_smp_n(rst_smp_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_occ_smp(test_occ_smp),
    .test_occ_link(test_occ_link),
    .test_occ_double(test_occ_double)
  );

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  adc_source #(.CHANNELS(CHANNELS)) u_adc (
    .clk_smp(clk_smp),
    .adc_sample(adc_sample),
    .ts_sync(ts_sync)
  );

  trigger_monitor #(.CHANNELS(CHANNELS)) u_monitor (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .ts_sync(ts_sync),
    .adc_trigger(adc_trigger)
  );

  link_receiver u_rx (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .link_data(link_data),
    .link_kchar(link_kchar),
    .link_ready(link_ready)
  );

  ahb_master u_ahb (
    .hclk(hclk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  string test_name = "workload";
  bit powered = 0;
  int errors = 0;
  int rx_base = 0;
  bit link_reset_seen = 0;
  int offset[CHANNELS];
  longint preset_written = 0;
  int stalls_expected_short = 0;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s (at %0t)", message, $realtime);
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected));
  endfunction

  // bus access

  // the master starts a batch at the rising edge after it is handed over
  task automatic hand_over(input transfer_t transfers[$]);
    @(negedge hclk);
    batch = transfers;
    batch_done = 0;
    batch_go = 1;
  endtask

  task automatic collect(output response_t responses[$]);
    while (!batch_done) @(posedge hclk);
    responses = batch_result;
  endtask

  task automatic bus(input transfer_t transfers[$], output response_t responses[$]);
    hand_over(transfers);
    collect(responses);
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data);
    transfer_t t[$];
    response_t r[$];
    t.push_back(stimulus::make(1, address, data));
    bus(t, r);
    if (r[0].error) fail($sformatf("write of %08h to %03h answered ERROR", data, address));
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] data);
    transfer_t t[$];
    response_t r[$];
    t.push_back(stimulus::make(0, address));
    bus(t, r);
    if (r[0].error) fail($sformatf("read of %03h answered ERROR", address));
    data = r[0].data;
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] expected, string what = "");
    bit [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("register %03h %s reads %08h, expected %08h", address, what, data, expected));
  endtask

  task automatic expect_error(bit write_access, bit [11:0] address, bit [2:0] size = 3'd2,
                              bit [31:0] data = 32'hA5A5_5A5A);
    transfer_t t[$];
    response_t r[$];
    t.push_back(stimulus::make(write_access, address, data, NONSEQ, size));
    bus(t, r);
    if (!r[0].error || !r[0].error_first || r[0].waits != 1)
      fail($sformatf("%s of %03h size %0d: error %0d first %0d waits %0d, expected a two-cycle ERROR",
                     write_access ? "write" : "read", address, size, r[0].error, r[0].error_first, r[0].waits));
    if (!write_access && r[0].data != 0) fail($sformatf("ERROR read of %03h returned %08h", address, r[0].data));
  endtask

  function automatic bit [11:0] channel_register(int c, bit [11:0] register);
    return register + 12'(64 * c);
  endfunction

  task automatic wait_ready(int mask = 3, realtime timeout = 20000);
    bit [31:0] status;
    realtime limit = $realtime + timeout;
    transfer_t t[$];
    response_t r[$];
    t.push_back(stimulus::make(0, STATUS));
    forever begin
      bus(t, r);
      status = r[0].data;
      if ((status & mask) == mask) break;
      if ($realtime > limit) begin
        fail($sformatf("domains not ready, STATUS %08h", status));
        break;
      end
      #200;
    end
  endtask

  task automatic wait_drained(int c, realtime timeout = 20000);
    bit [31:0] status;
    realtime limit = $realtime + timeout;
    forever begin
      read(STATUS, status);
      if (status[16 + c]) break;
      if ($realtime > limit) begin
        fail($sformatf("channel %0d never drained", c));
        break;
      end
      #200;
    end
  endtask

  // settings

  function automatic channel_setting_t standard_setting();
    channel_setting_t s = stimulus::default_setting();
    s.holdoff = 16;
    s.pileup = 30;
    s.flat = 8;
    s.baseline_shift = 15;
    return s;
  endfunction

  task automatic write_setting(int c, channel_setting_t s, bit force_all = 0);
    channel_setting_t old = written[c];
    if (force_all || old.threshold != s.threshold || old.gap != s.gap)
      write(channel_register(c, TRIGGER), 32'(s.threshold) | (32'(s.gap) << 16));
    if (force_all || old.holdoff != s.holdoff || old.pileup != s.pileup)
      write(channel_register(c, HOLDOFF), 32'(s.holdoff) | (32'(s.pileup) << 16));
    if (force_all || old.rise != s.rise || old.flat != s.flat || old.shift != s.shift)
      write(channel_register(c, ENERGY), 32'(s.rise) | (32'(s.flat) << 8) | (32'(s.shift) << 16));
    if (force_all || old.pole_zero != s.pole_zero)
      write(channel_register(c, POLE_ZERO), 32'(s.pole_zero));
    if (force_all || old.cfd_delay != s.cfd_delay || old.cfd_fraction != s.cfd_fraction)
      write(channel_register(c, CFD), 32'(s.cfd_delay) | (32'(s.cfd_fraction) << 4));
    if (force_all || old.baseline_shift != s.baseline_shift)
      write(channel_register(c, BASELINE), 32'(s.baseline_shift));
    written[c] = s;
  endtask

  function automatic bit [31:0] control_word(int c, bit enable);
    return (32'(offset[c]) << 8) | 32'(enable);
  endfunction

  // enable the channels of the mask, disable the rest; settings written while disabled apply now
  task automatic enable(int mask);
    for (int c = 0; c < CHANNELS; c++) strict[c] = 0;
    #400;
    for (int c = 0; c < CHANNELS; c++) begin
      // the decimation phase may restart when settings are applied
      if (mask[c] && !enabled[c]) begin
        applied[c] = written[c];
        generation[c]++;
      end
      write(channel_register(c, CONTROL), control_word(c, mask[c]));
    end
    #600;
    for (int c = 0; c < CHANNELS; c++) begin
      enabled[c] = mask[c];
      strict[c] = 1;
    end
  endtask

  task automatic set_builder_registers(int window, int mult_min, int mult_max, int required, int veto);
    write(WINDOW, 32'(window));
    write(MULTIPLICITY, 32'(mult_min) | (32'(mult_max) << 8));
    write(REQUIRED_MASK, 32'(required));
    write(VETO_MASK, 32'(veto));
    model::set_builder(smp_edge, window, mult_min, mult_max, required, veto);
  endtask

  task automatic write_preset(longint preset);
    write(TS_PRESET_LO, preset[31:0]);
    write(TS_PRESET_HI, 32'(preset[47:32]));
    preset_written = preset;
  endtask

  // ts_sync with the preset; the samples around the flush are held at the baseline
  task automatic sync_timestamp(longint preset, int cycles = 1);
    if (preset != preset_written) begin
      write_preset(preset);
      #300;
    end
    stimulus::mute(smp_edge + 1, smp_edge + 110);
    sync_preset = preset;
    sync_cycles = cycles;
    sync_done = 0;
    sync_request = 1;
    while (!sync_done) @(posedge clk_smp);
    stimulus::forget_history();
    wait_samples(64);
  endtask

  // The resets start high and fall before the first clock edge, so that a two-state simulator
  // sees the falling edge that a four-state one sees from unknown.
  task automatic power_up();
    link_ready = 1'b1;
    #0.1;
    rst_smp_n = 1'b0;
    rst_link_n = 1'b0;
    hresetn = 1'b0;
    #200;
    rst_smp_n = 1'b1;
    #13.7;
    rst_link_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    #1000;
    wait_ready();
  endtask

  task automatic configure(channel_setting_t s[CHANNELS], int mask);
    for (int c = 0; c < CHANNELS; c++) write_setting(c, s[c]);
    #800;
    enable(mask);
  endtask

  task automatic configure_standard(int mask = ALL);
    channel_setting_t s[CHANNELS];
    foreach (s[c]) s[c] = standard_setting();
    configure(s, mask);
  endtask

  function automatic longint traffic(int mask, longint delay, longint length, int gap_min, int gap_max,
                                     int amplitude_min, int amplitude_max);
    longint n_from = smp_edge + delay;
    void'(stimulus::schedule(mask, n_from, n_from + length, gap_min, gap_max, amplitude_min, amplitude_max));
    return n_from;
  endfunction

  task automatic wait_samples(longint count);
    longint target = smp_edge + count;
    while (smp_edge < target) @(posedge clk_smp);
  endtask

  // sample index whose coarse timestamp, with the standard pulse, is ts
  function automatic longint pulse_start_for(longint ts);
    int e = epochs.size() - 1;
    return epochs[e].n_start + (ts - epochs[e].ts_start) - 4;
  endfunction

  // counters

  task automatic check_channel_counters(bit pileups = 0);
    bit [31:0] hits, records, lost, pileup_count;
    for (int c = 0; c < CHANNELS; c++) begin
      read(channel_register(c, HITS), hits);
      read(channel_register(c, RECORDS), records);
      read(channel_register(c, LOST), lost);
      read(channel_register(c, PILEUPS), pileup_count);
      expect_equal($sformatf("HITS of channel %0d", c), hits, strobes[c]);
      expect_equal($sformatf("RECORDS + LOST of channel %0d", c), records + lost, hits);
      if (pileups && model::pileup_certain(c))
        expect_equal($sformatf("PILEUPS of channel %0d", c), pileup_count, model::pileup_records(c));
    end
  endtask

  task automatic read_sum(bit [11:0] register, output longint total);
    bit [31:0] value;
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      read(channel_register(c, register), value);
      total += value;
    end
  endtask

  task automatic check_link_counters(bit events = 1);
    bit [31:0] value;
    read(RECORDS_SENT, value);
    expect_equal("RECORDS_SENT", value, u_rx.received.size() - rx_base);
    if (events && !link_reset_seen && counts_certain) begin
      read(EVENTS_ACCEPTED, value);
      expect_equal("EVENTS_ACCEPTED", value, expected_accepted);
      read(EVENTS_REJECTED, value);
      expect_equal("EVENTS_REJECTED", value, expected_rejected);
      read(RECORDS_TRUNCATED, value);
      expect_equal("RECORDS_TRUNCATED", value, expected_truncated);
    end
  endtask

  // every hit record either left on the link or was counted where it went
  task automatic check_conservation(int expired_markers = 0);
    longint records;
    bit [31:0] flushed, expired, truncated;
    read_sum(RECORDS, records);
    read(RECORDS_FLUSHED, flushed);
    read(RECORDS_EXPIRED, expired);
    read(RECORDS_TRUNCATED, truncated);
    expect_equal("records written against sent, flushed, expired, truncated and rejected", records,
                 model::matched_hits() + flushed + expired - expired_markers + truncated + expected_rejected_records);
  endtask

  task automatic compare_stream();
    int stream_errors;
    int limit = 10;
    if ($value$plusargs("report=%d", limit)) begin end
    model::build(smp_edge);
    if ($test$plusargs("dump")) begin
      foreach (epochs[e])
        $display("epoch %0d from sample %0d at timestamp %h, known %0d", e, epochs[e].n_start, epochs[e].ts_start, epochs[e].known);
      foreach (u_rx.received[g]) $display("taken %0t: %s", u_rx.received_at[g], model::describe(u_rx.received[g]));
      foreach (stream[j]) $display("owed at sample %0d: %s", stream[j].n, model::describe_item(stream[j]));
    end
    stream_errors = model::check(u_rx.received, u_rx.received_at, limit);
    errors += stream_errors;
    $display("stream: %0d hits predicted, %0d records taken, %0d hits and %0d markers matched, %0d short groups dropped",
             hits.size(), u_rx.received.size(), model::matched_hits(), model::matched_markers(), u_rx.short_groups);
  endtask

  task automatic finish_run();
    errors += u_rx.errors + u_ahb.hangs + u_monitor.failures;
    if (u_rx.received.size() == 0) fail("no record reached the link");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // link_ready low for exactly the given cycles, from the word at the given place of a record
  task automatic stall_at(int position, int cycles);
    int waited = 0;
    forever begin
      @(posedge clk_link);
      #0.5;
      if (!link_kchar && (u_rx.pin_run % 4) == position) break;
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no record word at place %0d to stall on", position));
        return;
      end
    end
    link_ready = 1'b0;
    if (position != 0) stalls_expected_short++;
    repeat (cycles) @(posedge clk_link);
    #0.5;
    link_ready = 1'b1;
  endtask

  task automatic hold_link(realtime length);
    @(posedge clk_link);
    #0.5;
    if (!link_kchar && (u_rx.pin_run % 4) != 0) stalls_expected_short++;
    link_ready = 1'b0;
    #(length);
    @(posedge clk_link);
    #0.5;
    link_ready = 1'b1;
  endtask

  // resets at their minimum length

  task automatic smp_reset_pulse();
    rst_smp_n = 1'b0;
    #(4.0 * smp_period);
    rst_smp_n = 1'b1;
  endtask

  task automatic link_reset_pulse();
    rst_link_n = 1'b0;
    #(4.0 * 7.999);
    rst_link_n = 1'b1;
  endtask

  task automatic h_reset_pulse();
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (2) @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // bench state that follows each reset
  function automatic void after_smp_reset(longint n_release);
    for (int c = 0; c < CHANNELS; c++) begin
      strobes[c] = 0;
      applied[c] = written[c];
    end
    model::new_epoch(n_release, 0, 0);
    stimulus::forget_history();
  endfunction

  function automatic void after_h_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      written[c] = stimulus::default_setting();
      enabled[c] = 0;
      strict[c] = 0;
      offset[c] = 32;
    end
    preset_written = 0;
    model::set_builder(smp_edge, 16, 1, 15, 0, 0);
  endfunction

  function automatic void all_loose();
    for (int c = 0; c < CHANNELS; c++) strict[c] = 0;
  endfunction

  // tests

  task automatic check_reset_values(bit [11:0] skip_address = 12'hFFF);
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    addresses = '{TS_PRESET_LO, TS_PRESET_HI, WINDOW, MULTIPLICITY, REQUIRED_MASK, VETO_MASK, LINK_TIMEOUT};
    values = '{32'h0, 32'h0, 32'd16, 32'h0F01, 32'h0, 32'h0, 32'h10_0000};
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(channel_register(c, CONTROL));
      values.push_back(32'h2000);
      addresses.push_back(channel_register(c, TRIGGER));
      values.push_back(32'h2_0064);
      addresses.push_back(channel_register(c, HOLDOFF));
      values.push_back(32'h40_0020);
      addresses.push_back(channel_register(c, ENERGY));
      values.push_back(32'h3_0404);
      addresses.push_back(channel_register(c, POLE_ZERO));
      values.push_back(32'h0);
      addresses.push_back(channel_register(c, CFD));
      values.push_back(32'h42);
      addresses.push_back(channel_register(c, BASELINE));
      values.push_back(32'h6);
    end
    foreach (addresses[i]) begin
      if (addresses[i] != skip_address) read_expect(addresses[i], values[i], "after reset");
    end
  endtask

  // counter copies

  // One list for every channel, because the simulator mixes up the queues of an array of queues.
  bit strobe_watch = 0;
  realtime strobe_at[$];
  int strobe_channel[$];
  int strobe_total[CHANNELS];

  // a strobe seen before an edge was loaded one period earlier
  always @(posedge clk_smp) begin
    if (strobe_watch && rst_smp_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (adc_trigger[c]) begin
          strobe_at.push_back($realtime - smp_period);
          strobe_channel.push_back(c);
          strobe_total[c]++;
        end
      end
    end
  end

  function automatic int strobes_until(int c, realtime limit);
    int count = strobe_total[c];
    for (int i = strobe_at.size() - 1; i >= 0 && strobe_at[i] > limit; i--) begin
      if (strobe_channel[i] == c) count--;
    end
    return count;
  endfunction

  // when channel c's count first passed the given number of strobes
  function automatic realtime strobe_passed(int c, int count);
    foreach (strobe_at[i]) begin
      if (strobe_channel[i] == c) begin
        count--;
        if (count < 0) return strobe_at[i];
      end
    end
    return $realtime;
  endfunction

  function automatic int records_until(realtime limit);
    int count = u_rx.received_at.size();
    while (count > 0 && u_rx.received_at[count - 1] > limit) count--;
    return count;
  endfunction

  // Reads of counter copies one after another, each between the count 16 hclk cycles before it and
  // the count at it, and never below the previous read of the same counter. HITS is timed by the
  // strobes and RECORDS_SENT by the records taken on the link, and a count may move up to two sample
  // cycles or five link cycles away from its pin. RECORDS lies below the hits of its channel.
  int strobe_base[CHANNELS];
  int longest_wait = 0;

  task automatic start_strobe_watch();
    @(negedge clk_smp);
    strobe_at.delete();
    strobe_channel.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      strobe_base[c] = strobes[c];
      strobe_total[c] = 0;
    end
    strobe_watch = 1;
  endtask

  task automatic read_copies(bit [11:0] addresses[$], realtime length, output int reads);
    realtime age = 16 * 20.0;
    realtime stop_at = $realtime + length;
    longint previous[$];
    foreach (addresses[i]) previous.push_back(-1);
    reads = 0;
    while ($realtime < stop_at) begin
      int i = reads % addresses.size();
      int c = (addresses[i] >= CONTROL) ? (addresses[i] - CONTROL) / 64 : 0;
      bit [11:0] register = addresses[i] - 12'(64 * c);
      bit [31:0] value;
      realtime at;
      longint low, high;
      realtime passed;
      transfer_t t[$];
      response_t r[$];
      t.push_back(stimulus::make(0, addresses[i]));
      bus(t, r);
      value = r[0].data;
      at = r[0].sampled_at;
      if (r[0].waits > longest_wait) longest_wait = r[0].waits;
      if (addresses[i] == RECORDS_SENT) begin
        low = records_until(at - age - 5 * 7.999) - rx_base;
        high = records_until(at) - rx_base;
        passed = (value + rx_base < u_rx.received_at.size()) ? u_rx.received_at[value + rx_base] : at;
      end else begin
        low = strobe_base[c] + strobes_until(c, at - age - 2 * smp_period);
        high = strobe_base[c] + strobes_until(c, at + 2 * smp_period);
        passed = strobe_passed(c, value - strobe_base[c]);
        if (register != HITS) low = 0;
      end
      if (r[0].error) fail($sformatf("read of %03h answered ERROR", addresses[i]));
      else if (value > high)
        fail($sformatf("counter %03h reads %0d (0x%0h) at %0t, more than the %0d counted", addresses[i], value, value, at, high));
      else if (value < low)
        fail($sformatf("counter %03h reads %0d at %0t, older than 16 hclk cycles: %0d counted by then, and the count left %0d %0.1f hclk cycles before the read",
                       addresses[i], value, at, low, value, (at - passed) / 20.0));
      else if (longint'(value) < previous[i])
        fail($sformatf("counter %03h went from %0d to %0d", addresses[i], previous[i], value));
      previous[i] = value;
      reads++;
    end
  endtask

  // hits and records on both sides of each copy, dense enough that a copy out of step shows
  task automatic watch_snapshots(int length);
    bit [11:0] addresses[$];
    int reads;
    for (int c = 0; c < CHANNELS; c++) addresses.push_back(channel_register(c, HITS));
    addresses.push_back(RECORDS_SENT);
    start_strobe_watch();
    void'(traffic(ALL, 20, length, 17, 30, 300, 2500));
    read_copies(addresses, smp_period * length, reads);
    strobe_watch = 0;
    $display("counter copies: %0d reads, %0d strobes", reads, strobe_at.size());
  endtask

  task automatic test_workload();
    realtime start;
    channel_setting_t s[CHANNELS];
    foreach (s[c]) begin
      s[c] = standard_setting();
      s[c].pileup = 18;
    end
    configure(s, ALL);
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_1000_0000);
    // each channel offers its share of the link, one pulse per 4 x CHANNELS samples on average
    void'(traffic(ALL, 40, 3750, 4 * CHANNELS - 3, 4 * CHANNELS + 3, 300, 2500));
    wait_samples(40);
    start = $realtime;
    u_rx.window_from = start + 6000;
    u_rx.window_to = start + 30000;
    #38000;
    compare_stream();
    check_channel_counters(1);
    check_link_counters();
    check_conservation();
    $display("FIGURE link_mrecords_per_s %0.2f", u_rx.window_records / 24.0);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    transfer_t t[$];
    response_t r[$];
    bit [11:0] unmapped[$];
    bit [11:0] writable[$];
    bit [31:0] masks[$];

    read_expect(ID, ID_VALUE, "ID");
    read(STATUS, value);
    expect_equal("STATUS ready bits", value[1:0], 3);
    expect_equal("STATUS drained bits", value[16 +: CHANNELS], ALL);
    check_reset_values();

    // writable bits
    writable = '{TS_PRESET_LO, TS_PRESET_HI, WINDOW, MULTIPLICITY, REQUIRED_MASK, VETO_MASK, LINK_TIMEOUT,
                 CONTROL, TRIGGER, HOLDOFF, ENERGY, POLE_ZERO, CFD, BASELINE};
    masks = '{32'hFFFF_FFFF, 32'hFFFF, 32'h3FF, 32'hF0F, ALL, ALL, 32'h1F_FFFF,
              32'h3F01, 32'h7_7FFF, 32'h1FF_00FF, 32'hF_3F3F, 32'hFFFF, 32'h7F, 32'hF};
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (writable[i]) begin
        bit [11:0] address = writable[i];
        if (address < CONTROL && c > 0) continue;
        if (address >= CONTROL) address = channel_register(c, address);
        write(address, 32'hFFFF_FFFF);
        read_expect(address, masks[i], "with every bit written");
        write(address, 32'h5A5A_A5A5);
        read_expect(address, masks[i] & 32'h5A5A_A5A5, "with a pattern written");
      end
    end
    for (int c = 0; c < CHANNELS; c++) write_setting(c, stimulus::default_setting(), 1);
    write(TS_PRESET_LO, 0);
    write(TS_PRESET_HI, 0);
    set_builder_registers(16, 1, 15, 0, 0);
    write(LINK_TIMEOUT, 32'h10_0000);
    for (int c = 0; c < CHANNELS; c++) write(channel_register(c, CONTROL), 32'h2000);
    check_reset_values();

    // unmapped addresses, channels beyond CHANNELS and other sizes answer ERROR
    unmapped = '{12'h024, 12'h03C, 12'h058, 12'h0FC, 12'h11C, 12'h130, 12'h13C, 12'h1DC,
                 12'h300, 12'h31C, 12'h3C0, 12'h400, 12'h7F0, 12'hFFC};
    for (int c = CHANNELS; c < 16; c++) unmapped.push_back(channel_register(c, CONTROL));
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i]);
      expect_error(1, unmapped[i]);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1, WINDOW, 3'(size), 32'h155);
      expect_error(0, WINDOW, 3'(size));
    end
    read_expect(WINDOW, 16, "after ERROR writes");

    // IDLE, BUSY and deselected transfers change nothing and take no wait state
    t = '{stimulus::make(1, WINDOW, 32'h2AA, IDLE), stimulus::make(1, WINDOW, 32'h2AB, BUSY),
          stimulus::make(1, WINDOW, 32'h2AC, NONSEQ, 3'd2, 0), stimulus::make(0, WINDOW), stimulus::make(0, ID, 0, IDLE), stimulus::make(0, ID)};
    bus(t, r);
    foreach (r[i]) begin
      if (r[i].error || r[i].waits != 0)
        fail($sformatf("transfer %0d of the idle sequence: error %0d, %0d wait states", i, r[i].error, r[i].waits));
    end
    expect_equal("WINDOW after IDLE, BUSY and deselected writes", r[3].data, 16);
    expect_equal("ID between IDLE transfers", r[5].data, ID_VALUE);

    // back-to-back NONSEQ: the second write to a domain waits for the handshake, reads take none
    t = '{stimulus::make(1, WINDOW, 32'd20), stimulus::make(0, WINDOW), stimulus::make(1, MULTIPLICITY, 32'h0F02), stimulus::make(0, MULTIPLICITY),
          stimulus::make(0, ID), stimulus::make(0, STATUS), stimulus::make(1, REQUIRED_MASK, 32'h3), stimulus::make(0, REQUIRED_MASK)};
    bus(t, r);
    foreach (r[i]) if (r[i].error) fail($sformatf("back-to-back transfer %0d answered ERROR", i));
    expect_equal("WINDOW read in the next transfer", r[1].data, 20);
    expect_equal("MULTIPLICITY read in the next transfer", r[3].data, 32'h0F02);
    expect_equal("ID in a back-to-back read", r[4].data, ID_VALUE);
    expect_equal("REQUIRED_MASK read in the next transfer", r[7].data, 3);
    expect_equal("wait states of a read", r[1].waits + r[4].waits + r[5].waits, 0);
    if (r[2].waits == 0) fail("a write during the link handshake took no wait state");
    t = '{stimulus::make(1, channel_register(2, TRIGGER), 32'h3_0070), stimulus::make(1, channel_register(2, HOLDOFF), 32'h20_0018),
          stimulus::make(0, channel_register(2, TRIGGER)), stimulus::make(0, channel_register(2, HOLDOFF))};
    bus(t, r);
    expect_equal("TRIGGER back to back", r[2].data, 32'h3_0070);
    expect_equal("HOLDOFF back to back", r[3].data, 32'h20_0018);
    write_setting(2, stimulus::default_setting(), 1);
    set_builder_registers(16, 1, 15, 0, 0);

    // offset codes reach the pins
    for (int c = 0; c < CHANNELS; c++) begin
      offset[c] = 5 + 7 * c;
      write(channel_register(c, CONTROL), control_word(c, 0));
    end
    #300;
    for (int c = 0; c < CHANNELS; c++)
      expect_equal($sformatf("adc_offset of channel %0d", c), adc_offset[6*c +: 6], offset[c]);

    // a domain in reset answers ERROR and keeps its registers
    write(WINDOW, 32'd18);
    model::set_builder(smp_edge, 18, 1, 15, 0, 0);
    rx_base = u_rx.received.size();
    rst_link_n = 1'b0;
    link_reset_seen = 1;
    #200;
    read(STATUS, value);
    expect_equal("LINK_READY in link reset", value[1], 0);
    expect_error(0, WINDOW);
    expect_error(1, WINDOW, 3'd2, 32'd40);
    expect_error(0, RECORDS_SENT);
    read_expect(ID, ID_VALUE, "during link reset");
    rst_link_n = 1'b1;
    wait_ready();
    read_expect(WINDOW, 18, "after link reset");
    all_loose();
    rst_smp_n = 1'b0;
    #200;
    read(STATUS, value);
    expect_equal("SAMPLE_READY in sample reset", value[0], 0);
    if (adc_trigger !== '0) fail("adc_trigger high in sample reset");
    if (adc_offset !== {CHANNELS{6'h20}}) fail($sformatf("adc_offset %h in sample reset", adc_offset));
    expect_error(0, channel_register(3, TRIGGER));
    expect_error(1, channel_register(3, TRIGGER), 3'd2, 32'h1_0033);
    expect_error(0, channel_register(3, HITS));
    expect_error(0, TS_PRESET_LO);
    rst_smp_n = 1'b1;
    after_smp_reset(smp_edge);
    wait_ready();
    read_expect(channel_register(3, TRIGGER), 32'h2_0064, "after sample reset");
    #400;
    for (int c = 0; c < CHANNELS; c++)
      expect_equal($sformatf("adc_offset of channel %0d after sample reset", c), adc_offset[6*c +: 6], offset[c]);
    for (int c = 0; c < CHANNELS; c++) strict[c] = 1;

    // an address phase in the first hclk cycle after hresetn rises is taken and completes
    @(posedge hclk);
    hresetn <= 1'b0;
    @(posedge hclk);
    t = '{stimulus::make(1, TS_PRESET_LO, 32'h1234_5678), stimulus::make(0, TS_PRESET_LO), stimulus::make(1, WINDOW, 32'h33), stimulus::make(0, WINDOW)};
    hand_over(t);
    @(posedge hclk);
    hresetn <= 1'b1;
    collect(r);
    after_h_reset();
    model::set_builder(smp_edge, 32'h33, 1, 15, 0, 0);
    foreach (r[i]) if (r[i].error) fail($sformatf("transfer %0d after hresetn answered ERROR", i));
    if (r[0].waits < 3 || r[0].waits > 64)
      fail($sformatf("first transfer after hresetn took %0d wait states", r[0].waits));
    expect_equal("TS_PRESET_LO written in the first cycle after hresetn", r[1].data, 32'h1234_5678);
    expect_equal("WINDOW written after hresetn", r[3].data, 32'h33);
    preset_written = 48'h0000_1234_5678;
    wait_ready();
    read_expect(TS_PRESET_HI, 0, "after hresetn");
    read_expect(MULTIPLICITY, 32'h0F01, "after hresetn");
    for (int c = 0; c < CHANNELS; c++) read_expect(channel_register(c, CONTROL), 32'h2000, "after hresetn");
    #300;
    for (int c = 0; c < CHANNELS; c++)
      expect_equal($sformatf("adc_offset of channel %0d after hresetn", c), adc_offset[6*c +: 6], 6'h20);
    set_builder_registers(16, 1, 15, 0, 0);

    // a little traffic, with the counters and drained flags around it
    configure_standard();
    read(STATUS, value);
    expect_equal("STATUS drained bits while enabled", value[16 +: CHANNELS], 0);
    sync_timestamp(48'h0000_0300_0000);
    void'(traffic(ALL, 40, 400, 40, 90, 300, 2500));
    wait_samples(500);
    watch_snapshots(2000);
    #6000;
    compare_stream();
    check_channel_counters(1);
    check_link_counters(0);
    enable(0);
    #1000;
    read(STATUS, value);
    expect_equal("STATUS drained bits when disabled", value[16 +: CHANNELS], ALL);
  endtask

  task automatic test_resets();
    longint n_mark;
    bit [31:0] value, hits_before, sent_before;
    transfer_t t[$];
    response_t r[$];
    for (int c = 0; c < CHANNELS; c++) offset[c] = 8 + 3 * c;
    configure_standard();
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_0200_0000);

    // sample-domain reset alone
    void'(traffic(ALL, 40, 1000, 50, 130, 300, 2500));
    wait_samples(700);
    all_loose();
    n_mark = smp_edge;
    stimulus::mute(n_mark + 1, MAX_SAMPLES - 1);
    rst_smp_n = 1'b0;
    #(2.0 * smp_period);
    if (adc_trigger !== '0) fail("adc_trigger high in sample reset");
    if (adc_offset !== {CHANNELS{6'h20}}) fail($sformatf("adc_offset %h in sample reset", adc_offset));
    #(4.0 * smp_period);
    t = '{stimulus::make(1, LINK_TIMEOUT, 32'h0F_0000), stimulus::make(0, LINK_TIMEOUT), stimulus::make(1, TS_PRESET_LO, 32'hDEAD_0001),
          stimulus::make(0, MULTIPLICITY)};
    hand_over(t);
    @(posedge hclk);
    rst_smp_n <= 1'b1;
    after_smp_reset(smp_edge);
    collect(r);
    if (r[0].error || r[1].error || r[3].error) fail("link-domain access after the sample reset answered ERROR");
    expect_equal("LINK_TIMEOUT written in the first cycle after the sample reset", r[1].data, 32'h0F_0000);
    if (!r[2].error) fail("write to a sample register before SAMPLE_READY was taken");
    wait_ready();
    read_expect(TS_PRESET_LO, preset_written[31:0], "after an ERROR write");
    for (int c = 0; c < CHANNELS; c++) read_expect(channel_register(c, HITS), 0, "after sample reset");
    #600;
    for (int c = 0; c < CHANNELS; c++)
      expect_equal($sformatf("adc_offset of channel %0d after sample reset", c), adc_offset[6*c +: 6], offset[c]);
    model::add_zone(n_mark - 1500, smp_edge + 150);
    for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
    void'(traffic(ALL, 40, 1200, 50, 130, 300, 2500));
    wait_samples(1300);

    // link-domain reset alone
    void'(traffic(ALL, 40, 1000, 50, 130, 300, 2500));
    wait_samples(700);
    n_mark = smp_edge;
    rx_base = u_rx.received.size();
    link_reset_seen = 1;
    rst_link_n = 1'b0;
    #(6.0 * 7.999);
    #150;
    read(STATUS, value);
    expect_equal("LINK_READY in link reset", value[1], 0);
    expect_error(0, WINDOW);
    expect_error(1, REQUIRED_MASK, 3'd2, 32'h3);
    expect_error(0, RECORDS_SENT);
    t = '{stimulus::make(1, TS_PRESET_HI, 32'h3), stimulus::make(0, TS_PRESET_HI), stimulus::make(1, WINDOW, 32'd24), stimulus::make(0, channel_register(0, CONTROL))};
    hand_over(t);
    @(posedge hclk);
    rst_link_n <= 1'b1;
    collect(r);
    preset_written[47:32] = 16'h3;
    if (r[0].error || r[1].error || r[3].error) fail("sample-domain access after the link reset answered ERROR");
    expect_equal("TS_PRESET_HI written in the first cycle after the link reset", r[1].data, 3);
    if (!r[2].error) fail("write to a link register before LINK_READY was taken");
    wait_ready();
    read_expect(WINDOW, 16, "after link reset");
    read_expect(REQUIRED_MASK, 0, "after an ERROR write");
    read(RECORDS_SENT, value);
    if (value > 2) fail($sformatf("RECORDS_SENT %0d right after link reset", value));
    model::add_zone(n_mark - 1500, smp_edge + 200);
    void'(traffic(ALL, 40, 1200, 50, 130, 300, 2500));
    wait_samples(1300);

    // hclk reset alone: registers to defaults, channels disabled, counters keep counting
    void'(traffic(ALL, 40, 1000, 50, 130, 300, 2500));
    wait_samples(700);
    all_loose();
    n_mark = smp_edge;
    stimulus::mute(n_mark + 1, MAX_SAMPLES - 1);
    read(channel_register(0, HITS), hits_before);
    read(RECORDS_SENT, sent_before);
    @(posedge hclk);
    hresetn <= 1'b0;
    @(posedge hclk);
    t = '{stimulus::make(1, TS_PRESET_LO, 32'h0000_4321), stimulus::make(0, TS_PRESET_LO), stimulus::make(0, channel_register(0, CONTROL)),
          stimulus::make(0, WINDOW)};
    hand_over(t);
    @(posedge hclk);
    hresetn <= 1'b1;
    collect(r);
    after_h_reset();
    preset_written = 48'h0000_0000_4321;
    foreach (r[i]) if (r[i].error) fail($sformatf("transfer %0d after hresetn answered ERROR", i));
    if (r[0].waits < 1) fail("no wait state while the hclk logic leaves reset");
    expect_equal("TS_PRESET_LO written in the first cycle after hresetn", r[1].data, 32'h4321);
    expect_equal("CONTROL after hresetn", r[2].data, 32'h2000);
    expect_equal("WINDOW after hresetn", r[3].data, 16);
    wait_ready();
    check_reset_values(TS_PRESET_LO);
    read(channel_register(0, HITS), value);
    if (value < hits_before) fail($sformatf("HITS went from %0d to %0d over hresetn", hits_before, value));
    read(RECORDS_SENT, value);
    if (value < sent_before) fail($sformatf("RECORDS_SENT went from %0d to %0d over hresetn", sent_before, value));

    // disabled channels issue no strobe
    #400;
    for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
    void'(traffic(ALL, 40, 500, 50, 130, 300, 2500));
    wait_samples(1600);
    configure_standard();
    void'(traffic(ALL, 40, 1000, 50, 130, 300, 2500));
    wait_samples(1100);

    // a sample reset as a window closes commits the whole event or none of it
    #6000;
    set_builder_registers(64, 1, 15, 0, 0);
    for (int trial = 0; trial < 5; trial++) begin
      longint n0;
      sync_timestamp(48'h0000_3000_0000 + 48'h10_0000 * trial);
      wait_samples(200);
      n0 = smp_edge + 60;
      stimulus::add_pulse(0, n0, 1500);
      stimulus::add_pulse(2, n0 + 7, 1400);
      stimulus::add_pulse(4, n0 + 15, 1300);
      stimulus::add_pulse(1, n0 + 22, 1200);
      stimulus::add_pulse(3, n0 + 30, 1100);
      model::add_zone(n0 - 10, n0 + 50, 700, 0, 1);
      wait_samples(n0 + 4 + 64 + WATERMARK_LAG + 2 + 3 * trial - smp_edge);
      all_loose();
      stimulus::mute(smp_edge + 1, MAX_SAMPLES - 1);
      smp_reset_pulse();
      after_smp_reset(smp_edge);
      wait_ready();
      #600;
      for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
    end

    set_builder_registers(16, 1, 15, 0, 0);
    baseline_through_reset();
    for (int state = 0; state < 4; state++) begin
      reset_in_state(state, 0);
      reset_in_state(state, 1);
    end
    sweep_name = "";
    sync_timestamp(48'h0000_0F00_0000);
    check_traffic();
    wait_samples(1000);
    #6000;
    compare_stream();
    check_channel_counters();
    check_link_counters(0);
    read_expect(RECORDS_TRUNCATED, 0, "after resets");
  endtask

  // resets at their minimum length, alone and together, at random points
  task automatic random_resets(int kind, output bit smp, output bit link, output bit h,
                               output longint n_release);
    bit [31:0] value;
    n_release = -1;
    smp = kind inside {0, 3, 4, 5, 7};
    link = kind inside {1, 3, 4, 6, 8};
    h = kind inside {2, 4, 9};
    if (link) begin
      rx_base = u_rx.received.size();
      link_reset_seen = 1;
    end
    fork
      begin
        if (kind inside {5, 9}) begin
          transfer_t t[$];
          response_t r[$];
          t.push_back(stimulus::make(1, TS_PRESET_LO, stimulus::random()));
          bus(t, r);
          preset_written = -1;
        end else if (kind == 6) begin
          transfer_t t[$];
          response_t r[$];
          t.push_back(stimulus::make(1, LINK_TIMEOUT, 32'h8_0000 + (stimulus::random() & 32'h7_FFFF)));
          bus(t, r);
        end else if (kind inside {7, 8}) begin
          write_preset(48'h0000_0A00_0000 + 48'h100_0000 * stimulus::random_range(0, 15));
          #300;
          sync_preset = preset_written;
          sync_cycles = 1;
          sync_done = 0;
          sync_request = 1;
        end
      end
      begin
        if (kind inside {5, 6, 9}) #(40.0 + 10.0 * stimulus::random_range(0, 8));
        if (kind inside {7, 8}) #(400.0 + smp_period * stimulus::random_range(0, 50));
        fork
          if (smp) begin
            #(0.37 * stimulus::random_range(0, 40));
            smp_reset_pulse();
            n_release = smp_edge;
          end
          if (link) begin
            #(0.41 * stimulus::random_range(0, 40));
            link_reset_pulse();
          end
          if (h) begin
            #(0.53 * stimulus::random_range(0, 40));
            h_reset_pulse();
          end
        join
      end
    join
  endtask

  task automatic test_reset_random();
    configure_standard();
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_0100_0000);
    for (int round = 0; round < 6; round++) begin
      int kind = stimulus::random_range(0, 9);
      bit smp, link, h;
      longint n_mark, n_release;
      void'(traffic(ALL, 40, 900, 40, 120, 300, 2500));
      wait_samples(stimulus::random_range(150, 700));
      all_loose();
      n_mark = smp_edge;
      stimulus::mute(n_mark + 1, MAX_SAMPLES - 1);
      $display("round %0d: reset kind %0d at %0t", round, kind, $realtime);
      random_resets(kind, smp, link, h, n_release);
      if (smp) after_smp_reset(n_release);
      if (h) after_h_reset();
      #100;
      wait_ready();
      if (h) configure_standard();
      sync_timestamp(48'h0000_0100_0000 * stimulus::random_range(1, 120));
      model::add_zone(n_mark - 1500, smp_edge + 150);
      #400;
      for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
    end
    void'(traffic(ALL, 40, 900, 40, 120, 300, 2500));
    wait_samples(1000);
    #7000;
    compare_stream();
    check_channel_counters();
    check_link_counters(0);
  endtask

  task automatic test_backpressure();
    longint n_from, n_to;
    bit [31:0] value;
    channel_setting_t s;
    configure_standard();
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_0500_0000);
    void'(traffic(ALL, 40, 500, 30, 60, 300, 2500));
    wait_samples(600);

    // About 70 more records per channel first, so that the fill below takes each write pointer past
    // 512 while the read pointer is still below it. A full FIFO then spans the pointers' second wrap.
    void'(traffic(ALL, 40, 2400, 30, 40, 300, 2500));
    wait_samples(2500);

    // link_ready held low until the FIFOs overflow
    @(posedge clk_link);
    #0.5;
    if (!link_kchar && (u_rx.pin_run % 4) != 0) stalls_expected_short++;
    link_ready = 1'b0;
    n_from = traffic(ALL, 20, 10000, 17, 18, 300, 2000);
    n_to = n_from + 10000;
    model::add_zone(n_from - 1000, n_to + 50, 0, 1, 0, 1);
    wait_samples(10100);
    for (int c = 0; c < CHANNELS; c++) begin
      read(channel_register(c, LOST), value);
      if (value == 0) fail($sformatf("channel %0d lost nothing with its FIFO full", c));
    end
    @(posedge clk_link);
    #0.5;
    link_ready = 1'b1;
    #84000;

    // every FIFO has taken 512 records
    for (int c = 0; c < CHANNELS; c++) begin
      read(channel_register(c, RECORDS), value);
      if (value < 520) fail($sformatf("channel %0d wrote only %0d records, short of two FIFO wraps", c, value));
    end

    // hit queue overflow behind the longest filter
    disable_channel(0);
    s = written[0];
    s.rise = 16;
    s.flat = 16;
    write_setting(0, s);
    wait_drained(0);
    enable(ALL);
    n_from = traffic(8'h01, 20, 600, 18, 18, 300, 2000);
    model::add_zone(n_from - 10, n_from + 600, 0, 1, 0, 0);
    wait_samples(700);

    // The other channels write again after both their pointers have wrapped twice, as channel 0 did
    // above, and their first records carry the lost bit of the overflow.
    n_from = smp_edge + 40;
    for (int c = 1; c < CHANNELS; c++) stimulus::add_pulse(c, n_from + 7 * c, 1500);
    model::add_zone(n_from - 10, n_from + 7 * CHANNELS + 10, 0, 1, 0, 1);
    void'(traffic(ALL - 1, 120, 600, 40, 80, 300, 2500));
    wait_samples(800);
    #6000;
    compare_stream();
    check_channel_counters();
    for (int c = 0; c < CHANNELS; c++) begin
      read(channel_register(c, LOST), value);
      expect_equal($sformatf("LOST of channel %0d against hits missing on the link", c), value,
                   model::unmatched_hits(c, 0, smp_edge));
    end
    check_link_counters(0);
    check_conservation();
  endtask

  task automatic test_link_timeout();
    longint n_from, n_low, n_high;
    int missing;
    bit [31:0] value;
    int pairs[2][2] = '{'{0, 1}, '{3, 4}};
    configure_standard();
    set_builder_registers(64, 2, 15, 0, 0);
    sync_timestamp(48'h0000_0600_0000);

    // accepted pairs fill the event buffer behind link_ready low
    @(posedge clk_link);
    #0.5;
    link_ready = 1'b0;
    n_from = smp_edge + 40;
    foreach (pairs[p]) begin
      longint n = n_from + stimulus::random_range(0, 10);
      while (n < n_from + 3750 + 1200) begin
        stimulus::add_pulse(pairs[p][0], n, stimulus::random_range(300, 2000));
        stimulus::add_pulse(pairs[p][1], n + stimulus::random_range(0, 2), stimulus::random_range(300, 2000));
        n += stimulus::random_range(17, 19);
      end
    end
    wait_samples(3850 + 1200);

    // rejected windows of one channel read from a backlog must not open false events
    for (int i = 0; i < 6; i++) begin
      longint p = smp_edge + 60 + 150 * i;
      stimulus::add_pulse(2, p, 1200);
      stimulus::add_pulse(2, p + 17, 1300);
      stimulus::add_pulse(2, p + 34, 1100);
      stimulus::add_pulse(0, p + 70, 1500);
    end
    wait_samples(1100);
    @(posedge clk_link);
    #0.5;
    link_ready = 1'b1;
    #42000;

    // a long outage with a short timeout discards the committed records
    set_builder_registers(16, 1, 15, 0, 0);
    write(LINK_TIMEOUT, 200);
    sync_timestamp(48'h0000_7FFF_FA00);
    void'(traffic(ALL, 40, 3400, 40, 80, 300, 2500));
    wait_samples(640);
    n_low = smp_edge;
    hold_link(15000);
    n_high = smp_edge;
    model::add_zone(n_low - 1500, n_high + 300, 0, 0, 0, 1);
    wait_samples(1100);
    #7000;
    compare_stream();
    read(RECORDS_EXPIRED, value);
    if (!model::gap_is_contiguous(n_low - 1500, n_high + 300, missing))
      fail("records discarded by the timeout are not one unbroken run of the stream");
    expect_equal("RECORDS_EXPIRED against records missing on the link", value, missing);
    if (value == 0) fail("the timeout discarded nothing");
    check_channel_counters(1);
    check_link_counters(0);
    read(EVENTS_REJECTED, value);
    if (value < 12) fail($sformatf("EVENTS_REJECTED %0d, expected at least the 12 windows of one channel", value));
    check_conservation(model::unmatched_markers(n_low - 1500, n_high + 300));
  endtask

  task automatic test_link_stall();
    longint n_from;
    configure_standard();
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_0700_0000);
    n_from = traffic(ALL >> 1, 40, 3750, 19, 25, 300, 2500);
    wait_samples(700);
    for (int position = 0; position < 4; position++) begin
      repeat (3) begin
        stall_at(position, 4);
        #(150.0 + 10.0 * stimulus::random_range(0, 35));
      end
    end
    hold_link(1500);
    #500;
    stall_at(1, 9);
    #800;
    stall_at(3, 5);
    #700;
    hold_link(2000);
    wait_samples(n_from + 3750 + 100 - smp_edge);
    #7000;
    compare_stream();
    check_channel_counters(1);
    check_link_counters();
    check_conservation();
    expect_equal("short groups dropped by the receiver", u_rx.short_groups, stalls_expected_short);
  endtask

  task automatic sync_in_traffic(longint preset, int cycles = 1);
    if (preset != preset_written) begin
      write_preset(preset);
      #300;
    end
    model::add_zone(smp_edge - 1500, smp_edge + 170);
    sync_timestamp(preset, cycles);
  endtask

  task automatic test_ts_sync();
    channel_setting_t s;
    bit [31:0] value;
    longint n_boundary, n_from;
    configure_standard();
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_1234_5678);
    n_from = traffic(ALL, 40, 7200, 60, 120, 300, 2500);
    wait_samples(800);
    sync_in_traffic(48'h0000_9000_0000);
    wait_samples(800);

    // a filter change on a live channel is held, so its latency and the watermark stay put
    sync_in_traffic(48'h0000_2000_0000);
    wait_samples(200);
    s = written[4];
    s.rise = 6;
    s.flat = 6;
    write_setting(4, s);
    wait_samples(700);

    // just below a bit-31 boundary, the marker goes between the records before and after it
    sync_in_traffic(48'h0000_FFFF_FC00);
    wait_samples(3200);
    sync_in_traffic(48'h0000_0ABC_0000, 5);
    wait_samples(n_from + 7200 + 100 - smp_edge);
    #6000;

    // a rejected event with a marker inside it still sends the marker
    set_builder_registers(16, 2, 15, 0, 0);
    sync_timestamp(48'h0001_7FFF_FC00);
    n_boundary = pulse_start_for(48'h0001_8000_0000);
    for (int i = 0; i < 4; i++) begin
      longint n = n_boundary - 600 + 100 * i;
      stimulus::add_pulse(0, n, 1000 + 100 * i);
      stimulus::add_pulse(3, n + 2, 1500 - 100 * i);
      n = n_boundary + 20 + 100 * i;
      stimulus::add_pulse(0, n + 1, 900 + 150 * i);
      stimulus::add_pulse(3, n, 1600 - 50 * i);
    end
    stimulus::add_pulse(1, n_boundary - 250, 1400);
    stimulus::add_pulse(1, n_boundary - 3, 1300);
    wait_samples(n_boundary + 500 + WATERMARK_LAG + 200 - smp_edge);

    // One pulse per channel in each of eight flushes, at offsets from 110 samples before the edge
    // that samples ts_sync to 70 after it, so that hits are pending, measured, written, queued for the
    // link or not yet triggered as the flush starts and ends. Records after the flush on the new
    // timestamp are compared in full; RECORDS, LOST and RECORDS_FLUSHED must account for the rest.
    set_builder_registers(16, 1, 15, 0, 0);
    for (int round = 0; round < 8; round++) begin
      longint n_sync = smp_edge + 150;
      for (int c = 0; c < CHANNELS; c++)
        stimulus::add_pulse(c, n_sync - 110 + (9 * (CHANNELS * round + c)) / 2, stimulus::random_range(600, 2500));
      model::add_zone(n_sync - 1500, n_sync + 60);
      while (smp_edge < n_sync - 1) @(posedge clk_smp);
      sync_preset = preset_written;
      sync_cycles = 1;
      sync_done = 0;
      sync_request = 1;
      while (!sync_done) @(posedge clk_smp);
      stimulus::forget_history();
      wait_samples(100);
    end
    wait_samples(600);
    #5000;
    disable_channel(4);
    wait_drained(4);
    compare_stream();
    check_channel_counters();
    check_link_counters(0);
    check_conservation();
    read(RECORDS_FLUSHED, value);
    if (value == 0) fail("no record was flushed by ts_sync in traffic");
    if (model::matched_markers() < 2) fail($sformatf("%0d time markers matched, expected at least 2", model::matched_markers()));
  endtask

  task automatic random_groups(int count);
    for (int g = 0; g < count; g++) begin
      longint n0 = smp_edge + 40 + 80 * g;
      int members = stimulus::random_range(1, 4);
      int mask = 0;
      while ($countones(mask) < members) mask |= 1 << stimulus::random_range(0, CHANNELS - 1);
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c]) stimulus::add_pulse(c, n0 + stimulus::random_range(0, 16), stimulus::random_range(400, 2500));
      end
    end
    wait_samples(40 + 80 * count + 900);
  endtask

  task automatic test_coincidence();
    channel_setting_t s[CHANNELS];
    longint origin, n;
    foreach (s[c]) s[c] = standard_setting();
    s[0].rise = 16;
    s[0].flat = 16;
    s[1].rise = 1;
    s[1].flat = 1;
    configure(s, ALL);
    sync_timestamp(48'h0000_0400_0000);

    // the slow channel at 800 and the fast one at 1000: two rejected windows
    set_builder_registers(10, 2, 15, 0, 0);
    origin = 48'h0000_0400_0000 + 200;
    stimulus::add_pulse(0, pulse_start_for(origin + 800), 1500);
    stimulus::add_pulse(1, pulse_start_for(origin + 1000), 1500);
    wait_samples(200 + 1000 + 900);

    set_builder_registers(20, 2, 3, 0, 0);
    random_groups(16);
    set_builder_registers(20, 1, 15, 32'h05, 0);
    random_groups(16);
    set_builder_registers(20, 1, 15, 0, 32'h10);
    random_groups(16);
    set_builder_registers(20, 2, 15, 32'h10, 32'h02);
    random_groups(16);

    // window edges
    set_builder_registers(10, 2, 15, 0, 0);
    n = smp_edge + 40;
    stimulus::add_pulse(2, n, 1200);
    stimulus::add_pulse(3, n + 9, 1300);
    stimulus::add_pulse(2, n + 100, 1200);
    stimulus::add_pulse(3, n + 110, 1300);
    wait_samples(200 + 900);
    set_builder_registers(0, 2, 15, 0, 0);
    n = smp_edge + 40;
    stimulus::add_pulse(3, n, 1200);
    stimulus::add_pulse(4, n, 1300);
    stimulus::add_pulse(3, n + 100, 1200);
    stimulus::add_pulse(4, n + 101, 1300);
    wait_samples(200 + 900);

    // more than 255 records in one window, channel 4 only late in it; channel 0 back to the standard
    // filter first, whose queue the dense train would overflow
    disable_channel(0);
    write_setting(0, standard_setting());
    wait_drained(0);
    enable(ALL);
    set_builder_registers(1023, 1, 15, 32'h10, 0);
    n = smp_edge + 40;
    void'(stimulus::schedule(ALL >> 1, n, n + 1000, 17, 17, 400, 2000));
    void'(stimulus::schedule(32'h10, n + 300, n + 1000, 17, 17, 400, 2000));
    wait_samples(1100 + 900);
    #8000;
    compare_stream();
    if (expected_truncated == 0) fail("the stimulus truncated no event");
    check_channel_counters(1);
    check_link_counters();
    check_conservation();
    merge_throughput();
  endtask

  // The merge's rate with every FIFO backlogged by events of one record, which WINDOW 1 and
  // MULTIPLICITY.MIN 2 reject. Each channel triggers every 17 samples, 0.294 records per cycle in all,
  // which is less than the merge takes, so the backlog is built first: with link_ready low and every
  // event accepted the event buffer fills and the merge stalls, while the FIFOs fill to about 200
  // records each. MIN then goes to 2 and a timeout of one cycle discards the committed records.
  // Channels 0 and 1 share a sample twice in the backlog, and these two accepted pairs are the only
  // records on the link afterwards. Their commits lie exactly as far apart as their arrivals, so the
  // records between them over those link cycles give the rate without the copy age of a counter.
  localparam int MERGE_SPACING = 17;
  localparam int MERGE_RELEASE = 413;
  localparam int MERGE_FIRST_PAIR = 350;
  localparam int MERGE_SECOND_PAIR = 560;
  localparam int MERGE_LAST = 563;

  task automatic merge_counts(output bit [31:0] accepted, output bit [31:0] rejected, output bit [31:0] expired);
    read(EVENTS_ACCEPTED, accepted);
    read(EVENTS_REJECTED, rejected);
    read(RECORDS_EXPIRED, expired);
  endtask

  task automatic merge_throughput();
    longint n0, n_first, n_second;
    int place[CHANNELS];
    int scheduled[CHANNELS];
    int between = 0;
    int total = 0;
    int link_index;
    int cycles;
    real rate, figure, behind;
    realtime link_up, first_at, second_at;
    bit [31:0] hits_start[CHANNELS];
    bit [31:0] lost_start[CHANNELS];
    bit [31:0] accepted_start, rejected_start, expired_start;
    bit [31:0] accepted_stall, rejected_stall, expired_stall;
    bit [31:0] accepted_end, rejected_end, expired_end;
    bit [31:0] value, again;
    bit [63:0] pairs[$];

    set_builder_registers(1, 1, 15, 0, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      read(channel_register(c, HITS), hits_start[c]);
      read(channel_register(c, LOST), lost_start[c]);
      place[c] = (MERGE_SPACING * c) / CHANNELS;
      scheduled[c] = 0;
    end
    merge_counts(accepted_start, rejected_start, expired_start);

    // pulses, channel 1 moved onto channel 0's sample for the two pairs
    n0 = smp_edge + 100;
    n_first = n0 + MERGE_SPACING * MERGE_FIRST_PAIR;
    n_second = n0 + MERGE_SPACING * MERGE_SECOND_PAIR;
    for (int k = 0; k <= MERGE_LAST; k++) begin
      bit pair = k == MERGE_FIRST_PAIR || k == MERGE_SECOND_PAIR;
      for (int c = 0; c < CHANNELS; c++) begin
        longint n = n0 + MERGE_SPACING * k + place[c];
        if (c == 1 && (k == MERGE_FIRST_PAIR - 1 || k == MERGE_SECOND_PAIR - 1)) continue;
        if (c == 1 && pair) n = n0 + MERGE_SPACING * k;
        stimulus::add_pulse(c, n, 1500);
        scheduled[c]++;
        total++;
        if (n > n_first && n < n_second) between++;
      end
    end

    // the event buffer fills behind link_ready low and the merge stalls
    @(posedge clk_link);
    #0.5;
    link_ready = 1'b0;
    wait_samples(n0 + MERGE_SPACING * MERGE_RELEASE + 80 - smp_edge);
    merge_counts(accepted_stall, rejected_stall, expired_stall);
    #400;
    read(EVENTS_ACCEPTED, again);
    if (again != accepted_stall || accepted_stall - accepted_start < 1000)
      fail($sformatf("[merge] the merge did not stall behind the full event buffer: %0d then %0d events accepted",
                     accepted_stall - accepted_start, again - accepted_start));

    // rejected from here on, and the committed records expire
    write(MULTIPLICITY, 32'h0F02);
    write(LINK_TIMEOUT, 1);
    for (int i = 0; i < 100; i++) begin
      read(RECORDS_EXPIRED, value);
      if (value - expired_start == again - accepted_start) break;
      #400;
    end
    if (value - expired_start != again - accepted_start)
      fail($sformatf("[merge] %0d of %0d committed records expired", value - expired_start, again - accepted_start));
    link_index = u_rx.received.size();
    @(posedge clk_link);
    #0.5;
    link_ready = 1'b1;
    link_up = $realtime;
    write(LINK_TIMEOUT, 32'h10_0000);

    // both pairs on the link, then the backlog is gone
    for (int i = 0; i < 400 && u_rx.received.size() < link_index + 4; i++) #200;
    wait_samples(n0 + MERGE_SPACING * MERGE_LAST + 600 - smp_edge);
    #6000;
    merge_counts(accepted_end, rejected_end, expired_end);
    #400;
    read(EVENTS_REJECTED, again);
    if (again != rejected_end) fail("[merge] the merge still took records at the end of the phase");

    // every hit written and merged once, no record lost
    for (int c = 0; c < CHANNELS; c++) begin
      read(channel_register(c, HITS), value);
      expect_equal($sformatf("[merge] HITS of channel %0d", c), value - hits_start[c], scheduled[c]);
      read(channel_register(c, LOST), value);
      expect_equal($sformatf("[merge] LOST of channel %0d", c), value - lost_start[c], 0);
    end
    expect_equal("[merge] events accepted after the switch", accepted_end - accepted_stall, 2);
    expect_equal("[merge] events rejected after the switch", rejected_end - rejected_stall,
                 total - (accepted_stall - accepted_start) - 4);

    // the pairs are the only records on the link since it came up
    for (int g = link_index; g < u_rx.received.size(); g++) pairs.push_back(u_rx.received[g]);
    if (pairs.size() != 4 || pairs[0][59:56] != 0 || pairs[1][59:56] != 1 || pairs[2][59:56] != 0 || pairs[3][59:56] != 1
        || !pairs[0][63] || !pairs[2][63] || pairs[0][31:0] != pairs[1][31:0] || pairs[2][31:0] != pairs[3][31:0]) begin
      fail($sformatf("[merge] %0d records on the link after it came up, expected the two pairs", pairs.size()));
      foreach (pairs[i]) $display("  %s", model::describe(pairs[i]));
      return;
    end
    first_at = u_rx.received_at[link_index];
    second_at = u_rx.received_at[link_index + 2];

    // the second pair still waited behind the backlog, so no watermark held the merge between them
    behind = (second_at - $realtime) / smp_period - (n_second - smp_edge);
    if (behind < WATERMARK_LAG + 352 + 64)
      fail($sformatf("[merge] the backlog ran out before the second pair, taken %0.0f cycles after its sample", behind));

    // from the first pair's commit to the second's the merge takes the records between them and the second pair
    cycles = int'((second_at - first_at) / 7.999);
    rate = real'(between + 2) / cycles;
    figure = rate * 1000.0 / 7.999;
    $display("merge: %0d records in %0d link cycles between the pairs, taken at %0t and %0t, link up at %0t, the second pair %0.0f cycles after its sample",
             between + 2, cycles, first_at, second_at, link_up, behind);
    $display("FIGURE merge_mrecords_per_s %0.2f", figure);
    if (figure < 62.4) fail($sformatf("[merge] the merge takes %0.4f records per link cycle, %0.2f M records/s against 62.4",
                                      rate, figure));
  endtask

  task automatic disable_channel(int c);
    strict[c] = 0;
    write(channel_register(c, CONTROL), control_word(c, 0));
    #600;
    enabled[c] = 0;
    strict[c] = 1;
  endtask

  task automatic test_filters();
    channel_setting_t s[CHANNELS];
    bit [31:0] value;
    longint n_from;
    int low[4];
    int high[4];
    int spacings[5];
    low = '{300, 300, 300, 800};
    high = '{3000, 3000, 3000, 6000};
    spacings = '{12, 17, 40, 90, 150};
    foreach (s[c]) s[c] = standard_setting();
    s[0].rise = 16; s[0].flat = 16; s[0].shift = 5;
    s[1].rise = 1; s[1].flat = 1; s[1].shift = 1;
    s[2].rise = 40; s[2].flat = 8; s[2].shift = 0;
    s[3].rise = 0; s[3].flat = 2; s[3].shift = 2;
    s[3].gap = 7; s[3].threshold = 1500; s[3].cfd_delay = 15; s[3].cfd_fraction = 7;
    s[4].gap = 0; s[4].threshold = 300; s[4].cfd_delay = 0; s[4].cfd_fraction = 0;
    s[4].holdoff = 5; s[4].pileup = 100;
    configure(s, ALL);
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_0800_0000);

    // isolated pulses per channel; pairs at several spacings on channel 4
    n_from = smp_edge + 40;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 10; i++)
        stimulus::add_pulse(c, n_from + 300 * i + stimulus::random_range(0, 40) + 7 * c,
                            stimulus::random_range(low[c], high[c]));
    end
    foreach (spacings[i]) begin
      longint n = n_from + 500 * i + 20;
      stimulus::add_pulse(4, n, stimulus::random_range(500, 2000));
      stimulus::add_pulse(4, n + spacings[i], stimulus::random_range(500, 2000));
    end
    wait_samples(3200);

    // disable a channel with records pending; its new setting waits for DRAINED
    for (int i = 0; i < 6; i++) stimulus::add_pulse(0, smp_edge + 20 + 40 * i, stimulus::random_range(500, 2500));
    wait_samples(20 + 40 * 5 + 15);
    s[0] = written[0];
    s[0].rise = 8;
    s[0].flat = 8;
    s[0].shift = 4;
    write_setting(0, s[0]);
    disable_channel(0);
    read(STATUS, value);
    if (value[16]) fail("channel 0 reports DRAINED with records pending");
    wait_drained(0);
    enable(ALL);
    n_from = smp_edge + 40;
    for (int i = 0; i < 8; i++) stimulus::add_pulse(0, n_from + 300 * i, stimulus::random_range(300, 3000));
    wait_samples(2400 + 100);
    #6000;
    compare_stream();
    foreach (hits[i]) begin
      if (hits[i].matched && (i + 1 == hits.size() || hits[i + 1].channel != hits[i].channel))
        $display("channel %0d decimation phases left open:%s", hits[i].channel, model::describe_lock(hits[i]));
    end
    check_channel_counters(1);
    check_link_counters();
    check_conservation();
  endtask

  // every channel to the given settings through a disabled and drained channel
  task automatic reconfigure(channel_setting_t s[CHANNELS]);
    enable(0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_setting(c, s[c]);
      wait_drained(c);
    end
    enable(ALL);
  endtask

  task automatic test_pulses();
    channel_setting_t s[CHANNELS];
    bit [31:0] value;
    longint n_from;
    int spacings[5];
    spacings = '{20, 30, 36, 45, 60};
    configure_standard();
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_0900_0000);

    // settings written to running channels are held: hits keep the standard threshold, shift and CFD
    n_from = traffic(ALL, 40, 1500, 40, 90, 300, 2500);
    wait_samples(300);
    foreach (s[c]) begin
      s[c] = standard_setting();
      s[c].threshold = 200;
      s[c].holdoff = 40;
      s[c].rise = 5;
      s[c].flat = 6;
      s[c].shift = 0;
      s[c].pole_zero = 300 + 211 * c;
      s[c].cfd_delay = 14 + c % 2;
      s[c].cfd_fraction = 4 + c % 4;
      write_setting(c, s[c]);
    end
    wait_samples(n_from + 1500 + 100 - smp_edge);
    read(STATUS, value);
    expect_equal("STATUS drained bits with new settings held", value[16 +: CHANNELS], 0);
    reconfigure(s);

    // pole-zero energies at SHIFT 0 compared exactly, pairs inside and outside a hold-off of 40,
    // and steps whose CFD crossing falls after the search window
    exact_energy = 1;
    n_from = smp_edge + 40;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 15; i++) begin
        longint n = n_from + 200 * i + 7 * c;
        case (i % 3)
          0: stimulus::add_pulse(c, n, stimulus::random_range(300, 3000));
          1: begin
            stimulus::add_pulse(c, n, stimulus::random_range(300, 1500));
            stimulus::add_pulse(c, n + spacings[(i / 3 + c) % 5], stimulus::random_range(300, 1500));
          end
          default: stimulus::add_step(c, n, stimulus::random_range(300, 450), 24);
        endcase
      end
    end
    wait_samples(40 + 200 * 15 + 600);
    exact_energy = 0;

    // large pulses whose baseline-restored samples pass 16384
    foreach (s[c]) begin
      s[c].shift = 3;
      s[c].cfd_delay = 2;
      s[c].cfd_fraction = 4;
    end
    reconfigure(s);
    n_from = smp_edge + 40;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 8; i++)
        stimulus::add_pulse(c, n_from + 200 * i + 7 * c, stimulus::random_range(17000, 25000));
    end
    wait_samples(40 + 200 * 8 + 600);
    #6000;
    compare_stream();
    check_channel_counters(1);
    check_link_counters();
    check_conservation();

    // the configuration handshakes are held cleared while their domain is in reset
    all_loose();
    stimulus::mute(smp_edge + 1, MAX_SAMPLES - 1);
    for (int round = 0; round < 2; round++) begin
      rst_smp_n = 1'b0;
      #300;
      read(STATUS, value);
      expect_equal($sformatf("SAMPLE_READY in sample reset %0d", round), value[0], 0);
      expect_equal($sformatf("SAMPLE_BUSY in sample reset %0d", round), value[2], 0);
      rst_smp_n = 1'b1;
      after_smp_reset(smp_edge);
      wait_ready();
      #600;
    end
    rx_base = u_rx.received.size();
    link_reset_seen = 1;
    for (int round = 0; round < 2; round++) begin
      rst_link_n = 1'b0;
      #300;
      read(STATUS, value);
      expect_equal($sformatf("LINK_READY in link reset %0d", round), value[1], 0);
      expect_equal($sformatf("LINK_BUSY in link reset %0d", round), value[3], 0);
      rst_link_n = 1'b1;
      wait_ready();
      #600;
    end

    // in capture mode the sample clock stops after its one or two pulses, so a pulse at the pins
    // that arrives later can give no strobe. test_mode changes while hclk and scan_clk are both
    // low, because the hclk tree switches between them.
    for (int pulses = 1; pulses <= 2; pulses++) begin
      bit strobed = 0;
      wait_samples(100);
      do #0.5; while (hclk || scan_clk);
      test_occ_smp = 1'b1;
      test_occ_double = (pulses == 2);
      test_mode = 1'b1;
      #200;
      for (int c = 0; c < CHANNELS; c++) stimulus::add_pulse(c, smp_edge + 2, 2500);
      repeat (150) begin
        @(posedge clk_smp);
        if (adc_trigger !== '0) strobed = 1;
      end
      if (strobed) fail($sformatf("adc_trigger changed after the capture pulses (%0d pulses)", pulses));
      do #0.5; while (hclk || scan_clk);
      test_mode = 1'b0;
      test_occ_smp = 1'b0;
      test_occ_double = 1'b0;
    end
  endtask

  // Counters through their 16-bit carries. The fastest way to 65,536 truncated records is the largest
  // window (1023 samples) with every channel triggering at the shortest hold-off (a hit every 17
  // samples): 61 hits a channel fall in one window, so an event of 305 records truncates 50, and the
  // next event opens 1037 samples after the last. The first event is cut to 290 records, so the
  // count stands at 0xFFFF after 1311 events and passes 0x10000 with the next, 10.9 ms of samples.
  // RECORDS_SENT passes 0x10000 with the records of event 257, and HITS and RECORDS near event 1074.
  localparam int CARRY_PERIOD = 1037;
  localparam int CARRY_HITS = 61;

  task automatic test_counter_carry();
    channel_setting_t s[CHANNELS];
    bit [11:0] addresses[$];
    bit [31:0] value;
    longint n0;
    int reads;
    foreach (s[c]) begin
      s[c] = standard_setting();
      s[c].pileup = 16;
    end
    configure(s, ALL);
    set_builder_registers(1023, 1, 15, 0, 0);
    sync_timestamp(48'h0000_4000_0000);

    // the first event, then one period that repeats
    n0 = smp_edge + 100;
    for (int c = 0; c < CHANNELS; c++) begin
      int amplitude[CARRY_HITS];
      foreach (amplitude[i]) amplitude[i] = stimulus::random_range(400, 2500);
      for (int i = 0; i < CARRY_HITS - 3; i++) stimulus::add_pulse(c, n0 + 17 * i, amplitude[i]);
      for (int i = 0; i < CARRY_HITS; i++) stimulus::add_pulse(c, n0 + CARRY_PERIOD + 17 * i, amplitude[i]);
    end
    repeat_from = n0 + CARRY_PERIOD;
    repeat_length = CARRY_PERIOD;
    repeat_until = n0 + 1313 * CARRY_PERIOD;

    // RECORDS_SENT across its carry, which the records of event 257 take
    wait_samples(n0 + 257 * CARRY_PERIOD - smp_edge);
    addresses = '{RECORDS_SENT};
    read_copies(addresses, 2 * CARRY_PERIOD * smp_period, reads);
    read(RECORDS_SENT, value);
    if (value < 32'h1_0000) fail($sformatf("RECORDS_SENT %0d has not passed its carry", value));

    // HITS and RECORDS across theirs
    wait_samples(n0 + 1073 * CARRY_PERIOD - smp_edge);
    addresses.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(channel_register(c, HITS));
      addresses.push_back(channel_register(c, RECORDS));
    end
    start_strobe_watch();
    read_copies(addresses, 2 * CARRY_PERIOD * smp_period, reads);
    strobe_watch = 0;

    // RECORDS_TRUNCATED at 0xFFFF inside event 1311, and past 0x10000 inside event 1312, each read
    // while the open event holds fewer than 255 records
    for (int event_index = 1311; event_index <= 1312; event_index++) begin
      wait_samples(n0 + event_index * CARRY_PERIOD + 600 - smp_edge);
      model::build(smp_edge);
      read(RECORDS_TRUNCATED, value);
      $display("RECORDS_TRUNCATED %0d (0x%0h) in event %0d", value, value, event_index);
      expect_equal($sformatf("RECORDS_TRUNCATED in event %0d", event_index), value, expected_truncated);
      expect_equal($sformatf("the bench's own tally of truncated records in event %0d", event_index),
                   expected_truncated, 35 + 50 * (event_index - 1));
    end

    wait_samples(repeat_until + 1500 - smp_edge);
    #4000;
    compare_stream();
    check_channel_counters();
    check_link_counters();
    check_conservation();
  endtask

  // Counter copies through hclk resets alone of two and three cycles while every channel triggers
  // every 17 samples, read one after another from the first cycle after each release, each held to
  // the same rule as in steady traffic.
  task automatic test_copy_age();
    bit [11:0] addresses[$];
    int reads;
    int longest = 0;
    for (int c = 0; c < CHANNELS; c++) addresses.push_back(channel_register(c, HITS));
    addresses.push_back(RECORDS_SENT);
    for (int low = 2; low <= 3; low++) begin
      configure_standard();
      set_builder_registers(16, 1, 15, 0, 0);
      sync_timestamp(48'h0000_0D00_0000 + 48'h10_0000 * low);
      start_strobe_watch();
      void'(traffic(ALL, 40, 1200, 17, 17, 300, 2500));
      wait_samples(300);
      all_loose();
      model::add_zone(smp_edge - 1500, smp_edge + 1500);

      // the pulses end before the defaults disable the channels, whose baselines would track them
      stimulus::mute(smp_edge + 80, MAX_SAMPLES - 1);

      // The first read is handed over while hresetn is low, so its address phase is in the first
      // cycle after the release. hresetn rises just after the edge, as from a flip-flop of the bus,
      // so that the edge itself still sees it low.
      longest_wait = 0;
      @(posedge hclk);
      hresetn <= 1'b0;
      repeat (low - 1) @(posedge hclk);
      fork
        begin
          @(posedge hclk);
          #0.5;
          hresetn = 1'b1;
          after_h_reset();
          $display("hresetn released at %0t after %0d cycles low", $realtime, low);
        end
        read_copies(addresses, 3000.0, reads);
      join
      strobe_watch = 0;
      $display("counter copies after hresetn: %0d reads, longest wait %0d hclk cycles", reads, longest_wait);
      if (longest_wait > longest) longest = longest_wait;
      wait_ready();
    end
    $display("longest wait of a counter read after hresetn: %0d hclk cycles", longest);
    configure_standard();
    sync_timestamp(48'h0000_0D10_0000);
    check_traffic();
    wait_samples(1200);
    #4000;
    compare_stream();
    check_channel_counters();
    check_link_counters(0);
  endtask

  // Every channel enabled on a sharp trigger, then sample resets at 40 phases against hclk, with
  // pulses in the first 25 cycles after each release. The hclk side has made an odd number of
  // handshakes, so its request toggle stands at 1 when each reset starts. Until the domain is ready
  // the channels hold their reset settings: no strobe, and every offset code at 0x20.
  longint early_from = -1;
  longint early_to = -1;
  int early_trial = 0;

  bit early_strobe = 0;
  bit early_offset = 0;

  always @(posedge clk_smp) begin
    if (smp_edge > early_from && smp_edge <= early_to) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (adc_trigger[c] && !early_strobe)
          fail($sformatf("[trial %0d] channel %0d strobe for sample %0d, %0d cycles after the release of rst_smp_n and before the domain was ready",
                         early_trial, c, smp_edge - 5, smp_edge - 5 - early_from));
        if (adc_trigger[c]) early_strobe = 1;
      end
      if (adc_offset !== {CHANNELS{6'h20}} && !early_offset)
        fail($sformatf("[trial %0d] adc_offset %h %0d cycles after the release of rst_smp_n, before the domain was ready",
                       early_trial, adc_offset, smp_edge - early_from));
      if (adc_offset !== {CHANNELS{6'h20}}) early_offset = 1;
    end
  end

  task automatic test_smp_reset_settings();
    channel_setting_t s[CHANNELS];
    int missed = 0;
    foreach (s[c]) begin
      s[c] = standard_setting();
      s[c].threshold = 300;
      s[c].gap = 1;
      offset[c] = 8 + 3 * c;
    end

    // the handshake after power-up, then five TRIGGER and five CONTROL writes
    configure(s, ALL);
    set_builder_registers(16, 1, 15, 0, 0);
    wait_samples(200);

    for (int trial = 0; trial < 40; trial++) begin
      int errors_before = errors;
      realtime start, released_at;
      longint n_release, n;
      all_loose();

      // hclk and clk_smp repeat their phases every 40 ns
      start = 40.0 * $ceil(($realtime + 100.0) / 40.0) + 1.0 * trial + 0.2;
      #(start - $realtime);
      smp_reset_pulse();
      n_release = smp_edge;
      released_at = $realtime;
      after_smp_reset(n_release);
      early_trial = trial;
      early_strobe = 0;
      early_offset = 0;
      early_from = n_release;
      early_to = n_release + 33;
      for (int c = 0; c < CHANNELS; c++) begin
        stimulus::add_step(c, n_release + 3, 2000, 2);
        stimulus::add_step(c, n_release + 13, 2000, 2);
        stimulus::add_step(c, n_release + 23, 2000, 2);
      end
      wait_samples(40);
      wait_ready();
      #600;

      // once the settings are back, a pulse strobes every channel
      for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
      n = smp_edge + 20;
      for (int c = 0; c < CHANNELS; c++) stimulus::add_step(c, n + 2 * c, 2000, 2);
      wait_samples(60);
      for (int c = 0; c < CHANNELS; c++)
        if (strobes[c] == 0) fail($sformatf("[trial %0d] channel %0d gave no strobe once ready", trial, c));
      if (errors != errors_before) begin
        missed++;
        $display("trial %0d: released at %0t, early strobe %0d, early offset %0d", trial, released_at, early_strobe, early_offset);
      end
    end
    early_to = -1;
    $display("sample resets with a channel out of its reset settings before ready: %0d of 40", missed);
  endtask

  // Marker 0 leaves about 384 cycles after a sample reset alone. A link reset alone 0 to 7 link cycles
  // after its fourth word was taken must not send it again, and RECORDS_SENT counts what the link takes.
  task automatic test_marker_link_reset();
    localparam bit [63:0] MARKER_ZERO = 64'h0F00_0000_0000_0000;
    for (int trial = 0; trial < 8; trial++) begin
      int index, first, repeats;
      int waited = 0;
      bit [31:0] sent;
      realtime again_at = 0;
      index = u_rx.received.size();
      first = -1;
      smp_reset_pulse();
      after_smp_reset(smp_edge);

      // the edge at which the fourth word is taken
      while (first < 0) begin
        @(posedge clk_link);
        #0.1;
        for (int g = index; g < u_rx.received.size(); g++) if (u_rx.received[g] == MARKER_ZERO) first = g;
        if (++waited > 3000) break;
      end
      if (first < 0) begin
        fail($sformatf("[trial %0d] marker 0 did not leave after the sample reset", trial));
        continue;
      end
      repeat (trial) @(posedge clk_link);
      #1.3;
      rx_base = u_rx.received.size();
      link_reset_seen = 1;
      link_reset_pulse();
      wait_ready();
      #3000;

      repeats = 0;
      for (int g = first + 1; g < u_rx.received.size(); g++) begin
        if (u_rx.received[g] == MARKER_ZERO) begin
          if (repeats == 0) again_at = u_rx.received_at[g];
          repeats++;
        end
      end
      if (repeats != 0)
        fail($sformatf("[trial %0d] marker 0, taken at %0t, sent again at %0t after a link reset %0d link cycles later",
                       trial, u_rx.received_at[first], again_at, trial));
      read(RECORDS_SENT, sent);
      expect_equal($sformatf("[trial %0d] RECORDS_SENT after the link reset", trial), sent, u_rx.received.size() - rx_base);
    end
  endtask

  // Pile-up and baseline through a flush. A: the trigger after the flush lies 70 samples after the one
  // before it, inside a PILEUP of 300, so its record carries pileup and PILEUPS counts it. B: a trigger
  // 20 samples before the flush holds the baseline for 500 samples, past a swell that ends before the
  // next pulse, so the energy of that pulse of 2000 for 3 samples is the specification's on the true
  // baseline, about 4 x 6000 >> 3 = 3000. The early point of the trapezoid still reaches the last
  // samples of the swell, so the exact value comes from the bench's own formula, for each decimation
  // phase.
  task automatic sync_at(longint n_sync);
    while (smp_edge < n_sync - 1) @(negedge clk_smp);
    sync_preset = preset_written;
    sync_cycles = 1;
    sync_done = 0;
    sync_request = 1;
    while (!sync_done) @(posedge clk_smp);
  endtask

  task automatic channel_records(int c, int index, output bit [63:0] found[$]);
    found.delete();
    for (int g = index; g < u_rx.received.size(); g++) if (u_rx.received[g][59:56] == 4'(c)) found.push_back(u_rx.received[g]);
  endtask

  task automatic test_pileup_flush();
    channel_setting_t s[CHANNELS];
    bit [31:0] counted_before, counted_after;
    bit [63:0] found[$];
    longint n_sync;
    int index;
    item predicted;
    foreach (s[c]) s[c] = standard_setting();
    s[0].threshold = 200;
    s[0].gap = 1;
    s[0].holdoff = 16;
    s[0].pileup = 300;
    s[0].rise = 2;
    s[0].flat = 0;
    configure(s, 1);
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_0A00_0000);

    // case a
    read(channel_register(0, PILEUPS), counted_before);
    n_sync = smp_edge + 100;
    stimulus::add_step(0, n_sync - 10, 1000, 3);
    stimulus::add_step(0, n_sync + 60, 1000, 3);
    index = u_rx.received.size();
    sync_at(n_sync);
    wait_samples(60 + 1200);
    channel_records(0, index, found);
    read(channel_register(0, PILEUPS), counted_after);
    if (found.size() != 1) fail($sformatf("[pile-up] %0d records of channel 0 after the flush, expected 1", found.size()));
    else if (!found[0][62]) fail($sformatf("[pile-up] record 70 samples after the trigger before the flush has pileup clear: %s",
                                           model::describe(found[0])));
    expect_equal("[pile-up] PILEUPS of channel 0 over the flush", counted_after - counted_before, 1);

    // case b
    disable_channel(0);
    s[0].pileup = 500;
    s[0].rise = 4;
    s[0].flat = 4;
    s[0].shift = 3;
    s[0].baseline_shift = 8;
    write_setting(0, s[0]);
    wait_drained(0);
    enable(1);
    wait_samples(300);
    n_sync = smp_edge + 100;
    stimulus::add_step(0, n_sync - 20, 1500, 3);
    for (int i = 0; i < 150; i++) begin
      samples[0][n_sync + 100 + i] += 4 * (i + 1);
      samples[0][n_sync + 310 + i] += 596 - 4 * i;
    end
    for (int i = 250; i < 310; i++) samples[0][n_sync + i] += 600;
    stimulus::add_step(0, n_sync + 560, 2000, 3);
    index = u_rx.received.size();
    sync_at(n_sync);
    wait_samples(560 + 1200);
    channel_records(0, index, found);
    predicted = new;
    stimulus::predict_energy(0, n_sync + 560, applied[0], predicted);
    if (found.size() != 1) fail($sformatf("[baseline] %0d records of channel 0 after the flush, expected 1", found.size()));
    else if (!(int'(found[0][55:40]) inside {predicted.energy})) begin
      string owed = "";
      foreach (predicted.energy[i]) owed = {owed, $sformatf(" %0d", predicted.energy[i])};
      fail($sformatf("[baseline] energy of the pulse after the swell is %0d, expected by decimation phase:%s", found[0][55:40], owed));
    end
  endtask

  // Five channels each trigger every 17 samples on steps of two samples, 3 or 4 samples apart, into
  // events of one record that MULTIPLICITY.MIN 2 rejects: 0.294 records per link cycle, which the merge
  // must take with no FIFO filling. EVENTS_REJECTED is read 42,000 cycles apart, and a final pair
  // gives the link a record to compare.
  localparam int RATE_SAMPLES = 44000;

  task automatic test_merge_rate();
    channel_setting_t s[CHANNELS];
    longint n0;
    bit [31:0] first, last, value;
    realtime first_at, last_at;
    real offered, taken;
    transfer_t t[$];
    response_t r[$];
    foreach (s[c]) begin
      s[c] = standard_setting();
      s[c].threshold = 150;
      s[c].gap = 1;
      s[c].holdoff = 16;
      s[c].rise = 1;
      s[c].flat = 0;
    end
    configure(s, ALL);
    set_builder_registers(1, 2, 15, 0, 0);
    sync_timestamp(48'h0000_1100_0000);
    n0 = smp_edge + 40;
    for (int c = 0; c < CHANNELS; c++) begin
      for (longint n = n0 + (17 * c) / CHANNELS; n < n0 + RATE_SAMPLES; n += 17) stimulus::add_step(c, n, 600, 2);
    end

    t.push_back(stimulus::make(0, EVENTS_REJECTED));
    wait_samples(n0 + 1500 - smp_edge);
    bus(t, r);
    first = r[0].data;
    first_at = r[0].sampled_at;
    wait_samples(n0 + RATE_SAMPLES - 500 - smp_edge);
    bus(t, r);
    last = r[0].data;
    last_at = r[0].sampled_at;
    offered = real'(CHANNELS) / 17.0 * 7.999 / smp_period;
    taken = real'(last - first) / ((last_at - first_at) / 7.999);
    $display("merge rate: EVENTS_REJECTED rose by %0d in %0.1f link cycles, %0.4f records per link cycle, %0.4f offered",
             last - first, (last_at - first_at) / 7.999, taken, offered);
    if (taken < 0.995 * offered || taken > 1.005 * offered)
      fail($sformatf("the merge took %0.4f records per link cycle against the %0.4f offered", taken, offered));
    for (int c = 0; c < CHANNELS; c++) begin
      read(channel_register(c, LOST), value);
      expect_equal($sformatf("LOST of channel %0d", c), value, 0);
    end

    n0 += RATE_SAMPLES + 100;
    stimulus::add_pulse(0, n0, 1500);
    stimulus::add_pulse(2, n0, 1500);
    wait_samples(n0 + 1200 - smp_edge);
    #4000;
    compare_stream();
    check_channel_counters();
    check_link_counters();
  endtask

  // Marker 0 of a new time base after a ts_sync flush that begins and ends while rst_link_n is low.
  // Every trial starts with a sample reset, so the link has just taken marker 0 of the old time base
  // and the kept boundary lies one above the start that the next time base gives. Pulses on channels
  // 0 and 1 of the new time base must follow the marker in stream order, on coarse timestamps that
  // count from TS_PRESET 0.
  localparam int FLUSH_PULSES = 6;
  localparam int FLUSH_PULSE_CHANNEL[FLUSH_PULSES] = '{0, 1, 0, 1, 0, 1};
  localparam int FLUSH_PULSE_TS[FLUSH_PULSES] = '{180, 260, 330, 420, 520, 700};
  localparam int FLUSH_WATCH = 1500;

  real marker_delay_owed = -1.0;
  int flush_trials_wrong = 0;

  task automatic flush_trial(string name, bit link_reset, int after_marker, int link_cycles, int high_cycles,
                             int release_cycle, realtime phase);
    localparam bit [63:0] MARKER_ZERO = 64'h0F00_0000_0000_0000;
    int index, first, waited, markers, position;
    longint first_high;
    realtime zero_at;
    real delay;
    bit [63:0] owed[$];
    bit [31:0] sent;
    int errors_before = errors;

    // sample reset and the old time base's marker 0
    index = u_rx.received.size();
    smp_reset_pulse();
    after_smp_reset(smp_edge);
    first = -1;
    waited = 0;
    while (first < 0 && waited < 3000) begin
      @(posedge clk_link);
      #0.1;
      for (int g = index; g < u_rx.received.size(); g++) if (u_rx.received[g] == MARKER_ZERO) first = g;
      waited++;
    end
    if (first < 0) begin
      fail($sformatf("%s marker 0 did not leave after the sample reset", name));
      if (link_reset) flush_trials_wrong++;
      return;
    end
    wait_samples(after_marker);

    // link reset, then ts_sync while the link domain is held
    if (link_reset) begin
      @(posedge clk_link);
      #(phase);
      rx_base = u_rx.received.size();
      link_reset_seen = 1;
      rst_link_n = 1'b0;
      repeat (link_cycles) @(posedge clk_link);
    end
    index = u_rx.received.size();
    sync_preset = 0;
    sync_cycles = high_cycles;
    sync_done = 0;
    sync_request = 1;
    while (!sync_done) @(posedge clk_smp);
    stimulus::forget_history();
    first_high = sync_edge - high_cycles + 1;
    zero_at = $realtime + (sync_edge + 1 - smp_edge) * smp_period;
    // the standard CFD setting puts coarse two samples into the pulse
    for (int i = 0; i < FLUSH_PULSES; i++)
      stimulus::add_pulse(FLUSH_PULSE_CHANNEL[i], epochs[epochs.size() - 1].n_start + FLUSH_PULSE_TS[i] - 2, 1500);

    // release after the flush has ended without the acknowledge
    while (smp_edge < first_high + release_cycle) @(posedge clk_smp);
    if (link_reset) begin
      #(phase);
      rst_link_n = 1'b1;
    end
    wait_samples(FLUSH_WATCH);

    // marker 0 first, then the pulses by timestamp
    owed.push_back(MARKER_ZERO);
    for (int i = 0; i < FLUSH_PULSES; i++)
      owed.push_back({4'h0, 4'(FLUSH_PULSE_CHANNEL[i]), 24'h0, 32'(FLUSH_PULSE_TS[i])});
    markers = 0;
    position = -1;
    for (int g = index; g < u_rx.received.size(); g++) begin
      if (u_rx.received[g] == MARKER_ZERO) begin
        markers++;
        if (position < 0) position = g;
      end
    end
    for (int g = index; g < u_rx.received.size() || g - index < owed.size(); g++) begin
      int k = g - index;
      bit [63:0] got = (g < u_rx.received.size()) ? u_rx.received[g] : '0;
      bit match;
      if (k >= owed.size()) match = 0;
      else if (k == 0) match = (got == MARKER_ZERO);
      else match = (got[59:56] == owed[k][59:56] && got[31:0] == owed[k][31:0]);
      if (g >= u_rx.received.size()) begin
        fail($sformatf("%s record %0d of the new time base never came, expected %s", name, k,
                       k == 0 ? "marker 0" : $sformatf("ch %0d coarse %08h", owed[k][59:56], owed[k][31:0])));
        break;
      end
      if (!match) begin
        fail($sformatf("%s record %0d of the new time base, taken at %0.1f ns, is %s, expected %s", name, k,
                       u_rx.received_at[g], model::describe(got),
                       k >= owed.size() ? "nothing" :
                       k == 0 ? "marker 0" : $sformatf("ch %0d coarse %08h", owed[k][59:56], owed[k][31:0])));
        break;
      end
    end
    if (markers != 1)
      fail($sformatf("%s marker 0 of the new time base came %0d times in %0d sample cycles after the release",
                     name, markers, FLUSH_WATCH));

    // Not before the watermark passes it, and within 4 cycles of the control, to allow for the
    // crossings, the even pop cycles and clk_link drifting against clk_smp over the run.
    delay = (position < 0) ? -1.0 : (u_rx.received_at[position] - zero_at) / smp_period;
    if (position >= 0 && delay < real'(WATERMARK_LAG))
      fail($sformatf("%s marker 0 taken %0.1f sample cycles after timestamp 0, before the watermark passed it", name, delay));
    if (!link_reset) marker_delay_owed = delay;
    else if (position >= 0 && (delay > marker_delay_owed + 4.0 || delay < marker_delay_owed - 4.0))
      fail($sformatf("%s marker 0 taken %0.1f sample cycles after timestamp 0, %0.1f with the link domain ready",
                     name, delay, marker_delay_owed));

    read(RECORDS_SENT, sent);
    expect_equal($sformatf("%s RECORDS_SENT", name), sent, u_rx.received.size() - rx_base);
    if (link_reset && errors != errors_before) flush_trials_wrong++;
    $display("%s %0d cycles after marker 0, %s, ts_sync high %0d, release at %0d, phase %0.1f ns: %0d records, marker 0 %0d time(s)%s, %s",
             name, after_marker, link_reset ? $sformatf("link reset %0d link cycles before ts_sync", link_cycles) : "no link reset",
             high_cycles, release_cycle, phase, u_rx.received.size() - index, markers,
             position < 0 ? string'("") : $sformatf(" at %0.1f sample cycles after timestamp 0", delay),
             errors == errors_before ? string'("pass") : string'("wrong"));
  endtask

  task automatic test_flush_link_reset();
    int after_marker, link_cycles, high_cycles, release_cycle;
    realtime phase;
    configure_standard(3);
    write_preset(0);

    flush_trial("[control]", 0, 200, 0, 2, 60, 0.0);
    flush_trial("[trial 0]", 1, 50, 4, 1, 40, 1.3);
    flush_trial("[trial 1]", 1, 170, 6, 2, 53, 3.1);
    flush_trial("[trial 2]", 1, 290, 8, 3, 67, 5.5);
    flush_trial("[trial 3]", 1, 400, 5, 2, 80, 7.2);
    for (int trial = 4; trial < 12; trial++) begin
      after_marker = stimulus::random_range(50, 400);
      link_cycles = stimulus::random_range(4, 8);
      high_cycles = stimulus::random_range(1, 3);
      release_cycle = stimulus::random_range(40, 80);
      phase = 0.1 * stimulus::random_range(1, 78);
      flush_trial($sformatf("[trial %0d]", trial), 1, after_marker, link_cycles, high_cycles, release_cycle, phase);
    end
    $display("flush with the link domain in reset: %0d of 12 trials wrong", flush_trials_wrong);
    check_channel_counters();
  endtask

  // reset sweep over the transfers between clocks

  localparam int KINDS = 4;

  string sweep_name = "";
  string sweep_misses[$];
  int sweep_cases = 0;
  bit bus_free = 1;
  bit offset_watch = 0;
  int offset_before[CHANNELS];
  int offset_after[CHANNELS];
  int multiplicity_now = 32'h0F01;
  realtime reset_at = 0;
  realtime domain_reset_at = -1000.0;
  realtime h_release_at = 0;
  int smp_resets = 0;
  int link_resets = 0;
  int h_resets = 0;

  // the sample port while its domain is in reset, and offset codes while a setting is in flight
  always @(negedge clk_smp) begin
    #0.1;
    if (!rst_smp_n) begin
      if (adc_trigger !== '0) fail($sformatf("%s adc_trigger %b while rst_smp_n is low", sweep_name, adc_trigger));
      if (adc_offset !== {CHANNELS{6'h20}}) fail($sformatf("%s adc_offset %h while rst_smp_n is low", sweep_name, adc_offset));
    end
    if (offset_watch) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int code;
        code = adc_offset[6*c +: 6];
        if (code != 32 && code != offset_before[c] && code != offset_after[c])
          fail($sformatf("%s adc_offset of channel %0d is %02h, neither the old %02h nor the new %02h",
                         sweep_name, c, code, offset_before[c], offset_after[c]));
      end
    end
  end

  function automatic string kind_name(int kind);
    case (kind)
      0: return "rst_smp_n";
      1: return "rst_link_n";
      2: return "hresetn";
      default: return "all resets";
    endcase
  endfunction

  function automatic bit has_smp(int kind);
    return kind == 0 || kind == 3;
  endfunction

  function automatic bit has_link(int kind);
    return kind == 1 || kind == 3;
  endfunction

  function automatic bit has_h(int kind);
    return kind == 2 || kind == 3;
  endfunction

  // resets of one kind at their minimum length
  task automatic sweep_reset(int kind);
    reset_at = $realtime;
    if (has_smp(kind) || has_link(kind)) domain_reset_at = $realtime;
    // The baseline restarts from the first sample after a sample reset, which must not lie in a
    // pulse. With +dense the pulses resume after 40 samples, while the settings are still in flight.
    if (has_smp(kind)) stimulus::mute(smp_edge + 1, smp_edge + ($test$plusargs("dense") ? 40 : 120));
    if (has_link(kind)) begin
      rx_base = u_rx.received.size();
      link_reset_seen = 1;
      link_resets++;
    end
    fork
      if (has_smp(kind)) begin
        smp_resets++;
        smp_reset_pulse();
        after_smp_reset(smp_edge);
      end
      if (has_link(kind)) link_reset_pulse();
      if (has_h(kind)) begin
        realtime release_at = $realtime + 40.0;
        h_resets++;
        hresetn = 1'b0;
        // released just after the edge, as a flip-flop of the bus would release it
        do @(posedge hclk); while ($realtime < release_at);
        #0.5;
        hresetn = 1'b1;
        h_release_at = $realtime;
        after_h_reset();
      end
      // a write presented while hresetn is low is not taken
      if (has_h(kind) && bus_free) begin
        transfer_t t[$];
        response_t r[$];
        t.push_back(stimulus::make(1, WINDOW, 32'h2AA));
        hand_over(t);
        collect(r);
      end
    join
  endtask

  // registers of a domain in reset answer ERROR and keep their value
  task automatic refused_while_reset(int kind);
    while ($realtime < reset_at + 120.0) @(posedge hclk);
    if (has_smp(kind)) expect_error(1, channel_register(2, BASELINE), 3'd2, 32'h9);
    if (has_link(kind)) expect_error(1, VETO_MASK, 3'd2, 32'(ALL));
  endtask

  task automatic refused_values(int kind);
    if (has_smp(kind) || has_h(kind)) read_expect(channel_register(2, BASELINE), 32'(written[2].baseline_shift), "after a refused write");
    if (has_link(kind) || has_h(kind)) read_expect(VETO_MASK, 0, "after a refused write");
    if (has_h(kind)) read_expect(WINDOW, 16, "after a write during hresetn");
  endtask

  // back to running traffic after the case's resets
  task automatic sweep_recover(int kind);
    #100;
    wait_ready();
    if (has_h(kind)) configure_standard();
  endtask

  // hit records taken on the link since the given index
  function automatic int hit_records_since(int index);
    int count = 0;
    for (int g = index; g < u_rx.received.size(); g++) if (u_rx.received[g][59:56] != 4'd15) count++;
    return count;
  endfunction

  typedef struct {
    longint written;
    longint flushed;
    longint expired;
    longint truncated;
    int taken;
  } tally_t;

  task automatic take_tally(output tally_t tally);
    bit [31:0] value;
    read_sum(RECORDS, tally.written);
    read(RECORDS_FLUSHED, value);
    tally.flushed = value;
    read(RECORDS_EXPIRED, value);
    tally.expired = value;
    read(RECORDS_TRUNCATED, value);
    tally.truncated = value;
    tally.taken = u_rx.received.size();
  endtask

  // with hresetn alone every record written is sent or counted where it went
  task automatic check_tally(tally_t opening);
    tally_t closing;
    take_tally(closing);
    expect_equal($sformatf("%s records written against records sent, flushed, expired and truncated", sweep_name),
                 closing.written - opening.written,
                 hit_records_since(opening.taken) + closing.flushed - opening.flushed
                 + closing.expired - opening.expired + closing.truncated - opening.truncated);
  endtask

  task automatic case_start(string transfer, int kind, int cycle, output longint n_mark);
    sweep_name = $sformatf("[%s %s cycle %0d]", transfer, kind_name(kind), cycle);
    sweep_cases++;
    if (smp_edge + 20000 > MAX_SAMPLES) fail($sformatf("%s the sample table ends at %0d", sweep_name, MAX_SAMPLES));
    all_loose();
    n_mark = smp_edge;
  endtask

  task automatic case_end(int kind, longint n_mark, int errors_before, bit keep_records = 0);
    if (kind != 2 || !keep_records) model::add_zone(n_mark - 1500, smp_edge + 150);
    for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
    if (errors != errors_before) sweep_misses.push_back(sweep_name);
  endtask

  // a few isolated pulses whose records travel after the case
  task automatic check_traffic();
    longint n = smp_edge + 300;
    for (int c = 0; c < CHANNELS; c++) stimulus::add_pulse(c, n + 23 * c, stimulus::random_range(600, 2000));
  endtask

  // sample settings by one CONTROL write that flips every offset bit
  task automatic sweep_settings_smp(int kind, int cycle, realtime phase);
    longint n_mark;
    int errors_before = errors;
    int c = cycle % CHANNELS;
    int code = (~offset[c]) & 6'h3F;
    transfer_t t[$];
    response_t r[$];
    case_start("settings_smp", kind, cycle, n_mark);
    foreach (offset_before[i]) begin
      offset_before[i] = offset[i];
      offset_after[i] = offset[i];
    end
    offset_after[c] = code;
    offset_watch = 1;
    t.push_back(stimulus::make(1, channel_register(c, CONTROL), (32'(code) << 8) | 32'(enabled[c])));
    hand_over(t);
    wait (batch_done);
    r = batch_result;
    if (r[0].error) fail($sformatf("%s CONTROL write answered ERROR", sweep_name));
    offset[c] = code;
    #(cycle * smp_period + phase);
    sweep_reset(kind);
    refused_while_reset(kind);
    sweep_recover(kind);
    #600;
    offset_watch = 0;
    for (int i = 0; i < CHANNELS; i++) begin
      bit [31:0] value;
      read(channel_register(i, CONTROL), value);
      expect_equal($sformatf("%s OFFSET of channel %0d", sweep_name, i), value[13:8], offset[i]);
      expect_equal($sformatf("%s adc_offset of channel %0d against its register", sweep_name, i), adc_offset[6*i +: 6], value[13:8]);
    end
    refused_values(kind);
    check_traffic();
    case_end(kind, n_mark, errors_before);
    wait_samples(600);
  endtask

  // builder settings by one MULTIPLICITY write that changes both fields
  task automatic sweep_settings_link(int kind, int cycle, realtime phase);
    longint n_mark, n;
    int errors_before = errors;
    int next = (multiplicity_now == 32'h0F01) ? 32'h0202 : 32'h0F01;
    bit [31:0] value;
    transfer_t t[$];
    response_t r[$];
    case_start("settings_link", kind, cycle, n_mark);
    t.push_back(stimulus::make(1, MULTIPLICITY, next));
    hand_over(t);
    wait (batch_done);
    r = batch_result;
    if (r[0].error) fail($sformatf("%s MULTIPLICITY write answered ERROR", sweep_name));
    multiplicity_now = next;
    #(cycle * smp_period + phase);
    sweep_reset(kind);
    refused_while_reset(kind);
    sweep_recover(kind);
    if (has_h(kind)) multiplicity_now = 32'h0F01;
    read(MULTIPLICITY, value);
    expect_equal($sformatf("%s MULTIPLICITY", sweep_name), value, multiplicity_now);
    refused_values(kind);
    case_end(kind, n_mark, errors_before);
    #600;

    // events of one, two and three channels against the applied MIN and MAX
    model::set_builder(smp_edge, 16, value[3:0], value[11:8], 0, 0);
    n = smp_edge + 300;
    stimulus::add_pulse(cycle % CHANNELS, n, 1500);
    for (int i = 0; i < 2; i++) stimulus::add_pulse((cycle + i) % CHANNELS, n + 100 + 5 * i, 1400);
    for (int i = 0; i < 3; i++) stimulus::add_pulse((cycle + i) % CHANNELS, n + 200 + 5 * i, 1300);
    wait_samples(1100);
  endtask

  // back-to-back reads of one counter never go back nor pass the count
  task automatic watch_counter(bit [11:0] address, int c, realtime stop_at);
    longint previous = -1;
    int smp_seen = smp_resets;
    int link_seen = link_resets;
    while ($realtime < stop_at) begin
      transfer_t t[$];
      response_t r[$];
      realtime started;
      bit taken;
      int h_count;
      bit judged;
      longint bound;
      t.push_back(stimulus::make(0, address));
      hand_over(t);

      // an address phase that sees hresetn high is taken, and one near a domain's reset may see either side
      #11.0;
      started = $realtime;
      taken = hresetn;
      h_count = h_resets;
      collect(r);
      judged = !r[0].error && taken && h_resets == h_count
               && (started > domain_reset_at + 100.0 || $realtime < domain_reset_at);
      if (c >= 0 && smp_resets != smp_seen) previous = -1;
      if (c < 0 && link_resets != link_seen) previous = -1;
      smp_seen = smp_resets;
      link_seen = link_resets;
      if (!judged) continue;
      bound = (c >= 0) ? strobes[c] + 1 : u_rx.received.size() - rx_base + 1;
      if (r[0].data > bound)
        fail($sformatf("%s counter %03h reads %0d, more than the %0d that happened", sweep_name, address, r[0].data, bound));
      if (longint'(r[0].data) < previous)
        fail($sformatf("%s counter %03h went from %0d to %0d", sweep_name, address, previous, r[0].data));
      previous = r[0].data;
    end
  endtask

  task automatic sweep_counters(string transfer, int kind, int cycle, realtime phase);
    longint n_mark;
    int errors_before = errors;
    int c = cycle % CHANNELS;
    bit smp_side = transfer == "counters_smp";
    tally_t tally;
    realtime launch;
    case_start(transfer, kind, cycle, n_mark);
    if (kind == 2) take_tally(tally);
    // the pulses end at the launch, since a channel that hresetn disables tracks every later pulse
    // into its baseline. With +dense they run on through the reset, closer than the 32 cycles at
    // the full rate, and resume soon after a sample reset.
    if ($test$plusargs("dense")) void'(traffic(ALL, 5, 400, 25, 40, 300, 2500));
    else void'(traffic(ALL, 5, 140, 20, 40, 300, 2500));
    wait_samples(150);
    @(posedge hclk);
    launch = $realtime;
    bus_free = 0;
    fork
      watch_counter(smp_side ? channel_register(c, HITS) : RECORDS_SENT, smp_side ? c : -1, launch + 1200.0);
      begin
        #(cycle * smp_period + phase);
        sweep_reset(kind);
      end
    join
    bus_free = 1;
    sweep_recover(kind);
    wait_samples(1200);
    check_channel_counters();
    check_link_counters(0);
    if (kind == 2) check_tally(tally);
    case_end(kind, n_mark, errors_before, 1);
  endtask

  // ts_sync in traffic, with the resets from the edge that samples it to the end of the handshake
  task automatic sweep_flush(int kind, int cycle, realtime phase);
    longint n_mark;
    int errors_before = errors;
    tally_t tally;
    case_start("flush", kind, cycle, n_mark);
    if (kind == 2) take_tally(tally);
    write_preset(48'h0000_0C00_0000 + 48'h10_0000 * stimulus::random_range(0, 255));
    #300;
    void'(traffic(ALL, 5, 500, 30, 60, 300, 2500));
    wait_samples(250);
    stimulus::mute(smp_edge + 1, smp_edge + 110);
    sync_preset = preset_written;
    sync_cycles = 1;
    sync_done = 0;
    sync_request = 1;
    @(posedge ts_sync);
    @(posedge clk_smp);
    #(cycle * smp_period + phase);
    sweep_reset(kind);
    refused_while_reset(kind);
    while (!sync_done) @(posedge clk_smp);
    sweep_recover(kind);
    refused_values(kind);
    wait_samples(400);
    case_end(kind, n_mark, errors_before);

    // a clean flush afterwards must complete, with the records after it on the new timestamp
    sync_timestamp(48'h0000_0D00_0000 + 48'h10_0000 * stimulus::random_range(0, 255));
    check_traffic();
    wait_samples(1200);
    if (kind == 2) check_tally(tally);
  endtask

  // a lone record per case, the resets placed around its FIFO write
  task automatic record_written_before_reset(int c, int delay, output bit written_first);
    bit [31:0] records_before, records_after;
    longint n_strobe;
    read(channel_register(c, RECORDS), records_before);
    stimulus::add_pulse(c, smp_edge + 20, 1500);
    n_strobe = smp_edge + 20;
    while (smp_edge < n_strobe) @(posedge clk_smp);
    repeat (40) begin
      @(negedge clk_smp);
      if (adc_trigger[c]) break;
    end
    repeat (delay) @(posedge clk_smp);
    #1.3;
    rx_base = u_rx.received.size();
    link_reset_seen = 1;
    link_resets++;
    rst_link_n = 1'b0;
    #2000;
    rst_link_n = 1'b1;
    sweep_recover(1);
    read(channel_register(c, RECORDS), records_after);
    written_first = records_after != records_before;
  endtask

  // strobe to the first cycle at which a link reset no longer stops the record from being written
  task automatic find_write_cycle(output int cycle);
    int low = 0;
    int high = 255;
    longint n_mark = smp_edge;
    sweep_name = "[fifo calibration]";
    all_loose();
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      bit written_first;
      record_written_before_reset(0, middle, written_first);
      if (written_first) high = middle;
      else low = middle;
      wait_samples(200);
    end
    cycle = high;
    model::add_zone(n_mark - 1500, smp_edge + 150);
    for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
    $display("fifo write seen %0d sample cycles after the strobe", cycle);
  endtask

  task automatic sweep_fifo(int kind, int cycle, int write_cycle, realtime phase);
    longint n_mark;
    int errors_before = errors;
    int c = cycle % CHANNELS;
    tally_t tally;
    case_start("fifo", kind, cycle, n_mark);
    if (kind == 2) take_tally(tally);
    stimulus::add_pulse(c, smp_edge + 20, stimulus::random_range(800, 2500));
    repeat (60) begin
      @(negedge clk_smp);
      if (adc_trigger[c]) break;
    end
    if (!adc_trigger[c]) fail($sformatf("%s no strobe for the pulse", sweep_name));
    repeat (write_cycle - 6 + cycle) @(posedge clk_smp);
    #(phase);
    sweep_reset(kind);
    refused_while_reset(kind);
    sweep_recover(kind);
    refused_values(kind);
    check_traffic();
    wait_samples(1200);
    check_channel_counters();
    if (kind == 2) check_tally(tally);
    case_end(kind, n_mark, errors_before, 1);
  endtask

  // a three-channel event that the crossed watermarks release and close
  task automatic sweep_watermark(int kind, int cycle, realtime phase);
    longint n_mark, n0;
    int errors_before = errors;
    int c = cycle % CHANNELS;
    tally_t tally;
    case_start("watermark", kind, cycle, n_mark);
    if (kind == 2) take_tally(tally);
    n0 = smp_edge + 40;
    stimulus::add_pulse(c, n0, 1500);
    stimulus::add_pulse((c + 1) % CHANNELS, n0 + 4, 1400);
    stimulus::add_pulse((c + 2) % CHANNELS, n0 + 9, 1300);
    if (kind != 2) model::add_zone(n0 - 10, n0 + 20, 700, 0, 1);
    while (smp_edge < n0 + 4 + WATERMARK_LAG - 4 + cycle) @(posedge clk_smp);
    #(phase);
    sweep_reset(kind);
    refused_while_reset(kind);
    sweep_recover(kind);
    refused_values(kind);
    check_traffic();
    wait_samples(1200);
    if (kind == 2) check_tally(tally);
    case_end(kind, n_mark, errors_before, 1);
  endtask

  // Channel 0's BASELINE SHIFT, written away from its reset value while the channel runs, is held
  // until a sample reset alone sends the settings again. The ADC level moves during the reset, so the
  // restorer must start again from the first sample after the release, and pulses right after the
  // settings return are compared exactly.
  task automatic baseline_through_reset();
    channel_setting_t s = written[0];
    longint n_mark, n_release, n;
    sweep_name = "[baseline]";
    s.baseline_shift = 10;
    write_setting(0, s);
    read_expect(channel_register(0, BASELINE), 10, "written while running");
    wait_samples(300);
    all_loose();
    n_mark = smp_edge;
    stimulus::mute(n_mark + 1, MAX_SAMPLES - 1);
    stimulus::shift_level(0, n_mark + 1, 170);
    smp_reset_pulse();
    n_release = smp_edge;
    after_smp_reset(n_release);
    wait_ready();
    read_expect(channel_register(0, BASELINE), 10, "after a sample reset");
    read_expect(channel_register(1, BASELINE), 15, "after a sample reset");
    model::add_zone(n_mark - 1500, n_release + 60, 0);
    n = n_release + 200;
    while (smp_edge < n - 120) @(posedge clk_smp);
    for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < CHANNELS; c++) stimulus::add_pulse(c, n + 70 * i + 9 * c, stimulus::random_range(400, 2500));
    end
    wait_samples(1300);
  endtask

  // A reset at its minimum length while a flush runs, a settings handshake has just been
  // acknowledged, records are read from the event buffer or a time marker has just won the
  // selection. The reset that clears that state comes alone (kind 0) or with the other two (kind 1),
  // then a bus transfer follows in the first cycles after the release, and traffic once ready.
  task automatic reset_in_state(int state, int kind);
    string states[4] = '{"flush", "settings", "event reads", "marker"};
    int sweep_kind;
    longint n_mark, n;
    bit [31:0] value;
    transfer_t t[$];
    response_t r[$];
    if (state == 1) sweep_kind = kind ? 3 : 0;
    else sweep_kind = kind ? 3 : 1;
    sweep_name = $sformatf("[%s, %s]", states[state], kind_name(sweep_kind));
    sync_timestamp(48'h0000_0E00_0000 + 48'h10_0000 * (2 * state + kind));
    check_traffic();
    wait_samples(1000);
    all_loose();
    n_mark = smp_edge;

    case (state)
      // a flush in progress, its request seen by the link domain
      0: begin
        stimulus::mute(smp_edge + 1, smp_edge + 110);
        sync_preset = preset_written;
        sync_cycles = 1;
        sync_done = 0;
        sync_request = 1;
        @(posedge ts_sync);
        @(posedge clk_smp);
        #(12.0 * smp_period + 0.7);
        sweep_reset(sweep_kind);
        while (!sync_done) @(posedge clk_smp);
      end
      // a CONTROL write whose handshake the sample domain has just acknowledged
      1: begin
        int c = kind + 1;
        int code = (~offset[c]) & 6'h3F;
        foreach (offset_before[i]) begin
          offset_before[i] = offset[i];
          offset_after[i] = offset[i];
        end
        offset_after[c] = code;
        offset_watch = 1;
        write(channel_register(c, CONTROL), (32'(code) << 8) | 32'(enabled[c]));
        offset[c] = code;
        #(20.0 + 5.0 * smp_period + 0.9);
        sweep_reset(sweep_kind);
      end
      // records leaving the event buffer for the link
      2: begin
        n = smp_edge + 20;
        for (int c = 0; c < CHANNELS; c++) stimulus::add_pulse(c, n + 3 * c, 1500);
        while (smp_edge < n + 200) @(posedge clk_smp);
        while (link_kchar) @(posedge clk_link);
        repeat (kind + 1) @(posedge clk_link);
        #1.1;
        sweep_reset(sweep_kind);
      end
      // the watermarks reach a bit-31 boundary, so the marker source wins the selection
      default: begin
        longint boundary = 48'h0001_8000_0000;
        longint preset = boundary + WATERMARK_LAG - 250;
        sync_timestamp(preset);
        n = pulse_start_for(boundary + WATERMARK_LAG) + 4;
        n_mark = smp_edge;
        while (smp_edge < n + 5 + 3 * kind) @(posedge clk_smp);
        #(0.3 + 2.0 * kind);
        sweep_reset(sweep_kind);
      end
    endcase

    // the first transfer after the release: the bus answers, the reset domain's registers do not yet
    t = '{stimulus::make(0, ID), stimulus::make(0, (state == 1) ? channel_register(3, TRIGGER) : WINDOW)};
    bus(t, r);
    if (r[0].error || r[0].data != ID_VALUE)
      fail($sformatf("%s ID right after the release: error %0d, %08h", sweep_name, r[0].error, r[0].data));
    if (!r[1].error) fail($sformatf("%s a register of a domain not yet ready answered OKAY", sweep_name));
    sweep_recover(sweep_kind);
    #600;
    offset_watch = 0;
    if (state == 1) begin
      for (int c = 0; c < CHANNELS; c++) begin
        read(channel_register(c, CONTROL), value);
        expect_equal($sformatf("%s OFFSET of channel %0d", sweep_name, c), value[13:8], offset[c]);
        expect_equal($sformatf("%s adc_offset of channel %0d against its register", sweep_name, c),
                     adc_offset[6*c +: 6], value[13:8]);
      end
    end
    model::add_zone(n_mark - 600, smp_edge + 150);
    for (int c = 0; c < CHANNELS; c++) strict[c] = 1;
  endtask

  // hclk cycles from a write landing to the end of its handshake, by back-to-back STATUS reads
  task automatic measure_handshake(bit link_side, int span);
    transfer_t t[$];
    response_t r[$];
    int cycles = -1;
    int first_busy = -1;
    if (link_side) t.push_back(stimulus::make(1, MULTIPLICITY, multiplicity_now));
    else t.push_back(stimulus::make(1, channel_register(0, CONTROL), control_word(0, enabled[0])));
    repeat (16) t.push_back(stimulus::make(0, STATUS));
    bus(t, r);
    for (int i = 1; i < r.size(); i++) begin
      bit busy = r[i].data[link_side ? 3 : 2];
      if (busy && first_busy < 0) first_busy = i;
      if (!busy && first_busy > 0) begin
        cycles = i;
        break;
      end
    end
    $display("%s handshake ends %0d hclk cycles after the write lands", link_side ? "link" : "sample", cycles);
    if (cycles < 0 || 20.0 * cycles > span * smp_period)
      fail($sformatf("the sweep of %0d cycles does not cover the handshake", span));
  endtask

  task automatic test_reset_sweep();
    string transfer = "settings_smp";
    int kind_first = 0;
    int kind_last = KINDS - 1;
    int span;
    int write_cycle = 0;
    if ($value$plusargs("transfer=%s", transfer)) begin end
    if ($value$plusargs("kind=%d", kind_first)) kind_last = kind_first;
    case (transfer)
      "settings_smp", "settings_link": span = 16;
      "counters_smp", "counters_link": span = 40;
      "flush": span = 48;
      "fifo": span = 22;
      "watermark": span = 32;
      default: begin
        fail($sformatf("unknown transfer %s", transfer));
        return;
      end
    endcase

    // random start state
    for (int c = 0; c < CHANNELS; c++) offset[c] = stimulus::random_range(0, 63);
    configure_standard();
    set_builder_registers(16, 1, 15, 0, 0);
    sync_timestamp(48'h0000_0B00_0000);
    void'(traffic(ALL, 40, 800, 40, 120, 300, 2500));
    wait_samples(stimulus::random_range(200, 900));
    wait_samples(1200);
    if (transfer == "settings_smp") measure_handshake(0, span);
    if (transfer == "settings_link") measure_handshake(1, span);
    if (transfer == "fifo") find_write_cycle(write_cycle);

    for (int kind = kind_first; kind <= kind_last; kind++) begin
      for (int cycle = 0; cycle < span; cycle++) begin
        realtime phase = 0.5 + 0.07 * stimulus::random_range(0, 100);
        case (transfer)
          "settings_smp": sweep_settings_smp(kind, cycle, phase);
          "settings_link": sweep_settings_link(kind, cycle, phase);
          "counters_smp", "counters_link": sweep_counters(transfer, kind, cycle, phase);
          "flush": sweep_flush(kind, cycle, phase);
          "fifo": sweep_fifo(kind, cycle, write_cycle, phase);
          default: sweep_watermark(kind, cycle, phase);
        endcase
      end
    end

    sweep_name = "";
    void'(traffic(ALL, 40, 600, 40, 120, 300, 2500));
    wait_samples(700);
    #7000;
    compare_stream();
    check_channel_counters();
    check_link_counters(0);
    $display("reset sweep of %s: %0d cases, %0d with a miss", transfer, sweep_cases, sweep_misses.size());
    foreach (sweep_misses[i]) $display("miss %s", sweep_misses[i]);
  endtask

  initial begin
    realtime limit = 900000;
    int seed_value = 1;
    if ($value$plusargs("test=%s", test_name)) begin end
    if (test_name == "reset_sweep") limit = 20000000;
    if (test_name == "counter_carry") limit = 12000000;
    if ($value$plusargs("seed=%d", seed_value)) begin end
    stimulus::seed(seed_value);
    stimulus::reset_bench();
    foreach (offset[c]) offset[c] = 32;
    fork
      begin
        #(limit);
        $display("BENCH FAIL watchdog: %s still running at %0t", test_name, $realtime);
        $finish;
      end
    join_none
    power_up();
    powered = 1;
  end

  // each test in a process of its own, which keeps the generated code of each one small
  initial begin
    wait (powered);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_random") begin
      test_reset_random();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "link_timeout") begin
      test_link_timeout();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "link_stall") begin
      test_link_stall();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "ts_sync") begin
      test_ts_sync();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "coincidence") begin
      test_coincidence();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "filters") begin
      test_filters();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "pulses") begin
      test_pulses();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "copy_age") begin
      test_copy_age();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "counter_carry") begin
      test_counter_carry();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "smp_reset_settings") begin
      test_smp_reset_settings();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "merge_rate") begin
      test_merge_rate();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "marker_link_reset") begin
      test_marker_link_reset();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "pileup_flush") begin
      test_pileup_flush();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "flush_link_reset") begin
      test_flush_link_reset();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (!(test_name inside {"workload", "registers", "resets", "reset_random", "backpressure", "link_timeout", "link_stall", "ts_sync", "coincidence", "filters", "pulses", "reset_sweep", "counter_carry", "copy_age",
                               "smp_reset_settings", "merge_rate", "marker_link_reset", "pileup_flush",
                               "flush_link_reset"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
