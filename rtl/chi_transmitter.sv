// CHI transmit link

module chi_transmitter
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic test_enable,
  input logic link_up,
  input logic responses_owed,
  input logic snp_valid,
  output logic snp_ready,
  input logic [SNP_W-1:0] snp_flit,
  input logic rsp_valid,
  output logic rsp_ready,
  input logic [RSP_W-1:0] rsp_flit,
  input logic dat_valid,
  output logic dat_ready,
  input logic [DAT_W-1:0] dat_flit,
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
  output logic tx_stop,
  output logic tx_busy
);

  logic ack_seen;
  logic link_stop;
  logic link_run;
  logic link_deactivate;
  logic drained;
  logic request_next;
  logic [7:0] data_parity;
  logic header_parity;
  logic [DAT_W-1:0] dat_flit_checked;

  // link handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= mesh_tx_linkactiveack;
    end
  end

  assign link_stop = !mesh_tx_linkactivereq && !ack_seen;
  assign link_deactivate = !mesh_tx_linkactivereq && ack_seen;

  // Leave RUN only after every owed response has gone, because the mesh stop cannot take one later.
  assign drained = !link_up && !responses_owed && !snp_valid && !rsp_valid && !dat_valid;

  always_comb begin
    request_next = mesh_tx_linkactivereq;
    if (link_stop && link_up) begin
      request_next = 1'b1;
    end else if (link_run && drained) begin
      request_next = 1'b0;
    end
  end

  // Keep a copy of RUN apart from the port flop, because it selects every flit register bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      mesh_tx_linkactivereq <= 1'b0;
      link_run <= 1'b0;
    end else begin
      mesh_tx_linkactivereq <= request_next;
      link_run <= request_next && mesh_tx_linkactiveack;
    end
  end

  // DAT parity, one bit per 32 data bits and one for the header
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      data_parity[word] = ^dat_flit[89 + 32 * word +: 32];
    end
  end

  assign header_parity = ^dat_flit[56:0];

  always_comb begin
    dat_flit_checked = dat_flit;
    dat_flit_checked[352:345] = data_parity;
    dat_flit_checked[353] = header_parity;
  end

  // channels
  chi_transmit_channel #(
    .WIDTH(SNP_W)
  ) u_snp (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .link_run(link_run),
    .link_deactivate(link_deactivate),
    .valid(snp_valid),
    .ready(snp_ready),
    .flit(snp_flit),
    .mesh_flit(mesh_snp_out_flit),
    .mesh_flitv(mesh_snp_out_flitv),
    .mesh_lcrdv(mesh_snp_out_lcrdv)
  );

  chi_transmit_channel #(
    .WIDTH(RSP_W)
  ) u_rsp (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .link_run(link_run),
    .link_deactivate(link_deactivate),
    .valid(rsp_valid),
    .ready(rsp_ready),
    .flit(rsp_flit),
    .mesh_flit(mesh_rsp_out_flit),
    .mesh_flitv(mesh_rsp_out_flitv),
    .mesh_lcrdv(mesh_rsp_out_lcrdv)
  );

  chi_transmit_channel #(
    .WIDTH(DAT_W)
  ) u_dat (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .link_run(link_run),
    .link_deactivate(link_deactivate),
    .valid(dat_valid),
    .ready(dat_ready),
    .flit(dat_flit_checked),
    .mesh_flit(mesh_dat_out_flit),
    .mesh_flitv(mesh_dat_out_flitv),
    .mesh_lcrdv(mesh_dat_out_lcrdv)
  );

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_stop <= 1'b1;
    end else begin
      tx_stop <= link_stop && !link_up;
    end
  end

  assign tx_busy = mesh_snp_out_flitv || mesh_rsp_out_flitv || mesh_dat_out_flitv || (!link_run && !link_stop) || link_run != link_up;

endmodule
