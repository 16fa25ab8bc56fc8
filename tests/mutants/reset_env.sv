// The reset falls with the pin and rises only after CYCLES edges of the domain's own clock since the pin
// rose, so that a reset of any legal length reaches the block and no shorter one.
module reset_stretch #(
  parameter int CYCLES = 4
) (
  input  logic clk,
  input  logic pin_n,
  output logic rst_n
);

  localparam int BITS = $clog2(CYCLES + 1);

  logic [BITS-1:0] count;

  always_ff @(posedge clk or negedge pin_n) begin
    if (!pin_n) begin
      count <= '0;
    end else if (count != BITS'(CYCLES)) begin
      count <= count + 1'b1;
    end
  end

  assign rst_n = pin_n && count == BITS'(CYCLES);

endmodule

// the block for the proofs from reset
module event_builder_env #(
  parameter int CHANNELS = 5
) (
  input  logic                    clk_smp,
  input  logic [15*CHANNELS-1:0]  adc_sample,
  output logic [CHANNELS-1:0]     adc_trigger,
  output logic [6*CHANNELS-1:0]   adc_offset,
  input  logic                    clk_link,
  input  logic                    rst_link_n,
  output logic [15:0]             link_data,
  output logic                    link_kchar,
  input  logic                    link_ready,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  input  logic                    ts_sync,
  input  logic                    rst_smp_n,
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,
  input  logic                    test_occ_smp,
  input  logic                    test_occ_link,
  input  logic                    test_occ_double
);

  logic smp_reset_n;
  logic link_reset_n;
  logic bus_reset_n;

  // One edge more than the minimum low time, because the checker may let a register take the edge at
  // which its clear ends as a clock edge.
  reset_stretch #(.CYCLES(5)) u_smp_reset (.clk(clk_smp), .pin_n(rst_smp_n), .rst_n(smp_reset_n));
  reset_stretch #(.CYCLES(5)) u_link_reset (.clk(clk_link), .pin_n(rst_link_n), .rst_n(link_reset_n));
  reset_stretch #(.CYCLES(3)) u_bus_reset (.clk(hclk), .pin_n(hresetn), .rst_n(bus_reset_n));

  event_builder #(
    .CHANNELS(CHANNELS)
  ) u_block (
    .clk_smp(clk_smp),
    .adc_sample(adc_sample),
    .adc_trigger(adc_trigger),
    .adc_offset(adc_offset),
    .clk_link(clk_link),
    .rst_link_n(link_reset_n),
    .link_data(link_data),
    .link_kchar(link_kchar),
    .link_ready(link_ready),
    .hclk(hclk),
    .hresetn(bus_reset_n),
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
    .rst_smp_n(smp_reset_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_occ_smp(test_occ_smp),
    .test_occ_link(test_occ_link),
    .test_occ_double(test_occ_double)
  );

endmodule
