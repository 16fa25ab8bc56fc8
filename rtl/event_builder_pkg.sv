package event_builder_pkg;

  // sizes
  localparam int TIMESTAMP_BITS = 48;
  localparam int KEY_BITS = 32;
  localparam int RECORD_BITS = 64;
  localparam int FIFO_RECORDS = 256;
  localparam int HEAD_DEPTH = 4;
  localparam int EVENT_RECORDS = 1024;
  localparam int EVENT_LIMIT = 255;
  localparam int HIT_QUEUE_DEPTH = 8;

  // the watermark lags the timestamp by more than the longest channel latency
  localparam int WATERMARK_LAG = 384;
  localparam int LATENCY_LIMIT = 352;

  // a side holds its ready indicator low this long after leaving reset or a flush
  localparam int READY_STRETCH = 32;

  localparam int GRAY_STAGES = 4;
  localparam int SYNC_STAGES = 2;

  localparam logic [3:0] MARKER_CHANNEL = 4'd15;
  localparam logic [15:0] IDLE_WORD = 16'h50BC;

  typedef struct packed {
    logic start;
    logic pileup;
    logic lost;
    logic cfd_valid;
    logic [3:0] channel;
    logic [15:0] energy;
    logic [7:0] fine;
    logic [31:0] coarse;
  } record_t;

  // settings of one channel, as held in the sample domain
  typedef struct packed {
    logic enable;
    logic [5:0] offset;
    logic [14:0] threshold;
    logic [2:0] gap;
    logic [7:0] holdoff;
    logic [8:0] pileup;
    logic [5:0] rise;
    logic [5:0] flat;
    logic [3:0] energy_shift;
    logic [15:0] pole_zero;
    logic [3:0] cfd_delay;
    logic [2:0] cfd_fraction;
    logic [3:0] baseline_shift;
  } channel_config_t;

  typedef struct packed {
    logic [31:0] hits;
    logic [31:0] records;
    logic [31:0] lost;
    logic [31:0] pileups;
    logic drained;
  } channel_status_t;

  // settings of the builder, as held in the link domain
  typedef struct packed {
    logic [9:0] window;
    logic [3:0] multiplicity_min;
    logic [3:0] multiplicity_max;
    logic [20:0] link_timeout;
  } builder_config_t;

  typedef struct packed {
    logic [31:0] events_accepted;
    logic [31:0] events_rejected;
    logic [31:0] records_sent;
    logic [31:0] records_truncated;
    logic [31:0] records_expired;
    logic [31:0] records_flushed;
  } builder_status_t;

endpackage
