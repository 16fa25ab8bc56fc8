module adc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] adc_sample,
  input  logic        trigger,
  input  logic [5:0]  offset,
  output logic [14:0] sample,
  output logic        adc_trigger,
  output logic [5:0]  adc_offset
);

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      adc_trigger <= 1'b0;
      adc_offset <= 6'h20;
    end else begin
      sample <= adc_sample;
      adc_trigger <= trigger;
      adc_offset <= offset;
    end
  end

endmodule
