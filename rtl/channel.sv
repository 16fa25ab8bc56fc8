module channel
  import event_builder_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                               clk_smp,
  input  logic                               rst_smp_n,
  input  logic                               scan_en,
  input  logic [14:0]                        adc_sample,
  output logic                               adc_trigger,
  output logic [5:0]                         adc_offset,
  input  logic [47:0]                        timestamp,
  input  logic                               flushing,
  input  logic                               fifo_clear,
  input  event_builder_pkg::channel_config_t settings,
  output event_builder_pkg::channel_status_t status,
  input  logic                               clk_link,
  input  logic                               rst_link_n,
  input  logic                               read_clear,
  input  logic                               pop,
  output event_builder_pkg::record_t         head_record,
  output logic                               head_valid,
  output logic                               fifo_empty,
  output logic [8:0]                         fifo_count,
  output logic [47:0]                        watermark
);

  // applied settings
  logic [14:0]        threshold;
  logic [2:0]         gap;
  logic [7:0]         holdoff;
  logic [8:0]         pileup_interval;
  logic [15:0]        pole_zero;
  logic [3:0]         energy_shift;
  logic [3:0]         cfd_delay;
  logic [2:0]         cfd_fraction;
  logic [3:0]         baseline_shift;
  logic [5:0]         tap_rise;
  logic [5:0]         tap_length;
  logic [5:0]         tap_total;
  logic [5:0]         energy_offset;
  logic               settings_restart;

  // sample path
  logic [14:0]        sample;
  logic [14:0]        sample_delayed;
  logic [47:0]        sample_time;
  logic               fire;
  logic               holdoff_active;
  logic               pileup_close;
  logic               pileup_active;
  logic               present;
  logic signed [15:0] restored;
  logic signed [18:0] decimated;
  logic [2:0]         phase;
  logic               strobe;
  logic               filter_restart;
  logic               settings_waiting;
  logic [6:0]         step;
  logic               sum_valid;
  logic [34:0]        sum_low;
  logic [6:0]         sum_step;

  // timing and records
  logic               cfd_tag;
  logic               cfd_valid;
  logic               cfd_result_tag;
  logic               cfd_found;
  logic [7:0]         cfd_fine;
  logic [31:0]        cfd_coarse;
  logic               fifo_room;
  logic               write_valid;
  logic               write_odd;
  logic [31:0]        write_word;
  logic               write_commit;

  channel_settings u_settings (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .scan_en(scan_en),
    .received(settings),
    .drained(status.drained),
    .threshold(threshold),
    .gap(gap),
    .holdoff(holdoff),
    .pileup(pileup_interval),
    .pole_zero(pole_zero),
    .energy_shift(energy_shift),
    .cfd_delay(cfd_delay),
    .cfd_fraction(cfd_fraction),
    .baseline_shift(baseline_shift),
    .tap_rise(tap_rise),
    .tap_length(tap_length),
    .tap_total(tap_total),
    .energy_offset(energy_offset),
    .restart(settings_restart)
  );

  adc_port u_port (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .adc_sample(adc_sample),
    .trigger(fire),
    .offset(settings.offset),
    .sample(sample),
    .adc_trigger(adc_trigger),
    .adc_offset(adc_offset)
  );

  // timestamp of the sample in the port register
  // the counter arrives from the north edge over a long route, so it is registered once here and used only through this copy
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_time <= '0;
    end else begin
      sample_time <= timestamp;
    end
  end

  fast_trigger u_trigger (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .sample(sample),
    .threshold(threshold),
    .gap(gap),
    .holdoff(holdoff),
    .enable(settings.enable),
    .flushing(flushing),
    .fire(fire),
    .holdoff_active(holdoff_active),
    .sample_delayed(sample_delayed)
  );

  pileup_inspector u_pileup (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .fire(fire),
    .interval(pileup_interval),
    .close(pileup_close),
    .active(pileup_active)
  );

  assign present = fire || holdoff_active || pileup_active;

  baseline_restorer u_baseline (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .sample(sample_delayed),
    .present(present),
    .flushing(flushing),
    .shift(baseline_shift),
    .restored(restored)
  );

  // New settings restart the energy filter on the next strobe, so that its phase steps line up
  // with the decimation phase, which keeps running.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      settings_waiting <= 1'b0;
    end else begin
      settings_waiting <= !flushing && !strobe && (settings_waiting || settings_restart);
    end
  end

  assign filter_restart = flushing || (strobe && (settings_waiting || settings_restart));

  decimator u_decimator (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .scan_en(scan_en),
    .restart(flushing),
    .restored(restored),
    .decimated(decimated),
    .phase(phase),
    .strobe(strobe)
  );

  energy_filter u_energy (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .scan_en(scan_en),
    .restart(filter_restart),
    .strobe(strobe),
    .phase(phase),
    .decimated(decimated),
    .tap_rise(tap_rise),
    .tap_length(tap_length),
    .tap_total(tap_total),
    .pole_zero(pole_zero),
    .step(step),
    .sum_valid(sum_valid),
    .sum_low(sum_low),
    .sum_step(sum_step)
  );

  cfd_timing u_cfd (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .scan_en(scan_en),
    .flushing(flushing),
    .restored(restored),
    .delay(cfd_delay),
    .fraction(cfd_fraction),
    .timestamp_low(sample_time[31:0]),
    .start(fire),
    .start_tag(cfd_tag),
    .result_valid(cfd_valid),
    .result_tag(cfd_result_tag),
    .result_found(cfd_found),
    .result_fine(cfd_fine),
    .result_coarse(cfd_coarse)
  );

  hit_assembler #(
    .INDEX(INDEX)
  ) u_assembler (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .scan_en(scan_en),
    .enable(settings.enable),
    .flushing(flushing),
    .fifo_clear(fifo_clear),
    .restart_pending(settings_waiting || settings_restart),
    .fire(fire),
    .pileup_close(pileup_close),
    .step(step),
    .step_ending(strobe),
    .energy_offset(energy_offset),
    .energy_shift(energy_shift),
    .sum_valid(sum_valid),
    .sum_low(sum_low),
    .sum_step(sum_step),
    .cfd_tag(cfd_tag),
    .cfd_valid(cfd_valid),
    .cfd_result_tag(cfd_result_tag),
    .cfd_found(cfd_found),
    .cfd_fine(cfd_fine),
    .cfd_coarse(cfd_coarse),
    .fifo_room(fifo_room),
    .sample_time(sample_time[31:0]),
    .write_valid(write_valid),
    .write_odd(write_odd),
    .write_word(write_word),
    .write_commit(write_commit),
    .status(status)
  );

  channel_fifo u_fifo (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .scan_en(scan_en),
    .flushing(flushing),
    .fifo_clear(fifo_clear),
    .write_valid(write_valid),
    .write_odd(write_odd),
    .write_word(write_word),
    .write_commit(write_commit),
    .fifo_room(fifo_room),
    .sample_time(sample_time),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .read_clear(read_clear),
    .pop(pop),
    .head_record(head_record),
    .head_valid(head_valid),
    .fifo_empty(fifo_empty),
    .fifo_count(fifo_count),
    .watermark(watermark)
  );

  // the strobe register loads at the fourth edge after the port captured the crossing sample
  let crossed_before(depth) =
    $signed({1'b0, $past(sample, depth)}) - $signed({1'b0,
        ($past(gap, depth) == 3'd1) ? $past(sample, depth + 1) :
        ($past(gap, depth) == 3'd2) ? $past(sample, depth + 2) :
        ($past(gap, depth) == 3'd3) ? $past(sample, depth + 3) :
        ($past(gap, depth) == 3'd4) ? $past(sample, depth + 4) :
        ($past(gap, depth) == 3'd5) ? $past(sample, depth + 5) :
        ($past(gap, depth) == 3'd6) ? $past(sample, depth + 6) : $past(sample, depth + 7)})
    >= $signed({1'b0, $past(threshold, depth)});

  trigger_in_time : assert property (
    @(posedge clk_smp) disable iff (!rst_smp_n)
    crossed_before(4)
    && $past(settings.enable && !status.drained, 4)
    && $past(settings.enable && !status.drained, 3)
    && $past(settings.enable && !flushing && !holdoff_active, 2)
    |-> adc_trigger
  );

  trigger_not_early : assert property (
    @(posedge clk_smp) disable iff (!rst_smp_n)
    adc_trigger && !$past(status.drained, 3) && !$past(status.drained, 4)
    |-> crossed_before(4)
  );

endmodule
