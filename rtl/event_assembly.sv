module event_assembly
  import event_builder_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                clk_link,
  input  logic                rst_link_n,
  input  logic                rst_marker_n,
  input  logic                scan_en,
  input  logic                sample_ready,
  input  logic                flush_request,
  input  logic                flush_seen,
  output logic                flush_acknowledge,
  input  record_t             head_record [CHANNELS],
  input  logic [CHANNELS-1:0] head_valid,
  input  logic [CHANNELS-1:0] fifo_empty,
  input  logic [8:0]          fifo_count [CHANNELS],
  input  logic [47:0]         watermark [CHANNELS],
  output logic [CHANNELS-1:0] pop,
  output logic                read_clear,
  input  builder_config_t     settings,
  input  logic [CHANNELS-1:0] required_mask,
  input  logic [CHANNELS-1:0] veto_mask,
  output builder_status_t     status,
  output logic [15:0]         link_data,
  output logic                link_kchar,
  input  logic                link_ready
);

  // merge to coincidence
  logic                write_slot;
  logic                winner_valid;
  logic                winner_head;
  logic                winner_marker;
  logic                winner_below_end;
  logic [CHANNELS-1:0] winner_channel;
  record_t             winner_record;
  logic                take;
  logic [31:0]         window_end;
  logic [7:0]          event_hits;

  // coincidence to event buffer
  logic                write_enable;
  record_t             write_record;
  logic                write_commit;
  logic                commit_before_write;
  logic                write_discard;
  logic                buffer_full;

  // event buffer to formatter
  logic                read_request;
  logic [9:0]          read_address;
  logic                read_valid;
  logic [63:0]         read_data;
  logic                release_record;
  logic [10:0]         commit_pointer;
  logic [10:0]         free_pointer;

  merge_unit #(
    .CHANNELS(CHANNELS)
  ) u_merge (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .rst_marker_n(rst_marker_n),
    .scan_en(scan_en),
    .sample_ready(sample_ready),
    .flush_request(flush_request),
    .flush_seen(flush_seen),
    .flush_acknowledge(flush_acknowledge),
    .head_record(head_record),
    .head_valid(head_valid),
    .fifo_empty(fifo_empty),
    .fifo_count(fifo_count),
    .watermark(watermark),
    .pop(pop),
    .read_clear(read_clear),
    .write_slot(write_slot),
    .window_end(window_end),
    .event_hits(event_hits),
    .take(take),
    .winner_valid(winner_valid),
    .winner_head(winner_head),
    .winner_marker(winner_marker),
    .winner_below_end(winner_below_end),
    .winner_channel(winner_channel),
    .winner_record(winner_record),
    .records_flushed(status.records_flushed)
  );

  coincidence_unit #(
    .CHANNELS(CHANNELS)
  ) u_coincidence (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .scan_en(scan_en),
    .clear(read_clear),
    .winner_valid(winner_valid),
    .winner_head(winner_head),
    .winner_marker(winner_marker),
    .winner_below_end(winner_below_end),
    .winner_channel(winner_channel),
    .winner_record(winner_record),
    .buffer_full(buffer_full),
    .window(settings.window),
    .multiplicity_min(settings.multiplicity_min),
    .multiplicity_max(settings.multiplicity_max),
    .required_mask(required_mask),
    .veto_mask(veto_mask),
    .take(take),
    .window_end(window_end),
    .event_hits(event_hits),
    .write_enable(write_enable),
    .write_record(write_record),
    .write_commit(write_commit),
    .commit_before_write(commit_before_write),
    .write_discard(write_discard),
    .events_accepted(status.events_accepted),
    .events_rejected(status.events_rejected),
    .records_truncated(status.records_truncated)
  );

  event_buffer u_event_buffer (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .scan_en(scan_en),
    .write_slot(write_slot),
    .write_enable(write_enable),
    .write_record(write_record),
    .write_commit(write_commit),
    .commit_before_write(commit_before_write),
    .write_discard(write_discard),
    .full(buffer_full),
    .read_request(read_request),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_data(read_data),
    .release_record(release_record),
    .commit_pointer(commit_pointer),
    .free_pointer(free_pointer)
  );

  link_formatter u_link_formatter (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .scan_en(scan_en),
    .write_slot(write_slot),
    .link_timeout(settings.link_timeout),
    .commit_pointer(commit_pointer),
    .free_pointer(free_pointer),
    .read_request(read_request),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_data(read_data),
    .release_record(release_record),
    .records_sent(status.records_sent),
    .records_expired(status.records_expired),
    .link_data(link_data),
    .link_kchar(link_kchar),
    .link_ready(link_ready)
  );

endmodule
