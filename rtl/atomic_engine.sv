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
  logic rx_stop;
  logic rx_busy;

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
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_flit(req_flit),
    .rsp_valid(rsp_in_valid),
    .rsp_ready(rsp_in_ready),
    .rsp_flit(rsp_in_flit),
    .dat_valid(dat_in_valid),
    .dat_ready(dat_in_ready),
    .dat_flit(dat_in_flit),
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
  logic iss_ready;
  op_desc_t iss_desc;
  logic [SLOT_BITS-1:0] iss_slot;
  logic [255:0] iss_operand;
  logic iss_last;
  logic iss_first;
  logic res_valid;
  op_desc_t res_desc;
  logic [127:0] res_old;
  logic res_error;
  logic res_first;
  logic evict_valid;
  logic [SLOT_BITS-1:0] evict_slot;
  logic fill_valid;
  logic fill_ready;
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
  logic wbr_data_valid;
  logic [LINE_W-1:0] wbr_data;
  logic [SLOTS-1:0] slot_checked;
  logic [SLOTS-1:0][7:0] slot_bad;
  logic [3:0] ecc_corrected;
  logic [3:0] ecc_uncorrected;
  logic op_executed;
  logic pipeline_busy;
  mbist_req_t mbist;
  logic [9:0] mbist_fail;

  execution_pipeline u_execution_pipeline (
    .clk(clk_core),
    .reset(core_reset),
    .test_enable(test_scan_en),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_desc(iss_desc),
    .iss_slot(iss_slot),
    .iss_operand(iss_operand),
    .iss_last(iss_last),
    .iss_first(iss_first),
    .res_valid(res_valid),
    .res_desc(res_desc),
    .res_old(res_old),
    .res_error(res_error),
    .res_first(res_first),
    .evict_valid(evict_valid),
    .evict_slot(evict_slot),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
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
    .wbr_data_valid(wbr_data_valid),
    .wbr_data(wbr_data),
    .slot_checked(slot_checked),
    .slot_bad(slot_bad),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .op_executed(op_executed),
    .busy(pipeline_busy),
    .mbist(mbist),
    .mbist_fail(mbist_fail[1:0])
  );

  // control units: request_ingress, pending_line_table, operation_queue,
  // snoop_sequencer, issue_scheduler, data_array_port, response_queue
  logic engine_idle;
  logic control_busy;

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

  // registers and crossings
  logic [6:0] node_id;
  logic [6:0] core_base;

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

  // wake the block clock for any unit with work
  assign block_wake = rx_busy || tx_busy || pipeline_busy || control_busy || bist_busy || mesh_rx_linkactivereq != mesh_rx_linkactiveack;

endmodule
