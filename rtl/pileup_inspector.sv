module pileup_inspector (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fire,
  input  logic [8:0] interval,
  output logic       close,
  output logic       active
);

  logic [8:0] elapsed;
  logic       seen;

  // samples since the previous trigger, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '1;
      seen <= 1'b0;
    end else if (fire) begin
      elapsed <= 9'd1;
      seen <= 1'b1;
    end else if (elapsed != '1) begin
      elapsed <= elapsed + 9'd1;
    end
  end

  assign active = seen && (elapsed < interval);
  assign close = fire && active;

endmodule
