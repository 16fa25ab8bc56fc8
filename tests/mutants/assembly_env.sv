// event assembly alone, with packed ports and its reset held for the link domain's minimum
module event_assembly_env
  import event_builder_pkg::*;
#(
  parameter int CHANNELS = 5
) (
  input  logic                     clk_link,
  input  logic                     rst_link_n,
  input  logic                     scan_en,
  input  logic                     sample_ready,
  input  logic                     flush_request,
  output logic                     flush_acknowledge,
  input  logic [64*CHANNELS-1:0]   head_record,
  input  logic [CHANNELS-1:0]      head_valid,
  input  logic [CHANNELS-1:0]      fifo_empty,
  input  logic [9*CHANNELS-1:0]    fifo_count,
  input  logic [48*CHANNELS-1:0]   watermark,
  output logic [CHANNELS-1:0]      pop,
  output logic                     read_clear,
  input  builder_config_t          settings,
  input  logic [CHANNELS-1:0]      required_mask,
  input  logic [CHANNELS-1:0]      veto_mask,
  output builder_status_t          status,
  output logic [15:0]              link_data,
  output logic                     link_kchar,
  input  logic                     link_ready
);

  logic link_reset_n;
  record_t head_records [CHANNELS];
  logic [8:0] fifo_counts [CHANNELS];
  logic [47:0] watermarks [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign head_records[c] = head_record[64*c +: 64];
    assign fifo_counts[c] = fifo_count[9*c +: 9];
    assign watermarks[c] = watermark[48*c +: 48];
  end

  reset_stretch #(.CYCLES(5)) u_link_reset (.clk(clk_link), .pin_n(rst_link_n), .rst_n(link_reset_n));

  event_assembly #(
    .CHANNELS(CHANNELS)
  ) u_block (
    .clk_link(clk_link),
    .rst_link_n(link_reset_n),
    .scan_en(scan_en),
    .sample_ready(sample_ready),
    .flush_request(flush_request),
    .flush_acknowledge(flush_acknowledge),
    .head_record(head_records),
    .head_valid(head_valid),
    .fifo_empty(fifo_empty),
    .fifo_count(fifo_counts),
    .watermark(watermarks),
    .pop(pop),
    .read_clear(read_clear),
    .settings(settings),
    .required_mask(required_mask),
    .veto_mask(veto_mask),
    .status(status),
    .link_data(link_data),
    .link_kchar(link_kchar),
    .link_ready(link_ready)
  );

endmodule
