// Snoop sequencer and snoop response counting

module snoop_sequencer
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic clock_on,
  input logic [6:0] node_id,
  input logic [6:0] core_base,

  // new line with its sharer vector
  input logic alloc_valid,
  input logic [ENTRY_BITS-1:0] alloc_entry,
  input logic [SLOT_BITS-1:0] alloc_slot,
  input logic [CORES-1:0] alloc_sharers,

  // table fields
  input logic [LINES-1:0][LINE_ADDR_BITS-1:0] entry_line,
  input logic [LINES-1:0][SLOT_BITS-1:0] entry_slot,

  // accounting for the table
  output logic snoop_sent_valid,
  output logic [ENTRY_BITS-1:0] snoop_sent_entry,
  output logic round_done_valid,
  output logic snoop_response_valid,
  output logic [ENTRY_BITS-1:0] snoop_response_entry,
  output logic snoop_data_valid,
  output logic [ENTRY_BITS-1:0] snoop_data_entry,
  output logic snoop_data_half,
  output logic [SLOT_BITS-1:0] snoop_data_slot,

  // receive link
  input logic rsp_in_valid,
  output logic rsp_in_ready,
  input logic [RSP_W-1:0] rsp_in_flit,
  input logic dat_in_valid,
  output logic dat_in_ready,
  input logic snoop_in_valid,
  output logic snoop_in_ready,
  input logic [DAT_W-1:0] snoop_in_flit,
  output logic write_data_valid,
  input logic write_data_ready,

  // dirty halves to the line buffer, yielded to the first operation of a newly held line
  input logic first_waiting,
  output logic sdat_valid,
  input logic sdat_ready,
  output logic [SLOT_BITS-1:0] sdat_slot,
  output logic sdat_half,
  output logic [255:0] sdat_data,

  // snoops to the transmit link
  output logic snp_out_valid,
  input logic snp_out_ready,
  output logic [SNP_W-1:0] snp_out_flit,

  // status
  output logic empty,

  // memory BIST
  input mbist_req_t mbist,
  output logic mbist_fail
);

  logic [LINES-1:0] job_pending;
  logic job_found;
  logic [$clog2(LINES)-1:0] job_pick;
  logic job_start;
  logic reading;
  logic active;
  logic [ENTRY_BITS-1:0] job_entry;
  logic [LINE_ADDR_BITS-1:0] job_line;
  logic [CORES-1:0] sharers;
  logic [CORES-1:0] read_sharers;
  logic core_found;
  logic [5:0] core;
  logic snoop_free;
  logic send;
  logic [SNP_W-1:0] snoop_flit;
  logic [ENTRY_BITS-1:0] data_entry;
  logic snoop_yield;

  // write the sharer vector of each new line that has sharers
  regfile_64x64 #(
    .MACRO_ID(4'd5)
  ) u_sharers (
    .clk(clk),
    .reset(reset),
    .write_enable(alloc_valid && alloc_sharers != '0),
    .write_addr(alloc_slot),
    .wdata(alloc_sharers),
    .read_enable(job_start),
    .read_addr(entry_slot[job_pick]),
    .rdata(read_sharers),
    .rdata_used(reading),
    .mbist(mbist),
    .mbist_fail(mbist_fail)
  );

  // pending snoop rounds, one per line
  find_first #(
    .WIDTH(LINES)
  ) u_job_pick (
    .vector(job_pending),
    .found(job_found),
    .index(job_pick)
  );

  assign job_start = job_found && !reading && !active;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LINES; entry++) begin
      if (reset) begin
        job_pending[entry] <= 1'b0;
      end else if (alloc_valid && alloc_sharers != '0 && alloc_entry == ENTRY_BITS'(entry)) begin
        job_pending[entry] <= 1'b1;
      end else if (job_start && job_pick == $clog2(LINES)'(entry)) begin
        job_pending[entry] <= 1'b0;
      end
    end
  end

  // read the sharers, then send one snoop a cycle in rising core order
  find_first #(
    .WIDTH(CORES)
  ) u_core_pick (
    .vector(sharers),
    .found(core_found),
    .index(core)
  );

  assign snoop_free = !snp_out_valid || snp_out_ready;
  assign send = active && snoop_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      active <= 1'b0;
    end else begin
      reading <= job_start;
      if (reading) begin
        active <= 1'b1;
      end else if (send && (sharers & ~(CORES'(1) << core)) == '0) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_entry <= ENTRY_BITS'(job_pick);
    end
    if (reading) begin
      job_line <= entry_line[job_entry];
    end
    if (reading) begin
      sharers <= read_sharers;
    end else if (send) begin
      sharers <= sharers & ~(CORES'(1) << core);
    end
  end

  assign snoop_sent_valid = send;
  assign snoop_sent_entry = job_entry;
  assign round_done_valid = send && (sharers & ~(CORES'(1) << core)) == '0;

  // SnpUnique to the core's node
  always_comb begin
    snoop_flit = '0;
    snoop_flit[10:4] = node_id;
    snoop_flit[18:11] = 8'(job_entry);
    snoop_flit[38:34] = SNP_UNIQUE;
    snoop_flit[83:39] = {job_line, 3'b000};
    snoop_flit[85] = 1'b1;
    snoop_flit[94:88] = core_base + 7'(core);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_out_valid <= 1'b0;
    end else if (snoop_free) begin
      snp_out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      snp_out_flit <= snoop_flit;
    end
  end

  // Count snoop responses. Both inbound channels take a flit only in a cycle
  // that the core clock will close.
  assign rsp_in_ready = clock_on;
  assign snoop_response_valid = rsp_in_valid && clock_on && rsp_in_flit[29:26] == RSP_SNPRESP;
  assign snoop_response_entry = rsp_in_flit[18 +: ENTRY_BITS];

  // send dirty halves to the line buffer and write data to the operation queue
  assign data_entry = snoop_in_flit[18 +: ENTRY_BITS];
  assign sdat_valid = snoop_in_valid && clock_on && !snoop_yield;
  assign sdat_slot = entry_slot[data_entry];
  assign sdat_half = snoop_in_flit[55];
  assign sdat_data = snoop_in_flit[344:89];
  assign snoop_in_ready = clock_on && sdat_ready && !snoop_yield;
  assign write_data_valid = dat_in_valid && clock_on;
  assign dat_in_ready = clock_on && write_data_ready;

  // Let every first operation of a newly held line read the line-buffer
  // port ahead of a snoop data flit. Each one that passes is one of the first
  // operations that the latency bound allows for.
  assign snoop_yield = first_waiting;

  assign snoop_data_valid = sdat_valid && sdat_ready;
  assign snoop_data_entry = data_entry;
  assign snoop_data_half = sdat_half;
  assign snoop_data_slot = sdat_slot;

  // status
  assign empty = job_pending == '0 && !reading && !active && !snp_out_valid;

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // an active round always has a core left to snoop
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(active && !core_found)) else $error("snoop_sequencer: active round without sharers");
    end
  end

endmodule
