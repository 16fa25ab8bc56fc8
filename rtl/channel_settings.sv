module channel_settings
  import event_builder_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  channel_config_t received,
  input  logic            drained,
  output logic [14:0]     threshold,
  output logic [2:0]      gap,
  output logic [7:0]      holdoff,
  output logic [8:0]      pileup,
  output logic [15:0]     pole_zero,
  output logic [3:0]      energy_shift,
  output logic [3:0]      cfd_delay,
  output logic [2:0]      cfd_fraction,
  output logic [3:0]      baseline_shift,
  output logic [5:0]      tap_rise,
  output logic [5:0]      tap_length,
  output logic [5:0]      tap_total,
  output logic [5:0]      energy_offset,
  output logic            restart
);

  logic [14:0] next_threshold;
  logic [2:0]  next_gap;
  logic [7:0]  next_holdoff;
  logic [5:0]  next_rise;
  logic [5:0]  next_flat;
  logic [3:0]  next_cfd_delay;
  logic [2:0]  next_cfd_fraction;
  logic [5:0]  rise;
  logic [5:0]  flat;
  logic        change;
  logic        applied_clk;

  // fields that act as another value
  always_comb begin
    next_threshold = received.threshold;
    next_gap = (received.gap == '0) ? 3'd1 : received.gap;
    next_holdoff = (received.holdoff < 8'd16) ? 8'd16 : received.holdoff;
    next_cfd_delay = (received.cfd_delay == '0) ? 4'd1 : received.cfd_delay;
    next_cfd_fraction = (received.cfd_fraction == '0) ? 3'd1 : received.cfd_fraction;
    if (received.rise == '0) begin
      next_rise = 6'd1;
    end else if (received.rise > 6'd32) begin
      next_rise = 6'd32;
    end else begin
      next_rise = received.rise;
    end
    if (7'(next_rise) + 7'(received.flat) > 7'd32) begin
      next_flat = 6'd32 - next_rise;
    end else begin
      next_flat = received.flat;
    end
  end

  assign change = (next_threshold != threshold)
               || (next_gap != gap)
               || (next_holdoff != holdoff)
               || (received.pileup != pileup)
               || (next_rise != rise)
               || (next_flat != flat)
               || (received.energy_shift != energy_shift)
               || (received.pole_zero != pole_zero)
               || (next_cfd_delay != cfd_delay)
               || (next_cfd_fraction != cfd_fraction)
               || (received.baseline_shift != baseline_shift);

  // applied copy, loaded only while the channel is drained
  // The gate opens on drained alone because change lies behind a deep comparison of the received
  // fields, so the copy keeps change as its own condition.
  clock_gate u_applied_gate (
    .clk(clk),
    .enable(drained),
    .test_enable(scan_en),
    .gated_clk(applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 15'd100;
      gap <= 3'd2;
      holdoff <= 8'd32;
      pileup <= 9'd64;
      rise <= 6'd4;
      flat <= 6'd4;
      energy_shift <= 4'd3;
      pole_zero <= '0;
      cfd_delay <= 4'd2;
      cfd_fraction <= 3'd4;
      baseline_shift <= 4'd6;
      tap_rise <= 6'd3;
      tap_length <= 6'd7;
      tap_total <= 6'd11;
      energy_offset <= 6'd6;
    end else if (change) begin
      threshold <= next_threshold;
      gap <= next_gap;
      holdoff <= next_holdoff;
      pileup <= received.pileup;
      rise <= next_rise;
      flat <= next_flat;
      energy_shift <= received.energy_shift;
      pole_zero <= received.pole_zero;
      cfd_delay <= next_cfd_delay;
      cfd_fraction <= next_cfd_fraction;
      baseline_shift <= received.baseline_shift;
      tap_rise <= next_rise - 6'd1;
      tap_length <= next_rise + next_flat - 6'd1;
      tap_total <= next_rise + next_rise + next_flat - 6'd1;
      energy_offset <= next_rise + {1'b0, next_flat[5:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= drained && change;
    end
  end

endmodule
