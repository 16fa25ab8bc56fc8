module clock_controller (
  input  logic clk_functional,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic select,
  input  logic double_pulse,
  output logic clk_out
);

  logic scan_en_seen;
  logic busy;
  logic [1:0] step;
  logic pulse_enable;
  logic functional_enable;
  logic scan_enable;
  logic functional_gated;
  logic scan_gated;

  // sequencer, cleared while test_mode is low
  sync_cell #(
    .WIDTH(1),
    .STAGES(2)
  ) u_scan_en_sync (
    .clk(clk_functional),
    .rst_n(test_mode),
    .d(scan_en),
    .q(scan_en_seen)
  );

  // two cycles of wait, then one or two open cycles, then closed until scan_en is seen high
  always_ff @(posedge clk_functional or negedge test_mode) begin
    if (!test_mode) begin
      step <= 2'd0;
      pulse_enable <= 1'b0;
    end else if (scan_en_seen) begin
      step <= 2'd0;
      pulse_enable <= 1'b0;
    end else begin
      if (step != 2'd3) begin
        step <= step + 2'd1;
      end
      pulse_enable <= select && (step == 2'd1 || (double_pulse && step == 2'd2));
    end
  end

  assign busy = !scan_en_seen;

  // gates and combiner
  assign functional_enable = !test_mode || pulse_enable;
  assign scan_enable = test_mode && scan_en && !busy;

  clock_gate u_functional_gate (
    .clk(clk_functional),
    .enable(functional_enable),
    .test_enable(1'b0),
    .gated_clk(functional_gated)
  );

  clock_gate u_scan_gate (
    .clk(scan_clk),
    .enable(scan_enable),
    .test_enable(1'b0),
    .gated_clk(scan_gated)
  );

  clock_or u_clock_or (
    .clk_a(functional_gated),
    .clk_b(scan_gated),
    .clk_out(clk_out)
  );

endmodule
