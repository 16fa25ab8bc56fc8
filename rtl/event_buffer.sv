module event_buffer
  import event_builder_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,
  output logic        write_slot,
  input  logic        write_enable,
  input  record_t     write_record,
  input  logic        write_commit,
  input  logic        commit_before_write,
  input  logic        write_discard,
  output logic        full,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        release_record,
  output logic [10:0] commit_pointer,
  output logic [10:0] free_pointer
);

  localparam int BANKS = 2;

  logic        phase;
  logic [10:0] write_pointer;
  logic [10:0] write_base;
  logic [10:0] write_pointer_next;
  logic [10:0] fill_next;
  logic        commit_pointer_clk;

  // read pins are loaded in the writer's cycle and act in the reader's
  logic        read_pending;
  logic [9:0]  read_pending_address;
  logic        read_issued;
  logic        read_issued_bank;
  logic        read_returned;
  logic        read_returned_bank;

  logic [BANKS-1:0] macro_write;
  logic [BANKS-1:0] macro_read;
  logic [8:0]  macro_address [BANKS];
  logic [63:0] macro_data [BANKS];
  logic [63:0] macro_read_data [BANKS];
  logic [63:0] read_capture [BANKS];

  // free-running phase, the merge pops and the buffer writes while it is low
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign write_slot = !phase;

  // pointers
  assign write_base = write_discard ? commit_pointer : write_pointer;
  assign write_pointer_next = write_base + 11'(write_enable);
  assign fill_next = write_pointer_next - free_pointer;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_pointer <= '0;
      free_pointer <= '0;
      full <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      if (release_record) begin
        free_pointer <= free_pointer + 11'd1;
      end
      full <= fill_next == 11'(EVENT_RECORDS);
    end
  end

  clock_gate u_commit_pointer_gate (
    .clk(clk_link),
    .enable(write_commit),
    .test_enable(scan_en),
    .gated_clk(commit_pointer_clk)
  );

  // a write that opens the next event stays out of the commit
  always_ff @(posedge commit_pointer_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= commit_before_write ? write_base : write_pointer_next;
    end
  end

  // read request pipeline
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_pending <= 1'b0;
      read_pending_address <= '0;
      read_issued <= 1'b0;
      read_issued_bank <= 1'b0;
      read_returned <= 1'b0;
      read_returned_bank <= 1'b0;
    end else begin
      read_pending <= read_request && write_slot;
      if (read_request && write_slot) begin
        read_pending_address <= read_address;
      end
      read_issued <= read_pending;
      read_issued_bank <= read_pending_address[0];
      read_returned <= read_issued;
      read_returned_bank <= read_issued_bank;
    end
  end

  assign read_valid = read_returned;
  assign read_data = read_capture[read_returned_bank];

  // macros, interleaved by address bit 0
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_comb begin
      if (write_slot) begin
        macro_write[b] = write_enable && write_base[0] == 1'(b);
        macro_read[b] = 1'b0;
        macro_address[b] = write_base[9:1];
      end else begin
        macro_write[b] = 1'b0;
        macro_read[b] = read_pending && read_pending_address[0] == 1'(b);
        macro_address[b] = read_pending_address[9:1];
      end
    end

    assign macro_data[b] = write_record;

    sram_1p_512x64 u_memory (
      .clk(clk_link),
      .write_enable(macro_write[b]),
      .read_enable(macro_read[b]),
      .address(macro_address[b]),
      .write_data(macro_data[b]),
      .read_data(macro_read_data[b])
    );

    // capture at the macro pins, the read leaves under 1 ns of the cycle
    always_ff @(posedge clk_link or negedge rst_link_n) begin
      if (!rst_link_n) begin
        read_capture[b] <= '0;
      end else begin
        read_capture[b] <= macro_read_data[b];
      end
    end
  end

endmodule
