module baseline_restorer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [14:0]        sample,
  input  logic               present,
  input  logic               flushing,
  input  logic [3:0]         shift,
  output logic signed [15:0] restored
);

  logic [2:0]         warmup;
  logic               first;
  logic               hold;
  logic               load;
  logic               run;

  // the average runs one sample behind the input
  logic [14:0]        sample_previous;
  logic [3:0]         shift_previous;
  logic               load_previous;
  logic               update_previous;
  logic signed [23:0] error;
  logic signed [23:0] kept;
  logic signed [23:0] step;
  logic signed [23:0] applied;
  logic signed [15:0] correction;
  logic               round_up;

  // port register and three history stages hold reset values for four cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= 3'd4;
    end else if (warmup != '0) begin
      warmup <= warmup - 3'd1;
    end
  end

  assign hold = flushing || warmup != '0;
  assign load = !hold && first;
  assign run = !hold && !first;

  // load on the first sample, then average while no pulse is present
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      sample_previous <= '0;
      shift_previous <= '0;
      load_previous <= 1'b0;
      update_previous <= 1'b0;
    end else begin
      first <= hold;
      sample_previous <= sample;
      shift_previous <= shift;
      load_previous <= load;
      update_previous <= run && !present;
    end
  end

  // Only the error x << 8 - b of the previous sample is kept. It follows the sample differences, so
  // the loop holds one shift and one adder, and b itself is never formed.
  assign kept = load_previous ? '0 : error;
  assign step = error >>> shift_previous;
  assign applied = update_previous ? step : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= kept + $signed({1'b0, sample, 8'd0}) - $signed({1'b0, sample_previous, 8'd0}) - applied;
    end
  end

  // x - round(b) from the error, x - round(b) = x - x_previous + (error >>> 8) + (error[7:0] > 128)
  assign correction = load_previous ? '0 : error[23:8];
  assign round_up = !load_previous && error[7:0] > 8'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restored <= '0;
    end else if (run) begin
      restored <= $signed({1'b0, sample}) - $signed({1'b0, sample_previous}) + correction + 16'(round_up);
    end else begin
      restored <= '0;
    end
  end

endmodule
