module channel_fifo
  import event_builder_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        scan_en,
  input  logic        flushing,
  input  logic        fifo_clear,
  input  logic        write_valid,
  input  logic        write_odd,
  input  logic [31:0] write_word,
  input  logic        write_commit,
  output logic        fifo_room,
  input  logic [47:0] sample_time,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        read_clear,
  input  logic        pop,
  output record_t     head_record,
  output logic        head_valid,
  output logic        fifo_empty,
  output logic [8:0]  fifo_count,
  output logic [47:0] watermark
);

  // write side
  logic [8:0]  write_pointer;
  logic [8:0]  freed_pointer_smp;
  logic        memory_write;
  logic [8:0]  memory_write_address;
  logic [31:0] memory_write_data;
  logic [47:0] watermark_count;
  logic [15:0] lag_low;
  logic        lag_borrow_low;
  logic        lag_borrow_middle;
  logic [15:0] lag_middle;
  logic [15:0] lag_high;
  logic        watermark_released;
  logic        watermark_hold;
  logic        write_pointer_clk;

  // read side
  logic [8:0]  write_pointer_link;
  logic [8:0]  write_pointer_seen;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic [8:0]  freed_pointer;
  logic [2:0]  credits;
  logic [1:0]  in_flight;
  logic [1:0]  in_flight_next;
  logic        read_start;
  logic        memory_read;
  logic [8:0]  memory_read_address;
  logic [31:0] read_data;
  logic [31:0] read_capture;
  logic        read_odd;
  logic        read_late;
  logic        capture_low;
  logic        capture_high;
  logic        freed_pointer_clk;
  logic        read_address_clk;
  logic        head_low_clk;
  logic        head_high_clk;

  // sample_time is one sample behind the counter, so the watermark subtracts one less to stay at timestamp - WATERMARK_LAG
  // the upper segments are chosen by the borrows of the lower ones to keep the carry chains short
  assign lag_low = sample_time[15:0] - 16'(WATERMARK_LAG - 1);
  assign lag_borrow_low = sample_time[15:0] < 16'(WATERMARK_LAG - 1);
  assign lag_borrow_middle = lag_borrow_low && (sample_time[31:16] == '0);
  assign lag_middle = lag_borrow_low ? sample_time[31:16] - 16'd1 : sample_time[31:16];
  assign lag_high = lag_borrow_middle ? sample_time[47:32] - 16'd1 : sample_time[47:32];

  // A flush follows a timestamp preset, which would make the watermark jump while the link side
  // still reads it. It is held from the first flushing cycle until fifo_clear rises.
  assign watermark_hold = flushing && !fifo_clear && !watermark_released;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      watermark_released <= 1'b0;
      watermark_count <= '0;
    end else begin
      watermark_released <= flushing && (watermark_released || fifo_clear);
      if (!watermark_hold) begin
        watermark_count <= {lag_high, lag_middle, lag_low};
      end
    end
  end

  // macro pins are registered on both sides
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      memory_write <= 1'b0;
      memory_write_address <= '0;
      memory_write_data <= '0;
    end else begin
      memory_write <= write_valid;
      memory_write_address <= {write_pointer[7:0], write_odd};
      memory_write_data <= write_word;
    end
  end

  clock_gate u_write_pointer_gate (
    .clk(clk_smp),
    .enable(fifo_clear || write_commit),
    .test_enable(scan_en),
    .gated_clk(write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= fifo_clear ? '0 : write_pointer + 9'd1;
    end
  end

  assign fifo_room = (write_pointer[8] == freed_pointer_smp[8])
                  || (write_pointer[7:0] != freed_pointer_smp[7:0]);

  sram_2p_512x32 u_memory (
    .clk_write(clk_smp),
    .write_enable(memory_write),
    .write_address(memory_write_address),
    .write_data(memory_write_data),
    .clk_read(clk_link),
    .read_enable(memory_read),
    .read_address(memory_read_address),
    .read_data(read_data)
  );

  // pointer and watermark crossings
  gray_sync #(
    .WIDTH(9),
    .STAGES(GRAY_STAGES)
  ) u_write_pointer_sync (
    .clk_source(clk_smp),
    .rst_source_n(rst_smp_n),
    .count(write_pointer),
    .clk_target(clk_link),
    .rst_target_n(rst_link_n),
    .count_target(write_pointer_link)
  );

  gray_sync #(
    .WIDTH(9),
    .STAGES(GRAY_STAGES)
  ) u_read_pointer_sync (
    .clk_source(clk_link),
    .rst_source_n(rst_link_n),
    .count(freed_pointer),
    .clk_target(clk_smp),
    .rst_target_n(rst_smp_n),
    .count_target(freed_pointer_smp)
  );

  gray_sync #(
    .WIDTH(TIMESTAMP_BITS),
    .STAGES(GRAY_STAGES)
  ) u_watermark_sync (
    .clk_source(clk_smp),
    .rst_source_n(rst_smp_n),
    .count(watermark_count),
    .clk_target(clk_link),
    .rst_target_n(rst_link_n),
    .count_target(watermark)
  );

  // empty and count are registered from the same view that starts a read
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_pointer_seen <= '0;
    end else begin
      write_pointer_seen <= write_pointer_link;
    end
  end

  // read a record while a head-buffer credit is free, one every two cycles
  assign read_start = !read_clear && !read_odd && (credits != '0)
                   && (write_pointer_seen != read_pointer);
  assign read_pointer_next = read_clear ? '0 : read_pointer + 9'(read_start);
  assign in_flight_next = read_clear ? '0 : in_flight + 2'(read_start) - 2'(head_valid);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_pointer <= '0;
      credits <= 3'(HEAD_DEPTH);
      in_flight <= '0;
      memory_read <= 1'b0;
      memory_read_address[0] <= 1'b0;
      read_odd <= 1'b0;
      read_late <= 1'b0;
      capture_low <= 1'b0;
      capture_high <= 1'b0;
      fifo_empty <= 1'b1;
      fifo_count <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      in_flight <= in_flight_next;
      fifo_empty <= (write_pointer_link == read_pointer_next) && (in_flight_next == '0);
      fifo_count <= (write_pointer_link - read_pointer_next) + 9'(in_flight_next);
      memory_read <= read_start || read_odd;
      if (read_start) begin
        memory_read_address[0] <= 1'b0;
      end else if (read_odd) begin
        memory_read_address[0] <= 1'b1;
      end
      if (read_clear) begin
        credits <= 3'(HEAD_DEPTH);
        read_odd <= 1'b0;
        read_late <= 1'b0;
        capture_low <= 1'b0;
        capture_high <= 1'b0;
      end else begin
        credits <= credits - 3'(read_start) + 3'(pop);
        read_odd <= read_start;
        read_late <= read_odd;
        capture_low <= read_late;
        capture_high <= capture_low;
      end
    end
  end

  // record address of a read, the word select stays on the free clock
  clock_gate u_read_address_gate (
    .clk(clk_link),
    .enable(read_start),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      memory_read_address[8:1] <= '0;
    end else begin
      memory_read_address[8:1] <= read_pointer[7:0];
    end
  end

  clock_gate u_freed_pointer_gate (
    .clk(clk_link),
    .enable(read_clear || read_late),
    .test_enable(scan_en),
    .gated_clk(freed_pointer_clk)
  );

  always_ff @(posedge freed_pointer_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      freed_pointer <= '0;
    end else begin
      freed_pointer <= read_clear ? '0 : freed_pointer + 9'd1;
    end
  end

  // capture flip-flop at the macro pins, then the transport register
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_capture <= '0;
    end else begin
      read_capture <= read_data;
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= capture_high && !read_clear;
    end
  end

  clock_gate u_head_low_gate (
    .clk(clk_link),
    .enable(capture_low),
    .test_enable(scan_en),
    .gated_clk(head_low_clk)
  );

  always_ff @(posedge head_low_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      head_record[31:0] <= '0;
    end else begin
      head_record[31:0] <= read_capture;
    end
  end

  clock_gate u_head_high_gate (
    .clk(clk_link),
    .enable(capture_high),
    .test_enable(scan_en),
    .gated_clk(head_high_clk)
  );

  always_ff @(posedge head_high_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      head_record[63:32] <= '0;
    end else begin
      head_record[63:32] <= read_capture;
    end
  end

endmodule
