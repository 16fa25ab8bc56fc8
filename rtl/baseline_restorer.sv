module baseline_restorer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [14:0]        sample,
  input  logic               present,
  input  logic               flushing,
  input  logic [3:0]         shift,
  output logic signed [15:0] restored
);

  logic [22:0]        baseline;
  logic [14:0]        baseline_rounded;
  logic               first;
  logic [1:0]         warmup;
  logic signed [23:0] error;
  logic signed [23:0] step;

  assign error = $signed({1'b0, sample, 8'd0}) - $signed({1'b0, baseline});
  assign step = error >>> shift;

  // the sample history is empty for three cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= 2'd3;
    end else if (warmup != '0) begin
      warmup <= warmup - 2'd1;
    end
  end

  // average while no pulse is present, load on the first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
      baseline_rounded <= '0;
      first <= 1'b1;
      restored <= '0;
    end else if (flushing || warmup != '0) begin
      first <= 1'b1;
      restored <= '0;
    end else if (first) begin
      baseline <= {sample, 8'd0};
      baseline_rounded <= sample;
      first <= 1'b0;
      restored <= '0;
    end else begin
      if (!present) begin
        baseline <= 23'($signed({1'b0, baseline}) + step);
      end
      baseline_rounded <= 15'((24'(baseline) + 24'd128) >> 8);
      restored <= $signed({1'b0, sample}) - $signed({1'b0, baseline_rounded});
    end
  end

endmodule
