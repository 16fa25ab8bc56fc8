`timescale 1ns/100fs

module controller_netlist_tb;

  parameter int CHANNELS = 5;
  parameter int PHASES = 16;
  parameter int SHIFT_PULSES = 4;

  localparam realtime SMP_PERIOD = 8.0;
  localparam realtime LINK_PERIOD = 7.999;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime SCAN_QUIET = 100.0;
  localparam realtime MIN_PHASE = 3.6;
  localparam int BINS = 8;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic clk_smp = 1'b0;
  logic clk_link = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_occ_smp = 1'b0;
  logic test_occ_link = 1'b0;
  logic test_occ_double = 1'b0;
  logic [15*CHANNELS-1:0] adc_sample = '0;
  logic [CHANNELS-1:0] adc_trigger;
  logic [6*CHANNELS-1:0] adc_offset;
  logic [15:0] link_data;
  logic link_kchar;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  initial begin
    #2.7;
    forever #(LINK_PERIOD / 2) clk_link = !clk_link;
  end

  event_builder dut (
    .clk_smp(clk_smp),
    .adc_sample(adc_sample),
    .adc_trigger(adc_trigger),
    .adc_offset(adc_offset),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .link_data(link_data),
    .link_kchar(link_kchar),
    .link_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ts_sync(1'b0),
    .rst_smp_n(rst_smp_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .test_occ_smp(test_occ_smp),
    .test_occ_link(test_occ_link),
    .test_occ_double(test_occ_double)
  );

  // controller outputs, at the combining gate of each controller
  logic [1:0] tree;
  assign tree[0] = dut.\u_clock_smp.u_clock_or.u_cell .X;
  assign tree[1] = dut.\u_clock_link.u_clock_or.u_cell .X;

  string domain_name [2] = '{"clk_smp", "clk_link"};
  realtime domain_period [2] = '{SMP_PERIOD, LINK_PERIOD};

  int errors = 0;
  int captures = 0;
  int functional_pulses = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%.1f ns: %s", $realtime, message);
    end
  endfunction

  // pulse widths and counts at each controller output
  bit watching = 1'b0;
  bit window_open = 1'b0;
  realtime window_start;
  int rises [2] = '{0, 0};
  int window_rises [2];
  realtime window_rise_time [2][4];
  realtime last_change [2];

  for (genvar d = 0; d < 2; d++) begin : g_watch
    always @(tree[d]) begin
      if (watching) begin
        if ($isunknown(tree[d])) begin
          report($sformatf("%s tree is %b", domain_name[d], tree[d]));
        end else if ($realtime - last_change[d] < MIN_PHASE) begin
          report($sformatf("%s tree %s phase of %.3f ns", domain_name[d], tree[d] ? "low" : "high",
                           $realtime - last_change[d]));
        end
      end
      last_change[d] = $realtime;
      if (tree[d] === 1'b1) begin
        rises[d]++;
        if (window_open) begin
          if (window_rises[d] < 4) begin
            window_rise_time[d][window_rises[d]] = $realtime;
          end
          window_rises[d]++;
        end
      end
    end
  end

  // phase of scan_en against each functional clock
  realtime last_functional_rise [2];
  bit [BINS-1:0] phase_seen [2] = '{'0, '0};

  always @(posedge clk_smp) last_functional_rise[0] = $realtime;
  always @(posedge clk_link) last_functional_rise[1] = $realtime;

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(SCAN_HALF);
  endtask

  task automatic capture(int phase, bit select_smp, bit select_link, bit double_pulse);
    int shift_start [2];
    int expected [2];
    realtime offset;

    test_occ_smp = select_smp;
    test_occ_link = select_link;
    test_occ_double = double_pulse;
    expected[0] = select_smp ? (double_pulse ? 2 : 1) : 0;
    expected[1] = select_link ? (double_pulse ? 2 : 1) : 0;

    @(posedge clk_smp);
    #(phase * SMP_PERIOD / PHASES);

    // shift, scan_clk passes to both trees
    shift_start = rises;
    repeat (SHIFT_PULSES) scan_pulse();
    for (int d = 0; d < 2; d++) begin
      if (rises[d] - shift_start[d] != SHIFT_PULSES) begin
        report($sformatf("%s tree gave %0d pulses for %0d shift pulses", domain_name[d],
                         rises[d] - shift_start[d], SHIFT_PULSES));
      end
    end

    // capture window from scan_en falling to 100 ns after it rises again
    for (int d = 0; d < 2; d++) begin
      offset = $realtime - last_functional_rise[d];
      phase_seen[d][int'($floor(offset / domain_period[d] * BINS)) % BINS] = 1'b1;
      window_rises[d] = 0;
    end
    window_start = $realtime;
    window_open = 1'b1;
    scan_en = 1'b0;
    #(SCAN_QUIET + SCAN_HALF);

    // a scan_clk pulse with scan_en low clocks hclk only
    scan_pulse();
    scan_en = 1'b1;
    #(SCAN_QUIET);
    window_open = 1'b0;

    for (int d = 0; d < 2; d++) begin
      if (window_rises[d] != expected[d]) begin
        report($sformatf("%s tree gave %0d capture pulses, expected %0d (phase %0d, occ_smp %b, occ_link %b, double %b)",
                         domain_name[d], window_rises[d], expected[d], phase, select_smp, select_link, double_pulse));
      end else if (expected[d] > 0 && window_rise_time[d][expected[d] - 1] - window_start > SCAN_QUIET) begin
        report($sformatf("%s capture pulse %.1f ns after scan_en fell", domain_name[d],
                         window_rise_time[d][expected[d] - 1] - window_start));
      end else if (expected[d] == 2) begin
        offset = window_rise_time[d][1] - window_rise_time[d][0];
        if (offset < domain_period[d] - 0.01 || offset > domain_period[d] + 0.01) begin
          report($sformatf("%s capture pulses %.3f ns apart", domain_name[d], offset));
        end
      end
      functional_pulses += window_rises[d];
    end
    captures++;
  endtask

  initial begin
    #101.3;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #50;
    rst_smp_n = 1'b1;
    rst_link_n = 1'b1;
    hresetn = 1'b1;
    #(SCAN_QUIET);
    watching = 1'b1;

    for (int select = 0; select < 4; select++) begin
      for (int double_pulse = 0; double_pulse < 2; double_pulse++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          capture(phase, select[0], select[1], double_pulse[0]);
        end
      end
    end

    for (int d = 0; d < 2; d++) begin
      if (phase_seen[d] != '1) begin
        report($sformatf("%s phases seen %b, expected all %0d", domain_name[d], phase_seen[d], BINS));
      end
    end

    if (errors == 0) begin
      $display("RESULT pass: %0d captures, %0d functional pulses, %0d phases a domain, no phase under %.1f ns",
               captures, functional_pulses, BINS, MIN_PHASE);
    end else begin
      $display("RESULT fail: %0d errors in %0d captures", errors, captures);
      $error("controller netlist simulation failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("RESULT fail: watchdog, %0d captures done", captures);
    $fatal(1, "watchdog");
  end

endmodule
