module timestamp_counter (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        ts_sync,
  input  logic [47:0] preset,
  input  logic        flush_acknowledge,
  input  logic        sample_ready,
  input  logic        link_ready,
  output logic [47:0] timestamp,
  output logic        flushing,
  output logic        fifo_clear,
  output logic        flush_request
);

  localparam int SETTLE = event_builder_pkg::READY_STRETCH;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CLEAR,
    RELEASE,
    RESTART
  } flush_state_t;

  logic sync_seen;
  logic [47:0] count;
  flush_state_t state;
  flush_state_t state_next;
  logic [$clog2(SETTLE)-1:0] settle_count;
  logic settle_done;

  // port register
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sync_seen <= 1'b0;
    end else begin
      sync_seen <= ts_sync;
    end
  end

  // the sample captured at the edge after a ts_sync high takes the preset
  assign timestamp = sync_seen ? preset : count;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      count <= '0;
    end else begin
      count <= timestamp + 48'd1;
    end
  end

  // flush handshake
  assign settle_done = settle_count == ($clog2(SETTLE))'(SETTLE - 1);

  // a ts_sync after the request has dropped waits, flushing, for the acknowledge to drop.
  // an acknowledge left high by a flush that a reset cut short is ignored until this
  // domain is ready and has seen it low, so it never answers a new request
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (sync_seen && sample_ready && !flush_acknowledge) begin
          state_next = REQUEST;
        end else if (sync_seen) begin
          state_next = RESTART;
        end
      end
      REQUEST: begin
        if (flush_acknowledge || !link_ready) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (settle_done && !sync_seen) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!flush_acknowledge || !link_ready) begin
          state_next = sync_seen ? REQUEST : IDLE;
        end else if (sync_seen) begin
          state_next = RESTART;
        end
      end
      default: begin
        if (sample_ready && (!flush_acknowledge || !link_ready)) begin
          state_next = REQUEST;
        end
      end
    endcase
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      state <= IDLE;
      settle_count <= '0;
      flushing <= 1'b0;
      fifo_clear <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      state <= state_next;
      if (state == CLEAR && state_next == CLEAR && !sync_seen) begin
        settle_count <= settle_count + 1'b1;
      end else begin
        settle_count <= '0;
      end
      flushing <= state_next == REQUEST || state_next == CLEAR || state_next == RESTART;
      fifo_clear <= state_next == CLEAR || !link_ready || !sample_ready;
      flush_request <= state_next == REQUEST || state_next == CLEAR;
    end
  end

endmodule
