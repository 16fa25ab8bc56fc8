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
  logic [16:0]        sample_wide;
  logic [16:0]        gap_negated;
  logic [16:0]        threshold_negated;
  logic [16:0]        margin_sum;
  logic [16:0]        margin_carry;
  logic               margin_negative;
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

  // Stage 1 holds x[n] - x[n-G] - THRESHOLD in carry-save form, and stage 2 takes its sign. The
  // margin lies between -65534 and 32767, so 17 bits hold it.
  assign sample_wide = 17'(sample);
  assign gap_negated = ~17'(gap_sample);
  assign threshold_negated = ~17'(threshold);
  assign margin_negative = 1'((margin_sum + margin_carry + 17'd2) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_sum <= '0;
      margin_carry <= '0;
      above <= 1'b0;
    end else begin
      margin_sum <= sample_wide ^ gap_negated ^ threshold_negated;
      margin_carry <= ((sample_wide & gap_negated) | (sample_wide & threshold_negated) | (gap_negated & threshold_negated)) << 1;
      above <= !margin_negative;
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
        holdoff_count <= holdoff;
      end else if (holdoff_active) begin
        holdoff_count <= holdoff_count - 8'd1;
      end
    end
  end

  assign sample_delayed = history[2];

endmodule
