module ready_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  input  logic source_reset_n,
  output logic ready_out
);

  logic ready_synced;

  sync_cell #(
    .WIDTH(1),
    .STAGES(event_builder_pkg::SYNC_STAGES)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ready),
    .q(ready_synced)
  );

  // in test mode the source domain's reset pin stands in for its ready indicator
  assign ready_out = test_mode ? source_reset_n : ready_synced;

endmodule
