module energy_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               strobe,
  input  logic [2:0]         phase,
  input  logic signed [18:0] decimated,
  input  logic [5:0]         tap_rise,
  input  logic [5:0]         tap_length,
  input  logic [5:0]         tap_total,
  input  logic [15:0]        pole_zero,
  output logic [6:0]         step,
  output logic               sum_valid,
  output logic [34:0]        sum_low,
  output logic [6:0]         sum_step
);

  logic               line_clk;
  logic signed [18:0] line [64];
  logic [6:0]         filled;
  logic [5:0]         tap_index;
  logic signed [18:0] tap;
  logic signed [20:0] difference;
  logic signed [35:0] ramp;
  logic signed [29:0] product_low;
  logic signed [29:0] product_high;
  logic signed [37:0] product;
  logic signed [35:0] corrected;
  logic signed [35:0] trapezoid;
  logic [6:0]         trapezoid_step;
  logic               trapezoid_ready;

  // decimated delay line, one shift per strobe
  clock_gate u_line_gate (
    .clk(clk),
    .enable(strobe),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= decimated;
      for (int i = 1; i < 64; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // the line is not cleared on a restart, so entries older than the restart read as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      step <= '1;
    end else if (restart) begin
      filled <= '0;
      step <= '1;
    end else if (strobe) begin
      step <= step + 7'd1;
      if (filled != 7'd64) begin
        filled <= filled + 7'd1;
      end
    end
  end

  // one tap mux, shared by the three delays in phases 0 to 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= '0;
      tap <= '0;
    end else begin
      case (phase)
        3'd0: tap_index <= tap_length;
        3'd1: tap_index <= tap_total;
        3'd7: tap_index <= tap_rise;
        default: tap_index <= tap_index;
      endcase
      if (7'(tap_index) < filled) begin
        tap <= line[tap_index];
      end else begin
        tap <= '0;
      end
    end
  end

  // d = v[j] - v[j-k] - v[j-l] + v[j-k-l], complete in phase 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      case (phase)
        3'd0: difference <= 21'(decimated);
        3'd1: difference <= difference - 21'(tap);
        3'd2: difference <= difference - 21'(tap);
        3'd3: difference <= difference + 21'(tap);
        default: difference <= difference;
      endcase
    end
  end

  // p, pole-zero product in two halves, r, s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp <= '0;
      product_low <= '0;
      product_high <= '0;
      product <= '0;
      corrected <= '0;
      trapezoid <= '0;
      trapezoid_step <= '0;
      trapezoid_ready <= 1'b0;
    end else if (restart) begin
      ramp <= '0;
      product_low <= '0;
      product_high <= '0;
      product <= '0;
      corrected <= '0;
      trapezoid <= '0;
      trapezoid_step <= '0;
      trapezoid_ready <= 1'b0;
    end else begin
      trapezoid_ready <= 1'b0;
      case (phase)
        3'd4: begin
          ramp <= ramp + 36'(difference);
          product_low <= difference * $signed({1'b0, pole_zero[7:0]});
          product_high <= difference * $signed({1'b0, pole_zero[15:8]});
        end
        3'd5: begin
          product <= 38'(product_low) + (38'(product_high) <<< 8);
        end
        3'd6: begin
          corrected <= ramp + 36'(product >>> 8);
        end
        3'd7: begin
          trapezoid <= trapezoid + corrected;
          trapezoid_step <= step;
          trapezoid_ready <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // a rise of s over at most 34 steps stays below 2^34 in magnitude, so 35 bits give it without wrapping
  assign sum_valid = trapezoid_ready;
  assign sum_low = trapezoid[34:0];
  assign sum_step = trapezoid_step;

endmodule
