module reset_control (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic ready
);

  localparam int STRETCH = event_builder_pkg::READY_STRETCH;

  logic [$clog2(STRETCH)-1:0] count;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // ready stretch after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      count <= count + 1'b1;
      if (count == ($clog2(STRETCH))'(STRETCH - 1)) begin
        ready <= 1'b1;
      end
    end
  end

endmodule
