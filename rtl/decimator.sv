module decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic signed [15:0] restored,
  output logic signed [18:0] decimated,
  output logic [2:0]         phase,
  output logic               strobe
);

  logic signed [18:0] sum;
  logic               decimated_clk;

  // eight samples per decimated sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      sum <= '0;
    end else if (restart) begin
      phase <= '0;
      sum <= '0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        sum <= '0;
      end else begin
        sum <= sum + 19'(restored);
      end
    end
  end

  // output register
  clock_gate u_decimated_gate (
    .clk(clk),
    .enable(restart || phase == 3'd7),
    .test_enable(scan_en),
    .gated_clk(decimated_clk)
  );

  always_ff @(posedge decimated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated <= '0;
    end else begin
      decimated <= restart ? '0 : sum + 19'(restored);
    end
  end

  assign strobe = (phase == 3'd7) && !restart;

endmodule
