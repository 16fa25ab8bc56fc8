module trigger_monitor #(
  parameter int CHANNELS = 5
) (
  input logic                clk_smp,
  input logic                rst_smp_n,
  input logic                ts_sync,
  input logic [CHANNELS-1:0] adc_trigger
);

  import bench_pkg::*;

  logic [CHANNELS-1:0] crossed;
  logic [CHANNELS-1:0] expected;
  logic [CHANNELS-1:0] judged;
  longint quiet_until = 0;
  longint predicted[CHANNELS];

  initial begin
    crossed = '0;
    expected = '0;
    judged = '0;
    foreach (predicted[c]) predicted[c] = -100000;
  end

  // the strobe seen before edge e was loaded at edge e - 1 for the sample captured at edge e - 5
  always @(posedge clk_smp) begin
    longint n = smp_edge;
    if (ts_sync) quiet_until = n + 48 + 40;
    for (int c = 0; c < CHANNELS; c++) begin
      bit over = stimulus::crossing(c, n);
      bit free = (n - predicted[c] > stimulus::holdoff_of(applied[c])) &&
                 (n - last_trigger[c] > stimulus::holdoff_of(applied[c]));
      bit sure = strict[c] && rst_smp_n && n > quiet_until;
      crossed[c] <= over;
      judged[c] <= sure;
      expected[c] <= sure && enabled[c] && over && free;
      if (sure && enabled[c] && over && free) predicted[c] = n;
      if (adc_trigger[c] && rst_smp_n) stimulus::on_strobe(c, n - 5);
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    latency : assert property (@(posedge clk_smp) disable iff (!rst_smp_n)
        adc_trigger[c] |-> $past(crossed[c], 4))
      else $error("BENCH FAIL channel %0d strobe without a crossing four edges earlier", c);

    owed : assert property (@(posedge clk_smp) disable iff (!rst_smp_n)
        $past(judged[c], 4) |-> (adc_trigger[c] == $past(expected[c], 4)))
      else $error("BENCH FAIL channel %0d strobe %0d, expected %0d", c, adc_trigger[c], $past(expected[c], 4));

    single : assert property (@(posedge clk_smp) disable iff (!rst_smp_n)
        adc_trigger[c] |=> !adc_trigger[c])
      else $error("BENCH FAIL channel %0d strobe longer than one cycle", c);
  end

endmodule
