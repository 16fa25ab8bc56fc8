module event_builder #(
  parameter int CHANNELS = 5
) (
  input  logic                    clk_smp,
  input  logic [15*CHANNELS-1:0]  adc_sample,
  output logic [CHANNELS-1:0]     adc_trigger,
  output logic [6*CHANNELS-1:0]   adc_offset,
  input  logic                    clk_link,
  input  logic                    rst_link_n,
  output logic [15:0]             link_data,
  output logic                    link_kchar,
  input  logic                    link_ready,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  input  logic                    ts_sync,
  input  logic                    rst_smp_n,
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,
  input  logic                    test_occ_smp,
  input  logic                    test_occ_link,
  input  logic                    test_occ_double
);

  import event_builder_pkg::*;

  // reset values of the settings, as the register file holds them
  localparam channel_config_t CHANNEL_RESET = '{
    enable: 1'b0,
    offset: 6'h20,
    threshold: 15'd100,
    gap: 3'd2,
    holdoff: 8'd32,
    pileup: 9'd64,
    rise: 6'd4,
    flat: 6'd4,
    energy_shift: 4'd3,
    pole_zero: 16'd0,
    cfd_delay: 4'd2,
    cfd_fraction: 3'd4,
    baseline_shift: 4'd6
  };

  localparam builder_config_t BUILDER_RESET = '{
    window: 10'd16,
    multiplicity_min: 4'd1,
    multiplicity_max: 4'd15,
    link_timeout: 21'h10_0000
  };

  localparam int SAMPLE_CONFIG_BITS = TIMESTAMP_BITS + CHANNELS * $bits(channel_config_t);
  localparam int LINK_CONFIG_BITS = $bits(builder_config_t) + 2 * CHANNELS;
  localparam logic [SAMPLE_CONFIG_BITS-1:0] SAMPLE_CONFIG_RESET = {48'd0, {CHANNELS{CHANNEL_RESET}}};
  localparam logic [LINK_CONFIG_BITS-1:0] LINK_CONFIG_RESET = {BUILDER_RESET, {(2 * CHANNELS){1'b0}}};

  // clocks
  logic clk_smp_tree;
  logic clk_link_tree;
  logic hclk_tree;

  // resets and ready indicators
  logic rst_smp_sync_n;
  logic rst_link_sync_n;
  logic rst_hclk_sync_n;
  logic rst_marker_n;
  logic ready_smp;
  logic ready_link;
  logic ready_hclk;
  logic ready_link_on_smp;
  logic ready_hclk_on_smp;
  logic ready_smp_on_link;
  logic ready_hclk_on_link;
  logic ready_smp_on_hclk;
  logic ready_link_on_hclk;

  // flush
  logic [47:0] timestamp;
  logic flushing;
  logic fifo_clear;
  logic flush_request;
  logic flush_request_on_link;
  logic flush_request_on_marker;
  logic flush_acknowledge;
  logic flush_acknowledge_on_smp;

  // settings, hclk master copy and received copies
  logic [47:0] ts_preset;
  channel_config_t [CHANNELS-1:0] channel_settings;
  builder_config_t builder_settings;
  logic [CHANNELS-1:0] required_mask;
  logic [CHANNELS-1:0] veto_mask;
  logic sample_start;
  logic link_start;
  logic sample_busy;
  logic link_busy;
  logic [47:0] ts_preset_smp;
  channel_config_t [CHANNELS-1:0] channel_settings_smp;
  builder_config_t builder_settings_link;
  logic [CHANNELS-1:0] required_mask_link;
  logic [CHANNELS-1:0] veto_mask_link;

  // counters and flags, fast domain and hclk copies
  channel_status_t [CHANNELS-1:0] channel_status_smp;
  channel_status_t [CHANNELS-1:0] channel_status_hclk;
  builder_status_t builder_status_link;
  builder_status_t builder_status_hclk;
  logic sample_copy_valid;
  logic link_copy_valid;

  // channels to builder
  record_t head_record [CHANNELS];
  logic [CHANNELS-1:0] head_valid;
  logic [CHANNELS-1:0] fifo_empty;
  logic [8:0] fifo_count [CHANNELS];
  logic [47:0] watermark [CHANNELS];
  logic [CHANNELS-1:0] pop;
  logic read_clear;

  // clock roots
  clock_controller u_clock_smp (
    .clk_functional(clk_smp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .select(test_occ_smp),
    .double_pulse(test_occ_double),
    .clk_out(clk_smp_tree)
  );

  clock_controller u_clock_link (
    .clk_functional(clk_link),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .select(test_occ_link),
    .double_pulse(test_occ_double),
    .clk_out(clk_link_tree)
  );

  clock_mux u_clock_hclk (
    .clk_0(hclk),
    .clk_1(scan_clk),
    .select(test_mode),
    .clk_out(hclk_tree)
  );

  // resets
  reset_control u_reset_smp (
    .clk(clk_smp_tree),
    .rst_in_n(rst_smp_n),
    .test_mode(test_mode),
    .rst_n(rst_smp_sync_n),
    .ready(ready_smp)
  );

  reset_control u_reset_link (
    .clk(clk_link_tree),
    .rst_in_n(rst_link_n),
    .test_mode(test_mode),
    .rst_n(rst_link_sync_n),
    .ready(ready_link)
  );

  reset_control u_reset_hclk (
    .clk(hclk_tree),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_n(rst_hclk_sync_n),
    .ready(ready_hclk)
  );

  // The time-marker source keeps its place through a reset of the link domain alone, so that no
  // marker is sent twice; only a sample-domain reset, which restarts the timestamp, clears it.
  reset_sync u_reset_marker (
    .clk(clk_link_tree),
    .rst_in_n(rst_smp_n),
    .test_mode(test_mode),
    .rst_out_n(rst_marker_n)
  );

  // ready indicators into the sample domain
  ready_sync u_ready_link_on_smp (
    .clk(clk_smp_tree),
    .rst_n(rst_smp_sync_n),
    .test_mode(test_mode),
    .ready(ready_link),
    .source_reset_n(rst_link_n),
    .ready_out(ready_link_on_smp)
  );

  ready_sync u_ready_hclk_on_smp (
    .clk(clk_smp_tree),
    .rst_n(rst_smp_sync_n),
    .test_mode(test_mode),
    .ready(ready_hclk),
    .source_reset_n(hresetn),
    .ready_out(ready_hclk_on_smp)
  );

  // ready indicators into the link domain
  ready_sync u_ready_smp_on_link (
    .clk(clk_link_tree),
    .rst_n(rst_link_sync_n),
    .test_mode(test_mode),
    .ready(ready_smp),
    .source_reset_n(rst_smp_n),
    .ready_out(ready_smp_on_link)
  );

  ready_sync u_ready_hclk_on_link (
    .clk(clk_link_tree),
    .rst_n(rst_link_sync_n),
    .test_mode(test_mode),
    .ready(ready_hclk),
    .source_reset_n(hresetn),
    .ready_out(ready_hclk_on_link)
  );

  // ready indicators into hclk, on hresetn like the bus interface, so that a transfer taken in the
  // first cycle after release sees the fast domains as they are when it completes
  ready_sync u_ready_smp_on_hclk (
    .clk(hclk_tree),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .ready(ready_smp),
    .source_reset_n(rst_smp_n),
    .ready_out(ready_smp_on_hclk)
  );

  ready_sync u_ready_link_on_hclk (
    .clk(hclk_tree),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .ready(ready_link),
    .source_reset_n(rst_link_n),
    .ready_out(ready_link_on_hclk)
  );

  // flush handshake
  timestamp_counter u_timestamp (
    .clk_smp(clk_smp_tree),
    .rst_smp_n(rst_smp_sync_n),
    .ts_sync(ts_sync),
    .preset(ts_preset_smp),
    .flush_acknowledge(flush_acknowledge_on_smp),
    .sample_ready(ready_smp),
    .link_ready(ready_link_on_smp),
    .timestamp(timestamp),
    .flushing(flushing),
    .fifo_clear(fifo_clear),
    .flush_request(flush_request)
  );

  sync_cell #(
    .WIDTH(1),
    .STAGES(SYNC_STAGES)
  ) u_flush_request_sync (
    .clk(clk_link_tree),
    .rst_n(rst_link_sync_n),
    .d(flush_request),
    .q(flush_request_on_link)
  );

  // The flush request also crosses through stages that only a sample-domain reset clears, so that
  // the time-marker source sees a flush that begins and ends while the link domain is in reset.
  sync_cell #(
    .WIDTH(1),
    .STAGES(SYNC_STAGES)
  ) u_flush_marker_sync (
    .clk(clk_link_tree),
    .rst_n(rst_marker_n),
    .d(flush_request),
    .q(flush_request_on_marker)
  );

  sync_cell #(
    .WIDTH(1),
    .STAGES(SYNC_STAGES)
  ) u_flush_acknowledge_sync (
    .clk(clk_smp_tree),
    .rst_n(rst_smp_sync_n),
    .d(flush_acknowledge),
    .q(flush_acknowledge_on_smp)
  );

  // register file
  ahb_regs #(
    .CHANNELS(CHANNELS),
    .CHANNEL_RESET(CHANNEL_RESET),
    .BUILDER_RESET(BUILDER_RESET)
  ) u_ahb_regs (
    .hclk(hclk_tree),
    .hresetn(hresetn),
    .rst_hclk_n(rst_hclk_sync_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .sample_ready(ready_smp_on_hclk),
    .link_ready(ready_link_on_hclk),
    .sample_busy(sample_busy),
    .link_busy(link_busy),
    .sample_copy_valid(sample_copy_valid),
    .link_copy_valid(link_copy_valid),
    .sample_start(sample_start),
    .link_start(link_start),
    .ts_preset(ts_preset),
    .channel_settings(channel_settings),
    .builder_settings(builder_settings),
    .required_mask(required_mask),
    .veto_mask(veto_mask),
    .channel_status(channel_status_hclk),
    .builder_status(builder_status_hclk)
  );

  // settings into the fast domains
  config_sync #(
    .WIDTH(SAMPLE_CONFIG_BITS),
    .RESET_VALUE(SAMPLE_CONFIG_RESET)
  ) u_sample_config (
    .hclk(hclk_tree),
    .rst_hclk_n(rst_hclk_sync_n),
    .peer_ready(ready_smp_on_hclk),
    .start(sample_start),
    .settings({ts_preset, channel_settings}),
    .busy(sample_busy),
    .clk_fast(clk_smp_tree),
    .rst_fast_n(rst_smp_sync_n),
    .scan_en(scan_en),
    .fast_ready(ready_smp),
    .hclk_ready(ready_hclk_on_smp),
    .shadow({ts_preset_smp, channel_settings_smp})
  );

  config_sync #(
    .WIDTH(LINK_CONFIG_BITS),
    .RESET_VALUE(LINK_CONFIG_RESET)
  ) u_link_config (
    .hclk(hclk_tree),
    .rst_hclk_n(rst_hclk_sync_n),
    .peer_ready(ready_link_on_hclk),
    .start(link_start),
    .settings({builder_settings, required_mask, veto_mask}),
    .busy(link_busy),
    .clk_fast(clk_link_tree),
    .rst_fast_n(rst_link_sync_n),
    .scan_en(scan_en),
    .fast_ready(ready_link),
    .hclk_ready(ready_hclk_on_link),
    .shadow({builder_settings_link, required_mask_link, veto_mask_link})
  );

  // counters and flags into hclk
  status_sync #(
    .WIDTH(CHANNELS * $bits(channel_status_t))
  ) u_sample_status (
    .clk_fast(clk_smp_tree),
    .rst_fast_n(rst_smp_sync_n),
    .scan_en(scan_en),
    .fast_ready(ready_smp),
    .hclk_ready(ready_hclk_on_smp),
    .status(channel_status_smp),
    .hclk(hclk_tree),
    .rst_hclk_n(rst_hclk_sync_n),
    .peer_ready(ready_smp_on_hclk),
    .copy(channel_status_hclk),
    .copy_valid(sample_copy_valid)
  );

  status_sync #(
    .WIDTH($bits(builder_status_t))
  ) u_link_status (
    .clk_fast(clk_link_tree),
    .rst_fast_n(rst_link_sync_n),
    .scan_en(scan_en),
    .fast_ready(ready_link),
    .hclk_ready(ready_hclk_on_link),
    .status(builder_status_link),
    .hclk(hclk_tree),
    .rst_hclk_n(rst_hclk_sync_n),
    .peer_ready(ready_link_on_hclk),
    .copy(builder_status_hclk),
    .copy_valid(link_copy_valid)
  );

  // channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    channel #(
      .INDEX(c)
    ) u_channel (
      .clk_smp(clk_smp_tree),
      .rst_smp_n(rst_smp_sync_n),
      .scan_en(scan_en),
      .adc_sample(adc_sample[15*c +: 15]),
      .adc_trigger(adc_trigger[c]),
      .adc_offset(adc_offset[6*c +: 6]),
      .timestamp(timestamp),
      .flushing(flushing),
      .fifo_clear(fifo_clear),
      .settings(channel_settings_smp[c]),
      .status(channel_status_smp[c]),
      .clk_link(clk_link_tree),
      .rst_link_n(rst_link_sync_n),
      .read_clear(read_clear),
      .pop(pop[c]),
      .head_record(head_record[c]),
      .head_valid(head_valid[c]),
      .fifo_empty(fifo_empty[c]),
      .fifo_count(fifo_count[c]),
      .watermark(watermark[c])
    );
  end

  // builder
  event_assembly #(
    .CHANNELS(CHANNELS)
  ) u_event_assembly (
    .clk_link(clk_link_tree),
    .rst_link_n(rst_link_sync_n),
    .rst_marker_n(rst_marker_n),
    .scan_en(scan_en),
    .sample_ready(ready_smp_on_link),
    .flush_request(flush_request_on_link),
    .flush_seen(flush_request_on_marker),
    .flush_acknowledge(flush_acknowledge),
    .head_record(head_record),
    .head_valid(head_valid),
    .fifo_empty(fifo_empty),
    .fifo_count(fifo_count),
    .watermark(watermark),
    .pop(pop),
    .read_clear(read_clear),
    .settings(builder_settings_link),
    .required_mask(required_mask_link),
    .veto_mask(veto_mask_link),
    .status(builder_status_link),
    .link_data(link_data),
    .link_kchar(link_kchar),
    .link_ready(link_ready)
  );

  // scan chains are stitched by the layout flow, which also gates scan_out with test_mode
  assign scan_out = '0;

endmodule
