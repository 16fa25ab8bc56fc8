`timescale 1ns/100fs

module four_state_tb;

  parameter int CHANNELS = 5;
  parameter int CYCLES = 256;

  localparam realtime SMP_PERIOD = 8.0;
  localparam realtime LINK_PERIOD = 7.999;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic clk_smp = 1'b0;
  logic clk_link = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic hresetn = 1'b1;
  logic [15*CHANNELS-1:0] adc_sample = '0;
  logic [15:0] scan_in = '0;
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
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  initial begin
    #2.7;
    forever #(LINK_PERIOD / 2) clk_link = !clk_link;
  end

  // known but changing data on the sample and scan inputs
  always @(negedge clk_smp) begin
    for (int c = 0; c < CHANNELS; c++) begin
      adc_sample[15*c +: 15] <= 15'($urandom);
    end
    scan_in <= 16'($urandom);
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_occ_smp(1'b0),
    .test_occ_link(1'b0),
    .test_occ_double(1'b0)
  );

  // check windows, from each release for CYCLES cycles of the domain's clock
  realtime smp_release = 1.0e9;
  realtime link_release = 1.0e9;
  realtime hclk_release = 1.0e9;
  realtime smp_end;
  realtime link_end;
  realtime hclk_end;

  function automatic bit inside_window(realtime release_time, realtime end_time);
    return $realtime >= release_time && $realtime <= end_time;
  endfunction

  int errors = 0;
  int smp_samples = 0;
  int link_samples = 0;
  int hclk_samples = 0;
  string failing [string];

  function automatic void check(string port, logic [63:0] value, int width);
    logic [63:0] bits;

    bits = value & ((64'd1 << width) - 64'd1);
    if ($isunknown(bits)) begin
      errors++;
      failing[port] = port;
      if (errors <= REPORT_LIMIT) begin
        $display("%.1f ns: %s is %h", $realtime, port, bits);
      end
    end
  endfunction

  task automatic check_smp();
    check("adc_trigger", 64'(adc_trigger), CHANNELS);
    check("adc_offset", 64'(adc_offset), 6 * CHANNELS);
  endtask

  task automatic check_link();
    check("link_data", 64'(link_data), 16);
    check("link_kchar", 64'(link_kchar), 1);
  endtask

  task automatic check_hclk();
    check("ahb_hreadyout", 64'(ahb_hreadyout), 1);
    check("ahb_hresp", 64'(ahb_hresp), 1);
  endtask

  // gated clocks, from the last release to the first window's end
  int gated_clocks = 0;
  int gated_samples = 0;
  int gated_errors = 0;

  function automatic bit inside_gated_window();
    realtime from_time;
    realtime to_time;

    from_time = smp_release > link_release ? smp_release : link_release;
    from_time = hclk_release > from_time ? hclk_release : from_time;
    if (from_time >= 1.0e9) begin
      return 1'b0;
    end
    to_time = smp_end < link_end ? smp_end : link_end;
    to_time = hclk_end < to_time ? hclk_end : to_time;
    return $realtime >= from_time && $realtime <= to_time;
  endfunction

  function automatic void gated_unknown(string path);
    errors++;
    gated_errors++;
    failing["gated clock"] = "gated clock";
    if (errors <= REPORT_LIMIT) begin
      $display("%.1f ns: gated clock of %s is unknown", $realtime, path);
    end
  endfunction

  // every edge, and every change in between
  always @(posedge clk_smp or negedge clk_smp) begin
    if (inside_window(smp_release, smp_end)) begin
      check_smp();
      check("scan_out", 64'(scan_out), 16);
      smp_samples++;
    end
  end

  always @(posedge clk_link or negedge clk_link) begin
    if (inside_window(link_release, link_end)) begin
      check_link();
      link_samples++;
    end
  end

  always @(posedge hclk or negedge hclk) begin
    if (inside_window(hclk_release, hclk_end)) begin
      check_hclk();
      hclk_samples++;
    end
  end

  always @(adc_trigger or adc_offset or scan_out) begin
    if (inside_window(smp_release, smp_end)) begin
      check_smp();
      check("scan_out", 64'(scan_out), 16);
    end
  end

  always @(link_data or link_kchar) begin
    if (inside_window(link_release, link_end)) begin
      check_link();
    end
  end

  always @(ahb_hreadyout or ahb_hresp) begin
    if (inside_window(hclk_release, hclk_end)) begin
      check_hclk();
    end
  end

  // resets at their minimum lengths, overlapping, with every clock running
  initial begin
    #43.3;
    rst_smp_n = 1'b0;
    #1.8;
    rst_link_n = 1'b0;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
  end

  initial begin
    #43.3;
    #(4 * SMP_PERIOD);
    rst_smp_n = 1'b1;
    smp_release = $realtime;
    smp_end = smp_release + CYCLES * SMP_PERIOD;
  end

  initial begin
    #45.1;
    #(4 * LINK_PERIOD);
    rst_link_n = 1'b1;
    link_release = $realtime;
    link_end = link_release + CYCLES * LINK_PERIOD;
  end

  // hresetn is released just after an hclk edge, as a synchronous source drives it
  initial begin
    wait (hresetn === 1'b0);
    repeat (2) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    hclk_release = $realtime;
    hclk_end = hclk_release + CYCLES * HCLK_PERIOD;
  end

  initial begin
    int unknown_before;
    string ports;

    #43.2;
    unknown_before = $countbits({adc_trigger, adc_offset, link_data, link_kchar, ahb_hreadyout, ahb_hresp, scan_out},
                                1'bx, 1'bz);
    wait (hclk_release < 1.0e9);
    #(CYCLES * HCLK_PERIOD + HCLK_PERIOD);

    foreach (failing[port]) begin
      ports = {ports, " ", port};
    end
    if (smp_samples < 2 * CYCLES || link_samples < 2 * CYCLES || hclk_samples < 2 * CYCLES) begin
      $display("RESULT fail: too few checks (%0d, %0d, %0d)", smp_samples, link_samples, hclk_samples);
      $error("four-state simulation checked too little");
    end else if (gated_clocks > 0 && gated_samples < 2 * gated_clocks) begin
      $display("RESULT fail: too few gated clock checks (%0d for %0d gates)", gated_samples, gated_clocks);
      $error("four-state simulation checked too little");
    end else if (errors == 0) begin
      $display("RESULT pass: control outputs known for %0d cycles after release in each domain, and %0d gated clocks known after the last release (%0d unknown bits before reset)",
               CYCLES, gated_clocks, unknown_before);
    end else begin
      $display("RESULT fail: unknown after release at%s (%0d checks)", ports, errors);
      $error("four-state simulation failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("RESULT fail: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
