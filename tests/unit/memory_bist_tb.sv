// Memory BIST testbench

`timescale 1ns/1ps

module memory_bist_tb;
  import atomic_engine_pkg::*;

  localparam real PERIOD = 1.111;
  localparam int MACROS = 10;
  localparam int RUN_LIMIT = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic start = 1'b0;
  logic engine_idle = 1'b1;
  logic rx_stop = 1'b1;
  logic tx_stop = 1'b1;
  mbist_req_t mbist;
  logic [9:0] macro_fail;
  logic busy;
  logic done;
  logic refused;
  logic [9:0] fail;
  logic block_enable;
  logic clk_core;

  logic [255:0] line_rdata [2];
  logic [63:0] bank_rdata [3];
  logic [63:0] regfile_rdata [5];

  always #(PERIOD / 2) clk = !clk;

  // wrappers sit behind the block clock gate, as in the engine
  always_ff @(posedge clk) begin
    block_enable <= reset || busy;
  end

  clock_gate u_block_gate (
    .clk(clk),
    .enable(block_enable),
    .test_enable(1'b0),
    .gated_clk(clk_core)
  );

  memory_bist dut (
    .clk(clk),
    .reset(reset),
    .start(start),
    .engine_idle(engine_idle),
    .rx_stop(rx_stop),
    .tx_stop(tx_stop),
    .mbist(mbist),
    .macro_fail(macro_fail),
    .busy(busy),
    .done(done),
    .refused(refused),
    .fail(fail)
  );

  sram_64x256 #(.MACRO_ID(4'd0)) u_line0 (
    .clk(clk_core), .reset(reset), .enable(1'b0), .write(1'b0), .addr('0), .wdata('0),
    .rdata(line_rdata[0]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[0])
  );

  sram_64x256 #(.MACRO_ID(4'd1)) u_line1 (
    .clk(clk_core), .reset(reset), .enable(1'b0), .write(1'b0), .addr('0), .wdata('0),
    .rdata(line_rdata[1]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[1])
  );

  sram_256x64 #(.MACRO_ID(4'd2)) u_bank0 (
    .clk(clk_core), .reset(reset), .enable(1'b0), .write(1'b0), .addr('0), .wdata('0),
    .rdata(bank_rdata[0]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[2])
  );

  sram_256x64 #(.MACRO_ID(4'd3)) u_bank1 (
    .clk(clk_core), .reset(reset), .enable(1'b0), .write(1'b0), .addr('0), .wdata('0),
    .rdata(bank_rdata[1]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[3])
  );

  sram_256x64 #(.MACRO_ID(4'd4)) u_descriptors (
    .clk(clk_core), .reset(reset), .enable(1'b0), .write(1'b0), .addr('0), .wdata('0),
    .rdata(bank_rdata[2]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[4])
  );

  regfile_64x64 #(.MACRO_ID(4'd5)) u_sharers (
    .clk(clk_core), .reset(reset), .write_enable(1'b0), .write_addr('0), .wdata('0), .read_enable(1'b0), .read_addr('0),
    .rdata(regfile_rdata[0]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[5])
  );

  regfile_64x64 #(.MACRO_ID(4'd6)) u_ingress_low (
    .clk(clk_core), .reset(reset), .write_enable(1'b0), .write_addr('0), .wdata('0), .read_enable(1'b0), .read_addr('0),
    .rdata(regfile_rdata[1]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[6])
  );

  regfile_64x64 #(.MACRO_ID(4'd7)) u_ingress_high (
    .clk(clk_core), .reset(reset), .write_enable(1'b0), .write_addr('0), .wdata('0), .read_enable(1'b0), .read_addr('0),
    .rdata(regfile_rdata[2]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[7])
  );

  regfile_64x64 #(.MACRO_ID(4'd8)) u_egress_low (
    .clk(clk_core), .reset(reset), .write_enable(1'b0), .write_addr('0), .wdata('0), .read_enable(1'b0), .read_addr('0),
    .rdata(regfile_rdata[3]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[8])
  );

  regfile_64x64 #(.MACRO_ID(4'd9)) u_egress_high (
    .clk(clk_core), .reset(reset), .write_enable(1'b0), .write_addr('0), .wdata('0), .read_enable(1'b0), .read_addr('0),
    .rdata(regfile_rdata[4]), .rdata_used(1'b1), .mbist(mbist), .mbist_fail(macro_fail[9])
  );

  int errors = 0;
  int checks = 0;
  int accesses [MACROS];
  int reads [MACROS];
  int cycle = 0;

  task automatic fail_check(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail_check(message);
    end
  endtask

  function automatic int words(int macro);
    return (macro >= 2 && macro <= 4) ? 256 : 64;
  endfunction

  // count accesses on the request bus
  always @(posedge clk) begin
    cycle++;
    if (mbist.enable) begin
      if (!mbist.active) begin
        fail_check("access without active");
      end
      if (mbist.macro >= 4'(MACROS)) begin
        fail_check("access to a macro that does not exist");
      end else begin
        accesses[mbist.macro]++;
        if (!mbist.write) begin
          reads[mbist.macro]++;
        end
        if (int'(mbist.addr) >= words(int'(mbist.macro))) begin
          fail_check("address beyond the macro");
        end
      end
    end
  end

  // the test sequence drives and samples on falling edges, clear of the rising edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_start();
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
  endtask

  // run the BIST to the end and return its length
  task automatic run_bist(output int length);
    for (int macro = 0; macro < MACROS; macro++) begin
      accesses[macro] = 0;
      reads[macro] = 0;
    end
    pulse_start();
    length = 0;
    check(busy && !done && !refused, $sformatf("start not taken: busy %0d done %0d refused %0d phase %0d", busy, done, refused, dut.phase));
    while (busy && length < 2 * RUN_LIMIT) begin
      @(negedge clk);
      length++;
    end
    check(done && !busy, "BIST did not finish with done");
    check(length < RUN_LIMIT, $sformatf("BIST took %0d cycles", length));
    check(!mbist.active, "BIST bus still active after the run");
  endtask

  task automatic check_accesses();
    for (int macro = 0; macro < MACROS; macro++) begin
      check(accesses[macro] == 20 * words(macro), $sformatf("macro %0d had %0d accesses", macro, accesses[macro]));
      check(reads[macro] == 10 * words(macro), $sformatf("macro %0d had %0d reads", macro, reads[macro]));
    end
  endtask

  // stuck-at cell in one macro model
  task automatic stick_cell(int macro, int address, int bit_index, logic value);
    case (macro)
      0: u_line0.u_macro.memory[address][bit_index] = value;
      1: u_line1.u_macro.memory[address][bit_index] = value;
      2: u_bank0.u_macro.memory[address][bit_index] = value;
      3: u_bank1.u_macro.memory[address][bit_index] = value;
      4: u_descriptors.u_macro.memory[address][bit_index] = value;
      5: u_sharers.u_macro.memory[address][bit_index] = value;
      6: u_ingress_low.u_macro.memory[address][bit_index] = value;
      7: u_ingress_high.u_macro.memory[address][bit_index] = value;
      8: u_egress_low.u_macro.memory[address][bit_index] = value;
      default: u_egress_high.u_macro.memory[address][bit_index] = value;
    endcase
  endtask

  int stuck_macro = -1;
  int stuck_address = 0;
  int stuck_bit = 0;
  logic stuck_value = 1'b0;

  always @(negedge clk) begin
    if (stuck_macro >= 0) begin
      stick_cell(stuck_macro, stuck_address, stuck_bit, stuck_value);
    end
  end

  initial begin
    int length;

    $display("memory_bist_tb: reset");
    wait_cycles(40);
    reset <= 1'b0;
    wait_cycles(5);
    check(!busy && !done && !refused && fail == '0 && !mbist.active, "outputs after reset");

    $display("memory_bist_tb: clean run on all ten macros");
    run_bist(length);
    $display("memory_bist_tb: run took %0d cycles", length);
    check(fail == '0, $sformatf("fail bits 0x%03h on good macros", fail));
    check_accesses();

    $display("memory_bist_tb: refused starts");
    for (int condition = 0; condition < 3; condition++) begin
      engine_idle <= condition != 0;
      rx_stop <= condition != 1;
      tx_stop <= condition != 2;
      @(negedge clk);
      pulse_start();
      check(refused && !done && !busy && !mbist.active, $sformatf("start not refused for condition %0d", condition));
      wait_cycles(20);
      check(!mbist.active && !busy, "refused start touched the macros");
    end
    engine_idle <= 1'b1;
    rx_stop <= 1'b1;
    tx_stop <= 1'b1;
    @(negedge clk);

    $display("memory_bist_tb: stuck-at cell in each macro");
    for (int macro = 0; macro < MACROS; macro++) begin
      stuck_macro = macro;
      stuck_address = $urandom_range(0, words(macro) - 1);
      stuck_bit = $urandom_range(0, macro < 2 ? 255 : 63);
      stuck_value = 1'($urandom);
      run_bist(length);
      check(!refused, "taken start did not clear refused");
      check(fail == 10'(1 << macro), $sformatf("stuck cell in macro %0d gave fail bits 0x%03h", macro, fail));
    end
    stuck_macro = -1;

    $display("memory_bist_tb: fail bits clear on the next run");
    run_bist(length);
    check(fail == '0, "fail bits not cleared by a new run");

    $display("memory_bist_tb: wrong read data from one macro output");
    fork
      begin
        wait (mbist.macro == 4'd3 && u_bank1.bist_check);
        @(negedge clk);
        force u_bank1.rdata = 64'h0000_0000_0000_0010;
        wait_cycles(3);
        release u_bank1.rdata;
      end
      run_bist(length);
    join
    check(fail == 10'h008, $sformatf("forced output gave fail bits 0x%03h", fail));

    $display("memory_bist_tb: error found only by the last read");
    fork
      begin
        wait (dut.phase == 2'd2 && dut.macro == 4'd9 && dut.checkerboard && dut.element == 3'd5);
        @(negedge clk);
        u_egress_high.u_macro.memory[63][17] = !u_egress_high.u_macro.memory[63][17];
      end
      run_bist(length);
    join
    check(fail == 10'h200, $sformatf("last read gave fail bits 0x%03h", fail));

    $display("memory_bist_tb: start while running");
    fork
      run_bist(length);
      begin
        wait_cycles(5000);
        pulse_start();
        check(refused && busy, "start while running not refused");
      end
    join
    check(done && refused && fail == '0, "run did not finish after a refused start");

    $display("memory_bist_tb: core reset in mid-run");
    pulse_start();
    wait_cycles(12345);
    reset <= 1'b1;
    wait_cycles(36);
    reset <= 1'b0;
    wait_cycles(5);
    check(!busy && !done && !refused && !mbist.active, "BIST not stopped by the core reset");
    run_bist(length);
    check(fail == '0, "fail bits after a run that follows a reset");

    if (errors == 0) begin
      $display("memory_bist_tb: %0d checks, TEST PASS", checks);
    end else begin
      $display("memory_bist_tb: %0d errors, TEST FAIL", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1000000;
    $display("memory_bist_tb: watchdog, TEST FAIL");
    $finish;
  end

endmodule
