module ahb_regs #(
  parameter int CHANNELS = 8,
  parameter event_builder_pkg::channel_config_t CHANNEL_RESET,
  parameter event_builder_pkg::builder_config_t BUILDER_RESET
) (
  input  logic                                             hclk,
  input  logic                                             hresetn,
  input  logic                                             rst_hclk_n,
  input  logic                                             scan_en,
  input  logic                                             ahb_hsel,
  input  logic [11:0]                                      ahb_haddr,
  input  logic [1:0]                                       ahb_htrans,
  input  logic                                             ahb_hwrite,
  input  logic [2:0]                                       ahb_hsize,
  input  logic [31:0]                                      ahb_hwdata,
  input  logic                                             ahb_hready,
  output logic                                             ahb_hreadyout,
  output logic                                             ahb_hresp,
  output logic [31:0]                                      ahb_hrdata,
  input  logic                                             sample_ready,
  input  logic                                             link_ready,
  input  logic                                             sample_busy,
  input  logic                                             link_busy,
  input  logic                                             sample_copy_valid,
  input  logic                                             link_copy_valid,
  output logic                                             sample_start,
  output logic                                             link_start,
  output logic [47:0]                                      ts_preset,
  output event_builder_pkg::channel_config_t [CHANNELS-1:0] channel_settings,
  output event_builder_pkg::builder_config_t                builder_settings,
  output logic [CHANNELS-1:0]                              required_mask,
  output logic [CHANNELS-1:0]                              veto_mask,
  input  event_builder_pkg::channel_status_t [CHANNELS-1:0] channel_status,
  input  event_builder_pkg::builder_status_t                builder_status
);

  import event_builder_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4542_0100 + 32'(CHANNELS);

  typedef enum logic [1:0] {
    DOMAIN_HCLK,
    DOMAIN_SAMPLE,
    DOMAIN_LINK
  } domain_t;

  typedef enum logic [2:0] {
    BUS_READY,
    BUS_WRITE,
    BUS_WAIT,
    BUS_HOLD,
    BUS_ERROR
  } bus_state_t;

  typedef struct packed {
    logic    mapped;
    domain_t domain;
  } decode_t;

  // global word offsets
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_TS_PRESET_LO = 6'h02;
  localparam logic [5:0] WORD_TS_PRESET_HI = 6'h03;
  localparam logic [5:0] WORD_WINDOW = 6'h04;
  localparam logic [5:0] WORD_MULTIPLICITY = 6'h05;
  localparam logic [5:0] WORD_REQUIRED_MASK = 6'h06;
  localparam logic [5:0] WORD_VETO_MASK = 6'h07;
  localparam logic [5:0] WORD_LINK_TIMEOUT = 6'h08;
  localparam logic [5:0] WORD_EVENTS_ACCEPTED = 6'h10;
  localparam logic [5:0] WORD_EVENTS_REJECTED = 6'h11;
  localparam logic [5:0] WORD_RECORDS_SENT = 6'h12;
  localparam logic [5:0] WORD_RECORDS_TRUNCATED = 6'h13;
  localparam logic [5:0] WORD_RECORDS_EXPIRED = 6'h14;
  localparam logic [5:0] WORD_RECORDS_FLUSHED = 6'h15;

  // channel word offsets
  localparam logic [3:0] WORD_CONTROL = 4'h0;
  localparam logic [3:0] WORD_TRIGGER = 4'h1;
  localparam logic [3:0] WORD_HOLDOFF = 4'h2;
  localparam logic [3:0] WORD_ENERGY = 4'h3;
  localparam logic [3:0] WORD_POLE_ZERO = 4'h4;
  localparam logic [3:0] WORD_CFD = 4'h5;
  localparam logic [3:0] WORD_BASELINE = 4'h6;
  localparam logic [3:0] WORD_HITS = 4'h8;
  localparam logic [3:0] WORD_RECORDS = 4'h9;
  localparam logic [3:0] WORD_LOST = 4'hA;
  localparam logic [3:0] WORD_PILEUPS = 4'hB;

  // channel c starts at word 0x40 + 0x10 c
  function automatic logic [5:0] channel_of(input logic [5:0] block);
    return block - 6'd4;
  endfunction

  function automatic decode_t decode(input logic [11:2] address);
    decode_t result;
    result.mapped = 1'b0;
    result.domain = DOMAIN_HCLK;
    if (address[11:8] == 4'h0) begin
      case (address[7:2])
        WORD_ID, WORD_STATUS: begin
          result.mapped = 1'b1;
        end
        WORD_TS_PRESET_LO, WORD_TS_PRESET_HI: begin
          result.mapped = 1'b1;
          result.domain = DOMAIN_SAMPLE;
        end
        WORD_WINDOW, WORD_MULTIPLICITY, WORD_REQUIRED_MASK, WORD_VETO_MASK, WORD_LINK_TIMEOUT,
        WORD_EVENTS_ACCEPTED, WORD_EVENTS_REJECTED, WORD_RECORDS_SENT,
        WORD_RECORDS_TRUNCATED, WORD_RECORDS_EXPIRED, WORD_RECORDS_FLUSHED: begin
          result.mapped = 1'b1;
          result.domain = DOMAIN_LINK;
        end
        default: begin
        end
      endcase
    end else if (channel_of(address[11:6]) < 6'(CHANNELS)) begin
      result.domain = DOMAIN_SAMPLE;
      case (address[5:2])
        WORD_CONTROL, WORD_TRIGGER, WORD_HOLDOFF, WORD_ENERGY, WORD_POLE_ZERO, WORD_CFD,
        WORD_BASELINE, WORD_HITS, WORD_RECORDS, WORD_LOST, WORD_PILEUPS: begin
          result.mapped = 1'b1;
        end
        default: begin
        end
      endcase
    end
    return result;
  endfunction

  bus_state_t state;
  logic [11:2] held_address;
  logic held_write;
  logic [2:0] held_size;
  logic logic_ready;
  logic load_defaults;
  logic address_phase;
  logic use_held;
  logic [11:2] decide_address;
  logic decide_write;
  logic [2:0] decide_size;
  decode_t decide_decode;
  logic decide_counter;
  logic decide_error;
  logic decide_busy;
  logic [31:0] read_data;
  logic write_enable;
  domain_t write_domain;
  logic [5:0] write_channel;
  logic [5:0] read_channel;
  logic sample_ready_previous;
  logic held_clk;
  logic link_ready_previous;

  logic [47:0] ts_preset_next;
  channel_config_t [CHANNELS-1:0] channel_next;
  builder_config_t builder_next;
  logic [CHANNELS-1:0] required_next;
  logic [CHANNELS-1:0] veto_next;
  logic ts_preset_load;
  logic channel_settings_load;
  logic builder_settings_load;
  logic ts_preset_clk;
  logic channel_settings_clk;
  logic builder_settings_clk;
  channel_config_t read_settings;
  logic [31:0] read_hits;
  logic [31:0] read_records;
  logic [31:0] read_lost;
  logic [31:0] read_pileups;
  logic [CHANNELS-1:0] drained;

  // bus interface, on hresetn directly so that it takes a transfer in the first cycle after release
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign use_held = state == BUS_HOLD || state == BUS_WAIT;
  assign decide_address = use_held ? held_address : ahb_haddr[11:2];
  assign decide_write = use_held ? held_write : ahb_hwrite;
  assign decide_size = use_held ? held_size : ahb_hsize;
  assign decide_decode = decode(decide_address);

  // counter words, read from the status copies
  always_comb begin
    if (decide_address[11:8] == 4'h0) begin
      decide_counter = decide_address[7:2] >= WORD_EVENTS_ACCEPTED;
    end else begin
      decide_counter = decide_address[5:2] >= WORD_HITS;
    end
  end

  // After hresetn the copies are held until the first one taken after the reset, so a read of a
  // counter or of STATUS waits for it while the domain is ready.
  always_comb begin
    decide_error = !decide_decode.mapped || decide_size != 3'd2;
    decide_busy = 1'b0;
    case (decide_decode.domain)
      DOMAIN_SAMPLE: begin
        decide_error = decide_error || !sample_ready;
        decide_busy = decide_write ? sample_busy : decide_counter && !sample_copy_valid;
      end
      DOMAIN_LINK: begin
        decide_error = decide_error || !link_ready;
        decide_busy = decide_write ? link_busy : decide_counter && !link_copy_valid;
      end
      default: begin
        decide_busy = !decide_write && decide_address[7:2] == WORD_STATUS && sample_ready
                   && !sample_copy_valid;
      end
    endcase
  end

  // The settings take their reset values at the first edge after the hclk logic leaves reset, so
  // transfers are held until then.
  always_ff @(posedge hclk or negedge rst_hclk_n) begin
    if (!rst_hclk_n) begin
      logic_ready <= 1'b0;
    end else begin
      logic_ready <= 1'b1;
    end
  end

  assign load_defaults = rst_hclk_n && !logic_ready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= BUS_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= '0;
      case (state)
        BUS_HOLD, BUS_WAIT: begin
          ahb_hresp <= 1'b0;
          if (!logic_ready) begin
            ahb_hreadyout <= 1'b0;
          end else if (decide_error) begin
            state <= BUS_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (decide_busy) begin
            state <= BUS_WAIT;
            ahb_hreadyout <= 1'b0;
          end else if (decide_write) begin
            state <= BUS_WRITE;
            ahb_hreadyout <= 1'b1;
          end else begin
            state <= BUS_READY;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= read_data;
          end
        end
        BUS_ERROR: begin
          state <= BUS_READY;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (!address_phase) begin
            state <= BUS_READY;
            ahb_hreadyout <= logic_ready;
          end else if (!logic_ready) begin
            state <= BUS_HOLD;
            ahb_hreadyout <= 1'b0;
          end else if (decide_error) begin
            state <= BUS_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (decide_busy) begin
            state <= BUS_WAIT;
            ahb_hreadyout <= 1'b0;
          end else if (decide_write) begin
            state <= BUS_WRITE;
            ahb_hreadyout <= 1'b1;
          end else begin
            state <= BUS_READY;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= read_data;
          end
        end
      endcase
    end
  end

  // address phase, taken outside the hold, wait and error states
  clock_gate u_held_gate (
    .clk(hclk),
    .enable(address_phase && !use_held && state != BUS_ERROR),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge hresetn) begin
    if (!hresetn) begin
      held_address <= '0;
      held_write <= 1'b0;
      held_size <= '0;
    end else begin
      held_address <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
      held_size <= ahb_hsize;
    end
  end

  // register writes land at the end of the data phase
  assign write_enable = state == BUS_WRITE;
  assign write_domain = decode(held_address).domain;
  assign write_channel = channel_of(held_address[11:6]);

  always_comb begin
    ts_preset_next = ts_preset;
    channel_next = channel_settings;
    builder_next = builder_settings;
    required_next = required_mask;
    veto_next = veto_mask;
    ts_preset_load = 1'b0;
    channel_settings_load = 1'b0;
    builder_settings_load = 1'b0;
    if (load_defaults) begin
      ts_preset_next = '0;
      channel_next = {CHANNELS{CHANNEL_RESET}};
      builder_next = BUILDER_RESET;
      required_next = '0;
      veto_next = '0;
      ts_preset_load = 1'b1;
      channel_settings_load = 1'b1;
      builder_settings_load = 1'b1;
    end else if (write_enable && held_address[11:8] == 4'h0) begin
      case (held_address[7:2])
        WORD_TS_PRESET_LO: begin
          ts_preset_next[31:0] = ahb_hwdata;
          ts_preset_load = 1'b1;
        end
        WORD_TS_PRESET_HI: begin
          ts_preset_next[47:32] = ahb_hwdata[15:0];
          ts_preset_load = 1'b1;
        end
        WORD_WINDOW: begin
          builder_next.window = ahb_hwdata[9:0];
          builder_settings_load = 1'b1;
        end
        WORD_MULTIPLICITY: begin
          builder_next.multiplicity_min = ahb_hwdata[3:0];
          builder_next.multiplicity_max = ahb_hwdata[11:8];
          builder_settings_load = 1'b1;
        end
        WORD_REQUIRED_MASK: begin
          required_next = ahb_hwdata[CHANNELS-1:0];
        end
        WORD_VETO_MASK: begin
          veto_next = ahb_hwdata[CHANNELS-1:0];
        end
        WORD_LINK_TIMEOUT: begin
          builder_next.link_timeout = ahb_hwdata[20:0];
          builder_settings_load = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (write_enable) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_channel == 6'(c)) begin
          case (held_address[5:2])
            WORD_CONTROL: begin
              channel_next[c].enable = ahb_hwdata[0];
              channel_next[c].offset = ahb_hwdata[13:8];
              channel_settings_load = 1'b1;
            end
            WORD_TRIGGER: begin
              channel_next[c].threshold = ahb_hwdata[14:0];
              channel_next[c].gap = ahb_hwdata[18:16];
              channel_settings_load = 1'b1;
            end
            WORD_HOLDOFF: begin
              channel_next[c].holdoff = ahb_hwdata[7:0];
              channel_next[c].pileup = ahb_hwdata[24:16];
              channel_settings_load = 1'b1;
            end
            WORD_ENERGY: begin
              channel_next[c].rise = ahb_hwdata[5:0];
              channel_next[c].flat = ahb_hwdata[13:8];
              channel_next[c].energy_shift = ahb_hwdata[19:16];
              channel_settings_load = 1'b1;
            end
            WORD_POLE_ZERO: begin
              channel_next[c].pole_zero = ahb_hwdata[15:0];
              channel_settings_load = 1'b1;
            end
            WORD_CFD: begin
              channel_next[c].cfd_delay = ahb_hwdata[3:0];
              channel_next[c].cfd_fraction = ahb_hwdata[6:4];
              channel_settings_load = 1'b1;
            end
            WORD_BASELINE: begin
              channel_next[c].baseline_shift = ahb_hwdata[3:0];
              channel_settings_load = 1'b1;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Settings registers, clocked on a write to one of their words. They have no reset, because the
  // fast sides can still load them for two of their cycles after hresetn falls: the reset values
  // are loaded on the first edge after the hclk logic leaves reset instead.
  always_ff @(posedge hclk) begin
    required_mask <= required_next;
    veto_mask <= veto_next;
  end

  clock_gate u_ts_preset_gate (
    .clk(hclk),
    .enable(ts_preset_load),
    .test_enable(scan_en),
    .gated_clk(ts_preset_clk)
  );

  always_ff @(posedge ts_preset_clk) begin
    ts_preset <= ts_preset_next;
  end

  clock_gate u_channel_settings_gate (
    .clk(hclk),
    .enable(channel_settings_load),
    .test_enable(scan_en),
    .gated_clk(channel_settings_clk)
  );

  always_ff @(posedge channel_settings_clk) begin
    channel_settings <= channel_next;
  end

  clock_gate u_builder_settings_gate (
    .clk(hclk),
    .enable(builder_settings_load),
    .test_enable(scan_en),
    .gated_clk(builder_settings_clk)
  );

  always_ff @(posedge builder_settings_clk) begin
    builder_settings <= builder_next;
  end

  // read data, taken from the next register values so that a read right after a write returns it
  assign read_channel = channel_of(decide_address[11:6]);

  always_comb begin
    read_settings = '0;
    read_hits = '0;
    read_records = '0;
    read_lost = '0;
    read_pileups = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      drained[c] = channel_status[c].drained;
      if (read_channel == 6'(c)) begin
        read_settings = channel_next[c];
        read_hits = channel_status[c].hits;
        read_records = channel_status[c].records;
        read_lost = channel_status[c].lost;
        read_pileups = channel_status[c].pileups;
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (decide_address[11:8] == 4'h0) begin
      case (decide_address[7:2])
        WORD_ID: read_data = ID_VALUE;
        WORD_STATUS: begin
          read_data[0] = sample_ready;
          read_data[1] = link_ready;
          read_data[2] = sample_busy;
          read_data[3] = link_busy;
          read_data[16 +: CHANNELS] = drained;
        end
        WORD_TS_PRESET_LO: read_data = ts_preset_next[31:0];
        WORD_TS_PRESET_HI: read_data[15:0] = ts_preset_next[47:32];
        WORD_WINDOW: read_data[9:0] = builder_next.window;
        WORD_MULTIPLICITY: begin
          read_data[3:0] = builder_next.multiplicity_min;
          read_data[11:8] = builder_next.multiplicity_max;
        end
        WORD_REQUIRED_MASK: read_data[CHANNELS-1:0] = required_next;
        WORD_VETO_MASK: read_data[CHANNELS-1:0] = veto_next;
        WORD_LINK_TIMEOUT: read_data[20:0] = builder_next.link_timeout;
        WORD_EVENTS_ACCEPTED: read_data = builder_status.events_accepted;
        WORD_EVENTS_REJECTED: read_data = builder_status.events_rejected;
        WORD_RECORDS_SENT: read_data = builder_status.records_sent;
        WORD_RECORDS_TRUNCATED: read_data = builder_status.records_truncated;
        WORD_RECORDS_EXPIRED: read_data = builder_status.records_expired;
        WORD_RECORDS_FLUSHED: read_data = builder_status.records_flushed;
        default: begin
        end
      endcase
    end else begin
      case (decide_address[5:2])
        WORD_CONTROL: begin
          read_data[0] = read_settings.enable;
          read_data[13:8] = read_settings.offset;
        end
        WORD_TRIGGER: begin
          read_data[14:0] = read_settings.threshold;
          read_data[18:16] = read_settings.gap;
        end
        WORD_HOLDOFF: begin
          read_data[7:0] = read_settings.holdoff;
          read_data[24:16] = read_settings.pileup;
        end
        WORD_ENERGY: begin
          read_data[5:0] = read_settings.rise;
          read_data[13:8] = read_settings.flat;
          read_data[19:16] = read_settings.energy_shift;
        end
        WORD_POLE_ZERO: read_data[15:0] = read_settings.pole_zero;
        WORD_CFD: begin
          read_data[3:0] = read_settings.cfd_delay;
          read_data[6:4] = read_settings.cfd_fraction;
        end
        WORD_BASELINE: read_data[3:0] = read_settings.baseline_shift;
        WORD_HITS: read_data = read_hits;
        WORD_RECORDS: read_data = read_records;
        WORD_LOST: read_data = read_lost;
        WORD_PILEUPS: read_data = read_pileups;
        default: begin
        end
      endcase
    end
  end

  // handshakes after every write to a domain and whenever it becomes ready
  always_ff @(posedge hclk or negedge rst_hclk_n) begin
    if (!rst_hclk_n) begin
      sample_ready_previous <= 1'b0;
      link_ready_previous <= 1'b0;
    end else begin
      sample_ready_previous <= sample_ready;
      link_ready_previous <= link_ready;
    end
  end

  assign sample_start = (write_enable && write_domain == DOMAIN_SAMPLE) || (sample_ready && !sample_ready_previous);
  assign link_start = (write_enable && write_domain == DOMAIN_LINK) || (link_ready && !link_ready_previous);

endmodule
