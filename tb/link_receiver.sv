module link_receiver (
  input logic        clk_link,
  input logic        rst_link_n,
  input logic [15:0] link_data,
  input logic        link_kchar,
  input logic        link_ready
);

  localparam logic [15:0] IDLE_WORD = 16'h50BC;

  bit [63:0] received[$];
  realtime received_at[$];

  int words_taken = 0;
  int short_groups = 0;
  int unaligned_words = 0;
  int errors = 0;
  int pin_run = 0;
  bit aligned = 0;
  int count = 0;
  bit [15:0] words[4];

  realtime window_from = 0;
  realtime window_to = 0;
  int window_records = 0;

  bit reset_seen = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL link at %0t: %s", $realtime, message);
  endfunction

  always @(posedge clk_link) begin
    // pins view: run of data words up to this edge
    if (link_kchar) pin_run <= 0;
    else pin_run <= pin_run + 1;

    if (link_kchar && link_data !== IDLE_WORD) fail($sformatf("control word %04h", link_data));
    if (!rst_link_n && reset_seen && (!link_kchar || link_data !== IDLE_WORD))
      fail("data word during link reset");
    reset_seen = !rst_link_n;

    if (link_ready === 1'b1) begin
      words_taken++;
      if (link_kchar) begin
        if (count != 0) short_groups++;
        count = 0;
        aligned = 1;
      end else if (!aligned) begin
        unaligned_words++;
      end else begin
        words[count] = link_data;
        count++;
        if (count == 4) begin
          received.push_back({words[0], words[1], words[2], words[3]});
          received_at.push_back($realtime);
          if ($realtime >= window_from && $realtime < window_to) window_records++;
          count = 0;
        end
      end
    end
  end

endmodule
