module gray_sync #(
  parameter int WIDTH = 9,
  parameter int STAGES = 4
) (
  input  logic             clk_source,
  input  logic             rst_source_n,
  input  logic [WIDTH-1:0] count,
  input  logic             clk_target,
  input  logic             rst_target_n,
  output logic [WIDTH-1:0] count_target
);

  logic [WIDTH-1:0] gray_source;
  logic [WIDTH-1:0] gray_target;
  logic [WIDTH-1:0] binary_target;

  // source register, one bit changes per step
  always_ff @(posedge clk_source or negedge rst_source_n) begin
    if (!rst_source_n) begin
      gray_source <= '0;
    end else begin
      gray_source <= count ^ (count >> 1);
    end
  end

  sync_cell #(
    .WIDTH(WIDTH),
    .STAGES(STAGES)
  ) u_sync (
    .clk(clk_target),
    .rst_n(rst_target_n),
    .d(gray_source),
    .q(gray_target)
  );

  // gray to binary as a log-depth suffix xor, since a 48-bit chain would not fit in one cycle
  always_comb begin
    binary_target = gray_target;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      binary_target = binary_target ^ (binary_target >> span);
    end
  end

  always_ff @(posedge clk_target or negedge rst_target_n) begin
    if (!rst_target_n) begin
      count_target <= '0;
    end else begin
      count_target <= binary_target;
    end
  end

endmodule
