module link_formatter
  import event_builder_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,
  input  logic        write_slot,
  input  logic [20:0] link_timeout,
  input  logic [10:0] commit_pointer,
  input  logic [10:0] free_pointer,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  output logic        release_record,
  output logic [31:0] records_sent,
  output logic [31:0] records_expired,
  output logic [15:0] link_data,
  output logic        link_kchar,
  input  logic        link_ready
);

  localparam int SLOTS = 4;
  localparam int AGE = 3;

  // link_ready at the pin, then its view at the word choice
  logic        ready_pin;
  logic        ready_seen;
  logic [20:0] low_run;
  logic [20:0] timeout_last;
  logic        low_long;
  logic        expiring;

  // records from the free pointer up to the landed pointer, each in the slot of its address
  logic [63:0] slot [SLOTS];
  logic [10:0] fetch_pointer;
  logic [10:0] landed_pointer;
  logic [10:0] fetch_distance;
  logic [10:0] free_next;

  // word choice
  logic [10:0] send_pointer;
  logic [1:0]  word;
  logic [63:0] send_record;
  logic        word_valid;
  logic [15:0] word_data;

  // each word on its way from the choice to the view of its link_ready
  logic [AGE-1:0] sent_valid;
  logic [AGE-1:0] sent_last;

  logic        confirm;
  logic        expire;
  logic        expire_empty;
  logic        records_expired_clk;

  // timeout
  assign expiring = !ready_seen && low_long;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      ready_pin <= 1'b0;
      ready_seen <= 1'b0;
      low_run <= '0;
      timeout_last <= '0;
      low_long <= 1'b0;
    end else begin
      // the compare is made a cycle ahead, against the timeout less one, to keep it off the pointer paths
      timeout_last <= link_timeout == '0 ? '0 : link_timeout - 21'd1;
      low_long <= !ready_seen && low_run >= timeout_last;
      ready_pin <= link_ready;
      ready_seen <= ready_pin;
      if (ready_seen) begin
        low_run <= '0;
      end else if (low_run != '1) begin
        low_run <= low_run + 21'd1;
      end
    end
  end

  // confirmation and expiry
  assign confirm = sent_valid[AGE-1] && sent_last[AGE-1] && ready_seen;
  assign expire_empty = free_pointer == landed_pointer;
  assign expire = expiring && free_pointer != commit_pointer && (!expire_empty || fetch_pointer == landed_pointer);
  assign release_record = confirm || expire;
  assign free_next = free_pointer + 11'(release_record);

  // prefetch
  assign fetch_distance = fetch_pointer - free_pointer;
  assign read_request = write_slot && !expiring && fetch_pointer != commit_pointer && fetch_distance < 11'(SLOTS);
  assign read_address = fetch_pointer[9:0];

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      fetch_pointer <= '0;
      landed_pointer <= '0;
    end else begin
      if (expire && expire_empty) begin
        fetch_pointer <= free_next;
        landed_pointer <= free_next;
      end else begin
        if (read_request) begin
          fetch_pointer <= fetch_pointer + 11'd1;
        end
        if (read_valid) begin
          landed_pointer <= landed_pointer + 11'd1;
        end
      end
    end
  end

  // each slot is clocked only when a record lands in it

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk(clk_link),
      .enable(read_valid && !(expire && expire_empty) && landed_pointer[1:0] == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_link_n) begin
      if (!rst_link_n) begin
        slot[i] <= '0;
      end else begin
        slot[i] <= read_data;
      end
    end
  end

  // word choice, most significant word first
  assign send_record = slot[send_pointer[1:0]];
  assign word_valid = ready_seen && send_pointer != landed_pointer;

  always_comb begin
    case (word)
      2'd0: word_data = send_record[63:48];
      2'd1: word_data = send_record[47:32];
      2'd2: word_data = send_record[31:16];
      default: word_data = send_record[15:0];
    endcase
  end

  // a word seen untaken stops the link until link_ready is seen again, and the oldest
  // unconfirmed record restarts whole; words already on their way are then dropped too
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      send_pointer <= '0;
      word <= '0;
      sent_valid <= '0;
      sent_last <= '0;
      link_data <= IDLE_WORD;
      link_kchar <= 1'b1;
    end else begin
      if (!ready_seen) begin
        send_pointer <= free_next;
        word <= '0;
        sent_valid <= '0;
      end else begin
        sent_valid <= {sent_valid[AGE-2:0], word_valid};
        if (word_valid) begin
          word <= word + 2'd1;
          if (word == 2'd3) begin
            send_pointer <= send_pointer + 11'd1;
          end
        end
      end
      sent_last <= {sent_last[AGE-2:0], word == 2'd3};
      link_data <= word_valid ? word_data : IDLE_WORD;
      link_kchar <= !word_valid;
    end
  end

  // counters, the sent count loads on a quarter of the cycles at the full link rate and stays ungated
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      records_sent <= '0;
    end else if (confirm) begin
      records_sent <= records_sent + 32'd1;
    end
  end

  clock_gate u_records_expired_gate (
    .clk(clk_link),
    .enable(expire),
    .test_enable(scan_en),
    .gated_clk(records_expired_clk)
  );

  always_ff @(posedge records_expired_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      records_expired <= '0;
    end else begin
      records_expired <= records_expired + 32'd1;
    end
  end

endmodule
