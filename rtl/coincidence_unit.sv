module coincidence_unit
  import event_builder_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                clk_link,
  input  logic                rst_link_n,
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

  // decisions of the pop cycle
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

  // pop-cycle decisions
  assign open_event = winner_valid && !window_open && winner_head && !buffer_full;
  assign write_marker = winner_valid && winner_marker && !buffer_full && (!window_open || winner_below_end);
  assign close_event = winner_valid && window_open && !winner_below_end;
  assign truncate = winner_valid && window_open && winner_below_end && winner_head && event_hits == 8'(EVENT_LIMIT);
  assign join_event = winner_valid && window_open && winner_below_end && winner_head && !truncate && !buffer_full;
  assign accept = close_event && accept_ready;
  assign reject = close_event && !accept_ready;

  assign take = open_event || join_event || truncate || write_marker;

  // a rejected event that held a marker writes it again at the commit pointer
  always_comb begin
    write_enable = open_event || join_event || write_marker || (reject && marker_held);
    write_record = winner_record;
    write_record.start = open_event;
    if (reject) begin
      write_record = held_marker;
    end
    write_commit = accept || (write_marker && !window_open) || (reject && marker_held);
    write_discard = reject || clear;
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      window_open <= 1'b0;
      window_end <= '0;
      pattern <= '0;
      event_hits <= '0;
      marker_held <= 1'b0;
      marker_boundary <= '0;
      accept_ready <= 1'b0;
      window_length <= 10'd1;
      events_accepted <= '0;
      events_rejected <= '0;
      records_truncated <= '0;
    end else begin
      accept_ready <= accept_next;
      // registered to keep the settings mux off the window-end adder
      window_length <= window == '0 ? 10'd1 : window;
      if (clear || close_event) begin
        window_open <= 1'b0;
        pattern <= '0;
        event_hits <= '0;
        marker_held <= 1'b0;
      end else begin
        if (open_event) begin
          window_open <= 1'b1;
          window_end <= winner_record.coarse + 32'(window_length);
          pattern <= winner_channel;
          event_hits <= 8'd1;
        end
        if (join_event || truncate) begin
          pattern <= pattern | winner_channel;
        end
        if (join_event) begin
          event_hits <= event_hits + 8'd1;
        end
        if (write_marker && window_open) begin
          marker_held <= 1'b1;
          marker_boundary <= {winner_record.energy, winner_record.coarse[31]};
        end
      end
      if (accept) begin
        events_accepted <= events_accepted + 32'd1;
      end
      if (reject) begin
        events_rejected <= events_rejected + 32'd1;
      end
      if (truncate) begin
        records_truncated <= records_truncated + 32'd1;
      end
    end
  end

endmodule
