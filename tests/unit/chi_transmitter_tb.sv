// CHI transmit link testbench

`timescale 1ns/1ps

module chi_transmitter_tb;
  import atomic_engine_pkg::*;

  localparam real PERIOD = 1.111;
  localparam int CHANNELS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;
  logic link_up = 1'b1;
  logic responses_owed = 1'b0;
  logic snp_valid = 1'b0;
  logic snp_ready;
  logic [SNP_W-1:0] snp_flit = '0;
  logic rsp_valid = 1'b0;
  logic rsp_ready;
  logic [RSP_W-1:0] rsp_flit = '0;
  logic dat_valid = 1'b0;
  logic dat_ready;
  logic [DAT_W-1:0] dat_flit = '0;
  logic [SNP_W-1:0] mesh_snp_out_flit;
  logic mesh_snp_out_flitv;
  logic mesh_snp_out_lcrdv = 1'b0;
  logic [RSP_W-1:0] mesh_rsp_out_flit;
  logic mesh_rsp_out_flitv;
  logic mesh_rsp_out_lcrdv = 1'b0;
  logic [DAT_W-1:0] mesh_dat_out_flit;
  logic mesh_dat_out_flitv;
  logic mesh_dat_out_lcrdv = 1'b0;
  logic mesh_tx_linkactivereq;
  logic mesh_tx_linkactiveack = 1'b0;
  logic tx_stop;
  logic tx_busy;

  always #(PERIOD / 2) clk = !clk;

  reset_synchronizer u_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(1'b0),
    .reset(reset)
  );

  chi_transmitter dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .link_up(link_up),
    .responses_owed(responses_owed),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_flit(snp_flit),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_flit(rsp_flit),
    .dat_valid(dat_valid),
    .dat_ready(dat_ready),
    .dat_flit(dat_flit),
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

  // model state
  int outstanding [CHANNELS];
  int flits [CHANNELS];
  int returns [CHANNELS];
  int credit_percent = 100;
  int valid_percent = 100;
  int ack_delay = 2;
  int ack_count = 0;
  int stop_delay = 1;
  int stop_count = 0;
  logic [DAT_W-1:0] expected_snp [$];
  logic [DAT_W-1:0] expected_rsp [$];
  logic [DAT_W-1:0] expected_dat [$];
  logic run_previous = 1'b0;
  logic deactivate_previous = 1'b0;
  logic reset_previous = 1'b1;
  bit request_seen = 1'b0;
  int release_edges = 0;
  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int parity_checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  function automatic void push_expected(int channel, logic [DAT_W-1:0] flit);
    if (channel == 0) begin
      expected_snp.push_back(flit);
    end else if (channel == 1) begin
      expected_rsp.push_back(flit);
    end else begin
      expected_dat.push_back(flit);
    end
  endfunction

  function automatic int expected_size(int channel);
    if (channel == 0) begin
      return expected_snp.size();
    end
    if (channel == 1) begin
      return expected_rsp.size();
    end
    return expected_dat.size();
  endfunction

  function automatic logic [DAT_W-1:0] pop_expected(int channel);
    if (channel == 0) begin
      return expected_snp.pop_front();
    end
    if (channel == 1) begin
      return expected_rsp.pop_front();
    end
    return expected_dat.pop_front();
  endfunction

  // random flit with a non-zero opcode and zero parity fields
  function automatic logic [DAT_W-1:0] make_flit(int channel);
    logic [DAT_W-1:0] flit;
    for (int index = 0; index < DAT_W / 8; index++) begin
      flit[8 * index +: 8] = 8'($urandom);
    end
    if (channel == 0) begin
      flit[DAT_W-1:SNP_W] = '0;
      flit[38:34] = 5'($urandom_range(1, 31));
    end else if (channel == 1) begin
      flit[DAT_W-1:RSP_W] = '0;
      flit[29:26] = 4'($urandom_range(1, 15));
    end else begin
      flit[35:33] = 3'($urandom_range(1, 7));
      flit[353:345] = '0;
    end
    return flit;
  endfunction

  // reference parity
  function automatic logic [DAT_W-1:0] add_parity(logic [DAT_W-1:0] flit);
    logic [DAT_W-1:0] result;
    result = flit;
    for (int word = 0; word < 8; word++) begin
      logic parity;
      parity = 1'b0;
      for (int byte_index = 4 * word; byte_index < 4 * word + 4; byte_index++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          parity = parity ^ flit[89 + 8 * byte_index + bit_index];
        end
      end
      result[345 + word] = parity;
    end
    result[353] = ^flit[56:0];
    return result;
  endfunction

  // mesh stop and producers on each rising edge
  always @(posedge clk) begin
    logic [CHANNELS-1:0] flitv;
    logic [DAT_W-1:0] out_flit [CHANNELS];
    logic [CHANNELS-1:0] valid;
    logic [CHANNELS-1:0] ready;
    logic [CHANNELS-1:0] grant;
    logic [DAT_W-1:0] next_flit [CHANNELS];
    logic [CHANNELS-1:0] next_valid;
    bit run;

    cycle++;
    flitv = {mesh_dat_out_flitv, mesh_rsp_out_flitv, mesh_snp_out_flitv};
    out_flit[0] = {{(DAT_W - SNP_W){1'b0}}, mesh_snp_out_flit};
    out_flit[1] = {{(DAT_W - RSP_W){1'b0}}, mesh_rsp_out_flit};
    out_flit[2] = mesh_dat_out_flit;
    valid = {dat_valid, rsp_valid, snp_valid};
    ready = {dat_ready, rsp_ready, snp_ready};
    next_flit[0] = {{(DAT_W - SNP_W){1'b0}}, snp_flit};
    next_flit[1] = {{(DAT_W - RSP_W){1'b0}}, rsp_flit};
    next_flit[2] = dat_flit;
    next_valid = valid;
    run = mesh_tx_linkactivereq && mesh_tx_linkactiveack;

    // synchronous reset: outputs are low from the first edge in reset
    if (reset && reset_previous) begin
      check(flitv == '0 && !mesh_tx_linkactivereq && ready == '0, "transmit link active in reset");
    end

    // count edges from the reset release to the request
    if (rst_n && !request_seen) begin
      if (mesh_tx_linkactivereq) begin
        request_seen = 1'b1;
      end else begin
        release_edges++;
      end
    end

    // receive flits
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (flitv[channel]) begin
        checks++;
        if (outstanding[channel] == 0) begin
          fail($sformatf("flit on channel %0d without a credit", channel));
        end
        outstanding[channel]--;
        if (run_previous) begin
          if (expected_size(channel) == 0) begin
            fail($sformatf("unexpected flit on channel %0d", channel));
          end else if (out_flit[channel] != pop_expected(channel)) begin
            fail($sformatf("wrong flit on channel %0d", channel));
          end
          flits[channel]++;
          if (channel == 2) begin
            parity_checks++;
          end
        end else if (deactivate_previous) begin
          if (out_flit[channel] != '0) begin
            fail($sformatf("LCrdReturn on channel %0d is not all zero", channel));
          end
          returns[channel]++;
        end else begin
          fail($sformatf("flit on channel %0d outside RUN and DEACTIVATE", channel));
        end
      end
    end

    // ready only with a credit in RUN
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (ready[channel]) begin
        checks++;
        if (!run || outstanding[channel] == 0) begin
          fail($sformatf("ready on channel %0d without a credit in RUN", channel));
        end
      end
    end

    // producers hold a flit until it is taken
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (valid[channel] && ready[channel]) begin
        push_expected(channel, channel == 2 ? add_parity(next_flit[channel]) : next_flit[channel]);
        next_valid[channel] = 1'b0;
      end
      if (!next_valid[channel] && !reset && $urandom_range(1, 100) <= valid_percent) begin
        next_valid[channel] = 1'b1;
        next_flit[channel] = make_flit(channel);
      end
    end

    // grant credits in RUN, at most 15 outstanding
    for (int channel = 0; channel < CHANNELS; channel++) begin
      grant[channel] = run && outstanding[channel] < 15 && $urandom_range(1, 100) <= credit_percent;
      if (grant[channel]) begin
        outstanding[channel]++;
      end
    end

    // acknowledge the request, and drop the acknowledge once every credit is back
    if (mesh_tx_linkactivereq && !mesh_tx_linkactiveack) begin
      ack_count++;
      if (ack_count >= ack_delay) begin
        mesh_tx_linkactiveack <= 1'b1;
        ack_count = 0;
      end
    end else if (!mesh_tx_linkactivereq && mesh_tx_linkactiveack && outstanding[0] + outstanding[1] + outstanding[2] == 0) begin
      stop_count++;
      if (stop_count >= stop_delay) begin
        mesh_tx_linkactiveack <= 1'b0;
        stop_count = 0;
      end
    end

    if (reset) begin
      next_valid = '0;
      grant = '0;
    end

    snp_valid <= next_valid[0];
    snp_flit <= next_flit[0][SNP_W-1:0];
    rsp_valid <= next_valid[1];
    rsp_flit <= next_flit[1][RSP_W-1:0];
    dat_valid <= next_valid[2];
    dat_flit <= next_flit[2];
    mesh_snp_out_lcrdv <= grant[0];
    mesh_rsp_out_lcrdv <= grant[1];
    mesh_dat_out_lcrdv <= grant[2];
    run_previous <= run;
    reset_previous <= reset;
    deactivate_previous <= !mesh_tx_linkactivereq && mesh_tx_linkactiveack;
  end

  // the test sequence drives and samples on falling edges, clear of the rising edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // hold rst_n low, release it and count the edges until the request rises
  task automatic reset_and_activate(int length);
    int edges;
    rst_n <= 1'b0;
    wait_cycles(length);
    mesh_tx_linkactiveack <= 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      outstanding[channel] = 0;
    end
    expected_snp.delete();
    expected_rsp.delete();
    expected_dat.delete();
    check(tx_stop, "tx_stop low in reset");
    request_seen = 1'b0;
    release_edges = 0;
    rst_n <= 1'b1;
    edges = 0;
    while (!request_seen && edges < 20) begin
      @(negedge clk);
      edges++;
    end
    check(release_edges == 3, $sformatf("request rose on edge %0d after the reset release", release_edges));
  endtask

  // take the link down and wait for STOP
  task automatic deactivate();
    int timeout;
    link_up <= 1'b0;
    timeout = 0;
    while ((mesh_tx_linkactivereq || mesh_tx_linkactiveack) && timeout < 500) begin
      @(negedge clk);
      timeout++;
    end
    check(!mesh_tx_linkactivereq && !mesh_tx_linkactiveack, "link did not reach STOP");
    wait_cycles(3);
    check(tx_stop, "tx_stop low in STOP");
    check(!tx_busy, "tx_busy high in STOP");
    check(expected_size(0) == 0 && expected_size(1) == 0 && expected_size(2) == 0, "accepted flits not sent");
  endtask

  initial begin
    int start_count [CHANNELS];
    int window;

    $display("chi_transmitter_tb: reset and activation");
    valid_percent = 0;
    reset_and_activate(40);
    wait_cycles(10);
    check(mesh_tx_linkactivereq && mesh_tx_linkactiveack && !tx_stop, "link not in RUN");

    $display("chi_transmitter_tb: back-to-back flits at full rate");
    valid_percent = 100;
    credit_percent = 100;
    wait_cycles(30);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      start_count[channel] = flits[channel];
    end
    window = 300;
    wait_cycles(window);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("chi_transmitter_tb: channel %0d sent %0d flits in %0d cycles", channel, flits[channel] - start_count[channel], window);
      check(flits[channel] - start_count[channel] >= window - 1, "channel below one flit per cycle");
    end

    $display("chi_transmitter_tb: random credits and traffic");
    credit_percent = 30;
    valid_percent = 50;
    wait_cycles(3000);

    $display("chi_transmitter_tb: 15 credits held, then returned");
    valid_percent = 0;
    credit_percent = 100;
    wait_cycles(40);
    check(outstanding[0] == 15 && outstanding[1] == 15 && outstanding[2] == 15, "engine does not hold 15 credits");
    start_count[0] = returns[0] + returns[1] + returns[2];
    deactivate();
    check(returns[0] + returns[1] + returns[2] - start_count[0] == 45, "not every held credit was returned");

    $display("chi_transmitter_tb: link up again");
    link_up <= 1'b1;
    wait_cycles(10);
    check(mesh_tx_linkactivereq && mesh_tx_linkactiveack, "link not in RUN again");

    $display("chi_transmitter_tb: responses owed hold the request");
    valid_percent = 40;
    credit_percent = 50;
    wait_cycles(200);
    responses_owed <= 1'b1;
    link_up <= 1'b0;
    wait_cycles(50);
    check(mesh_tx_linkactivereq, "request fell while responses were owed");
    valid_percent = 0;
    wait_cycles(20);
    check(mesh_tx_linkactivereq, "request fell while responses were owed");
    responses_owed <= 1'b0;
    deactivate();

    $display("chi_transmitter_tb: deactivation with traffic still offered");
    link_up <= 1'b1;
    wait_cycles(10);
    valid_percent = 100;
    credit_percent = 20;
    wait_cycles(300);
    link_up <= 1'b0;
    wait_cycles(30);
    check(mesh_tx_linkactivereq, "request fell while flits were waiting");
    valid_percent = 0;
    deactivate();

    $display("chi_transmitter_tb: slow acknowledge");
    ack_delay = 9;
    stop_delay = 7;
    link_up <= 1'b1;
    valid_percent = 60;
    credit_percent = 60;
    wait_cycles(400);
    valid_percent = 0;
    deactivate();
    ack_delay = 2;
    stop_delay = 1;

    $display("chi_transmitter_tb: core reset in mid-traffic");
    link_up <= 1'b1;
    valid_percent = 70;
    credit_percent = 70;
    wait_cycles(200);
    reset_and_activate(36);
    wait_cycles(500);
    valid_percent = 0;
    deactivate();

    $display("chi_transmitter_tb: link down through reset");
    link_up <= 1'b0;
    rst_n <= 1'b0;
    wait_cycles(36);
    rst_n <= 1'b1;
    wait_cycles(20);
    check(!mesh_tx_linkactivereq && tx_stop, "request rose with the link down");

    $display("chi_transmitter_tb: %0d flits, %0d with DAT parity, and %0d LCrdReturn flits checked", flits[0] + flits[1] + flits[2], parity_checks, returns[0] + returns[1] + returns[2]);
    if (errors == 0) begin
      $display("chi_transmitter_tb: %0d checks, TEST PASS", checks);
    end else begin
      $display("chi_transmitter_tb: %0d errors, TEST FAIL", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("chi_transmitter_tb: watchdog, TEST FAIL");
    $finish;
  end

endmodule
