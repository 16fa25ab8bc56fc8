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
  logic [20:0]        tap_wide;
  logic [11:0]        difference_low;
  logic signed [9:0]  difference_high;
  logic [34:0]        difference;
  logic [10:0]        product_0;
  logic [18:0]        product_1;
  logic signed [17:0] product_2;
  logic signed [17:0] product_3;
  logic [18:0]        partial_low;
  logic signed [17:0] partial_high;
  logic [34:0]        partial_shifted;
  logic [17:0]        ramp_low;
  logic               ramp_carry;
  logic [16:0]        ramp_high;
  logic [17:0]        scaled_low;
  logic               scaled_carry;
  logic [16:0]        scaled_high;
  logic [17:0]        corrected_low;
  logic               corrected_carry;
  logic [16:0]        corrected_high;
  logic [17:0]        trapezoid_low;
  logic               trapezoid_carry;
  logic [16:0]        trapezoid_high;
  logic [17:0]        trapezoid_shown;
  logic [6:0]         pending_step;
  logic               pending;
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

  // d = v[j] - v[j-k] - v[j-l] + v[j-k-l], carry-save in phases 0 to 3, resolved in phase 4
  assign tap_wide = 21'(tap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_low <= '0;
      difference_high <= '0;
    end else begin
      case (phase)
        3'd0: begin
          difference_low <= {1'b0, decimated[10:0]};
          difference_high <= 10'($signed(decimated[18:11]));
        end
        3'd1, 3'd2: begin
          difference_low <= {1'b0, difference_low[10:0]} + {1'b0, ~tap_wide[10:0]} + 12'd1;
          difference_high <= difference_high + $signed(~tap_wide[20:11]) + $signed(10'(difference_low[11]));
        end
        3'd3: begin
          difference_low <= {1'b0, difference_low[10:0]} + {1'b0, tap_wide[10:0]};
          difference_high <= difference_high + $signed(tap_wide[20:11]) + $signed(10'(difference_low[11]));
        end
        3'd4: begin
          difference_low[11] <= 1'b0;
          difference_high <= difference_high + $signed(10'(difference_low[11]));
        end
        default: begin
        end
      endcase
    end
  end

  assign difference = {{14{difference_high[9]}}, difference_high, difference_low[10:0]};

  // floor(d x M / 256) from four partial products of the halves of d and M
  assign partial_shifted = {{6{partial_high[17]}}, partial_high, product_2[7:0], 3'd0};

  // Sums of 35 bits take two phases each, low half first with the carry registered. s only
  // needs 35 bits because its higher bits never reach the output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_0 <= '0;
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
      partial_low <= '0;
      partial_high <= '0;
      ramp_low <= '0;
      ramp_carry <= 1'b0;
      ramp_high <= '0;
      scaled_low <= '0;
      scaled_carry <= 1'b0;
      scaled_high <= '0;
      corrected_low <= '0;
      corrected_carry <= 1'b0;
      corrected_high <= '0;
      trapezoid_low <= '0;
      trapezoid_carry <= 1'b0;
      trapezoid_high <= '0;
      trapezoid_shown <= '0;
      pending_step <= '0;
      pending <= 1'b0;
      trapezoid_step <= '0;
      trapezoid_ready <= 1'b0;
    end else if (restart) begin
      product_0 <= '0;
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
      partial_low <= '0;
      partial_high <= '0;
      ramp_low <= '0;
      ramp_carry <= 1'b0;
      ramp_high <= '0;
      scaled_low <= '0;
      scaled_carry <= 1'b0;
      scaled_high <= '0;
      corrected_low <= '0;
      corrected_carry <= 1'b0;
      corrected_high <= '0;
      trapezoid_low <= '0;
      trapezoid_carry <= 1'b0;
      trapezoid_high <= '0;
      trapezoid_shown <= '0;
      pending_step <= '0;
      pending <= 1'b0;
      trapezoid_step <= '0;
      trapezoid_ready <= 1'b0;
    end else begin
      trapezoid_ready <= 1'b0;
      if (strobe) begin
        pending_step <= step;
        pending <= 1'b1;
      end
      case (phase)
        3'd5: begin
          product_0 <= 11'((19'(difference_low[10:0]) * 19'(pole_zero[7:0])) >> 8);
          product_1 <= 19'(difference_low[10:0]) * 19'(pole_zero[15:8]);
          product_2 <= difference_high * $signed({1'b0, pole_zero[7:0]});
          product_3 <= difference_high * $signed({1'b0, pole_zero[15:8]});
          {ramp_carry, ramp_low} <= 19'(ramp_low) + 19'(difference[17:0]);
        end
        3'd6: begin
          ramp_high <= ramp_high + difference[34:18] + 17'(ramp_carry);
          partial_low <= product_1 + 19'(product_0);
          partial_high <= product_3 + 18'($signed(product_2[17:8]));
        end
        3'd7: begin
          {scaled_carry, scaled_low} <= 19'(partial_low[17:0]) + 19'(partial_shifted[17:0]);
        end
        3'd0: begin
          scaled_high <= 17'(partial_low[18]) + partial_shifted[34:18] + 17'(scaled_carry);
          {corrected_carry, corrected_low} <= 19'(ramp_low) + 19'(scaled_low);
        end
        3'd1: begin
          corrected_high <= ramp_high + scaled_high + 17'(corrected_carry);
          {trapezoid_carry, trapezoid_low} <= 19'(trapezoid_low) + 19'(corrected_low);
        end
        3'd2: begin
          trapezoid_high <= trapezoid_high + corrected_high + 17'(trapezoid_carry);
          trapezoid_shown <= trapezoid_low;
          trapezoid_step <= pending_step;
          trapezoid_ready <= pending;
          pending <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // s of a step is complete at the phase 2 edge after the next strobe
  assign sum_valid = trapezoid_ready;
  assign sum_low = {trapezoid_high, trapezoid_shown};
  assign sum_step = trapezoid_step;

endmodule
