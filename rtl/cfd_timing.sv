module cfd_timing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flushing,
  input  logic signed [15:0] restored,
  input  logic [3:0]         delay,
  input  logic [2:0]         fraction,
  input  logic [31:0]        timestamp_low,
  input  logic               start,
  input  logic               start_tag,
  output logic               result_valid,
  output logic               result_tag,
  output logic               result_found,
  output logic [7:0]         result_fine,
  output logic [31:0]        result_coarse
);

  logic signed [15:0] history [15];
  logic signed [15:0] delayed_sample;
  logic signed [15:0] delayed_early;
  logic signed [15:0] delayed;
  logic signed [15:0] scaled;
  logic signed [17:0] product_low;
  logic signed [18:0] product_high;
  logic               start_late;
  logic               start_tag_late;
  logic [15:0]        time_low;
  logic               time_borrow;
  logic [15:0]        time_high;
  logic [15:0]        time_high_less;
  logic signed [16:0] fraction_signal;
  logic signed [16:0] fraction_previous;
  logic [31:0]        sample_time;
  logic               crossing;
  logic [16:0]        crossing_numerator;
  logic [16:0]        crossing_denominator;

  logic               searching;
  logic [3:0]         search_count;
  logic               search_tag;
  logic               found;
  logic [16:0]        numerator;
  logic [16:0]        denominator;
  logic [31:0]        coarse;
  logic               search_end;
  logic               search_step;
  logic               crossing_load;
  logic               coarse_load;
  logic               crossing_clk;
  logic               coarse_clk;

  logic               dividing;
  logic [2:0]         divide_count;
  logic [16:0]        remainder;
  logic [17:0]        remainder_doubled;
  logic [16:0]        divisor;
  logic [7:0]         quotient;
  logic               divide_found;
  logic               divide_tag;
  logic [31:0]        divide_coarse;
  logic               divide_start;
  logic               result_load;
  logic               divide_clk;
  logic               result_clk;

  // restored-sample history for the delay D
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 15; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= restored;
      for (int i = 1; i < 15; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_comb begin
    delayed_sample = history[0];
    for (int i = 1; i < 15; i++) begin
      if (delay == 4'(i + 1)) begin
        delayed_sample = history[i];
      end
    end
  end

  // timestamp_low - 7 with the upper half chosen by the borrow of the lower one
  assign time_low = timestamp_low[15:0] - 16'd7;
  assign time_borrow = (timestamp_low[15:3] == '0) && (timestamp_low[2:0] != 3'd7);
  assign time_high = timestamp_low[31:16];
  assign time_high_less = timestamp_low[31:16] - 16'd1;

  // c[n] = y[n-D] - (f x y[n]) >> 3, c[n] ready 7 cycles after the port captured x[n]
  // f x y[n] is summed from its shifted copies over two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_early <= '0;
      delayed <= '0;
      product_low <= '0;
      product_high <= '0;
      scaled <= '0;
      fraction_signal <= '0;
      fraction_previous <= '0;
      sample_time <= '0;
    end else begin
      delayed_early <= delayed_sample;
      delayed <= delayed_early;
      product_low <= (fraction[0] ? 18'(restored) : 18'sd0) + (fraction[1] ? 18'(restored) <<< 1 : 18'sd0);
      product_high <= fraction[2] ? 19'(restored) <<< 2 : 19'sd0;
      scaled <= 16'((19'(product_low) + product_high) >>> 3);
      fraction_signal <= 17'(delayed) - 17'(scaled);
      fraction_previous <= fraction_signal;
      sample_time <= {time_borrow ? time_high_less : time_high, time_low};
    end
  end

  // the search starts one cycle after the trigger to stay aligned with c
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_late <= 1'b0;
      start_tag_late <= 1'b0;
    end else begin
      start_late <= start && !flushing;
      start_tag_late <= start_tag;
    end
  end

  // sample_time is the timestamp of sample n-1 while c[n] is presented
  assign crossing = fraction_previous[16] && !fraction_signal[16];
  assign crossing_numerator = 17'(-fraction_previous);
  assign crossing_denominator = 17'(fraction_signal - fraction_previous);

  // search window n_t-2 to n_t+13, counts 0 to 15
  assign search_end = searching && (search_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_count <= '0;
      search_tag <= 1'b0;
      found <= 1'b0;
    end else if (flushing) begin
      searching <= 1'b0;
      search_count <= '0;
      found <= 1'b0;
    end else begin
      if (start_late) begin
        searching <= 1'b1;
        search_count <= '0;
        search_tag <= start_tag_late;
        found <= 1'b0;
      end else if (searching) begin
        search_count <= search_count + 4'd1;
        if (search_end) begin
          searching <= 1'b0;
        end
        if (!found && crossing) begin
          found <= 1'b1;
        end
      end
    end
  end

  // crossing and coarse time
  assign search_step = !flushing && !start_late && searching && !found;
  assign crossing_load = search_step && crossing;
  assign coarse_load = search_step && (crossing || search_count == 4'd3);

  clock_gate u_crossing_gate (
    .clk(clk),
    .enable(crossing_load),
    .test_enable(scan_en),
    .gated_clk(crossing_clk)
  );

  always_ff @(posedge crossing_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
      denominator <= '0;
    end else begin
      numerator <= crossing_numerator;
      denominator <= crossing_denominator;
    end
  end

  clock_gate u_coarse_gate (
    .clk(clk),
    .enable(coarse_load),
    .test_enable(scan_en),
    .gated_clk(coarse_clk)
  );

  always_ff @(posedge coarse_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse <= '0;
    end else begin
      coarse <= sample_time;
    end
  end

  // 8-step restoring divider, fine = 256 x -c[n-1] / (c[n] - c[n-1])
  assign remainder_doubled = {remainder, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_count <= '0;
      remainder <= '0;
      quotient <= '0;
      result_valid <= 1'b0;
    end else if (flushing) begin
      dividing <= 1'b0;
      divide_count <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (search_end) begin
        dividing <= 1'b1;
        divide_count <= '0;
        if (found) begin
          remainder <= numerator;
        end else if (crossing) begin
          remainder <= crossing_numerator;
        end else begin
          remainder <= '0;
        end
      end else if (dividing) begin
        divide_count <= divide_count + 3'd1;
        if (remainder_doubled >= {1'b0, divisor}) begin
          remainder <= 17'(remainder_doubled - {1'b0, divisor});
          quotient <= {quotient[6:0], 1'b1};
        end else begin
          remainder <= remainder_doubled[16:0];
          quotient <= {quotient[6:0], 1'b0};
        end
        if (divide_count == 3'd7) begin
          dividing <= 1'b0;
          result_valid <= 1'b1;
        end
      end
    end
  end

  // operands of the division
  assign divide_start = !flushing && search_end;

  clock_gate u_divide_gate (
    .clk(clk),
    .enable(divide_start),
    .test_enable(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      divide_found <= 1'b0;
      divide_tag <= 1'b0;
      divide_coarse <= '0;
    end else begin
      divide_tag <= search_tag;
      if (found) begin
        divisor <= denominator;
        divide_found <= 1'b1;
        divide_coarse <= coarse;
      end else if (crossing) begin
        divisor <= crossing_denominator;
        divide_found <= 1'b1;
        divide_coarse <= sample_time;
      end else begin
        divisor <= 17'd1;
        divide_found <= 1'b0;
        divide_coarse <= coarse;
      end
    end
  end

  // result of the last step
  assign result_load = !flushing && !search_end && dividing && divide_count == 3'd7;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_tag <= 1'b0;
      result_found <= 1'b0;
      result_coarse <= '0;
    end else begin
      result_tag <= divide_tag;
      result_found <= divide_found;
      result_coarse <= divide_coarse;
    end
  end

  assign result_fine = result_found ? quotient : 8'd0;

endmodule
