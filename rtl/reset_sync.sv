module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  sync_cell #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_in_n),
    .d(1'b1),
    .q(synced_n)
  );

  // in test mode the tester drives the reset pin directly, so shifting never resets a domain
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
