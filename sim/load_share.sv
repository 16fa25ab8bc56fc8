// enable share of every clock gate, over the whole run and over the bench's sustained window
module load_share_probe (
  input logic clk,
  input logic enable
);

  longint whole_cycles = 0;
  longint whole_loads = 0;
  longint window_cycles = 0;
  longint window_loads = 0;

  always @(posedge clk) begin
    whole_cycles++;
    if (enable) whole_loads++;
    if ($realtime >= event_builder_tb.u_rx.window_from && $realtime < event_builder_tb.u_rx.window_to) begin
      window_cycles++;
      if (enable) window_loads++;
    end
  end

  final $display("LOAD_SHARE %m %0d %0d %0d %0d", whole_loads, whole_cycles, window_loads, window_cycles);

endmodule

bind clock_gate load_share_probe u_load_share (.clk(clk), .enable(enable));
