module config_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             hclk,
  input  logic             rst_hclk_n,
  input  logic             peer_ready,
  input  logic             start,
  input  logic [WIDTH-1:0] settings,
  output logic             busy,
  input  logic             clk_fast,
  input  logic             rst_fast_n,
  input  logic             scan_en,
  input  logic             fast_ready,
  input  logic             hclk_ready,
  output logic [WIDTH-1:0] shadow
);

  logic pending;
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic answering;
  logic shadow_clk;

  // hclk side
  // the request toggles one cycle after the last write, so the settings are stable before it crosses
  always_ff @(posedge hclk or negedge rst_hclk_n) begin
    if (!rst_hclk_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (!peer_ready) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (pending && request == acknowledge_seen) begin
      pending <= 1'b0;
      request <= ~request;
    end
  end

  assign busy = pending | (request ^ acknowledge_seen);

  sync_cell #(
    .WIDTH(1),
    .STAGES(event_builder_pkg::SYNC_STAGES)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(rst_hclk_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // fast side
  // After a reset of this domain the request can still show a handshake that was answered before,
  // so the fast side answers only once its own domain and hclk are both ready.
  assign answering = fast_ready && hclk_ready;

  sync_cell #(
    .WIDTH(1),
    .STAGES(event_builder_pkg::SYNC_STAGES)
  ) u_request_sync (
    .clk(clk_fast),
    .rst_n(rst_fast_n),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      acknowledge <= 1'b0;
    end else if (!answering) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Shadow registers, clocked once per request. The gate is also open in reset, because a
  // two-state simulation sees no reset edge at time zero and would never load the reset value.
  clock_gate u_shadow_gate (
    .clk(clk_fast),
    .enable((answering && request_seen != acknowledge) || !rst_fast_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      shadow <= RESET_VALUE;
    end else begin
      shadow <= settings;
    end
  end

endmodule
