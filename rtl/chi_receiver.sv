// CHI receive link

module chi_receiver
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic test_enable,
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
  input logic activation_hold,
  output logic req_valid,
  input logic req_ready,
  output logic [REQ_W-1:0] req_flit,
  output logic rsp_valid,
  input logic rsp_ready,
  output logic [RSP_W-1:0] rsp_flit,
  output logic dat_valid,
  input logic dat_ready,
  output logic [DAT_W-1:0] dat_flit,
  output logic snoop_data_valid,
  input logic snoop_data_ready,
  output logic [DAT_W-1:0] snoop_data_flit,
  output logic rx_stop,
  output logic rx_busy
);

  // four flits of space on each channel
  localparam int BUFFER_INDEX_BITS = 2;

  // SnpRespData keeps only what the line buffer takes: TxnID, opcode, DataID and data
  localparam logic [DAT_W-1:0] SNOOP_FIELDS = (DAT_W'(8'hff) << 18) | (DAT_W'(3'h7) << 33) | (DAT_W'(2'h3) << 54) | (DAT_W'({256{1'b1}}) << 89);

  logic request_seen;
  logic grant_enable;
  logic req_returned;
  logic rsp_returned;
  logic dat_returned;
  logic req_holding;
  logic rsp_holding;
  logic dat_holding;
  logic all_returned;
  logic any_holding;

  // link handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= mesh_rx_linkactivereq;
    end
  end

  assign all_returned = req_returned && rsp_returned && dat_returned;

  // stay in ACTIVATE while held, with no credit granted
  always_ff @(posedge clk) begin
    if (reset) begin
      mesh_rx_linkactiveack <= 1'b0;
    end else if (!mesh_rx_linkactiveack && request_seen && !activation_hold) begin
      mesh_rx_linkactiveack <= 1'b1;
    end else if (mesh_rx_linkactiveack && !request_seen && all_returned) begin
      mesh_rx_linkactiveack <= 1'b0;
    end
  end

  // Grant in RUN only, and stop in the cycle the request falls, so that no credit goes out
  // after a cycle with the request low.
  assign grant_enable = mesh_rx_linkactiveack && request_seen && mesh_rx_linkactivereq;

  // channels
  chi_receive_channel #(
    .WIDTH(REQ_W),
    .OPCODE_LSB(42),
    .OPCODE_BITS(6),
    .BUFFER_INDEX_BITS(BUFFER_INDEX_BITS)
  ) u_req (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .mesh_flit(mesh_req_in_flit),
    .mesh_flitv(mesh_req_in_flitv),
    .mesh_lcrdv(mesh_req_in_lcrdv),
    .grant_enable(grant_enable),
    .valid(req_valid),
    .ready(req_ready),
    .flit(req_flit),
    .side_valid(),
    .side_ready(1'b0),
    .side_flit(),
    .credits_returned(req_returned),
    .holding(req_holding)
  );

  chi_receive_channel #(
    .WIDTH(RSP_W),
    .OPCODE_LSB(26),
    .OPCODE_BITS(4),
    .BUFFER_INDEX_BITS(BUFFER_INDEX_BITS)
  ) u_rsp (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .mesh_flit(mesh_rsp_in_flit),
    .mesh_flitv(mesh_rsp_in_flitv),
    .mesh_lcrdv(mesh_rsp_in_lcrdv),
    .grant_enable(grant_enable),
    .valid(rsp_valid),
    .ready(rsp_ready),
    .flit(rsp_flit),
    .side_valid(),
    .side_ready(1'b0),
    .side_flit(),
    .credits_returned(rsp_returned),
    .holding(rsp_holding)
  );

  chi_receive_channel #(
    .WIDTH(DAT_W),
    .OPCODE_LSB(33),
    .OPCODE_BITS(3),
    .BUFFER_INDEX_BITS(BUFFER_INDEX_BITS),
    .SIDE_PATH(1'b1),
    .SIDE_OPCODE(int'(DAT_SNPRESPDATA)),
    .SIDE_FIELDS(SNOOP_FIELDS)
  ) u_dat (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .mesh_flit(mesh_dat_in_flit),
    .mesh_flitv(mesh_dat_in_flitv),
    .mesh_lcrdv(mesh_dat_in_lcrdv),
    .grant_enable(grant_enable),
    .valid(dat_valid),
    .ready(dat_ready),
    .flit(dat_flit),
    .side_valid(snoop_data_valid),
    .side_ready(snoop_data_ready),
    .side_flit(snoop_data_flit),
    .credits_returned(dat_returned),
    .holding(dat_holding)
  );

  // Report STOP only once every flit has left, so that a BIST start cannot overtake a queued flit.
  assign any_holding = req_holding || rsp_holding || dat_holding;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_stop <= 1'b1;
    end else begin
      rx_stop <= !request_seen && !mesh_rx_linkactiveack && !any_holding;
    end
  end

  // Wake the block clock from the arrival of a flit at the port, one cycle
  // before its channel offers it.
  assign rx_busy = any_holding || mesh_req_in_flitv || mesh_rsp_in_flitv || mesh_dat_in_flitv || request_seen != mesh_rx_linkactiveack;

endmodule
