module fast_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] sample,
  input  logic [14:0] threshold,
  input  logic [2:0]  gap,
  input  logic [7:0]  holdoff,
  input  logic        enable,
  input  logic        flushing,
  output logic        fire,
  output logic        holdoff_active,
  output logic [14:0] sample_delayed
);

  logic [14:0]        history [7];
  logic [14:0]        gap_sample;
  logic signed [15:0] difference;
  logic               above;
  logic [7:0]         holdoff_count;
  logic               fire_next;

  // sample history for the gap and the baseline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= sample;
      for (int i = 1; i < 7; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_comb begin
    gap_sample = history[0];
    for (int i = 1; i < 7; i++) begin
      if (gap == 3'(i + 1)) begin
        gap_sample = history[i];
      end
    end
  end

  // stage 1 difference, stage 2 compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      above <= 1'b0;
    end else begin
      difference <= $signed({1'b0, sample}) - $signed({1'b0, gap_sample});
      above <= difference >= $signed({1'b0, threshold});
    end
  end

  // stage 3 hold-off decision, also held off after reset until the history is filled
  assign holdoff_active = holdoff_count != '0;
  assign fire_next = above && enable && !flushing && !holdoff_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= 1'b0;
      holdoff_count <= 8'd16;
    end else begin
      fire <= fire_next;
      if (fire_next) begin
        holdoff_count <= holdoff - 8'd1;
      end else if (holdoff_active) begin
        holdoff_count <= holdoff_count - 8'd1;
      end
    end
  end

  assign sample_delayed = history[2];

endmodule
