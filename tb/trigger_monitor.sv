module trigger_monitor #(
  parameter int CHANNELS = 5
) (
  input logic                clk_smp,
  input logic                rst_smp_n,
  input logic                ts_sync,
  input logic [CHANNELS-1:0] adc_trigger
);

  import bench_pkg::*;

  // per edge, the filter crossing, the owed strobe and whether it is judged, newest first
  bit [CHANNELS-1:0] crossed[5];
  bit [CHANNELS-1:0] expected[5];
  bit [CHANNELS-1:0] judged[5];
  bit [CHANNELS-1:0] strobe_before;
  longint quiet_until = 0;
  longint predicted[CHANNELS];
  int failures = 0;

  initial begin
    foreach (crossed[i]) begin
      crossed[i] = '0;
      expected[i] = '0;
      judged[i] = '0;
    end
    strobe_before = '0;
    foreach (predicted[c]) predicted[c] = -100000;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) $display("BENCH FAIL %s (at %0t)", message, $realtime);
  endfunction

  // The strobe seen before edge e was loaded at edge e - 1 for the sample captured at edge e - 5.
  // These are procedural checks, because the simulator leaves concurrent assertions out unless
  // it is told to keep them.
  always @(posedge clk_smp) begin
    longint n;
    bit over, free, sure;
    n = smp_edge;
    if (ts_sync) quiet_until = n + 48 + 40;
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst_smp_n) begin
        if (adc_trigger[c] && !crossed[4][c])
          fail($sformatf("channel %0d strobe without a crossing four edges earlier", c));
        if (judged[4][c] && adc_trigger[c] != expected[4][c])
          fail($sformatf("channel %0d strobe %0d for sample %0d, expected %0d (last strobe for sample %0d)",
                         c, adc_trigger[c], n - 5, expected[4][c], last_trigger[c]));
        if (adc_trigger[c] && strobe_before[c])
          fail($sformatf("channel %0d strobe longer than one cycle", c));
      end
    end
    for (int i = 4; i > 0; i--) begin
      crossed[i] = crossed[i-1];
      expected[i] = expected[i-1];
      judged[i] = judged[i-1];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      over = stimulus::crossing(c, n);
      free = (n - predicted[c] > stimulus::holdoff_of(applied[c])) &&
             (n - last_trigger[c] > stimulus::holdoff_of(applied[c]));
      sure = strict[c] && rst_smp_n && n > quiet_until;
      crossed[0][c] = over;
      judged[0][c] = sure;
      expected[0][c] = sure && enabled[c] && over && free;
      if (sure && enabled[c] && over && free) predicted[c] = n;
      if (adc_trigger[c] && rst_smp_n) stimulus::on_strobe(c, n - 5);
    end
    strobe_before = rst_smp_n ? adc_trigger : '0;
  end

endmodule
