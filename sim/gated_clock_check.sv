// every gated clock must be known once all three domains are out of reset
module gated_clock_check (
  input logic CLK,
  input logic GCLK
);

  initial four_state_tb.gated_clocks++;

  always @(CLK or GCLK) begin
    if (four_state_tb.inside_gated_window()) begin
      four_state_tb.gated_samples++;
      if ($isunknown(GCLK)) begin
        four_state_tb.gated_unknown($sformatf("%m"));
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 gated_clock_check u_gated_clock_check (.CLK(CLK), .GCLK(GCLK));
