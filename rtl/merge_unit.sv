module merge_unit
  import event_builder_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                clk_link,
  input  logic                rst_link_n,
  input  logic                rst_marker_n,
  input  logic                scan_en,
  input  logic                sample_ready,
  input  logic                flush_request,
  input  logic                flush_seen,
  output logic                flush_acknowledge,
  input  record_t             head_record [CHANNELS],
  input  logic [CHANNELS-1:0] head_valid,
  input  logic [CHANNELS-1:0] fifo_empty,
  input  logic [8:0]          fifo_count [CHANNELS],
  input  logic [47:0]         watermark [CHANNELS],
  output logic [CHANNELS-1:0] pop,
  output logic                read_clear,
  input  logic                write_slot,
  input  logic [31:0]         window_end,
  input  logic [7:0]          event_hits,
  input  logic                take,
  output logic                winner_valid,
  output logic                winner_head,
  output logic                winner_marker,
  output logic                winner_below_end,
  output logic [CHANNELS-1:0] winner_channel,
  output record_t             winner_record,
  output logic [31:0]         records_flushed
);

  localparam int SOURCES = CHANNELS + 1;
  localparam int FLUSH_WAIT = 6;
  localparam int COUNTS_WAIT = GRAY_STAGES + 1;

  typedef enum logic [1:0] {
    RUN,
    SETTLE,
    ACKNOWLEDGE
  } flush_state_t;

  // flush control
  flush_state_t flush_state;
  flush_state_t flush_state_next;
  logic [2:0]   settle_count;
  logic         flush_counted;
  logic [11:0]  flush_sum;
  logic [11:0]  flush_sum_next;
  logic [16:0]  flushed_low;
  logic         flushed_update;
  logic [2:0]   counts_wait;
  logic         merging;
  logic         flushed_low_clk;
  logic         records_flushed_clk;

  // head buffers
  record_t      head_buffer [CHANNELS][HEAD_DEPTH];
  logic [2:0]   head_count [CHANNELS];

  // time-marker source, the boundary is kept as bits 47 to 31
  logic [16:0]  boundary;
  logic [16:0]  kept_boundary;
  logic         boundary_kept;
  logic         boundary_load;
  logic         kept_boundary_clk;
  logic [16:0]  taken_boundary;
  logic         taken_boundary_clk;
  logic [2:0]   taken_delay;
  logic         link_running;
  logic         kept_commit;
  logic [16:0]  boundary_start;
  logic [1:0]   boundary_distance;
  logic         marker_valid;
  logic         marker_armed;
  logic         marker_candidate;
  logic         marker_advance;
  logic         boundary_clk;
  record_t      marker_record;

  // selection
  logic [31:0]       key [SOURCES];
  logic [SOURCES-1:0] candidate;
  logic [SOURCES-1:0] has_head;
  logic [SOURCES-1:0] below_end;
  logic [SOURCES-1:0] win;
  logic [31:0]       below_difference [SOURCES];
  logic [CHANNELS-1:0] key_ready;
  logic              select;
  record_t           source_record [SOURCES];
  record_t           winner_record_next;
  logic              winner_loaded;

  // later source strictly before the earlier one, for every pair
  logic [SOURCES-1:0] later_first [SOURCES];
  logic [31:0]       pair_difference [SOURCES][SOURCES];

  // flush handshake, held in RUN while the sample domain is not ready
  always_comb begin
    flush_state_next = flush_state;
    if (!sample_ready) begin
      flush_state_next = RUN;
    end else begin
      case (flush_state)
        RUN: begin
          if (flush_request) begin
            flush_state_next = SETTLE;
          end
        end
        SETTLE: begin
          if (!flush_request) begin
            flush_state_next = RUN;
          end else if (settle_count == 3'(FLUSH_WAIT)) begin
            flush_state_next = ACKNOWLEDGE;
          end
        end
        default: begin
          if (!flush_request) begin
            flush_state_next = RUN;
          end
        end
      endcase
    end
  end

  assign flush_counted = flush_state == SETTLE && flush_state_next == ACKNOWLEDGE;

  always_comb begin
    flush_sum_next = 12'(event_hits);
    for (int c = 0; c < CHANNELS; c++) begin
      flush_sum_next = flush_sum_next + 12'(fifo_count[c]) + 12'(head_count[c]);
    end
  end

  // After a reset of this domain alone, the crossed watermarks and write pointers read zero until
  // their Gray stages have refilled, while the sample-domain ready indicator is back after two
  // cycles. The clear is held until the counts are real, so the marker source starts from them.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      counts_wait <= 3'(COUNTS_WAIT);
    end else if (counts_wait != '0) begin
      counts_wait <= counts_wait - 3'd1;
    end
  end

  // the held write pointers cross within the settle time, so the sum is taken on its last cycle
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      flush_state <= RUN;
      settle_count <= '0;
      flush_sum <= '0;
      flush_acknowledge <= 1'b0;
      read_clear <= 1'b1;
    end else begin
      flush_state <= flush_state_next;
      if (flush_state == SETTLE) begin
        settle_count <= settle_count + 3'd1;
      end else begin
        settle_count <= '0;
      end
      flush_sum <= flush_sum_next;
      flush_acknowledge <= flush_state_next == ACKNOWLEDGE;
      read_clear <= !sample_ready || counts_wait != '0 || flush_state_next == ACKNOWLEDGE;
    end
  end

  // flushed count in two halves, both loaded a cycle after the sum so a read never sees half a carry
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      flushed_update <= 1'b0;
    end else begin
      flushed_update <= flush_counted;
    end
  end

  clock_gate u_flushed_low_gate (
    .clk(clk_link),
    .enable(flush_counted),
    .test_enable(scan_en),
    .gated_clk(flushed_low_clk)
  );

  always_ff @(posedge flushed_low_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      flushed_low <= '0;
    end else begin
      flushed_low <= {1'b0, records_flushed[15:0]} + 17'(flush_sum);
    end
  end

  clock_gate u_records_flushed_gate (
    .clk(clk_link),
    .enable(flushed_update),
    .test_enable(scan_en),
    .gated_clk(records_flushed_clk)
  );

  always_ff @(posedge records_flushed_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      records_flushed <= '0;
    end else begin
      records_flushed[15:0] <= flushed_low[15:0];
      records_flushed[31:16] <= records_flushed[31:16] + 16'(flushed_low[16]);
    end
  end

  assign merging = sample_ready && !flush_request && flush_state == RUN && !read_clear;

  // pops come from the winner of the previous cycle
  assign winner_valid = winner_loaded && merging && write_slot;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pop[c] = winner_valid && take && winner_head && winner_channel[c];
    end
  end

  assign marker_advance = winner_valid && take && winner_marker;

  // head buffers, oldest record in entry 0
  for (genvar c = 0; c < CHANNELS; c++) begin : g_head
    logic [2:0] fill_index;
    logic       head_buffer_clk;

    assign fill_index = head_count[c] - 3'(pop[c]);

    always_ff @(posedge clk_link or negedge rst_link_n) begin
      if (!rst_link_n) begin
        head_count[c] <= '0;
      end else if (read_clear) begin
        head_count[c] <= '0;
      end else begin
        head_count[c] <= head_count[c] + 3'(head_valid[c]) - 3'(pop[c]);
      end
    end

    // The pop comes late, behind the winner selection, so the gate opens on any push or on a
    // loaded winner from this channel, and the entries keep their own load conditions.
    clock_gate u_head_buffer_gate (
      .clk(clk_link),
      .enable(head_valid[c] || (winner_loaded && winner_head && winner_channel[c])),
      .test_enable(scan_en),
      .gated_clk(head_buffer_clk)
    );

    always_ff @(posedge head_buffer_clk or negedge rst_link_n) begin
      if (!rst_link_n) begin
        for (int i = 0; i < HEAD_DEPTH; i++) begin
          head_buffer[c][i] <= '0;
        end
      end else if (!read_clear) begin
        for (int i = 0; i < HEAD_DEPTH; i++) begin
          if (head_valid[c] && fill_index == 3'(i)) begin
            head_buffer[c][i] <= head_record[c];
          end else if (pop[c] && i < HEAD_DEPTH - 1) begin
            head_buffer[c][i] <= head_buffer[c][(i + 1) % HEAD_DEPTH];
          end
        end
      end
    end
  end

  // marker source
  assign boundary_start = 17'((watermark[0] - 48'd64) >> 31) + 17'd1;
  // bits 31 and 30 of B - W modulo 2^32, the low 30 bits of B being zero
  assign boundary_distance = {boundary[0], 1'b0} - watermark[0][31:30] - 2'(watermark[0][29:0] != '0);

  // The boundary after the last marker taken is kept through a reset of this domain alone. When
  // merging resumes, a kept boundary one above the start means that the start was taken already.
  // It is read only then, long after a sample-domain reset has cleared it.
  assign boundary_load = merging && !marker_valid;

  clock_gate u_boundary_gate (
    .clk(clk_link),
    .enable(!read_clear && (boundary_load || marker_advance)),
    .test_enable(scan_en),
    .gated_clk(boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      boundary <= '0;
    end else if (!boundary_load) begin
      boundary <= boundary + 17'd1;
    end else if (boundary_kept && kept_boundary == boundary_start + 17'd1) begin
      boundary <= kept_boundary;
    end else begin
      boundary <= boundary_start;
    end
  end

  // The kept state survives a link-domain reset, so nothing that the reset clears may load it: an
  // assertion in mid-cycle could catch a load between two values. The boundary after a marker taken
  // at edge k is staged at k, and committed at edge k+3 only if the link domain's reset was still
  // high at edge k+1, as two stages that only a sample-domain reset clears sample it, and no flush
  // is seen. A reset that cuts the stage's load is low at edge k+1, so a stage it may have caught is
  // never committed; a marker taken so shortly before the reset is not kept, and is sent again if
  // its boundary is still the start when merging resumes. Merging cannot resume within three
  // cycles of a marker taken, so the boundary load never reads a kept boundary with a commit still
  // pending.
  clock_gate u_taken_boundary_gate (
    .clk(clk_link),
    .enable(marker_advance),
    .test_enable(scan_en),
    .gated_clk(taken_boundary_clk)
  );

  always_ff @(posedge taken_boundary_clk or negedge rst_marker_n) begin
    if (!rst_marker_n) begin
      taken_boundary <= '0;
    end else begin
      taken_boundary <= boundary + 17'd1;
    end
  end

  always_ff @(posedge clk_link or negedge rst_marker_n) begin
    if (!rst_marker_n) begin
      taken_delay <= '0;
    end else begin
      taken_delay <= {taken_delay[1:0], marker_advance};
    end
  end

  sync_cell #(
    .WIDTH(1),
    .STAGES(2)
  ) u_link_reset_sync (
    .clk(clk_link),
    .rst_n(rst_marker_n),
    .d(rst_link_n),
    .q(link_running)
  );

  assign kept_commit = taken_delay[2] && link_running && !flush_seen;

  clock_gate u_kept_boundary_gate (
    .clk(clk_link),
    .enable(kept_commit),
    .test_enable(scan_en),
    .gated_clk(kept_boundary_clk)
  );

  always_ff @(posedge kept_boundary_clk or negedge rst_marker_n) begin
    if (!rst_marker_n) begin
      kept_boundary <= '0;
    end else begin
      kept_boundary <= taken_boundary;
    end
  end

  // A flush restarts the time base, so the next start is taken from the watermark. The flush is
  // seen through stages that only a sample-domain reset clears, also while the link domain is in
  // reset and the flush ends without the acknowledge.
  always_ff @(posedge clk_link or negedge rst_marker_n) begin
    if (!rst_marker_n) begin
      boundary_kept <= 1'b0;
    end else if (flush_seen) begin
      boundary_kept <= 1'b0;
    end else if (kept_commit) begin
      boundary_kept <= 1'b1;
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      marker_valid <= 1'b0;
      marker_armed <= 1'b0;
      marker_candidate <= 1'b0;
    end else if (read_clear) begin
      marker_valid <= 1'b0;
      marker_armed <= 1'b0;
      marker_candidate <= 1'b0;
    end else begin
      if (merging && !marker_valid) begin
        marker_valid <= 1'b1;
      end
      marker_armed <= marker_valid;
      // a candidate only within 2^30 either side of channel 0's watermark, and never on the
      // cycle after an advance, whose distance is still that of the old boundary
      marker_candidate <= marker_valid && !marker_advance
                       && boundary_distance[1] == boundary_distance[0];
    end
  end

  always_comb begin
    marker_record = '0;
    marker_record.channel = MARKER_CHANNEL;
    marker_record.energy = boundary[16:1];
    marker_record.coarse = {boundary[0], 31'd0};
  end

  // keys, the marker is source 0
  assign key[0] = {boundary[0], 31'd0};
  assign candidate[0] = marker_candidate;
  assign has_head[0] = 1'b0;
  assign source_record[0] = marker_record;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_key
    assign has_head[c + 1] = head_count[c] != '0;
    assign key[c + 1] = has_head[c + 1] ? head_buffer[c][0].coarse : watermark[c][31:0];
    assign key_ready[c] = has_head[c + 1] || fifo_empty[c];
    assign candidate[c + 1] = 1'b1;
    assign source_record[c + 1] = head_buffer[c][0];
  end

  // every pair at once, ties to the lower source
  always_comb begin
    for (int a = 0; a < SOURCES; a++) begin
      later_first[a] = '0;
      for (int b = 0; b < SOURCES; b++) begin
        pair_difference[a][b] = key[b] - key[a];
        if (b > a) begin
          later_first[a][b] = pair_difference[a][b][31];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      win[i] = candidate[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i && candidate[j] && !later_first[j][i]) begin
          win[i] = 1'b0;
        end
        if (j > i && candidate[j] && later_first[i][j]) begin
          win[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      below_difference[i] = key[i] - window_end;
      below_end[i] = below_difference[i][31];
    end
  end

  always_comb begin
    winner_record_next = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (win[i]) begin
        winner_record_next = winner_record_next | source_record[i];
      end
    end
  end

  assign select = merging && marker_armed && !write_slot && (&key_ready);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      winner_loaded <= 1'b0;
      winner_head <= 1'b0;
      winner_marker <= 1'b0;
      winner_below_end <= 1'b0;
      winner_channel <= '0;
      winner_record <= '0;
    end else begin
      winner_loaded <= select;
      if (select) begin
        winner_head <= |(win & has_head);
        winner_marker <= win[0];
        winner_below_end <= |(win & below_end);
        winner_channel <= win[SOURCES-1:1];
        winner_record <= winner_record_next;
      end
    end
  end

endmodule
