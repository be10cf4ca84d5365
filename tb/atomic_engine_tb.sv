// Far atomic engine testbench

module atomic_engine_tb;
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // mesh stop
  logic [127:0] mesh_req_in_flit;
  logic mesh_req_in_flitv;
  logic mesh_req_in_lcrdv;
  logic [63:0] mesh_rsp_in_flit;
  logic mesh_rsp_in_flitv;
  logic mesh_rsp_in_lcrdv;
  logic [359:0] mesh_dat_in_flit;
  logic mesh_dat_in_flitv;
  logic mesh_dat_in_lcrdv;
  logic mesh_rx_linkactivereq;
  logic mesh_rx_linkactiveack;
  logic [95:0] mesh_snp_out_flit;
  logic mesh_snp_out_flitv;
  logic mesh_snp_out_lcrdv;
  logic [63:0] mesh_rsp_out_flit;
  logic mesh_rsp_out_flitv;
  logic mesh_rsp_out_lcrdv;
  logic [359:0] mesh_dat_out_flit;
  logic mesh_dat_out_flitv;
  logic mesh_dat_out_lcrdv;
  logic mesh_tx_linkactivereq;
  logic mesh_tx_linkactiveack;

  // data array
  logic [15:0] da_rd_addr;
  logic da_rd_valid;
  logic da_rd_ready;
  logic [575:0] da_rdata;
  logic da_rdata_valid;
  logic da_rdata_ready;
  logic [15:0] da_wr_addr;
  logic [575:0] da_wdata;
  logic da_wr_valid;
  logic da_wr_ready;

  // tag pipeline
  logic [127:0] tag_handoff;
  logic tag_valid;
  logic tag_ready;
  logic [41:0] tag_release_addr;
  logic [8:0] tag_release_count;
  logic tag_release_valid;
  logic tag_release_ready;

  // APB and test
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [16:0] test_scan_in = '0;
  logic [16:0] test_scan_out;

  real period_ns = 1.111;
  longint watchdog_limit = 400000;
  int edges_in_reset = 0;
  int edges_since_release = 0;
  bit reset_done = 1'b0;
  int seed = 1;
  int seed_count = 0;
  string test_name = "workload";

  atomic_engine dut (.*);

  mesh_agent mesh (
    .clk(clk),
    .rst_n(rst_n),
    .req_in_flit(mesh_req_in_flit),
    .req_in_flitv(mesh_req_in_flitv),
    .req_in_lcrdv(mesh_req_in_lcrdv),
    .rsp_in_flit(mesh_rsp_in_flit),
    .rsp_in_flitv(mesh_rsp_in_flitv),
    .rsp_in_lcrdv(mesh_rsp_in_lcrdv),
    .dat_in_flit(mesh_dat_in_flit),
    .dat_in_flitv(mesh_dat_in_flitv),
    .dat_in_lcrdv(mesh_dat_in_lcrdv),
    .rx_linkactivereq(mesh_rx_linkactivereq),
    .rx_linkactiveack(mesh_rx_linkactiveack),
    .snp_out_flit(mesh_snp_out_flit),
    .snp_out_flitv(mesh_snp_out_flitv),
    .snp_out_lcrdv(mesh_snp_out_lcrdv),
    .rsp_out_flit(mesh_rsp_out_flit),
    .rsp_out_flitv(mesh_rsp_out_flitv),
    .rsp_out_lcrdv(mesh_rsp_out_lcrdv),
    .dat_out_flit(mesh_dat_out_flit),
    .dat_out_flitv(mesh_dat_out_flitv),
    .dat_out_lcrdv(mesh_dat_out_lcrdv),
    .tx_linkactivereq(mesh_tx_linkactivereq),
    .tx_linkactiveack(mesh_tx_linkactiveack)
  );

  tag_agent tag (.*);

  data_array_agent data_array (.*);

  apb_driver apb (.*);

  traffic_tests traffic (.clk(clk));

  directed_tests directed (.clk(clk));

  ordering_tests ordering (.clk(clk));

  reset_tests resets (.clk(clk), .pclk(pclk));

  held_line_tests held (.clk(clk));

  // clocks: clk at the period given, pclk at 10 ns with a random phase
  initial begin
    longint low_ps;
    longint high_ps;
    longint phase_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seed_count));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("misses_shown=%d", misses_shown));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    void'($urandom(seed));
    low_ps = longint'(period_ns * 500.0);
    high_ps = longint'(period_ns * 1000.0) - low_ps;
    phase_ps = longint'($urandom_range(9999, 0));
    fork
      forever begin
        #(low_ps * 1ps) clk = 1'b1;
        #(high_ps * 1ps) clk = 1'b0;
      end
      begin
        #(phase_ps * 1ps);
        forever begin
          #5ns pclk = 1'b1;
          #5ns pclk = 1'b0;
        end
      end
    join_none
  end

  // cycle count and the state of the core reset
  always @(posedge clk) begin
    cycle = cycle + 1;
    scoreboard::tick();
    if (!rst_n) begin
      edges_since_release = 0;
      if (edges_in_reset < 1000) begin
        edges_in_reset++;
      end
      if (edges_in_reset >= 3) begin
        reset_done = 1'b1;
      end
    end else begin
      edges_in_reset = 0;
      if (edges_since_release < 1000) begin
        edges_since_release++;
      end
      if (reset_done && edges_since_release == 3) begin
        core_active = 1'b1;
        active_cycle = cycle;
      end
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      $finish;
    end
  end

  always @(negedge rst_n) begin
    core_active = 1'b0;
  end

  // no port accepts or offers a transfer during the core reset and two cycles after it
  always @(negedge clk) begin
    if ((!rst_n && edges_in_reset >= 3) || (rst_n && reset_done && edges_since_release <= 2)) begin
      if ({mesh_rx_linkactiveack, mesh_tx_linkactivereq, mesh_req_in_lcrdv, mesh_rsp_in_lcrdv, mesh_dat_in_lcrdv,
           mesh_snp_out_flitv, mesh_rsp_out_flitv, mesh_dat_out_flitv, tag_ready, da_rdata_ready, da_rd_valid, da_wr_valid,
           tag_release_valid} != 0) begin
        fail("a link, valid, ready or credit output is high during the core reset");
      end
    end
    if (core_active) begin
      if ($isunknown({mesh_rx_linkactiveack, mesh_tx_linkactivereq, mesh_req_in_lcrdv, mesh_rsp_in_lcrdv, mesh_dat_in_lcrdv,
                      mesh_snp_out_flitv, mesh_rsp_out_flitv, mesh_dat_out_flitv, tag_ready, da_rdata_ready, da_rd_valid,
                      da_wr_valid, tag_release_valid, test_scan_out})) begin
        fail("a control output is unknown after reset");
      end
      if ((mesh_snp_out_flitv && $isunknown(mesh_snp_out_flit)) || (mesh_rsp_out_flitv && $isunknown(mesh_rsp_out_flit)) ||
          (mesh_dat_out_flitv && $isunknown(mesh_dat_out_flit)) || (da_rd_valid && $isunknown(da_rd_addr)) ||
          (da_wr_valid && $isunknown({da_wr_addr, da_wdata})) ||
          (tag_release_valid && $isunknown({tag_release_addr, tag_release_count}))) begin
        fail("an output is unknown while its valid is high");
      end
    end
  end

  // Outbound data buses read 0 after a core reset and change only when loaded for a transfer. A flit bus and
  // da_rd_addr or da_wdata may take a new value only together with their valid; da_wr_addr and the release fields may
  // be loaded with their valid low.
  logic [95:0] last_snp_flit;
  logic [63:0] last_rsp_flit;
  logic [359:0] last_dat_flit;
  logic [15:0] last_rd_addr;
  logic [575:0] last_wdata;

  always @(negedge clk) begin
    if (rst_n && reset_done && edges_since_release == 1) begin
      if ({mesh_snp_out_flit, mesh_rsp_out_flit, mesh_dat_out_flit, da_rd_addr, da_wr_addr, da_wdata, tag_release_addr,
           tag_release_count} !== '0) begin
        fail("an outbound data bus is not 0 at the end of the core reset");
      end
    end else if (core_active) begin
      if ($isunknown({mesh_snp_out_flit, mesh_rsp_out_flit, mesh_dat_out_flit, da_rd_addr, da_wr_addr, da_wdata,
                      tag_release_addr, tag_release_count})) begin
        fail("an outbound data bus is unknown after the core reset");
      end
      if ((!mesh_snp_out_flitv && mesh_snp_out_flit !== last_snp_flit) ||
          (!mesh_rsp_out_flitv && mesh_rsp_out_flit !== last_rsp_flit) ||
          (!mesh_dat_out_flitv && mesh_dat_out_flit !== last_dat_flit)) begin
        fail("an outbound flit bus changed while its flitv is low");
      end
      if ((!da_rd_valid && da_rd_addr !== last_rd_addr) || (!da_wr_valid && da_wdata !== last_wdata)) begin
        fail("da_rd_addr or da_wdata changed while its valid is low");
      end
    end
    last_snp_flit = mesh_snp_out_flit;
    last_rsp_flit = mesh_rsp_out_flit;
    last_dat_flit = mesh_dat_out_flit;
    last_rd_addr = da_rd_addr;
    last_wdata = da_wdata;
  end

  always @(negedge pclk) begin
    if (presetn && reset_done && $isunknown({apb_pready, apb_pslverr})) begin
      fail("apb_pready or apb_pslverr is unknown after reset");
    end
  end

  // settings of an ordinary run
  task automatic nominal_settings();
    for (int ch = 0; ch < 3; ch++) begin
      credit_mode[ch] = CREDIT_FREE;
    end
    credit_percent = 100;
    inbound_send_percent = 100;
    handoff_percent = 100;
    release_ready_percent = 100;
    read_ready_percent = 100;
    write_ready_percent = 100;
    rdata_percent = 100;
    read_latency_min = 3;
    read_latency_max = 10;
    read_hold_until = 0;
    operand_delay_min = 1;
    operand_delay_max = 4;
    snoop_delay_min = 3;
    snoop_delay_max = 16;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // CTRL with the node IDs of this run
  function automatic logic [31:0] ctrl_value(input bit link_up);
    return {9'b0, core_base, 1'b0, node_id, 7'b0, link_up};
  endfunction

  // both resets, CTRL written while the links are in STOP, then both links up
  task automatic start_engine(input logic [6:0] node, input logic [6:0] base);
    nominal_settings();
    node_id = node;
    core_base = base;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS * 1ns);
    wait_pclk(1);
    presetn = 1'b1;
    wait_pclk(3);
    apb.expect_write(REG_CTRL, ctrl_value(1'b1));
    wait_cycles(2);
    rst_n = 1'b1;
    mesh.receive_link(1'b1);
    mesh.transmit_link(1'b1);
    wait_pclk(4);
    $display("engine up at cycle %0d, node %h, core base %h", cycle, node_id, core_base);
  endtask

  // name the first requests that still wait for their completion
  function automatic void show_open(input int count);
    foreach (requests[i]) begin
      if (count == 0) begin
        break;
      end
      if (!requests[i].done) begin
        string dbid;
        string operand;
        dbid = "no DBID";
        operand = "operand not sent";
        if (requests[i].dbid_seen) begin
          dbid = $sformatf("DBID %h", requests[i].dbid);
        end
        if (requests[i].operand_sent) begin
          operand = "operand sent";
        end
        $display("  open: %s, %s, %s", scoreboard::describe(requests[i]), dbid, operand);
        count--;
      end
    end
  endfunction

  // wait until every request is answered, executed and released
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!(model::drained() && mesh.quiet() && data_array.outstanding_reads() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d of %0d requests sent, %0d hand-offs, %0d open, %0d write-backs unreleased",
                       limit, next_request, requests.size(), next_handoff, model::outstanding(), writes_pending));
        show_open(4);
        return;
      end
    end
  endtask

  // credit check at the end of a run
  task automatic check_credits_returned();
    string inbound [3] = '{"REQ in", "RSP in", "DAT in"};
    string outbound [3] = '{"SNP out", "RSP out", "DAT out"};
    if (!(mesh_rx_linkactivereq && mesh_rx_linkactiveack && mesh_tx_linkactivereq && mesh_tx_linkactiveack)) begin
      fail("the links are not both in RUN at the end of the run");
      return;
    end
    nominal_settings();
    drain(4000);
    wait_cycles(16);
    for (int ch = 0; ch < 3; ch++) begin
      if (mesh.held_credits(ch) != RECEIVE_BUFFER) begin
        fail($sformatf("%s: the mesh stop holds %0d credits of the %0d that the idle engine must grant", inbound[ch],
                       mesh.held_credits(ch), RECEIVE_BUFFER));
      end
    end

    // take the receive link down, which the engine acknowledges once the mesh stop has returned every credit
    mesh.receive_link(1'b0);

    // take the transmit link down, for which the engine returns every credit that it holds
    apb.expect_write(REG_CTRL, ctrl_value(1'b0));
    mesh.transmit_link(1'b0);
    for (int ch = 0; ch < 3; ch++) begin
      if (mesh.granted_credits(ch) != 0) begin
        fail($sformatf("%s: %0d credits not returned by the engine", outbound[ch], mesh.granted_credits(ch)));
      end
    end
    wait_pclk(4);
    apb.expect_read(REG_STATUS, 32'hE, 32'hF);
    $display("every inbound and outbound credit returned at cycle %0d", cycle);
  endtask

  // Write CTRL again with the IDs of this run and both links up. NODE_ID and CORE_BASE are written only while both
  // links are in STOP, so a transmit link that an APB reset brought up is first taken down with the IDs that CTRL
  // reads, which the core may still be using.
  task automatic program_ctrl();
    logic [31:0] value;
    logic error;
    mesh.receive_link(1'b0);
    apb.read(REG_CTRL, value, error);
    if (error) begin
      fail("APB read of CTRL answered with PSLVERR");
    end
    if (value[0]) begin
      apb.expect_write(REG_CTRL, value & ~32'h1);
    end
    mesh.transmit_link(1'b0);
    apb.expect_write(REG_CTRL, ctrl_value(1'b1));
    mesh.transmit_link(1'b1);
    mesh.receive_link(1'b1);
    $display("CTRL written with node %h, core base %h, links up at cycle %0d", node_id, core_base, cycle);
  endtask

  // start the next seed of a run with the credit check, new node IDs and both links up again
  task automatic next_seed(input int value);
    check_credits_returned();
    seed = value;
    void'($urandom(seed));
    node_id = 7'(random_range(1, 127));
    core_base = 7'(random_range(1, 127));
    apb.expect_write(REG_CTRL, ctrl_value(1'b1));
    mesh.transmit_link(1'b1);
    mesh.receive_link(1'b1);
    $display("seed %0d from cycle %0d, node %h, core base %h", seed, cycle, node_id, core_base);
  endtask

  // seeds of a run, unless +seeds gives the count
  function automatic int seeds_of_run(input int usual);
    return (seed_count > 0) ? seed_count : usual;
  endfunction

  // wait for the DBID or the last response of one request
  task automatic wait_request(input int index, input bit need_done, input int limit);
    int waited;
    waited = 0;
    while (!(need_done ? requests[index].done : requests[index].dbid_seen) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("request %0d not answered in %0d cycles", index, limit));
    end
  endtask

  // pulses at the minimum length from the specification
  task automatic core_reset_pulse(input int length_ns);
    rst_n = 1'b0;
    model::reset_model();
    round_at_entry.delete();
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int length_ns);
    presetn = 1'b0;
    #(length_ns * 1ns);
    presetn = 1'b1;
  endtask

  // run the test named on the command line
  initial begin
    #1ps;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": traffic.workload();
      "idle": traffic.idle();
      "quarter": traffic.quarter();
      "full_load": traffic.full_load();
      "random": begin
        traffic.random_traffic();
        traffic.full_load(1'b1);
      end
      "ecc": begin
        directed.ecc();
        directed.wide_compares_in_banks();
      end
      "snoop": begin
        directed.snoop();
        held.first_response();
      end
      "first_response": begin
        start_engine(7'h2A, 7'h40);
        held.first_response();
      end
      "first_response_held": begin
        start_engine(7'h2A, 7'h40);
        held.first_response_held();
      end
      "first_response_bursts": begin
        start_engine(7'h2A, 7'h40);
        held.first_response_bursts();
      end
      "ordering": begin
        ordering.ordering();
        held.stream();
      end
      "stream": begin
        start_engine(7'h2A, 7'h40);
        held.stream();
      end
      "credits": directed.credits();
      "bist": begin
        resets.bist();
        resets.bist_traffic();
      end
      "bist_traffic": begin
        start_engine(7'h2A, 7'h40);
        resets.bist_traffic();
      end
      "reset_core": resets.reset_core();
      "reset_apb": resets.reset_apb();
      "reset_both": resets.reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_credits_returned();
    wait_cycles(4);

    // the first-response bound holds on every line of every run (review findings 12 and 13)
    $display("first responses: %0d lines judged, %0d without an outbound credit, largest %0d cycles (raw %0d)",
             latency_checked, latency_exempt, snoop_latency_max, snoop_latency_raw_max);
    $display("first responses: largest %0d cycles if a late DBIDResp moved the operand back by its lateness alone",
             snoop_latency_shifted_max);
    $display("first responses late: %0d from the last input, %0d after a late DBIDResp, %0d after a late read, %0d after a credit wait",
             slow_misses, late_dbid_misses, late_read_misses, latency_misses - slow_misses - late_dbid_misses - late_read_misses);
    $display("DBIDResp at least %0d cycles after the cycle in which an idle engine sends it", dbid_slack_min);
    if (dbid_slack_min < 0) begin
      fail("bench error: a DBIDResp left before the idle engine's latency that the first-response start assumes");
    end
    if (latency_misses > 0) begin
      fail($sformatf("%0d first responses later than %0d cycles", latency_misses, FIRST_RESPONSE_LIMIT));
    end
    if (id_misses[0] + id_misses[1] + id_misses[2] > 0) begin
      $display("flits with IDs other than the programmed ones: %0d on SNP, %0d on RSP, %0d on DAT", id_misses[0],
               id_misses[1], id_misses[2]);
    end
    if (failures == 0) begin
      $display("test %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", failures);
    end
    $finish;
  end

endmodule
