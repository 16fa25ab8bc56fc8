module ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import bench_pkg::*;

  int timeout_cycles = 2000;
  int hangs = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic drive_address(transfer_t t);
    hsel <= t.select;
    haddr <= t.address;
    htrans <= t.trans;
    hwrite <= t.write;
    hsize <= t.size;
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  // pipelined transfers; call right after a rising hclk edge, the first address phase starts at once
  task automatic run(input transfer_t transfers[$], output response_t responses[$]);
    int address_index = 0;
    int data_index = -1;
    int cycles = 0;
    bit ready, error;
    bit [31:0] data;
    realtime sampled_at;
    responses.delete();
    foreach (transfers[i]) begin
      response_t r;
      r.data = 0;
      r.error = 0;
      r.waits = 0;
      r.error_first = 0;
      r.sampled_at = 0;
      responses.push_back(r);
    end
    if (transfers.size() == 0) return;
    drive_address(transfers[0]);
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      error = hresp;
      data = hrdata;
      sampled_at = $realtime;
      if (data_index >= 0 && !ready) begin
        responses[data_index].waits++;
        if (error) responses[data_index].error_first = 1;
      end
      @(posedge hclk);
      cycles++;
      if (cycles > timeout_cycles) begin
        hangs++;
        $display("BENCH FAIL ahb transfer to %03h hangs", transfers[address_index < transfers.size() ? address_index : transfers.size() - 1].address);
        drive_idle();
        return;
      end
      if (ready) begin
        if (data_index >= 0) begin
          responses[data_index].data = data;
          responses[data_index].error = error;
          responses[data_index].sampled_at = sampled_at;
        end
        data_index = address_index < transfers.size() ? address_index : -1;
        address_index++;
        if (address_index < transfers.size()) drive_address(transfers[address_index]);
        else drive_idle();
        if (data_index >= 0) hwdata <= transfers[data_index].data;
        else break;
      end
    end
  endtask

  always @(posedge hclk) begin
    if (batch_go) begin
      batch_go = 0;
      run(batch, batch_result);
      batch_done = 1;
    end
  end

endmodule
