module coincidence_unit
  import event_builder_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                clk_link,
  input  logic                rst_link_n,
  input  logic                scan_en,
  input  logic                clear,
  input  logic                winner_valid,
  input  logic                winner_head,
  input  logic                winner_marker,
  input  logic                winner_below_end,
  input  logic [CHANNELS-1:0] winner_channel,
  input  record_t             winner_record,
  input  logic                buffer_full,
  input  logic [9:0]          window,
  input  logic [3:0]          multiplicity_min,
  input  logic [3:0]          multiplicity_max,
  input  logic [CHANNELS-1:0] required_mask,
  input  logic [CHANNELS-1:0] veto_mask,
  output logic                take,
  output logic [31:0]         window_end,
  output logic [7:0]          event_hits,
  output logic                write_enable,
  output record_t             write_record,
  output logic                write_commit,
  output logic                commit_before_write,
  output logic                write_discard,
  output logic [31:0]         events_accepted,
  output logic [31:0]         events_rejected,
  output logic [31:0]         records_truncated
);

  // open event
  logic                window_open;
  logic [CHANNELS-1:0] pattern;
  logic                marker_held;
  logic [16:0]         marker_boundary;
  logic [9:0]          window_length;
  logic [3:0]          multiplicity;
  logic                accept_ready;
  logic                accept_next;
  record_t             held_marker;
  logic                event_full;
  logic                end_carry;
  logic                end_pending;
  logic                window_end_clk;
  logic                marker_boundary_clk;

  // counters
  logic                accepted_step;
  logic                rejected_step;
  logic                truncated_step;
  logic                accepted_full;
  logic                rejected_full;
  logic                truncated_full;
  logic                events_accepted_clk;
  logic                events_rejected_clk;
  logic                records_truncated_clk;

  // decisions of the pop cycle
  logic                judged;
  logic                outside;
  logic                open_event;
  logic                join_event;
  logic                truncate;
  logic                write_marker;
  logic                close_event;
  logic                accept;
  logic                reject;

  // the pattern settles a cycle before the next pop, so the verdict is registered
  always_comb begin
    multiplicity = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      multiplicity = multiplicity + 4'(pattern[c]);
    end
  end

  assign accept_next = multiplicity >= multiplicity_min
                    && multiplicity <= multiplicity_max
                    && (pattern & required_mask) == required_mask
                    && (pattern & veto_mask) == '0;

  always_comb begin
    held_marker = '0;
    held_marker.channel = MARKER_CHANNEL;
    held_marker.energy = marker_boundary[16:1];
    held_marker.coarse = {marker_boundary[0], 31'd0};
  end

  // Pop-cycle decisions. The window end is formed in two halves, and when the lower half carries,
  // the upper half is completed a cycle after the opening. The winner that was selected against the
  // unfinished end is then passed over, and the merge selects again.
  assign judged = winner_valid && !end_pending;
  assign close_event = judged && window_open && !winner_below_end;
  assign accept = close_event && accept_ready;
  assign reject = close_event && !accept_ready;

  // The winner that closes an event starts the next one, or is written as a marker outside it, in
  // the same decision, so that events of one record still take a record every write slot. A
  // rejected event that held a marker needs the write slot to write it again at the commit pointer.
  assign outside = !window_open || (close_event && !(reject && marker_held));
  assign open_event = judged && outside && winner_head && !buffer_full;
  assign write_marker = judged && winner_marker && !buffer_full && (outside || winner_below_end);
  assign truncate = judged && window_open && winner_below_end && winner_head && event_full;
  assign join_event = judged && window_open && winner_below_end && winner_head && !truncate && !buffer_full;

  assign take = open_event || join_event || truncate || write_marker;

  always_comb begin
    write_enable = open_event || join_event || write_marker || (reject && marker_held);
    write_record = winner_record;
    write_record.start = open_event;
    if (reject && marker_held) begin
      write_record = held_marker;
    end
    write_commit = accept || (write_marker && outside) || (reject && marker_held);
    commit_before_write = accept && open_event;
    write_discard = reject || clear;
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      window_open <= 1'b0;
      end_pending <= 1'b0;
      pattern <= '0;
      event_hits <= '0;
      event_full <= 1'b0;
      marker_held <= 1'b0;
      accept_ready <= 1'b0;
      window_length <= 10'd1;
    end else begin
      accept_ready <= accept_next;
      // registered to keep the settings mux off the window-end adder
      window_length <= window == '0 ? 10'd1 : window;
      end_pending <= end_carry;
      if (clear) begin
        window_open <= 1'b0;
        pattern <= '0;
        event_hits <= '0;
        event_full <= 1'b0;
        marker_held <= 1'b0;
      end else begin
        if (close_event) begin
          window_open <= 1'b0;
          pattern <= '0;
          event_hits <= '0;
          event_full <= 1'b0;
          marker_held <= 1'b0;
        end
        if (open_event) begin
          window_open <= 1'b1;
          pattern <= winner_channel;
          event_hits <= 8'd1;
        end
        if (join_event || truncate) begin
          pattern <= pattern | winner_channel;
        end
        if (join_event) begin
          event_hits <= event_hits + 8'd1;
          event_full <= event_hits == 8'(EVENT_LIMIT - 1);
        end
        if (write_marker && !outside) begin
          marker_held <= 1'b1;
        end
      end
    end
  end

  // window end, the lower half holds while the upper half takes the carry
  clock_gate u_window_end_gate (
    .clk(clk_link),
    .enable((open_event && !clear) || end_carry),
    .test_enable(scan_en),
    .gated_clk(window_end_clk)
  );

  always_ff @(posedge window_end_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      window_end <= '0;
      end_carry <= 1'b0;
    end else if (open_event && !clear) begin
      {end_carry, window_end[15:0]} <= {1'b0, winner_record.coarse[15:0]} + 17'(window_length);
      window_end[31:16] <= winner_record.coarse[31:16];
    end else begin
      end_carry <= 1'b0;
      window_end[31:16] <= window_end[31:16] + 16'd1;
    end
  end

  clock_gate u_marker_boundary_gate (
    .clk(clk_link),
    .enable(!clear && !close_event && write_marker && window_open),
    .test_enable(scan_en),
    .gated_clk(marker_boundary_clk)
  );

  always_ff @(posedge marker_boundary_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      marker_boundary <= '0;
    end else begin
      marker_boundary <= {winner_record.energy, winner_record.coarse[31]};
    end
  end

  // Counters in halves of 16 bits, a cycle behind the decisions. The upper half steps when the
  // lower half is all ones, which is known a cycle ahead.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      accepted_step <= 1'b0;
      rejected_step <= 1'b0;
      truncated_step <= 1'b0;
      accepted_full <= 1'b0;
      rejected_full <= 1'b0;
      truncated_full <= 1'b0;
      events_accepted[15:0] <= '0;
      events_rejected[15:0] <= '0;
      records_truncated[15:0] <= '0;
    end else begin
      accepted_step <= accept;
      rejected_step <= reject;
      truncated_step <= truncate;

      events_accepted[15:0] <= events_accepted[15:0] + 16'(accepted_step);
      accepted_full <= accepted_step ? (events_accepted[15:0] == 16'hFFFE) : (events_accepted[15:0] == 16'hFFFF);

      events_rejected[15:0] <= events_rejected[15:0] + 16'(rejected_step);
      rejected_full <= rejected_step ? (events_rejected[15:0] == 16'hFFFE) : (events_rejected[15:0] == 16'hFFFF);

      records_truncated[15:0] <= records_truncated[15:0] + 16'(truncated_step);
      truncated_full <= truncated_step ? (records_truncated[15:0] == 16'hFFFE) : (records_truncated[15:0] == 16'hFFFF);
    end
  end

  // upper halves
  clock_gate u_events_accepted_gate (
    .clk(clk_link),
    .enable(accepted_step && accepted_full),
    .test_enable(scan_en),
    .gated_clk(events_accepted_clk)
  );

  always_ff @(posedge events_accepted_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      events_accepted[31:16] <= '0;
    end else begin
      events_accepted[31:16] <= events_accepted[31:16] + 16'd1;
    end
  end

  clock_gate u_events_rejected_gate (
    .clk(clk_link),
    .enable(rejected_step && rejected_full),
    .test_enable(scan_en),
    .gated_clk(events_rejected_clk)
  );

  always_ff @(posedge events_rejected_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      events_rejected[31:16] <= '0;
    end else begin
      events_rejected[31:16] <= events_rejected[31:16] + 16'd1;
    end
  end

  clock_gate u_records_truncated_gate (
    .clk(clk_link),
    .enable(truncated_step && truncated_full),
    .test_enable(scan_en),
    .gated_clk(records_truncated_clk)
  );

  always_ff @(posedge records_truncated_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      records_truncated[31:16] <= '0;
    end else begin
      records_truncated[31:16] <= records_truncated[31:16] + 16'd1;
    end
  end

endmodule
