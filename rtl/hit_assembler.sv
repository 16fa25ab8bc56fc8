module hit_assembler
  import event_builder_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,
  input  logic            flushing,
  input  logic            fifo_clear,
  input  logic            restart_pending,
  input  logic            fire,
  input  logic            pileup_close,
  input  logic [6:0]      step,
  input  logic            step_ending,
  input  logic [5:0]      energy_offset,
  input  logic [3:0]      energy_shift,
  input  logic            sum_valid,
  input  logic [34:0]     sum_low,
  input  logic [6:0]      sum_step,
  output logic            cfd_tag,
  input  logic            cfd_valid,
  input  logic            cfd_result_tag,
  input  logic            cfd_found,
  input  logic [7:0]      cfd_fine,
  input  logic [31:0]     cfd_coarse,
  input  logic            fifo_room,
  input  logic [31:0]     sample_time,
  output logic            write_valid,
  output logic            write_odd,
  output logic [31:0]     write_word,
  output logic            write_commit,
  output channel_status_t status
);

  localparam int DEPTH = HIT_QUEUE_DEPTH;

  // pending-hit queue
  logic [6:0]  entry_target [DEPTH];
  logic [34:0] entry_base [DEPTH];
  logic [31:0] entry_coarse [DEPTH];
  logic [7:0]  entry_fine [DEPTH];
  logic [15:0] entry_energy [DEPTH];
  logic [DEPTH-1:0] entry_found;
  logic [DEPTH-1:0] entry_pileup;
  logic [DEPTH-1:0] entry_timed;
  logic [DEPTH-1:0] entry_measured;

  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  timing_pointer;
  logic [3:0]  energy_pointer;
  logic [3:0]  count;
  logic        last_queued;

  logic        accept;
  logic        head_ready;
  logic        take;
  logic        keep;
  logic        mark_previous;
  logic [6:0]  target;
  logic [2:0]  head_index;
  logic [2:0]  tail_index;
  logic [2:0]  previous_index;
  logic [2:0]  timing_index;
  logic [2:0]  energy_index;
  logic        timing_write;
  logic        measure;

  // energy
  logic [2:0]         base_delay;
  logic [2:0]         base_delay_index [3];
  logic               base_write;
  logic [2:0]         base_index;
  logic [34:0]        base_view;
  logic [6:0]         target_view;
  logic               view_ready;
  logic [11:0]        low_part;
  logic               low_carry;
  logic               rise_low_valid;
  logic [2:0]         rise_low_index;
  logic [11:0]        rise_low;
  logic [11:0]        middle_part [2];
  logic [1:0]         middle_carry;
  logic [10:0]        top_part [2];
  logic [22:0]        rise_high;
  logic               rise_valid;
  logic [2:0]         rise_index;
  logic signed [34:0] rise;
  logic signed [34:0] rise_scaled;
  logic [15:0]        energy;
  logic               rise_clk;

  // record being written
  record_t     record;
  logic [1:0]  write_phase;
  logic        writing;
  logic        abort;
  logic        lost_pending;
  logic [3:0]  lost_increment;
  logic [3:0]  lost_added;
  logic [15:0] lost_low;
  logic        lost_carry;
  logic        loss;
  logic        commit_counted;
  logic        pileup_counted;
  logic        hits_full;
  logic        records_full;
  logic        pileups_full;
  logic        record_clk;
  logic        hits_clk;
  logic        records_clk;
  logic        pileups_clk;

  assign head_index = head[2:0];
  assign tail_index = tail[2:0];
  assign previous_index = tail_index - 3'd1;
  assign timing_index = timing_pointer[2:0];
  assign energy_index = energy_pointer[2:0];

  // admission and sample point j_t + k + floor(m/2)
  // y[n_t] enters the step after the current one, or the one after that if the current step ends with the trigger
  // A trigger that comes before the energy filter has restarted on new settings is counted lost,
  // because its sample point would be counted in the step numbering that the restart replaces.
  assign accept = fire && !flushing && !restart_pending && (count != 4'(DEPTH));
  assign cfd_tag = accept;
  assign target = step + 7'd1 + 7'(step_ending) + 7'(energy_offset);

  assign timing_write = cfd_valid && cfd_result_tag && (timing_pointer != tail);
  assign measure = sum_valid && view_ready && (target_view == sum_step);

  // s is at step j_t - 2 four cycles after the trigger, because a step that ends with the trigger completes that sum three edges later
  // the energy is the rise of s from there, so offsets left in s by earlier pulses cancel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_delay <= '0;
      for (int i = 0; i < 3; i++) begin
        base_delay_index[i] <= '0;
      end
      base_write <= 1'b0;
      base_index <= '0;
    end else begin
      base_delay <= flushing ? 3'd0 : {base_delay[1:0], accept};
      base_delay_index[0] <= tail_index;
      base_delay_index[1] <= base_delay_index[0];
      base_delay_index[2] <= base_delay_index[1];
      base_write <= base_delay[2] && !flushing;
      base_index <= base_delay_index[2];
    end
  end

  // The target and base of the entry at the energy pointer are read a cycle ahead. Both were written
  // at least two steps before its sum can match. The copies are stale for a cycle after the pointer
  // moves or the entry is taken in, so no match is looked for then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_view <= '0;
      base_view <= '0;
      view_ready <= 1'b0;
    end else begin
      target_view <= entry_target[energy_index];
      base_view <= entry_base[energy_index];
      view_ready <= (energy_pointer != tail) && !measure && !flushing;
    end
  end

  // Rise of s in three parts, each upper part formed for both carries from the copies in every
  // cycle, and the parts of the match cycle chosen by the registered carries in the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_part <= '0;
      low_carry <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        middle_part[i] <= '0;
        middle_carry[i] <= 1'b0;
        top_part[i] <= '0;
      end
      rise_low_valid <= 1'b0;
      rise_low_index <= '0;
      rise_valid <= 1'b0;
      rise_index <= '0;
    end else begin
      {low_carry, low_part} <= {1'b0, sum_low[11:0]} + {1'b0, ~base_view[11:0]} + 13'd1;
      {middle_carry[0], middle_part[0]} <= {1'b0, sum_low[23:12]} + {1'b0, ~base_view[23:12]};
      {middle_carry[1], middle_part[1]} <= {1'b0, sum_low[23:12]} + {1'b0, ~base_view[23:12]} + 13'd1;
      top_part[0] <= sum_low[34:24] + ~base_view[34:24];
      top_part[1] <= sum_low[34:24] + ~base_view[34:24] + 11'd1;
      rise_low_valid <= measure && !flushing;
      rise_low_index <= energy_index;
      rise_valid <= rise_low_valid && !flushing;
      rise_index <= rise_low_index;
    end
  end

  clock_gate u_rise_gate (
    .clk(clk),
    .enable(rise_low_valid),
    .test_enable(scan_en),
    .gated_clk(rise_clk)
  );

  always_ff @(posedge rise_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_low <= '0;
      rise_high <= '0;
    end else begin
      rise_low <= low_part;
      rise_high <= {top_part[middle_carry[low_carry]], middle_part[low_carry]};
    end
  end

  assign rise = $signed({rise_high, rise_low});

  assign rise_scaled = rise >>> energy_shift;

  always_comb begin
    if (rise_scaled < 0) begin
      energy = '0;
    end else if (rise_scaled > 35'sd65535) begin
      energy = '1;
    end else begin
      energy = rise_scaled[15:0];
    end
  end

  // head leaves the queue once timed and measured
  assign writing = write_phase != 2'd0;
  assign head_ready = (count != '0) && entry_timed[head_index] && entry_measured[head_index];
  assign take = head_ready && !writing && !flushing;
  assign keep = take && fifo_room && !fifo_clear;
  assign abort = writing && fifo_clear;
  assign mark_previous = pileup_close && last_queued && (count > (take ? 4'd1 : 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_target[i] <= '0;
        entry_pileup[i] <= 1'b0;
        entry_timed[i] <= 1'b0;
        entry_measured[i] <= 1'b0;
      end
    end else if (!flushing) begin
      if (accept) begin
        entry_target[tail_index] <= target;
        entry_pileup[tail_index] <= pileup_close;
        entry_timed[tail_index] <= 1'b0;
        entry_measured[tail_index] <= 1'b0;
      end
      if (fire && mark_previous) begin
        entry_pileup[previous_index] <= 1'b1;
      end
      if (timing_write) begin
        entry_timed[timing_index] <= 1'b1;
      end
      if (rise_valid) begin
        entry_measured[rise_index] <= 1'b1;
      end
    end
  end

  // entry fields written once per hit
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic base_clk;
    logic timing_clk;
    logic energy_clk;

    clock_gate u_base_gate (
      .clk(clk),
      .enable(!flushing && base_write && base_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_base[i] <= '0;
      end else begin
        entry_base[i] <= sum_low;
      end
    end

    clock_gate u_timing_gate (
      .clk(clk),
      .enable(!flushing && timing_write && timing_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(timing_clk)
    );

    always_ff @(posedge timing_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_coarse[i] <= '0;
        entry_fine[i] <= '0;
        entry_found[i] <= 1'b0;
      end else begin
        entry_coarse[i] <= cfd_coarse;
        entry_fine[i] <= cfd_fine;
        entry_found[i] <= cfd_found;
      end
    end

    clock_gate u_energy_gate (
      .clk(clk),
      .enable(!flushing && rise_valid && rise_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(energy_clk)
    );

    always_ff @(posedge energy_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_energy[i] <= '0;
      end else begin
        entry_energy[i] <= energy;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      timing_pointer <= '0;
      energy_pointer <= '0;
      count <= '0;
      last_queued <= 1'b0;
    end else if (flushing) begin
      head <= '0;
      tail <= '0;
      timing_pointer <= '0;
      energy_pointer <= '0;
      count <= '0;
      last_queued <= 1'b0;
    end else begin
      if (accept) begin
        tail <= tail + 4'd1;
      end
      if (take) begin
        head <= head + 4'd1;
      end
      if (timing_write) begin
        timing_pointer <= timing_pointer + 4'd1;
      end
      if (measure) begin
        energy_pointer <= energy_pointer + 4'd1;
      end
      count <= count + 4'(accept) - 4'(take);
      if (fire) begin
        last_queued <= accept;
      end
    end
  end

  // two words in consecutive cycles, commit while the high word is at the macro
  assign write_valid = (write_phase == 2'd1) || (write_phase == 2'd2);
  assign write_odd = write_phase == 2'd2;
  assign write_word = write_odd ? record[63:32] : record[31:0];
  assign write_commit = (write_phase == 2'd3) && !flushing && !fifo_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= '0;
    end else if (flushing || abort) begin
      write_phase <= '0;
    end else if (keep) begin
      write_phase <= 2'd1;
    end else if (writing) begin
      write_phase <= write_phase + 2'd1;
    end
  end

  // keep implies neither a flush nor an abort
  clock_gate u_record_gate (
    .clk(clk),
    .enable(keep),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record.start <= 1'b0;
      record.pileup <= entry_pileup[head_index];
      record.lost <= lost_pending;
      record.cfd_valid <= entry_found[head_index];
      record.channel <= 4'(INDEX);
      record.energy <= entry_energy[head_index];
      record.fine <= entry_fine[head_index];
      record.coarse <= entry_coarse[head_index];
    end
  end

  // lost hits: full queue, no room, flush, link-side clear
  always_comb begin
    lost_increment = '0;
    if (flushing) begin
      lost_increment = count + 4'(writing) + 4'(fire);
    end else begin
      lost_increment = 4'(fire && !accept) + 4'(take && !keep) + 4'(abort);
    end
  end

  assign loss = lost_increment != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
    end else if (keep) begin
      lost_pending <= loss;
    end else if (loss) begin
      lost_pending <= 1'b1;
    end
  end

  // Counters in halves of 16 bits. A count of one steps the upper half when the lower half is all
  // ones, which is known a cycle ahead, and the lost count carries into its upper half a cycle late
  // while its lower half is shown a cycle late too, so that a read never sees half a carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_counted <= 1'b0;
      pileup_counted <= 1'b0;
      hits_full <= 1'b0;
      records_full <= 1'b0;
      pileups_full <= 1'b0;
      lost_added <= '0;
      lost_low <= '0;
      lost_carry <= 1'b0;
      status.hits[15:0] <= '0;
      status.records[15:0] <= '0;
      status.lost <= '0;
      status.pileups[15:0] <= '0;
      status.drained <= 1'b1;
    end else begin
      commit_counted <= write_commit;
      pileup_counted <= write_commit && record.pileup;

      status.hits[15:0] <= status.hits[15:0] + 16'(fire);
      hits_full <= fire ? (status.hits[15:0] == 16'hFFFE) : (status.hits[15:0] == 16'hFFFF);

      status.records[15:0] <= status.records[15:0] + 16'(commit_counted);
      records_full <= commit_counted ? (status.records[15:0] == 16'hFFFE) : (status.records[15:0] == 16'hFFFF);

      status.pileups[15:0] <= status.pileups[15:0] + 16'(pileup_counted);
      pileups_full <= pileup_counted ? (status.pileups[15:0] == 16'hFFFE) : (status.pileups[15:0] == 16'hFFFF);

      lost_added <= lost_increment;
      {lost_carry, lost_low} <= {1'b0, lost_low} + 17'(lost_added);
      status.lost[15:0] <= lost_low;
      status.lost[31:16] <= status.lost[31:16] + 16'(lost_carry);

      status.drained <= !enable && !fire && (count == '0) && !writing;
    end
  end

  // upper count halves
  clock_gate u_hits_gate (
    .clk(clk),
    .enable(fire && hits_full),
    .test_enable(scan_en),
    .gated_clk(hits_clk)
  );

  always_ff @(posedge hits_clk or negedge rst_n) begin
    if (!rst_n) begin
      status.hits[31:16] <= '0;
    end else begin
      status.hits[31:16] <= status.hits[31:16] + 16'd1;
    end
  end

  clock_gate u_records_gate (
    .clk(clk),
    .enable(commit_counted && records_full),
    .test_enable(scan_en),
    .gated_clk(records_clk)
  );

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      status.records[31:16] <= '0;
    end else begin
      status.records[31:16] <= status.records[31:16] + 16'd1;
    end
  end

  clock_gate u_pileups_gate (
    .clk(clk),
    .enable(pileup_counted && pileups_full),
    .test_enable(scan_en),
    .gated_clk(pileups_clk)
  );

  always_ff @(posedge pileups_clk or negedge rst_n) begin
    if (!rst_n) begin
      status.pileups[31:16] <= '0;
    end else begin
      status.pileups[31:16] <= status.pileups[31:16] + 16'd1;
    end
  end

  // the measured entry's base was written well before its copy was taken
  base_ahead : assert property (
    @(posedge clk) disable iff (!rst_n || flushing)
    measure |-> !$past(base_write && base_index == energy_index)
  );

  // every record leaves within the latency limit of its coarse sample
  // sample_time is one behind the counter, hence the strict compare
  latency_limit : assert property (
    @(posedge clk) disable iff (!rst_n || flushing)
    write_commit |-> (sample_time - record.coarse) < 32'(LATENCY_LIMIT)
  );

endmodule
