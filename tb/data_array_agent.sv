// Data array model

module data_array_agent
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [15:0] da_rd_addr,
  input logic da_rd_valid,
  output logic da_rd_ready,
  output logic [575:0] da_rdata,
  output logic da_rdata_valid,
  input logic da_rdata_ready,
  input logic [15:0] da_wr_addr,
  input logic [575:0] da_wdata,
  input logic da_wr_valid,
  output logic da_wr_ready
);

  class pending_read;
    logic [15:0] location;
    logic [575:0] data;
    longint due;
    request_record fresh;

    function new();
      location = '0;
      data = '0;
      due = 0;
      fresh = null;
    endfunction
  endclass

  pending_read reads[$];
  logic read_waiting = 1'b0;
  logic [15:0] read_held = '0;
  logic write_waiting = 1'b0;
  bit data_valid = 1'b0;
  logic [591:0] write_held = '0;
  int read_count = 0;
  int write_count = 0;
  longint read_offer = 0;

  initial begin
    da_rd_ready = 1'b0;
    da_rdata = '0;
    da_rdata_valid = 1'b0;
    da_wr_ready = 1'b0;
  end

  // writes of a cycle complete before its reads
  function automatic void observe_write(input bit ready);
    if (write_waiting && (!da_wr_valid || {da_wr_addr, da_wdata} != write_held)) begin
      fail("data-array write changed or dropped before da_wr_ready");
    end
    if (da_wr_valid && !write_waiting) begin
      scoreboard::write_offered(da_wr_addr);
    end
    write_waiting = 1'b0;
    if (da_wr_valid) begin
      if (ready) begin
        memory[int'(da_wr_addr)] = da_wdata;
        scoreboard::write_accepted(da_wr_addr, da_wdata);
        write_count++;
      end else begin
        write_waiting = 1'b1;
        write_held = {da_wr_addr, da_wdata};
      end
    end
  endfunction

  function automatic void observe_read(input bit ready);
    pending_read item;
    if (read_waiting && (!da_rd_valid || da_rd_addr != read_held)) begin
      fail("data-array read request changed or dropped before da_rd_ready");
    end
    if (da_rd_valid && !read_waiting) begin
      read_offer = cycle;
    end
    read_waiting = 1'b0;
    if (da_rd_valid) begin
      if (ready) begin
        if (reads.size() >= READ_LIMIT) begin
          fail($sformatf("more than %0d data-array reads outstanding", READ_LIMIT));
        end
        item = new();
        item.location = da_rd_addr;
        item.fresh = scoreboard::read_accepted(da_rd_addr, read_offer);
        item.data = memory.exists(int'(da_rd_addr)) ? memory[int'(da_rd_addr)] : '0;
        item.due = cycle + longint'(random_range(read_latency_min, read_latency_max));
        if (item.fresh != null && item.fresh.fill_delay >= 0) begin
          item.due = cycle + longint'(item.fresh.fill_delay);
        end
        reads.push_back(item);
        read_count++;
      end else begin
        read_waiting = 1'b1;
        read_held = da_rd_addr;
      end
    end
  endfunction

  // read data in request order, held until da_rdata_ready
  function automatic void drive_read_data();
    if (!data_valid && reads.size() > 0 && reads[0].due <= cycle && cycle >= read_hold_until && chance(rdata_percent)) begin
      data_valid = 1'b1;
      da_rdata <= reads[0].data;
      scoreboard::fill_offered(reads[0].fresh);
    end
    da_rdata_valid <= data_valid;
  endfunction

  // each transfer pairs the engine's output now with the value driven now for the coming edge
  always @(negedge clk) begin
    bit read_ready;
    bit write_ready;
    if (!rst_n) begin
      reads.delete();
      reads_in_flight = 0;
      read_waiting = 1'b0;
      write_waiting = 1'b0;
      data_valid = 1'b0;
      da_rd_ready <= 1'b0;
      da_rdata_valid <= 1'b0;
      da_wr_ready <= 1'b0;
    end else begin
      read_ready = chance(read_ready_percent);
      write_ready = chance(write_ready_percent);
      da_rd_ready <= read_ready;
      da_wr_ready <= write_ready;
      drive_read_data();
      if (core_active) begin
        if ((da_rd_valid && !read_ready) || (da_wr_valid && !write_ready) || reads.size() >= READ_LIMIT) begin
          refusal_total++;
        end
        observe_write(write_ready);
        if (data_valid && da_rdata_ready) begin
          scoreboard::fill_returned(reads[0].fresh);
          void'(reads.pop_front());
          data_valid = 1'b0;
        end
        observe_read(read_ready);
        reads_in_flight = reads.size() + int'(read_waiting);
      end
    end
  end

  function automatic int outstanding_reads();
    return reads.size();
  endfunction

endmodule
