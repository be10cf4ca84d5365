// Far atomic engine

module atomic_engine
  import atomic_engine_pkg::*;
(
  // clocks and resets
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,

  // mesh stop, receive link
  input logic [REQ_W-1:0] mesh_req_in_flit,
  input logic mesh_req_in_flitv,
  output logic mesh_req_in_lcrdv,
  input logic [RSP_W-1:0] mesh_rsp_in_flit,
  input logic mesh_rsp_in_flitv,
  output logic mesh_rsp_in_lcrdv,
  input logic [DAT_W-1:0] mesh_dat_in_flit,
  input logic mesh_dat_in_flitv,
  output logic mesh_dat_in_lcrdv,
  input logic mesh_rx_linkactivereq,
  output logic mesh_rx_linkactiveack,

  // mesh stop, transmit link
  output logic [SNP_W-1:0] mesh_snp_out_flit,
  output logic mesh_snp_out_flitv,
  input logic mesh_snp_out_lcrdv,
  output logic [RSP_W-1:0] mesh_rsp_out_flit,
  output logic mesh_rsp_out_flitv,
  input logic mesh_rsp_out_lcrdv,
  output logic [DAT_W-1:0] mesh_dat_out_flit,
  output logic mesh_dat_out_flitv,
  input logic mesh_dat_out_lcrdv,
  output logic mesh_tx_linkactivereq,
  input logic mesh_tx_linkactiveack,

  // data array
  output logic [LOCATION_BITS-1:0] da_rd_addr,
  output logic da_rd_valid,
  input logic da_rd_ready,
  input logic [LINE_W-1:0] da_rdata,
  input logic da_rdata_valid,
  output logic da_rdata_ready,
  output logic [LOCATION_BITS-1:0] da_wr_addr,
  output logic [LINE_W-1:0] da_wdata,
  output logic da_wr_valid,
  input logic da_wr_ready,

  // tag pipeline
  input logic [127:0] tag_handoff,
  input logic tag_valid,
  output logic tag_ready,
  output logic [LINE_ADDR_BITS-1:0] tag_release_addr,
  output logic [8:0] tag_release_count,
  output logic tag_release_valid,
  input logic tag_release_ready,

  // APB
  input logic [11:0] apb_paddr,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [31:0] apb_pwdata,
  input logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // test
  input logic test_mode,
  input logic test_scan_en,
  input logic [16:0] test_scan_in,
  output logic [16:0] test_scan_out
);

  // chains are stitched after placement
  assign test_scan_out = '0;

  // resets
  logic core_reset;
  logic apb_reset;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_synchronizer u_apb_reset (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .reset(apb_reset)
  );

  // block clock gate near the root, enabled one cycle early
  logic block_wake;
  logic block_wake_held;
  logic block_enable;
  logic clk_core;

  always_ff @(posedge clk) begin
    block_enable <= core_reset || block_wake;
  end

  clock_gate u_block_gate (
    .clk(clk),
    .enable(block_enable),
    .test_enable(test_scan_en),
    .gated_clk(clk_core)
  );

  // receive link
  logic req_valid;
  logic req_ready;
  logic [REQ_W-1:0] req_flit;
  logic rsp_in_valid;
  logic rsp_in_ready;
  logic [RSP_W-1:0] rsp_in_flit;
  logic dat_in_valid;
  logic dat_in_ready;
  logic [DAT_W-1:0] dat_in_flit;
  logic snoop_in_valid;
  logic snoop_in_ready;
  logic [DAT_W-1:0] snoop_in_flit;
  logic rx_stop;
  logic rx_busy;
  logic activation_hold;

  chi_receiver u_chi_receiver (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_scan_en),
    .mesh_req_in_flit(mesh_req_in_flit),
    .mesh_req_in_flitv(mesh_req_in_flitv),
    .mesh_req_in_lcrdv(mesh_req_in_lcrdv),
    .mesh_rsp_in_flit(mesh_rsp_in_flit),
    .mesh_rsp_in_flitv(mesh_rsp_in_flitv),
    .mesh_rsp_in_lcrdv(mesh_rsp_in_lcrdv),
    .mesh_dat_in_flit(mesh_dat_in_flit),
    .mesh_dat_in_flitv(mesh_dat_in_flitv),
    .mesh_dat_in_lcrdv(mesh_dat_in_lcrdv),
    .mesh_rx_linkactivereq(mesh_rx_linkactivereq),
    .mesh_rx_linkactiveack(mesh_rx_linkactiveack),
    .activation_hold(activation_hold),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_flit(req_flit),
    .rsp_valid(rsp_in_valid),
    .rsp_ready(rsp_in_ready),
    .rsp_flit(rsp_in_flit),
    .dat_valid(dat_in_valid),
    .dat_ready(dat_in_ready),
    .dat_flit(dat_in_flit),
    .snoop_data_valid(snoop_in_valid),
    .snoop_data_ready(snoop_in_ready),
    .snoop_data_flit(snoop_in_flit),
    .rx_stop(rx_stop),
    .rx_busy(rx_busy)
  );

  // transmit link
  logic link_up;
  logic responses_owed;
  logic snp_out_valid;
  logic snp_out_ready;
  logic [SNP_W-1:0] snp_out_flit;
  logic rsp_out_valid;
  logic rsp_out_ready;
  logic [RSP_W-1:0] rsp_out_flit;
  logic dat_out_valid;
  logic dat_out_ready;
  logic [DAT_W-1:0] dat_out_flit;
  logic tx_stop;
  logic tx_busy;

  chi_transmitter u_chi_transmitter (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_scan_en),
    .link_up(link_up),
    .responses_owed(responses_owed),
    .snp_valid(snp_out_valid),
    .snp_ready(snp_out_ready),
    .snp_flit(snp_out_flit),
    .rsp_valid(rsp_out_valid),
    .rsp_ready(rsp_out_ready),
    .rsp_flit(rsp_out_flit),
    .dat_valid(dat_out_valid),
    .dat_ready(dat_out_ready),
    .dat_flit(dat_out_flit),
    .mesh_snp_out_flit(mesh_snp_out_flit),
    .mesh_snp_out_flitv(mesh_snp_out_flitv),
    .mesh_snp_out_lcrdv(mesh_snp_out_lcrdv),
    .mesh_rsp_out_flit(mesh_rsp_out_flit),
    .mesh_rsp_out_flitv(mesh_rsp_out_flitv),
    .mesh_rsp_out_lcrdv(mesh_rsp_out_lcrdv),
    .mesh_dat_out_flit(mesh_dat_out_flit),
    .mesh_dat_out_flitv(mesh_dat_out_flitv),
    .mesh_dat_out_lcrdv(mesh_dat_out_lcrdv),
    .mesh_tx_linkactivereq(mesh_tx_linkactivereq),
    .mesh_tx_linkactiveack(mesh_tx_linkactiveack),
    .tx_stop(tx_stop),
    .tx_busy(tx_busy)
  );

  // execution pipeline and line buffer
  logic iss_valid;
  logic iss_held;
  logic iss_ready;
  op_desc_t iss_desc;
  op_desc_t pipeline_desc;
  logic issue_answered;
  logic [SLOT_BITS-1:0] iss_slot;
  logic [255:0] iss_operand;
  logic iss_last;
  logic iss_first;
  logic [1:0] bank_fetch;
  logic bank_fetch_low;
  logic iss_bank_pair;
  logic [63:0] bank_rdata0;
  logic [63:0] bank_rdata1;
  logic res_valid;
  op_desc_t res_desc;
  logic [127:0] res_old;
  logic res_error;
  logic res_first;
  logic first_waiting;
  logic first_reading;
  logic first_coming;
  logic iss_first_held;
  logic evict_coming;
  logic fill_waiting;
  logic evict_valid;
  logic [SLOT_BITS-1:0] evict_slot;
  logic fill_valid;
  logic [1:0] fill_written;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [LINE_W-1:0] fill_line;
  logic [1:0] fill_mask;
  logic sdat_valid;
  logic sdat_ready;
  logic [SLOT_BITS-1:0] sdat_slot;
  logic sdat_half;
  logic [255:0] sdat_data;
  logic wbr_valid;
  logic wbr_ready;
  logic [SLOT_BITS-1:0] wbr_slot;
  logic [SLOT_BITS-1:0] wbr_slot_next;
  logic wbr_behind;
  logic wbr_data_valid;
  logic [LINE_W-1:0] wbr_data;
  logic [SLOTS-1:0] slot_checked;
  logic [SLOTS-1:0][7:0] slot_bad;
  logic check_valid;
  logic [SLOT_BITS-1:0] check_slot;
  logic [7:0] check_bad;
  logic [3:0] ecc_corrected;
  logic [3:0] ecc_uncorrected;
  logic op_executed;
  logic pipeline_busy;
  mbist_req_t mbist;
  logic [9:0] mbist_fail;

  // carry the answer bit of a store to its result
  always_comb begin
    pipeline_desc = iss_desc;
    pipeline_desc.early_comp = iss_desc.early_comp || issue_answered;
  end

  execution_pipeline u_execution_pipeline (
    .clk(clk_core),
    .reset(core_reset),
    .test_enable(test_scan_en),
    .iss_valid(iss_valid),
    .iss_held(iss_held),
    .iss_ready(iss_ready),
    .iss_desc(pipeline_desc),
    .iss_slot(iss_slot),
    .iss_operand(iss_operand),
    .iss_last(iss_last),
    .iss_first(iss_first),
    .bank_fetch(bank_fetch),
    .bank_fetch_low(bank_fetch_low),
    .iss_bank_pair(iss_bank_pair),
    .bank_rdata0(bank_rdata0),
    .bank_rdata1(bank_rdata1),
    .res_valid(res_valid),
    .res_desc(res_desc),
    .res_old(res_old),
    .res_error(res_error),
    .res_first(res_first),
    .evict_valid(evict_valid),
    .evict_coming(evict_coming),
    .evict_slot(evict_slot),
    .fill_valid(fill_valid),
    .fill_written(fill_written),
    .fill_slot(fill_slot),
    .fill_line(fill_line),
    .fill_mask(fill_mask),
    .sdat_valid(sdat_valid),
    .sdat_ready(sdat_ready),
    .sdat_slot(sdat_slot),
    .sdat_half(sdat_half),
    .sdat_data(sdat_data),
    .wbr_valid(wbr_valid),
    .wbr_ready(wbr_ready),
    .wbr_slot(wbr_slot),
    .wbr_slot_next(wbr_slot_next),
    .wbr_behind(wbr_behind),
    .wbr_data_valid(wbr_data_valid),
    .wbr_data(wbr_data),
    .slot_checked(slot_checked),
    .slot_bad(slot_bad),
    .check_valid(check_valid),
    .check_slot(check_slot),
    .check_bad(check_bad),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .op_executed(op_executed),
    .busy(pipeline_busy),
    .mbist(mbist),
    .mbist_fail(mbist_fail[1:0])
  );

  // The first operation of a newly held line reads the line-buffer port
  // ahead of any waiting fill, snoop data or write-back read. Beside an
  // eviction it cannot read, so snoop data may take the free half then.
  assign first_waiting = iss_valid && iss_first;
  assign first_reading = first_waiting && !evict_valid;

  // control units
  logic engine_idle;
  logic control_busy;
  logic [6:0] node_id;
  logic [6:0] core_base;

  // pairs from ingress
  logic tag_seen;
  logic ingress_busy;
  logic ingress_empty;
  logic pair_valid;
  logic pair_ready;
  op_desc_t pair_desc;
  logic [LINE_ADDR_BITS-1:0] pair_line;
  logic pair_wide;
  logic [LOCATION_BITS-1:0] pair_location;
  logic [CORES-1:0] pair_sharers;
  logic pair_mismatch;
  logic pair_error;

  // resources for allocation
  logic [2:0] pool_count;
  logic [3:0][OP_BITS-1:0] pool_slot;
  logic pair_ok;
  logic [INDEX_BITS-1:0] pair_index;
  logic record_ok;
  logic stream_room;
  logic write_room;
  logic dbid_room;
  logic read_room;
  logic [SLOT_BITS-1:0] slot_pick;

  // new operations and lines
  logic enq_valid;
  logic enq_ram;
  logic enq_stream;
  logic enq_opbuf;
  logic enq_record;
  logic offer_pair_taken;
  logic offer_record_taken;
  op_desc_t enq_desc;
  logic [OP_BITS-1:0] enq_link;
  logic [OP_BITS-1:0] enq_second;
  logic [INDEX_BITS-1:0] enq_index;
  logic [1:0] enq_slots;
  logic [LINES-1:0] join_vec;
  logic enq_late_comp;
  logic [ENTRY_BITS-1:0] enq_entry;
  logic [SLOT_BITS-1:0] enq_line_slot;
  logic [LINES-1:0] line_held;
  logic [LINES-1:0] line_head;
  logic enq_next;
  logic enq_front;
  logic enq_behind;
  logic next_valid;
  logic [LINES-1:0] next_line;
  logic next_blocked;
  logic stream_waiting;
  logic stream_chained;
  logic front_empty;
  logic [LINES-1:0] line_more;
  logic [LINES-1:0] line_long;
  logic stream_queued;
  logic stream_short;
  logic [OP_BITS-1:0] join_tail;
  logic alloc_valid;
  logic [ENTRY_BITS-1:0] alloc_entry;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic [LOCATION_BITS-1:0] alloc_location;
  logic [CORES-1:0] alloc_sharers;

  // snoops and line data
  logic snoop_sent_valid;
  logic [ENTRY_BITS-1:0] snoop_sent_entry;
  logic round_done_valid;
  logic snoop_response_valid;
  logic [ENTRY_BITS-1:0] snoop_response_entry;
  logic snoop_data_valid;
  logic [ENTRY_BITS-1:0] snoop_data_entry;
  logic snoop_data_half;
  logic [SLOT_BITS-1:0] snoop_data_slot;
  logic snoop_empty;
  logic write_data_valid;
  logic write_data_ready;
  logic fill_done_valid;
  logic [ENTRY_BITS-1:0] fill_done_entry;
  logic [1:0] fill_done_mask;

  // heads, refills and operands
  logic [LINES-1:0] refill_wanted;
  logic [LINES-1:0][OP_BITS-1:0] head_slot;
  logic refill_valid;
  logic head_busy;
  logic [ENTRY_BITS-1:0] refill_entry;
  op_desc_t refill_desc;
  logic [OP_BITS-1:0] refill_link;
  logic refill_opbuf;
  logic [INDEX_BITS-1:0] refill_index;
  logic refill_ready;
  logic [1:0] refill_bank;
  logic arrival_valid;
  logic [OP_BITS-1:0] arrival_slot;
  logic [1:0] arrival_bank;
  logic [LINES-1:0] first_ready;
  logic [LINES-1:0] spread_ready;
  logic first_starved;
  op_desc_t [LINES-1:0] head_desc;
  logic [LINES-1:0][OP_BITS-1:0] head_link;
  logic [LINES-1:0] head_opbuf;
  logic [LINES-1:0][INDEX_BITS-1:0] head_index;
  logic [LINES-1:0][1:0] head_bank;
  logic [LINES-1:0][SLOT_BITS-1:0] entry_slot;
  logic [LINES-1:0][OP_BITS-1:0] entry_tail;
  logic [LINES-1:0][LINE_ADDR_BITS-1:0] entry_line;
  logic [SLOT_BITS-1:0] writeback_slot;
  logic [LOCATION_BITS-1:0] writeback_location;
  logic [LINE_ADDR_BITS-1:0] writeback_line;
  logic [8:0] writeback_count;
  logic table_empty;
  logic table_queued;
  logic queue_empty;

  // issue
  logic issue_valid;
  logic [LINES-1:0] issue_head_line;
  logic issue_head;
  logic [OP_BITS-1:0] issue_link;
  logic issue_last;
  logic stream_valid;
  logic [ENTRY_BITS-1:0] stream_entry;
  logic [LINES-1:0] stream_line;
  logic stream_start;
  logic [OP_BITS-1:0] stream_start_link;
  logic [OP_BITS-1:0] stream_start_tail;
  logic stream_start_joined;
  logic stream_idle;
  logic stream_loose;
  logic stream_front;
  logic stream_switch;
  logic [OP_BITS-1:0] next_link;
  logic stream_drop;
  logic cand_valid;
  logic cand_ready;
  op_desc_t cand_desc;
  logic [OP_BITS-1:0] cand_link;
  logic cand_opbuf;
  logic [INDEX_BITS-1:0] cand_index;
  logic [1:0] cand_bank;
  logic take_stream;
  logic [1:0] bank_read;
  logic [OP_BITS-1:0] bank_read_slot;
  logic [INDEX_BITS-1:0] opbuf_read_index;
  logic second_release;
  logic second_release_pair;
  logic bank_starved;
  logic opbuf_release;
  logic [127:0] opbuf_low;
  logic [127:0] opbuf_high;
  logic issue_free_valid;
  logic [OP_BITS-1:0] issue_free_slot;
  logic [4:0] result_room;
  logic [LINES-1:0] inflight;
  logic scheduler_empty;

  // retire and write-back
  logic retire_valid;
  logic [ENTRY_BITS-1:0] retire_entry;
  logic [OP_BITS-1:0] retire_tail;
  logic [ENTRY_BITS-1:0] writeback_entry;
  logic writeback_taken;
  logic data_array_empty;
  logic response_empty;

  request_ingress u_request_ingress (
    .clk(clk_core),
    .port_clk(clk),
    .reset(core_reset),
    .clock_on(block_enable),
    .wake_held(block_wake_held),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_flit(req_flit),
    .tag_handoff(tag_handoff),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_desc(pair_desc),
    .pair_line(pair_line),
    .pair_wide(pair_wide),
    .pair_location(pair_location),
    .pair_sharers(pair_sharers),
    .pair_mismatch(pair_mismatch),
    .tag_seen(tag_seen),
    .busy(ingress_busy),
    .empty(ingress_empty),
    .mbist(mbist),
    .mbist_fail(mbist_fail[7:6])
  );

  pending_line_table u_pending_line_table (
    .clk(clk_core),
    .reset(core_reset),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_desc(pair_desc),
    .pair_line(pair_line),
    .pair_wide(pair_wide),
    .pair_location(pair_location),
    .pair_sharers(pair_sharers),
    .pair_mismatch(pair_mismatch),
    .pool_count(pool_count),
    .pool_slot(pool_slot),
    .pair_ok(pair_ok),
    .pair_index(pair_index),
    .record_ok(record_ok),
    .stream_room(stream_room),
    .write_room(write_room),
    .dbid_room(dbid_room),
    .read_room(read_room),
    .slot_pick(slot_pick),
    .slot_checked(slot_checked),
    .slot_bad(slot_bad),
    .stream_valid(stream_valid),
    .stream_line(stream_line),
    .next_valid(next_valid),
    .next_line(next_line),
    .stream_waiting(stream_waiting),
    .stream_chained(stream_chained),
    .stream_front(stream_front),
    .enq_valid(enq_valid),
    .enq_ram(enq_ram),
    .enq_stream(enq_stream),
    .enq_next(enq_next),
    .enq_front(enq_front),
    .enq_behind(enq_behind),
    .enq_opbuf(enq_opbuf),
    .enq_record(enq_record),
    .offer_pair_taken(offer_pair_taken),
    .offer_record_taken(offer_record_taken),
    .enq_desc(enq_desc),
    .enq_link(enq_link),
    .enq_second(enq_second),
    .enq_index(enq_index),
    .enq_slots(enq_slots),
    .join_vec(join_vec),
    .enq_late_comp(enq_late_comp),
    .enq_entry(enq_entry),
    .enq_line_slot(enq_line_slot),
    .line_held(line_held),
    .line_head(line_head),
    .line_more(line_more),
    .line_long(line_long),
    .stream_queued(stream_queued),
    .stream_short(stream_short),
    .join_tail(join_tail),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_slot(alloc_slot),
    .alloc_location(alloc_location),
    .alloc_sharers(alloc_sharers),
    .snoop_sent_valid(snoop_sent_valid),
    .snoop_sent_entry(snoop_sent_entry),
    .round_done_valid(round_done_valid),
    .snoop_response_valid(snoop_response_valid),
    .snoop_response_entry(snoop_response_entry),
    .snoop_data_offer(sdat_valid),
    .snoop_data_valid(snoop_data_valid),
    .snoop_data_entry(snoop_data_entry),
    .snoop_data_half(snoop_data_half),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .fill_done_mask(fill_done_mask),
    .refill_wanted(refill_wanted),
    .head_slot(head_slot),
    .refill_valid(refill_valid),
    .refill_entry(refill_entry),
    .refill_desc(refill_desc),
    .refill_link(refill_link),
    .refill_opbuf(refill_opbuf),
    .refill_index(refill_index),
    .refill_ready(refill_ready),
    .refill_bank(refill_bank),
    .head_busy(head_busy),
    .arrival_valid(arrival_valid),
    .arrival_slot(arrival_slot),
    .arrival_bank(arrival_bank),
    .first_ready(first_ready),
    .spread_ready(spread_ready),
    .first_starved(first_starved),
    .head_desc(head_desc),
    .head_link(head_link),
    .head_opbuf(head_opbuf),
    .head_index(head_index),
    .head_bank(head_bank),
    .entry_slot(entry_slot),
    .entry_tail(entry_tail),
    .entry_line(entry_line),
    .issue_valid(issue_valid),
    .issue_head_line(issue_head_line),
    .issue_head(issue_head),
    .issue_link(issue_link),
    .issue_last(issue_last),
    .evict_valid(evict_valid),
    .evict_slot(evict_slot),
    .inflight(inflight),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .retire_tail(retire_tail),
    .writeback_taken(writeback_taken),
    .writeback_entry(writeback_entry),
    .writeback_slot(writeback_slot),
    .writeback_location(writeback_location),
    .writeback_line(writeback_line),
    .writeback_count(writeback_count),
    .queued(table_queued),
    .pair_error(pair_error),
    .empty(table_empty)
  );

  operation_queue u_operation_queue (
    .clk(clk_core),
    .reset(core_reset),
    .pool_count(pool_count),
    .pool_slot(pool_slot),
    .pair_ok(pair_ok),
    .pair_index(pair_index),
    .record_ok(record_ok),
    .stream_room(stream_room),
    .write_room(write_room),
    .enq_valid(enq_valid),
    .enq_ram(enq_ram),
    .enq_stream(enq_stream),
    .enq_next(enq_next),
    .enq_front(enq_front),
    .enq_behind(enq_behind),
    .next_valid(next_valid),
    .next_blocked(next_blocked),
    .front_empty(front_empty),
    .enq_opbuf(enq_opbuf),
    .enq_record(enq_record),
    .offer_pair_taken(offer_pair_taken),
    .offer_record_taken(offer_record_taken),
    .enq_desc(enq_desc),
    .enq_link(enq_link),
    .enq_second(enq_second),
    .enq_index(enq_index),
    .enq_slots(enq_slots),
    .retire_free_valid(retire_valid),
    .retire_free_slot(retire_tail),
    .issue_free_valid(issue_free_valid),
    .issue_free_slot(issue_free_slot),
    .second_release(second_release),
    .second_release_pair(second_release_pair),
    .refill_wanted(refill_wanted),
    .head_slot(head_slot),
    .refill_valid(refill_valid),
    .refill_entry(refill_entry),
    .refill_desc(refill_desc),
    .refill_link(refill_link),
    .refill_opbuf(refill_opbuf),
    .refill_index(refill_index),
    .refill_ready(refill_ready),
    .refill_bank(refill_bank),
    .head_busy(head_busy),
    .stream_start(stream_start),
    .stream_switch(stream_switch),
    .next_link(next_link),
    .stream_start_link(stream_start_link),
    .stream_start_tail(stream_start_tail),
    .stream_start_joined(stream_start_joined),
    .stream_start_join_tail(join_tail),
    .stream_idle(stream_idle),
    .stream_loose(stream_loose),
    .stream_front(stream_front),
    .stream_chained(stream_chained),
    .stream_flush(stream_drop),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_desc(cand_desc),
    .cand_link(cand_link),
    .cand_opbuf(cand_opbuf),
    .cand_index(cand_index),
    .cand_bank(cand_bank),
    .take_stream(take_stream),
    .write_data_valid(write_data_valid),
    .write_data_ready(write_data_ready),
    .dat_in_flit(dat_in_flit),
    .arrival_valid(arrival_valid),
    .arrival_slot(arrival_slot),
    .arrival_bank(arrival_bank),
    .bank_read(bank_read),
    .bank_read_slot(bank_read_slot),
    .bank_fetch(bank_fetch),
    .bank_rdata0(bank_rdata0),
    .bank_rdata1(bank_rdata1),
    .bank_starved(bank_starved),
    .opbuf_read_index(opbuf_read_index),
    .opbuf_release(opbuf_release),
    .opbuf_low(opbuf_low),
    .opbuf_high(opbuf_high),
    .empty(queue_empty),
    .mbist(mbist),
    .mbist_fail(mbist_fail[4:2])
  );

  snoop_sequencer u_snoop_sequencer (
    .clk(clk_core),
    .reset(core_reset),
    .clock_on(block_enable),
    .node_id(node_id),
    .core_base(core_base),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_slot(alloc_slot),
    .alloc_sharers(alloc_sharers),
    .entry_line(entry_line),
    .entry_slot(entry_slot),
    .snoop_sent_valid(snoop_sent_valid),
    .snoop_sent_entry(snoop_sent_entry),
    .round_done_valid(round_done_valid),
    .snoop_response_valid(snoop_response_valid),
    .snoop_response_entry(snoop_response_entry),
    .snoop_data_valid(snoop_data_valid),
    .snoop_data_entry(snoop_data_entry),
    .snoop_data_half(snoop_data_half),
    .snoop_data_slot(snoop_data_slot),
    .rsp_in_valid(rsp_in_valid),
    .rsp_in_ready(rsp_in_ready),
    .rsp_in_flit(rsp_in_flit),
    .dat_in_valid(dat_in_valid),
    .dat_in_ready(dat_in_ready),
    .snoop_in_valid(snoop_in_valid),
    .snoop_in_ready(snoop_in_ready),
    .snoop_in_flit(snoop_in_flit),
    .write_data_valid(write_data_valid),
    .write_data_ready(write_data_ready),
    .first_waiting(first_reading),
    .sdat_valid(sdat_valid),
    .sdat_ready(sdat_ready),
    .sdat_slot(sdat_slot),
    .sdat_half(sdat_half),
    .sdat_data(sdat_data),
    .snp_out_valid(snp_out_valid),
    .snp_out_ready(snp_out_ready),
    .snp_out_flit(snp_out_flit),
    .empty(snoop_empty),
    .mbist(mbist),
    .mbist_fail(mbist_fail[5])
  );

  // issue reads go ahead of a write-back read while a newly held line waits behind them
  assign wbr_behind = first_ready != '0;
  assign first_coming = first_ready != '0 || iss_first_held;

  issue_scheduler u_issue_scheduler (
    .clk(clk_core),
    .reset(core_reset),
    .first_ready(first_ready),
    .spread_ready(spread_ready),
    .first_starved(first_starved),
    .snoop_waiting(snoop_in_valid),
    .snoop_taken(snoop_data_valid),
    .fill_waiting(fill_waiting),
    .fill_taken(fill_done_valid),
    .head_desc(head_desc),
    .head_link(head_link),
    .head_opbuf(head_opbuf),
    .head_index(head_index),
    .head_bank(head_bank),
    .entry_slot(entry_slot),
    .entry_tail(entry_tail),
    .join_vec(join_vec),
    .join_tail(join_tail),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .issue_valid(issue_valid),
    .issue_head_line(issue_head_line),
    .issue_head(issue_head),
    .issue_link(issue_link),
    .issue_last(issue_last),
    .stream_valid(stream_valid),
    .stream_entry(stream_entry),
    .stream_line(stream_line),
    .stream_start(stream_start),
    .stream_switch(stream_switch),
    .next_link(next_link),
    .stream_start_link(stream_start_link),
    .stream_start_tail(stream_start_tail),
    .stream_start_joined(stream_start_joined),
    .stream_idle(stream_idle),
    .next_valid(next_valid),
    .next_line(next_line),
    .enq_next(enq_next),
    .enq_valid(enq_valid),
    .enq_entry(enq_entry),
    .line_head(line_head),
    .front_empty(front_empty),
    .stream_loose(stream_loose),
    .stream_queued(stream_queued),
    .stream_short(stream_short),
    .line_more(line_more),
    .line_long(line_long),
    .stream_drop(stream_drop),
    .next_blocked(next_blocked),
    .stream_waiting(stream_waiting),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_desc(cand_desc),
    .cand_link(cand_link),
    .cand_opbuf(cand_opbuf),
    .cand_index(cand_index),
    .cand_bank(cand_bank),
    .take_stream(take_stream),
    .operand_blocked(!write_data_ready),
    .bank_read(bank_read),
    .bank_read_slot(bank_read_slot),
    .bank_starved(bank_starved),
    .bank_fetch_low(bank_fetch_low),
    .opbuf_read_index(opbuf_read_index),
    .opbuf_release(opbuf_release),
    .opbuf_low(opbuf_low),
    .opbuf_high(opbuf_high),
    .issue_free_valid(issue_free_valid),
    .issue_free_slot(issue_free_slot),
    .second_release(second_release),
    .second_release_pair(second_release_pair),
    .iss_valid(iss_valid),
    .iss_held(iss_held),
    .iss_ready(iss_ready),
    .iss_desc(iss_desc),
    .iss_slot(iss_slot),
    .iss_operand(iss_operand),
    .iss_bank_pair(iss_bank_pair),
    .iss_last(iss_last),
    .iss_first(iss_first),
    .iss_first_held(iss_first_held),
    .res_valid(res_valid),
    .result_room(result_room),
    .inflight(inflight),
    .empty(scheduler_empty)
  );

  data_array_port u_data_array_port (
    .clk(clk_core),
    .reset(core_reset),
    .wake_held(block_wake_held),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_location(alloc_location),
    .alloc_entry(alloc_entry),
    .read_room(read_room),
    .slot_pick(slot_pick),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .writeback_entry(writeback_entry),
    .writeback_slot(writeback_slot),
    .writeback_location(writeback_location),
    .writeback_line(writeback_line),
    .writeback_count(writeback_count),
    .writeback_taken(writeback_taken),
    .snoop_data_valid(snoop_data_valid),
    .snoop_data_slot(snoop_data_slot),
    .snoop_data_half(snoop_data_half),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .fill_done_mask(fill_done_mask),
    .first_waiting(first_waiting),
    .first_coming(first_coming),
    .evict_valid(evict_valid),
    .evict_coming(evict_coming),
    .fill_waiting(fill_waiting),
    .fill_valid(fill_valid),
    .fill_written(fill_written),
    .fill_slot(fill_slot),
    .fill_line(fill_line),
    .fill_mask(fill_mask),
    .wbr_valid(wbr_valid),
    .wbr_ready(wbr_ready),
    .wbr_slot(wbr_slot),
    .wbr_slot_next(wbr_slot_next),
    .wbr_data_valid(wbr_data_valid),
    .wbr_data(wbr_data),
    .da_rd_addr(da_rd_addr),
    .da_rd_valid(da_rd_valid),
    .da_rd_ready(da_rd_ready),
    .da_rdata(da_rdata),
    .da_rdata_valid(da_rdata_valid),
    .da_rdata_ready(da_rdata_ready),
    .da_wr_addr(da_wr_addr),
    .da_wdata(da_wdata),
    .da_wr_valid(da_wr_valid),
    .da_wr_ready(da_wr_ready),
    .tag_release_addr(tag_release_addr),
    .tag_release_count(tag_release_count),
    .tag_release_valid(tag_release_valid),
    .tag_release_ready(tag_release_ready),
    .empty(data_array_empty)
  );

  response_queue u_response_queue (
    .clk(clk_core),
    .reset(core_reset),
    .node_id(node_id),
    .dbid_valid(enq_valid),
    .dbid_desc(enq_desc),
    .dbid_late_comp(enq_late_comp),
    .dbid_entry(enq_entry),
    .dbid_line_slot(enq_line_slot),
    .dbid_room(dbid_room),
    .line_held(line_held),
    .slot_checked(slot_checked),
    .slot_bad(slot_bad),
    .check_valid(check_valid),
    .check_slot(check_slot),
    .check_bad(check_bad),
    .issue_picked(issue_valid),
    .issue_slot(iss_desc.op_slot),
    .issue_answered(issue_answered),
    .res_valid(res_valid),
    .res_desc(res_desc),
    .res_old(res_old),
    .res_error(res_error),
    .res_first(res_first),
    .result_room(result_room),
    .rsp_out_valid(rsp_out_valid),
    .rsp_out_ready(rsp_out_ready),
    .rsp_out_flit(rsp_out_flit),
    .dat_out_valid(dat_out_valid),
    .dat_out_ready(dat_out_ready),
    .dat_out_flit(dat_out_flit),
    .empty(response_empty),
    .mbist(mbist),
    .mbist_fail(mbist_fail[9:8])
  );

  // Idle means no state in any control unit. Busy also covers a transfer
  // offered to a control unit, so that the clock runs before it is taken.
  assign engine_idle = ingress_empty && table_empty && queue_empty && snoop_empty && scheduler_empty && data_array_empty && response_empty;
  assign control_busy = !engine_idle || ingress_busy || tag_seen || rsp_in_valid || dat_in_valid || snoop_in_valid;
  assign responses_owed = !ingress_empty || table_queued || !scheduler_empty || !response_empty;

  // memory BIST
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_refused;
  logic [9:0] bist_fail;

  memory_bist u_memory_bist (
    .clk(clk),
    .reset(core_reset),
    .start(bist_start),
    .engine_idle(engine_idle),
    .rx_stop(rx_stop),
    .tx_stop(tx_stop),
    .mbist(mbist),
    .macro_fail(mbist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .refused(bist_refused),
    .fail(bist_fail)
  );

  // Hold the receive link in ACTIVATE until the BIST ends, because a flit taken during it would
  // be written into a macro under test. The hold starts with the start pulse, since a start can
  // be taken in the cycle in which the receiver first sees mesh_rx_linkactivereq.
  assign activation_hold = bist_start || bist_busy;

  // registers and crossings

  apb_registers u_apb_registers (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .core_reset(core_reset),
    .link_up(link_up),
    .node_id(node_id),
    .core_base(core_base),
    .bist_start(bist_start),
    .engine_idle(engine_idle),
    .pair_error(pair_error),
    .rx_stop(rx_stop),
    .tx_stop(tx_stop),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .op_executed(op_executed)
  );

  // Wake the block clock for any unit with work. The control units' own
  // state reaches the wake through one flop each, since their idle terms come
  // from all over the block. A unit becomes busy only from a wake term of the
  // cycle before, so the wake also holds each direct term for one more cycle.
  logic wake_direct;
  logic wake_direct_held;
  logic [6:0] unit_busy_held;

  assign wake_direct = rx_busy || tx_busy || pipeline_busy || bist_busy || req_valid || tag_seen || rsp_in_valid || dat_in_valid || snoop_in_valid || mesh_rx_linkactivereq != mesh_rx_linkactiveack;

  always_ff @(posedge clk) begin
    wake_direct_held <= wake_direct;
    unit_busy_held <= ~{ingress_empty, table_empty, queue_empty, snoop_empty, scheduler_empty, data_array_empty, response_empty};
  end

  assign block_wake_held = wake_direct_held || unit_busy_held != '0;
  assign block_wake = wake_direct || block_wake_held;

  // Check only once the core reset has acted, because the flops hold any
  // value from power-up until its first edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // check that the clock runs in every cycle in which the idle terms ask for it
  always_ff @(posedge clk) begin
    if (reset_seen && !core_reset && (control_busy || rx_busy || tx_busy || pipeline_busy || bist_busy)) begin
      assert (block_wake) else $error("atomic_engine: block clock gated while a unit is busy");
    end
  end

endmodule
