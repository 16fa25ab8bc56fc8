`timescale 1ns/100fs

module scan_shift_tb;

  parameter int CHANNELS = 5;
  parameter int MARGIN = 64;

  localparam int CHAINS = 16;
  localparam int LENGTH_LIMIT = 65535;
  localparam int SECTION = 128;
  localparam realtime SMP_PERIOD = 8.0;
  localparam realtime LINK_PERIOD = 7.999;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime SCAN_QUIET = 100.0;
  localparam int REPORT_LIMIT = 5;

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
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [CHANNELS-1:0] adc_trigger;
  logic [6*CHANNELS-1:0] adc_offset;
  logic [15:0] link_data;
  logic link_kchar;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // the functional clocks run on, so that the controllers see scan_en and open their scan gates
  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  initial begin
    #2.7;
    forever #(LINK_PERIOD / 2) clk_link = !clk_link;
  end

  event_builder dut (
    .clk_smp(clk_smp),
    .adc_sample('0),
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
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_occ_smp(1'b0),
    .test_occ_link(1'b0),
    .test_occ_double(1'b0)
  );

  logic [15:0] length_table [CHAINS];
  int chain_length [CHAINS];
  int longest;
  int shifts;
  bit stream [CHAINS][];
  int wrong [CHAINS];
  int compared [CHAINS];
  int first_wrong [CHAINS];

  // chain lengths from the chain table
  function automatic bit read_lengths();
    string path;
    int file;

    if (!$value$plusargs("chain_lengths=%s", path)) begin
      $display("RESULT fail: no +chain_lengths=FILE");
      return 1'b0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("RESULT fail: cannot open %s", path);
      return 1'b0;
    end
    $fclose(file);
    foreach (length_table[c]) begin
      length_table[c] = 'x;
    end
    $readmemh(path, length_table);
    longest = 0;
    foreach (length_table[c]) begin
      if ($isunknown(length_table[c]) || length_table[c] == 0 || length_table[c] > LENGTH_LIMIT) begin
        $display("RESULT fail: chain %0d has no valid length in %s", c, path);
        return 1'b0;
      end
      chain_length[c] = length_table[c];
      longest = chain_length[c] > longest ? chain_length[c] : longest;
    end
    return 1'b1;
  endfunction

  // alternating, walking one, walking zero, then random bits, so that a chain that is longer or
  // shorter by any number of flip-flops gives wrong bits
  function automatic void make_streams();
    shifts = 2 * longest + MARGIN;
    foreach (stream[c]) begin
      stream[c] = new[shifts];
      for (int k = 0; k < shifts; k++) begin
        if (k < SECTION) begin
          stream[c][k] = (k + c) % 2;
        end else if (k < 2 * SECTION) begin
          stream[c][k] = (k - SECTION) == 5 * c + 7;
        end else if (k < 3 * SECTION) begin
          stream[c][k] = (k - 2 * SECTION) != 3 * c + 11;
        end else begin
          stream[c][k] = 1'($urandom);
        end
      end
    end
  endfunction

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  endtask

  initial begin
    string failed;
    int total;

    if (!read_lengths()) begin
      $error("scan shift simulation has no chain lengths");
      $finish;
    end
    make_streams();

    // sequencers leave reset with test_mode, and the tester holds every domain out of reset
    #50.3;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #10;
    rst_smp_n = 1'b1;
    rst_link_n = 1'b1;
    hresetn = 1'b1;
    #(2 * SCAN_QUIET);

    // after k shifts chain c shows bit k - length of its input stream
    for (int k = 0; k <= shifts; k++) begin
      #(SCAN_HALF / 2);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= chain_length[c]) begin
          compared[c]++;
          if (scan_out[c] !== stream[c][k - chain_length[c]]) begin
            if (wrong[c] == 0) begin
              first_wrong[c] = k;
            end
            wrong[c]++;
          end
        end
        if (k < shifts) begin
          scan_in[c] = stream[c][k];
        end
      end
      if (k < shifts) begin
        #(SCAN_HALF / 2);
        scan_pulse();
      end
    end

    total = 0;
    foreach (wrong[c]) begin
      total += compared[c];
      if (wrong[c] > 0) begin
        failed = $sformatf("%s %0d", failed, c);
        $display("chain %0d (%0d flip-flops): %0d of %0d bits wrong, first after %0d shifts", c, chain_length[c],
                 wrong[c], compared[c], first_wrong[c]);
      end
    end

    if (failed.len() == 0) begin
      $display("RESULT pass: %0d chains, %0d shifts, %0d bits compared, longest chain %0d", CHAINS, shifts, total,
               longest);
    end else begin
      $display("RESULT fail: wrong bits on chains%s", failed);
      $error("scan shift simulation failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("RESULT fail: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
