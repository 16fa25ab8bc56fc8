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
  logic               difference_low_clk;
  logic               difference_high_clk;
  logic               ramp_clk;
  logic               trapezoid_clk;
  logic               part_low_clk;
  logic               part_middle_clk;
  logic               part_high_clk;
  logic               sum_clk;
  logic signed [18:0] line [63];
  logic signed [18:0] recent [64];
  logic [6:0]         filled;
  logic [5:0]         tap_index;
  logic signed [18:0] tap_read;
  logic [20:0]        tap_addend;
  logic               tap_borrow;
  logic               taps_start;
  logic [6:0]         taps_part [3];
  logic [1:0]         taps_carry;
  logic [20:0]        taps;
  logic [20:0]        decimated_wide;
  logic               difference_carry;
  logic [20:0]        difference;
  logic [42:0]        difference_wide;
  logic [3:0]         pole_zero_digit;
  logic [42:0]        row [4];
  logic [42:0]        product_sum;
  logic [42:0]        product_carry;
  logic               product_low_carry;
  logic [34:0]        ramp_sum;
  logic [34:0]        ramp_carry;
  logic [34:0]        trapezoid_sum;
  logic [34:0]        trapezoid_carry;
  logic [42:0]        level_sum [4];
  logic [42:0]        level_carry [4];
  logic [42:0]        merge_sum [4];
  logic [42:0]        merge_carry [4];
  logic [26:0]        trapezoid_part;
  logic               trapezoid_part_carry;
  logic [9:0]         part_sum [3];
  logic [7:0]         trapezoid_top;
  logic [6:0]         pending_step;
  logic               pending;
  logic [6:0]         trapezoid_step;
  logic               trapezoid_ready;

  // three-input carry-save step, sums modulo 2^43
  function automatic logic [42:0] carry_of(input logic [42:0] a, input logic [42:0] b, input logic [42:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // decimated delay line, one shift per strobe
  clock_gate u_line_gate (
    .clk(clk),
    .enable(strobe),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 63; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= decimated;
      for (int i = 1; i < 63; i++) begin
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

  // The taps of d[j] are read in the step before v[j] arrives, from the decimated sample and the
  // line, so that only v[j] is left to add when it comes.
  always_comb begin
    recent[0] = decimated;
    for (int i = 1; i < 64; i++) begin
      recent[i] = line[i-1];
    end
  end

  assign tap_read = (7'(tap_index) <= filled) ? recent[tap_index] : '0;

  // each tap is loaded as the addend of the next phase, negated for v[j-k] and v[j-l]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= '0;
      tap_addend <= '0;
      tap_borrow <= 1'b0;
      taps_start <= 1'b0;
    end else begin
      case (phase)
        3'd0: tap_index <= tap_length;
        3'd1: tap_index <= tap_total;
        3'd7: tap_index <= tap_rise;
        default: tap_index <= tap_index;
      endcase
      case (phase)
        3'd0, 3'd1: tap_addend <= ~21'(tap_read);
        3'd2: tap_addend <= 21'(tap_read);
        default: tap_addend <= '0;
      endcase
      tap_borrow <= (phase == 3'd0) || (phase == 3'd1);
      taps_start <= phase == 3'd0;
    end
  end

  // -v[j-k] - v[j-l] + v[j-k-l] in phases 1 to 3, in 7-bit parts with the carries resolved in phases 4 and 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        taps_part[i] <= '0;
      end
      taps_carry <= '0;
    end else if (restart) begin
      for (int i = 0; i < 3; i++) begin
        taps_part[i] <= '0;
      end
      taps_carry <= '0;
    end else if (phase >= 3'd1 && phase <= 3'd5) begin
      {taps_carry[0], taps_part[0]} <= (taps_start ? 8'd0 : {1'b0, taps_part[0]}) + {1'b0, tap_addend[6:0]} + 8'(tap_borrow);
      {taps_carry[1], taps_part[1]} <= (taps_start ? 8'd0 : {1'b0, taps_part[1]}) + {1'b0, tap_addend[13:7]} + 8'(taps_carry[0] && !taps_start);
      taps_part[2] <= (taps_start ? 7'd0 : taps_part[2]) + tap_addend[20:14] + 7'(taps_carry[1] && !taps_start);
    end
  end

  assign taps = {taps_part[2], taps_part[1], taps_part[0]};

  // d = v[j] + taps in phases 0 and 1, low part first
  assign decimated_wide = 21'(decimated);

  clock_gate u_difference_low_gate (
    .clk(clk),
    .enable(restart || phase == 3'd0),
    .test_enable(scan_en),
    .gated_clk(difference_low_clk)
  );

  always_ff @(posedge difference_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_carry <= 1'b0;
      difference[10:0] <= '0;
    end else begin
      {difference_carry, difference[10:0]} <= restart ? 12'd0 : {1'b0, decimated_wide[10:0]} + {1'b0, taps[10:0]};
    end
  end

  clock_gate u_difference_high_gate (
    .clk(clk),
    .enable(restart || phase == 3'd1),
    .test_enable(scan_en),
    .gated_clk(difference_high_clk)
  );

  always_ff @(posedge difference_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference[20:11] <= '0;
    end else begin
      difference[20:11] <= restart ? 10'd0 : decimated_wide[20:11] + taps[20:11] + 10'(difference_carry);
    end
  end

  // M x d in carry-save form, four bits of M a phase from the top, in phases 2 to 5. The digit is
  // taken a phase ahead, and the product is cleared in phase 7 so that phase 2 starts from zero.
  assign difference_wide = 43'($signed(difference));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pole_zero_digit <= '0;
    end else begin
      case (phase)
        3'd1: pole_zero_digit <= pole_zero[15:12];
        3'd2: pole_zero_digit <= pole_zero[11:8];
        3'd3: pole_zero_digit <= pole_zero[7:4];
        3'd4: pole_zero_digit <= pole_zero[3:0];
        default: pole_zero_digit <= '0;
      endcase
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row[b] = pole_zero_digit[b] ? difference_wide << b : '0;
    end
  end

  // six operands to two in three levels
  always_comb begin
    level_sum[0] = (product_sum << 4) ^ (product_carry << 4) ^ row[0];
    level_carry[0] = carry_of(product_sum << 4, product_carry << 4, row[0]);
    level_sum[1] = row[1] ^ row[2] ^ row[3];
    level_carry[1] = carry_of(row[1], row[2], row[3]);
    level_sum[2] = level_sum[0] ^ level_carry[0] ^ level_sum[1];
    level_carry[2] = carry_of(level_sum[0], level_carry[0], level_sum[1]);
    level_sum[3] = level_sum[2] ^ level_carry[2] ^ level_carry[1];
    level_carry[3] = carry_of(level_sum[2], level_carry[2], level_carry[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
    end else if (restart) begin
      product_sum <= '0;
      product_carry <= '0;
    end else if (phase >= 3'd2 && phase <= 3'd5) begin
      product_sum <= level_sum[3];
      product_carry <= level_carry[3];
    end else if (phase == 3'd7) begin
      product_sum <= '0;
      product_carry <= '0;
    end
  end

  // carry into bit 8 of M x d, which floor(M x d / 256) takes from the dropped low bytes
  assign product_low_carry = product_sum[7:0] > ~product_carry[7:0];

  // p += d in phase 2, and s += p + floor(M x d / 256) in phase 6, both kept in carry-save form.
  // s only needs 35 bits because its higher bits never reach the output.
  always_comb begin
    merge_sum[0] = 43'(trapezoid_sum) ^ 43'(trapezoid_carry) ^ 43'(ramp_sum);
    merge_carry[0] = carry_of(43'(trapezoid_sum), 43'(trapezoid_carry), 43'(ramp_sum));
    merge_sum[1] = 43'(ramp_carry) ^ (product_sum >> 8) ^ (product_carry >> 8);
    merge_carry[1] = carry_of(43'(ramp_carry), product_sum >> 8, product_carry >> 8);
    merge_sum[2] = merge_sum[0] ^ merge_carry[0] ^ merge_sum[1];
    merge_carry[2] = carry_of(merge_sum[0], merge_carry[0], merge_sum[1]);
    merge_sum[3] = merge_sum[2] ^ merge_carry[2] ^ merge_carry[1];
    merge_carry[3] = carry_of(merge_sum[2], merge_carry[2], merge_carry[1]);
  end

  clock_gate u_ramp_gate (
    .clk(clk),
    .enable(restart || phase == 3'd2),
    .test_enable(scan_en),
    .gated_clk(ramp_clk)
  );

  always_ff @(posedge ramp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_sum <= '0;
      ramp_carry <= '0;
    end else if (restart) begin
      ramp_sum <= '0;
      ramp_carry <= '0;
    end else begin
      ramp_sum <= ramp_sum ^ ramp_carry ^ difference_wide[34:0];
      ramp_carry <= 35'(carry_of(43'(ramp_sum), 43'(ramp_carry), difference_wide));
    end
  end

  clock_gate u_trapezoid_gate (
    .clk(clk),
    .enable(restart || phase == 3'd6),
    .test_enable(scan_en),
    .gated_clk(trapezoid_clk)
  );

  always_ff @(posedge trapezoid_clk or negedge rst_n) begin
    if (!rst_n) begin
      trapezoid_sum <= '0;
      trapezoid_carry <= '0;
    end else if (restart) begin
      trapezoid_sum <= '0;
      trapezoid_carry <= '0;
    end else begin
      trapezoid_sum <= merge_sum[3][34:0];
      trapezoid_carry <= {merge_carry[3][34:1], product_low_carry};
    end
  end

  // s resolved in 9-bit parts in phases 7, 0 and 1, and shown whole in phase 2
  always_comb begin
    part_sum[0] = {1'b0, trapezoid_sum[8:0]} + {1'b0, trapezoid_carry[8:0]};
    part_sum[1] = {1'b0, trapezoid_sum[17:9]} + {1'b0, trapezoid_carry[17:9]} + 10'(trapezoid_part_carry);
    part_sum[2] = {1'b0, trapezoid_sum[26:18]} + {1'b0, trapezoid_carry[26:18]} + 10'(trapezoid_part_carry);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trapezoid_part_carry <= 1'b0;
    end else if (restart) begin
      trapezoid_part_carry <= 1'b0;
    end else begin
      case (phase)
        3'd7: trapezoid_part_carry <= part_sum[0][9];
        3'd0: trapezoid_part_carry <= part_sum[1][9];
        3'd1: trapezoid_part_carry <= part_sum[2][9];
        default: begin
        end
      endcase
    end
  end

  clock_gate u_part_low_gate (
    .clk(clk),
    .enable(restart || phase == 3'd7),
    .test_enable(scan_en),
    .gated_clk(part_low_clk)
  );

  always_ff @(posedge part_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      trapezoid_part[8:0] <= '0;
    end else begin
      trapezoid_part[8:0] <= restart ? 9'd0 : part_sum[0][8:0];
    end
  end

  clock_gate u_part_middle_gate (
    .clk(clk),
    .enable(restart || phase == 3'd0),
    .test_enable(scan_en),
    .gated_clk(part_middle_clk)
  );

  always_ff @(posedge part_middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      trapezoid_part[17:9] <= '0;
    end else begin
      trapezoid_part[17:9] <= restart ? 9'd0 : part_sum[1][8:0];
    end
  end

  clock_gate u_part_high_gate (
    .clk(clk),
    .enable(restart || phase == 3'd1),
    .test_enable(scan_en),
    .gated_clk(part_high_clk)
  );

  always_ff @(posedge part_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      trapezoid_part[26:18] <= '0;
    end else begin
      trapezoid_part[26:18] <= restart ? 9'd0 : part_sum[2][8:0];
    end
  end

  assign trapezoid_top = trapezoid_sum[34:27] + trapezoid_carry[34:27] + 8'(trapezoid_part_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_step <= '0;
      pending <= 1'b0;
      trapezoid_ready <= 1'b0;
    end else if (restart) begin
      pending_step <= '0;
      pending <= 1'b0;
      trapezoid_ready <= 1'b0;
    end else begin
      trapezoid_ready <= 1'b0;
      if (strobe) begin
        pending_step <= step;
        pending <= 1'b1;
      end
      if (phase == 3'd2) begin
        trapezoid_ready <= pending;
        pending <= 1'b0;
      end
    end
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(restart || phase == 3'd2),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low <= '0;
      trapezoid_step <= '0;
    end else if (restart) begin
      sum_low <= '0;
      trapezoid_step <= '0;
    end else begin
      sum_low <= {trapezoid_top[7:0], trapezoid_part};
      trapezoid_step <= pending_step;
    end
  end

  // s of a step is complete at the phase 2 edge after the next strobe
  assign sum_valid = trapezoid_ready;
  assign sum_step = trapezoid_step;

endmodule
