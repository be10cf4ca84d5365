// APB registers and crossings testbench

`timescale 1ns/1ps

module apb_registers_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;

  // addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_CTRL = 12'h00C;
  localparam logic [11:0] BIST_FAIL = 12'h010;
  localparam logic [11:0] ECC_CORRECTED = 12'h020;
  localparam logic [11:0] ECC_UNCORRECTED = 12'h024;
  localparam logic [11:0] OPERATIONS = 12'h028;
  localparam logic [11:0] COUNTER_CLEAR = 12'h02C;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_reset;
  logic apb_reset;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic link_up;
  logic [6:0] node_id;
  logic [6:0] core_base;
  logic bist_start;
  logic engine_idle = 1'b1;
  logic rx_stop = 1'b1;
  logic tx_stop = 1'b1;
  logic bist_busy = 1'b0;
  logic bist_done = 1'b0;
  logic bist_refused = 1'b0;
  logic [9:0] bist_fail = '0;
  logic [3:0] ecc_corrected = '0;
  logic [3:0] ecc_uncorrected = '0;
  logic op_executed = 1'b0;

  real pclk_offset;

  // clocks with a random phase between them
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    pclk_offset = $urandom_range(0, 9999) / 1000.0;
    $display("apb_registers_tb: pclk starts %0.3f ns after clk", pclk_offset);
    fork
      forever begin
        #(CLK_PERIOD / 2) clk = !clk;
      end
      begin
        #(pclk_offset);
        forever begin
          #(PCLK_PERIOD / 2) pclk = !pclk;
        end
      end
    join_none
  end

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(1'b0),
    .reset(core_reset)
  );

  reset_synchronizer u_apb_reset (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(1'b0),
    .reset(apb_reset)
  );

  apb_registers dut (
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

  int errors = 0;
  int checks = 0;
  int longest_core_access = 0;
  logic [11:0] unmapped_addresses [11] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h400, 12'hFFC, 12'h005, 12'h00D, 12'h022};
  logic [11:0] core_addresses [4] = '{ECC_CORRECTED, ECC_UNCORRECTED, OPERATIONS, COUNTER_CLEAR};

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // core side model: counters, traffic and a BIST controller
  bit traffic = 1'b0;
  bit refuse_start = 1'b0;
  logic [9:0] fail_pattern = '0;
  int bist_length = 200;
  int bist_count = 0;
  int start_pulses = 0;
  logic start_previous = 1'b0;
  longint model_corrected = 0;
  longint model_uncorrected = 0;
  longint model_operations = 0;

  function automatic longint saturate(longint value);
    return value > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : value;
  endfunction

  always @(posedge clk) begin
    if (!core_reset) begin
      model_corrected = saturate(model_corrected + ecc_corrected);
      model_uncorrected = saturate(model_uncorrected + ecc_uncorrected);
      model_operations = (model_operations + longint'(op_executed)) & 64'hFFFF_FFFF;
    end else begin
      model_corrected = 0;
      model_uncorrected = 0;
      model_operations = 0;
    end

    if (traffic) begin
      ecc_corrected <= $urandom_range(0, 3) == 0 ? 4'($urandom_range(1, 15)) : 4'd0;
      ecc_uncorrected <= $urandom_range(0, 7) == 0 ? 4'($urandom_range(1, 15)) : 4'd0;
      op_executed <= 1'($urandom);
    end else begin
      ecc_corrected <= '0;
      ecc_uncorrected <= '0;
      op_executed <= 1'b0;
    end

    // start pulses are one cycle wide, and the model BIST answers them
    if (bist_start && start_previous) begin
      fail("bist_start wider than one cycle");
    end
    start_previous <= bist_start;
    if (core_reset) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      bist_fail <= '0;
      bist_count = 0;
    end else if (bist_start) begin
      start_pulses++;
      if (refuse_start || bist_busy) begin
        bist_refused <= 1'b1;
        bist_done <= 1'b0;
      end else begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_refused <= 1'b0;
        bist_fail <= '0;
        bist_count = bist_length;
      end
    end else if (bist_busy) begin
      bist_count--;
      if (bist_count == 0) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= fail_pattern;
      end
    end
  end

  // step to just after the next rising edge, so that no drive races the edge
  task automatic pclk_step();
    @(posedge pclk);
    #1;
  endtask

  // APB master: the setup phase starts in the current cycle
  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [31:0] read_data, output bit error, output int cycles);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= write ? data : 32'hDEAD_BEEF;
    apb_pstrb <= write ? strobe : 4'd0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    pclk_step();
    apb_penable <= 1'b1;
    cycles = 0;
    forever begin
      @(negedge pclk);
      cycles++;
      if (apb_pready || cycles > 200 || !presetn) begin
        break;
      end
      pclk_step();
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (cycles > 200) begin
      fail($sformatf("access to 0x%03h hangs", address));
    end
    pclk_step();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  function automatic bit is_core(logic [11:0] address);
    return address >= 12'h020;
  endfunction

  task automatic timing_check(logic [11:0] address, bit error, int cycles);
    if (is_core(address) && !error) begin
      if (cycles > longest_core_access) begin
        longest_core_access = cycles;
      end
      check(cycles <= 12, $sformatf("core access to 0x%03h took %0d cycles", address, cycles));
    end else begin
      check(cycles == 1, $sformatf("access to 0x%03h took %0d cycles", address, cycles));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    bit error;
    int cycles;
    pclk_step();
    apb_transfer(address, 1'b0, '0, '0, value, error, cycles);
    check(error == expect_error, $sformatf("read of 0x%03h: pslverr %0d", address, error));
    timing_check(address, error, cycles);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) == (expected & mask), $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, bit expect_error = 1'b0);
    logic [31:0] value;
    bit error;
    int cycles;
    pclk_step();
    apb_transfer(address, 1'b1, data, strobe, value, error, cycles);
    check(error == expect_error, $sformatf("write of 0x%03h: pslverr %0d", address, error));
    timing_check(address, error, cycles);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // stop traffic and let the counters settle
  task automatic quiet();
    traffic = 1'b0;
    wait_clk(4);
  endtask

  task automatic check_counters();
    quiet();
    expect_read(ECC_CORRECTED, 32'(model_corrected));
    expect_read(ECC_UNCORRECTED, 32'(model_uncorrected));
    expect_read(OPERATIONS, 32'(model_operations));
  endtask

  task automatic poll_bist_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[8] && polls < 100);
    check(!status[8], "BIST_BUSY stays set");
  endtask

  task automatic apply_resets(int core_length, int apb_length);
    fork
      begin
        rst_n <= 1'b0;
        #(core_length);
        rst_n <= 1'b1;
      end
      begin
        presetn <= 1'b0;
        #(apb_length);
        presetn <= 1'b1;
      end
    join
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int cycles;
    int pulses;
    int ready_in_reset;
    int error_answers = 0;

    #1;
    $display("apb_registers_tb: both resets");
    apply_resets(45, 45);
    check(!apb_pready, "pready high after reset");
    wait_pclk(3);

    $display("apb_registers_tb: reset values");
    expect_read(ID, 32'h0AE0_0100);
    expect_read(CTRL, 32'h0000_0001);
    expect_read(STATUS, 32'h0000_000E);
    expect_read(BIST_CTRL, 32'h0);
    expect_read(BIST_FAIL, 32'h0);
    expect_read(ECC_CORRECTED, 32'h0);
    expect_read(ECC_UNCORRECTED, 32'h0);
    expect_read(OPERATIONS, 32'h0);
    expect_read(COUNTER_CLEAR, 32'h0);
    check(link_up && node_id == 7'd0 && core_base == 7'd0, "clk side reset values");

    $display("apb_registers_tb: CTRL with byte strobes");
    write_register(CTRL, 32'h0055_2A00, 4'b0110);
    expect_read(CTRL, 32'h0055_2A01);
    check(node_id == 7'h2A && core_base == 7'h55, "node_id or core_base not passed on");
    write_register(CTRL, 32'hFFFF_FFFE, 4'b0001);
    expect_read(CTRL, 32'h0055_2A00);
    wait_clk(4);
    check(!link_up, "link_up did not fall");
    write_register(CTRL, 32'h0013_7F01, 4'b1011);
    expect_read(CTRL, 32'h0055_7F01);
    wait_clk(4);
    check(link_up, "link_up did not rise");
    write_register(CTRL, 32'h0000_0001);
    expect_read(CTRL, 32'h0000_0001);

    $display("apb_registers_tb: read-only registers ignore writes");
    write_register(ID, 32'h1234_5678);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(BIST_FAIL, 32'hFFFF_FFFF);
    write_register(ECC_CORRECTED, 32'hFFFF_FFFF);
    write_register(ECC_UNCORRECTED, 32'hFFFF_FFFF);
    write_register(OPERATIONS, 32'hFFFF_FFFF);
    expect_read(ID, 32'h0AE0_0100);
    expect_read(BIST_FAIL, 32'h0);
    expect_read(ECC_CORRECTED, 32'h0);
    expect_read(OPERATIONS, 32'h0);

    $display("apb_registers_tb: unmapped addresses");
    pulses = start_pulses;
    foreach (unmapped_addresses[index]) begin
      read_register(unmapped_addresses[index], value, 1'b1);
      check(value == 32'h0, "unmapped read data not zero");
      write_register(unmapped_addresses[index], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    expect_read(CTRL, 32'h0000_0001);
    wait_clk(20);
    check(start_pulses == pulses, "unmapped write started the BIST");

    $display("apb_registers_tb: status synchronizers");
    for (int pattern = 0; pattern < 8; pattern++) begin
      @(negedge clk);
      engine_idle <= pattern[0];
      rx_stop <= pattern[1];
      tx_stop <= pattern[2];
      wait_pclk(4);
      expect_read(STATUS, {28'd0, 3'(pattern), 1'b0});
    end
    engine_idle <= 1'b1;
    rx_stop <= 1'b1;
    tx_stop <= 1'b1;

    $display("apb_registers_tb: counters under traffic");
    traffic = 1'b1;
    for (int round = 0; round < 20; round++) begin
      logic [31:0] first;
      read_register(OPERATIONS, first);
      read_register(OPERATIONS, value);
      check(value >= first, "OPERATIONS went backwards");
      check(longint'(value) <= model_operations, "OPERATIONS ahead of the core");
    end
    check_counters();

    $display("apb_registers_tb: back-to-back core accesses");
    traffic = 1'b0;
    wait_clk(4);
    pclk_step();
    for (int round = 0; round < 8; round++) begin
      apb_transfer(round[0] ? OPERATIONS : ECC_CORRECTED, 1'b0, '0, '0, value, error, cycles);
      check(!error && value == 32'(round[0] ? model_operations : model_corrected), "back-to-back core read");
      timing_check(OPERATIONS, error, cycles);
    end

    $display("apb_registers_tb: COUNTER_CLEAR");
    write_register(COUNTER_CLEAR, 32'h0000_0001, 4'b1110);
    write_register(COUNTER_CLEAR, 32'hFFFF_FFFE);
    check_counters();
    check(model_operations != 0, "no operations counted");
    write_register(COUNTER_CLEAR, 32'h0000_0001);
    model_corrected = 0;
    model_uncorrected = 0;
    model_operations = 0;
    check_counters();

    $display("apb_registers_tb: saturation and wrap");
    @(negedge clk);
    force dut.corrected_count = 32'hFFFF_FFF0;
    force dut.uncorrected_count = 32'hFFFF_FFFE;
    force dut.operation_count = 32'hFFFF_FFFE;
    @(negedge clk);
    release dut.corrected_count;
    release dut.uncorrected_count;
    release dut.operation_count;
    model_corrected = 64'hFFFF_FFF0;
    model_uncorrected = 64'hFFFF_FFFE;
    model_operations = 64'hFFFF_FFFE;
    traffic = 1'b1;
    wait_clk(100);
    check_counters();
    expect_read(ECC_CORRECTED, 32'hFFFF_FFFF);
    expect_read(ECC_UNCORRECTED, 32'hFFFF_FFFF);
    read_register(OPERATIONS, value);
    check(value < 32'd100, "OPERATIONS did not wrap");
    write_register(COUNTER_CLEAR, 32'h0000_0001);
    model_corrected = 0;
    model_uncorrected = 0;
    model_operations = 0;

    $display("apb_registers_tb: BIST start and result");
    pulses = start_pulses;
    write_register(BIST_CTRL, 32'h0000_0000);
    fail_pattern = 10'h2A5;
    write_register(BIST_CTRL, 32'h0000_0001);
    read_register(STATUS, status);
    check(status[8] && !status[9] && !status[10], "BIST_BUSY not shown right after the start");
    poll_bist_idle(status);
    check(status[9] && !status[10], "BIST_DONE not set after the run");
    expect_read(BIST_FAIL, 32'h0000_02A5);
    check(start_pulses == pulses + 1, $sformatf("%0d start pulses for one start", start_pulses - pulses));

    $display("apb_registers_tb: BIST start refused");
    refuse_start = 1'b1;
    write_register(BIST_CTRL, 32'h0000_0001);
    poll_bist_idle(status);
    check(!status[9] && status[10], "BIST_REFUSED not set");
    refuse_start = 1'b0;
    fail_pattern = 10'h000;
    write_register(BIST_CTRL, 32'h0000_0001);
    read_register(BIST_FAIL, value);
    check(value == 32'h0, "BIST_FAIL not cleared by a start that is taken");
    poll_bist_idle(status);
    check(status[9] && !status[10], "taken start did not clear BIST_REFUSED");
    expect_read(BIST_FAIL, 32'h0);

    $display("apb_registers_tb: second start while the BIST runs");
    bist_length = 2000;
    fail_pattern = 10'h200;
    write_register(BIST_CTRL, 32'h0000_0001);
    wait_pclk(10);
    write_register(BIST_CTRL, 32'h0000_0001);
    poll_bist_idle(status);
    check(status[9] && status[10], "refusal during a run not shown with the result");
    expect_read(BIST_FAIL, 32'h0000_0200);
    bist_length = 200;

    $display("apb_registers_tb: core reset alone");
    traffic = 1'b1;
    write_register(CTRL, 32'h0033_1101);
    @(posedge pclk);
    rst_n <= 1'b0;
    wait_pclk(3);
    read_register(STATUS, status);
    check(status[0], "CORE_RESET not set within three cycles");
    foreach (core_addresses[index]) begin
      read_register(core_addresses[index], value, 1'b1);
      check(value == 32'h0, "core read in reset gave data");
      write_register(core_addresses[index], 32'h1, 4'hF, 1'b1);
    end
    expect_read(CTRL, 32'h0033_1101);
    write_register(CTRL, 32'h0000_0001);
    rst_n <= 1'b1;
    wait_pclk(4);
    read_register(STATUS, status);
    check(!status[0], "CORE_RESET still set three cycles after the reset");
    expect_read(BIST_FAIL, 32'h0000_0200);
    check_counters();

    $display("apb_registers_tb: core reset in each cycle of a core access");
    for (int round = 0; round < 60; round++) begin
      real delay;
      longint previous_count;
      delay = $urandom_range(0, 70000) / 1000.0;
      traffic = 1'b0;
      wait_clk(4);
      previous_count = model_operations;
      pclk_step();
      fork
        begin
          #(delay);
          rst_n <= 1'b0;
          #(40.0 + $urandom_range(0, 20000) / 1000.0);
          rst_n <= 1'b1;
        end
        apb_transfer(OPERATIONS, 1'b0, '0, '0, value, error, cycles);
      join
      check(cycles <= 12, $sformatf("access during a core reset took %0d cycles", cycles));
      error_answers += int'(error);
      check(error ? value == 32'h0 : value == 32'(previous_count) || value == 32'h0, "access during a core reset returned wrong data");
      wait_pclk(4);
      write_register(COUNTER_CLEAR, 32'h1);
      traffic = 1'b1;
      wait_clk(50);
      traffic = 1'b0;
      wait_clk(4);
      read_register(OPERATIONS, value);
      check(value == 32'(model_operations), "core access after a core reset returned wrong data");
    end

    $display("apb_registers_tb: %0d of 60 accesses ended with pslverr", error_answers);
    $display("apb_registers_tb: APB reset alone, in each cycle of a core access");
    for (int round = 0; round < 40; round++) begin
      real delay;
      delay = $urandom_range(0, 60000) / 1000.0;
      traffic = 1'b1;
      write_register(CTRL, 32'h0000_0000);
      pclk_step();
      fork
        begin
          #(delay);
          presetn <= 1'b0;
        end
        apb_transfer(ECC_CORRECTED, 1'b0, '0, '0, value, error, cycles);
      join
      pclk_step();
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      ready_in_reset = 0;
      repeat (4) begin
        @(negedge pclk);
        ready_in_reset += int'(apb_pready);
      end
      check(ready_in_reset == 0, "pready high in APB reset");
      presetn <= 1'b1;
      wait_pclk(3);
      expect_read(CTRL, 32'h0000_0001);
      check_counters();
    end
    check(model_corrected > 1000, "counters did not keep counting through APB resets");

    $display("apb_registers_tb: access on the first edges after the APB reset");
    for (int round = 0; round < 48; round++) begin
      logic [11:0] address;
      bit write;
      bit second_edge;
      bit both;
      real lead;
      real phase;
      address = round[0] ? OPERATIONS : CTRL;
      write = round[0] ? 1'b0 : round[3];
      second_edge = round[1];
      both = round[2];
      lead = $urandom_range(0, 30000) / 1000.0;
      phase = 1.0 + $urandom_range(0, 8000) / 1000.0;
      quiet();
      pclk_step();
      presetn <= 1'b0;
      rst_n <= !both;
      wait_pclk(5);
      // core reset released up to 30 ns before presetn, which rises inside a pclk cycle
      #(40.0 + phase - lead);
      rst_n <= 1'b1;
      #(lead);
      presetn <= 1'b1;
      // setup phase on the first or the second edge after presetn rises
      if (second_edge) begin
        pclk_step();
      end
      apb_transfer(address, write, 32'h0011_2200, 4'hF, value, error, cycles);
      check(cycles <= (is_core(address) ? 12 : 3), $sformatf("access to 0x%03h after the APB reset took %0d cycles", address, cycles));
      check(!error || (both && is_core(address)), $sformatf("access to 0x%03h after the APB reset: pslverr", address));
      if (!error && !write) begin
        check(value == (is_core(address) ? 32'(model_operations) : 32'h0000_0001), $sformatf("read of 0x%03h after the APB reset gave 0x%08h", address, value));
      end
      if (write) begin
        expect_read(CTRL, 32'h0011_2200);
      end
      wait_pclk(3);
      check_counters();
    end

    $display("apb_registers_tb: longest core access %0d pclk cycles", longest_core_access);
    if (errors == 0) begin
      $display("apb_registers_tb: %0d checks, TEST PASS", checks);
    end else begin
      $display("apb_registers_tb: %0d errors, TEST FAIL", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("apb_registers_tb: watchdog, TEST FAIL");
    $finish;
  end

endmodule
