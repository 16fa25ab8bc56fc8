module adc_source #(
  parameter int CHANNELS = 5
) (
  input  logic                   clk_smp,
  output logic [15*CHANNELS-1:0] adc_sample,
  output logic                   ts_sync
);

  import bench_pkg::*;

  int sync_left = 0;

  initial begin
    adc_sample = '0;
    ts_sync = 1'b0;
  end

  // the value driven after edge e is captured at edge e + 1
  always @(posedge clk_smp) begin
    for (int c = 0; c < CHANNELS; c++) begin
      adc_sample[15*c +: 15] <= 15'(stimulus::x_at(c, smp_edge + 1));
    end

    // ts_sync is high at edges e + 1 to e + cycles, and the sample after the last one takes the preset
    if (sync_request) begin
      sync_request = 0;
      sync_left = sync_cycles;
      ts_sync <= 1'b1;
    end else if (sync_left > 1) begin
      sync_left--;
    end else if (sync_left == 1) begin
      sync_left = 0;
      ts_sync <= 1'b0;
      sync_edge = smp_edge;
      event_model::model::new_epoch(smp_edge + 1, sync_preset, 1);
      sync_done = 1;
    end

    smp_edge <= smp_edge + 1;
  end

endmodule
