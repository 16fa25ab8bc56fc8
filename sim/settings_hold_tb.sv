`timescale 1ns / 1ps

// Every load of a settings shadow must take the value that the hclk side held when its request
// toggle last changed. The toggle served is the one the fast side sees, so the value is kept for
// each level of the toggle. A zero-delay simulation cannot show a register caught between two values,
// so the probe flags any load whose source has changed since that toggle.
module settings_hold_probe #(
  parameter int WIDTH = 1
) (
  input logic             clk_fast,
  input logic             rst_fast_n,
  input logic             rst_hclk_n,
  input logic             request,
  input logic             request_seen,
  input logic             shadow_clk,
  input logic [WIDTH-1:0] settings,
  input logic [WIDTH-1:0] shadow
);

  logic [WIDTH-1:0] held [2];
  bit held_valid [2] = '{0, 0};
  realtime request_changed_at = -1.0;
  realtime reset_fell_at = -1000.0;

  bit seen_low;
  bit checking = 0;
  bit served;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] difference;
  int lowest;
  realtime load_at;

  int loads = 0;
  int close_loads = 0;
  int failures = 0;

  always @(request) begin
    held[request] = settings;
    held_valid[request] = 1;
    request_changed_at = $realtime;
  end

  // a register reset in the same instant as the toggle belongs to its new level
  always @(settings) begin
    if ($realtime == request_changed_at) held[request] = settings;
  end

  always @(negedge rst_hclk_n) reset_fell_at = $realtime;

  always @(negedge clk_fast) seen_low = request_seen;

  always @(posedge shadow_clk) begin
    if (rst_fast_n) begin
      loads++;
      if ($realtime - reset_fell_at < 8.0) close_loads++;
      served = seen_low;
      checking = held_valid[served];
      expected = held[served];
      load_at = $realtime;
      if (!held_valid[served]) begin
        failures++;
        $display("SETTINGS_HOLD FAIL %m: load at %0t serves a request level %0d that never changed", load_at, served);
      end
    end
  end

  always @(negedge clk_fast) begin
    if (checking) begin
      checking = 0;
      if (rst_fast_n && shadow !== expected) begin
        difference = shadow ^ expected;
        lowest = 0;
        while (lowest < WIDTH - 1 && !difference[lowest]) lowest++;
        failures++;
        if (failures <= 10)
          $display("SETTINGS_HOLD FAIL %m: load at %0t differs in %0d bits from bit %0d from the value held at the request toggle to %0d (hresetn fell %0.3f ns before the load)",
                   load_at, $countones(difference), lowest, served, load_at - reset_fell_at);
      end
    end
  end

endmodule

bind config_sync settings_hold_probe #(.WIDTH(WIDTH)) u_hold_probe (
  .clk_fast(clk_fast),
  .rst_fast_n(rst_fast_n),
  .rst_hclk_n(rst_hclk_n),
  .request(request),
  .request_seen(request_seen),
  .shadow_clk(shadow_clk),
  .settings(settings),
  .shadow(shadow)
);

// hresetn falls at every nanosecond of the first 100 ns after a settings write to either fast domain
// lands, with the request toggle ending on either level, and is held low for two or three cycles
module settings_hold_tb;

  localparam int CHANNELS = 5;
  localparam int DELAYS = 100;

  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] WINDOW = 12'h010;
  localparam bit [11:0] CONTROL = 12'h100;

  logic clk_smp = 1'b0;
  logic clk_link = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic hresetn = 1'b1;

  logic [15*CHANNELS-1:0] adc_sample = {CHANNELS{15'd900}};
  logic [CHANNELS-1:0] adc_trigger;
  logic [6*CHANNELS-1:0] adc_offset;
  logic [15:0] link_data;
  logic link_kchar;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  int errors = 0;

  // clocks with the testbench's phases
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
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ts_sync(1'b0),
    .rst_smp_n(rst_smp_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .test_occ_smp(1'b0),
    .test_occ_link(1'b0),
    .test_occ_double(1'b0)
  );

  // One transfer, ending at the rising edge that closes its data phase. The bus inputs change 1 ns
  // after an edge, because the held address registers sit behind a gated clock, whose edge comes a
  // step after hclk in the simulation and would otherwise see the inputs of the next cycle.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit error);
    bit ready;
    error = 0;
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      @(posedge hclk);
    end while (!ready);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      if (ahb_hresp) error = 1;
      read_data = ahb_hrdata;
      @(posedge hclk);
    end while (!ready);
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    transfer(1, address, data, unused, error);
    if (error) begin
      errors++;
      $display("SETTINGS_HOLD FAIL write of %08h to %03h answered ERROR at %0t", data, address, $realtime);
    end
  endtask

  // both domains ready and no handshake in flight
  task automatic wait_settled();
    bit [31:0] status;
    bit error;
    realtime limit = $realtime + 20000.0;
    forever begin
      transfer(0, STATUS, 0, status, error);
      if (!error && status[3:0] == 4'b0011) break;
      if ($realtime > limit) begin
        errors++;
        $display("SETTINGS_HOLD FAIL domains not settled, STATUS %08h at %0t", status, $realtime);
        break;
      end
      #100;
    end
  endtask

  initial begin
    automatic int cases = 0;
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
    wait_settled();

    for (int domain = 0; domain < 2; domain++) begin
      automatic bit [11:0] address = domain ? WINDOW : CONTROL;
      automatic bit [31:0] reset_value = domain ? 32'h010 : 32'h2000;
      automatic bit [31:0] value = domain ? 32'h3EF : 32'h1F00;
      for (int step = 0; step < 2 * DELAYS; step++) begin
        automatic realtime delay = 0.3 + 1.0 * (step / 2);
        automatic int low = 2 + (step / 2) % 2;

        // an extra handshake first leaves the toggle on the other level
        if (step % 2) write(address, reset_value);
        write(address, value);
        #(delay);
        hresetn = 1'b0;
        #(20.0 * low);
        @(posedge hclk);
        hresetn <= 1'b1;
        #800;
        wait_settled();
        cases++;
      end
    end

    errors += dut.u_sample_config.u_hold_probe.failures + dut.u_link_config.u_hold_probe.failures;
    $display("settings hold: %0d cases, sample loads %0d (%0d within 8 ns of hresetn falling, %0d wrong), link loads %0d (%0d, %0d wrong)",
             cases, dut.u_sample_config.u_hold_probe.loads, dut.u_sample_config.u_hold_probe.close_loads,
             dut.u_sample_config.u_hold_probe.failures, dut.u_link_config.u_hold_probe.loads,
             dut.u_link_config.u_hold_probe.close_loads, dut.u_link_config.u_hold_probe.failures);
    if (dut.u_sample_config.u_hold_probe.close_loads == 0 || dut.u_link_config.u_hold_probe.close_loads == 0) begin
      errors++;
      $display("SETTINGS_HOLD FAIL the sweep put hresetn just before no load of one of the shadows");
    end
    if (errors == 0) $display("SETTINGS_HOLD PASS");
    else $display("SETTINGS_HOLD FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("SETTINGS_HOLD FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
