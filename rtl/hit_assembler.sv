module hit_assembler
  import event_builder_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            flushing,
  input  logic            fifo_clear,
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
  logic        entry_found [DEPTH];
  logic        entry_pileup [DEPTH];
  logic        entry_timed [DEPTH];
  logic        entry_measured [DEPTH];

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
  logic               rise_low_valid;
  logic [2:0]         rise_low_index;
  logic [17:0]        rise_low;
  logic               rise_carry;
  logic [16:0]        rise_high;
  logic               rise_valid;
  logic [2:0]         rise_index;
  logic signed [34:0] rise;
  logic signed [34:0] rise_scaled;
  logic [15:0]        energy;

  // record being written
  record_t     record;
  logic [1:0]  write_phase;
  logic        writing;
  logic        abort;
  logic        lost_pending;
  logic [3:0]  lost_increment;
  logic        loss;

  assign head_index = head[2:0];
  assign tail_index = tail[2:0];
  assign previous_index = tail_index - 3'd1;
  assign timing_index = timing_pointer[2:0];
  assign energy_index = energy_pointer[2:0];

  // admission and sample point j_t + k + floor(m/2)
  // y[n_t] enters the step after the current one, or the one after that if the current step ends with the trigger
  assign accept = fire && !flushing && (count != 4'(DEPTH));
  assign cfd_tag = accept;
  assign target = step + 7'd1 + 7'(step_ending) + 7'(energy_offset);

  assign timing_write = cfd_valid && cfd_result_tag && (timing_pointer != tail);
  assign measure = sum_valid && (energy_pointer != tail)
                && (entry_target[energy_index] == sum_step);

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

  // rise of s in two halves, the borrow registered between them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_low_valid <= 1'b0;
      rise_low_index <= '0;
      rise_low <= '0;
      rise_carry <= 1'b0;
      rise_high <= '0;
      rise_valid <= 1'b0;
      rise_index <= '0;
    end else begin
      rise_low_valid <= measure && !flushing;
      rise_valid <= rise_low_valid && !flushing;
      rise_index <= rise_low_index;
      if (measure) begin
        rise_low_index <= energy_index;
        {rise_carry, rise_low} <= {1'b0, sum_low[17:0]} + {1'b0, ~entry_base[energy_index][17:0]} + 19'd1;
      end
      if (rise_low_valid) begin
        rise_high <= sum_low[34:18] + ~entry_base[rise_low_index][34:18] + 17'(rise_carry);
      end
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
        entry_base[i] <= '0;
        entry_coarse[i] <= '0;
        entry_fine[i] <= '0;
        entry_energy[i] <= '0;
        entry_found[i] <= 1'b0;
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
        entry_coarse[timing_index] <= cfd_coarse;
        entry_fine[timing_index] <= cfd_fine;
        entry_found[timing_index] <= cfd_found;
        entry_timed[timing_index] <= 1'b1;
      end
      if (base_write) begin
        entry_base[base_index] <= sum_low;
      end
      if (rise_valid) begin
        entry_energy[rise_index] <= energy;
        entry_measured[rise_index] <= 1'b1;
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
      record <= '0;
    end else if (flushing || abort) begin
      write_phase <= '0;
    end else begin
      if (keep) begin
        write_phase <= 2'd1;
        record.start <= 1'b0;
        record.pileup <= entry_pileup[head_index];
        record.lost <= lost_pending;
        record.cfd_valid <= entry_found[head_index];
        record.channel <= 4'(INDEX);
        record.energy <= entry_energy[head_index];
        record.fine <= entry_fine[head_index];
        record.coarse <= entry_coarse[head_index];
      end else if (writing) begin
        write_phase <= write_phase + 2'd1;
      end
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

  // counters and drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status.hits <= '0;
      status.records <= '0;
      status.lost <= '0;
      status.pileups <= '0;
      status.drained <= 1'b1;
    end else begin
      status.hits <= status.hits + 32'(fire);
      status.records <= status.records + 32'(write_commit);
      status.lost <= status.lost + 32'(lost_increment);
      status.pileups <= status.pileups + 32'(write_commit && record.pileup);
      status.drained <= !enable && !fire && (count == '0) && !writing;
    end
  end

  // every record leaves within the latency limit of its coarse sample
  // sample_time is one behind the counter, hence the strict compare
  latency_limit : assert property (
    @(posedge clk) disable iff (!rst_n || flushing)
    write_commit |-> (sample_time - record.coarse) < 32'(LATENCY_LIMIT)
  );

endmodule
