module status_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk_fast,
  input  logic             rst_fast_n,
  input  logic             scan_en,
  input  logic             fast_ready,
  input  logic             hclk_ready,
  input  logic [WIDTH-1:0] status,
  input  logic             hclk,
  input  logic             rst_hclk_n,
  input  logic             peer_ready,
  output logic [WIDTH-1:0] copy,
  output logic             copy_valid
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic answering;
  logic sent;
  logic [WIDTH-1:0] hold;
  logic hold_clk;

  // fast side
  sync_cell #(
    .WIDTH(1),
    .STAGES(event_builder_pkg::SYNC_STAGES)
  ) u_request_sync (
    .clk(clk_fast),
    .rst_n(rst_fast_n),
    .d(request),
    .q(request_seen)
  );

  assign answering = fast_ready && hclk_ready;

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      acknowledge <= 1'b0;
    end else if (!answering) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // hold registers, clocked once per request
  clock_gate u_hold_gate (
    .clk(clk_fast),
    .enable(answering && request_seen != acknowledge),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      hold <= '0;
    end else begin
      hold <= status;
    end
  end

  // hclk side
  sync_cell #(
    .WIDTH(1),
    .STAGES(event_builder_pkg::SYNC_STAGES)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(rst_hclk_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // The hold registers are stable whenever the loop is closed, so the copy is taken then. The first
  // closed loop after a reset answers no request of this side, so its hold registers may be old:
  // the copy starts with the second. The loop closes every fourth hclk cycle, so the copy stays on
  // the ungated clock.
  always_ff @(posedge hclk or negedge rst_hclk_n) begin
    if (!rst_hclk_n) begin
      request <= 1'b0;
      sent <= 1'b0;
      copy <= '0;
      copy_valid <= 1'b0;
    end else if (!peer_ready) begin
      request <= 1'b0;
      sent <= 1'b0;
      copy <= '0;
    end else if (request == acknowledge_seen) begin
      request <= ~request;
      sent <= 1'b1;
      if (sent) begin
        copy <= hold;
        copy_valid <= 1'b1;
      end
    end
  end

endmodule
