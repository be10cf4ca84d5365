// Control smoke test of the whole engine

`timescale 1ns / 1ps

module control_smoke_tb;

  localparam real PERIOD = 1.111;
  localparam int LINE_POOL = 48;
  localparam logic [6:0] NODE = 7'd5;
  localparam logic [6:0] BASE = 7'd10;
  localparam logic [6:0] REQUESTER = 7'd33;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [127:0] mesh_req_in_flit = '0;
  logic mesh_req_in_flitv = 1'b0;
  logic mesh_req_in_lcrdv;
  logic [63:0] mesh_rsp_in_flit = '0;
  logic mesh_rsp_in_flitv = 1'b0;
  logic mesh_rsp_in_lcrdv;
  logic [359:0] mesh_dat_in_flit = '0;
  logic mesh_dat_in_flitv = 1'b0;
  logic mesh_dat_in_lcrdv;
  logic mesh_rx_linkactivereq = 1'b0;
  logic mesh_rx_linkactiveack;
  logic [95:0] mesh_snp_out_flit;
  logic mesh_snp_out_flitv;
  logic mesh_snp_out_lcrdv = 1'b0;
  logic [63:0] mesh_rsp_out_flit;
  logic mesh_rsp_out_flitv;
  logic mesh_rsp_out_lcrdv = 1'b0;
  logic [359:0] mesh_dat_out_flit;
  logic mesh_dat_out_flitv;
  logic mesh_dat_out_lcrdv = 1'b0;
  logic mesh_tx_linkactivereq;
  logic mesh_tx_linkactiveack = 1'b0;
  logic [15:0] da_rd_addr;
  logic da_rd_valid;
  logic da_rd_ready = 1'b0;
  logic [575:0] da_rdata = '0;
  logic da_rdata_valid = 1'b0;
  logic da_rdata_ready;
  logic [15:0] da_wr_addr;
  logic [575:0] da_wdata;
  logic da_wr_valid;
  logic da_wr_ready = 1'b0;
  logic [127:0] tag_handoff = '0;
  logic tag_valid = 1'b0;
  logic tag_ready;
  logic [41:0] tag_release_addr;
  logic [8:0] tag_release_count;
  logic tag_release_valid;
  logic tag_release_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [16:0] test_scan_out;

  atomic_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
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
    .tag_handoff(tag_handoff),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .tag_release_addr(tag_release_addr),
    .tag_release_count(tag_release_count),
    .tag_release_valid(tag_release_valid),
    .tag_release_ready(tag_release_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .test_scan_en(1'b0),
    .test_scan_in(17'd0),
    .test_scan_out(test_scan_out)
  );

  always #(PERIOD / 2) clk = !clk;
  always #5 pclk = !pclk;

  // check bits of one word, as the interface gives them
  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    int position;
    int bit_index;
    check = '0;
    bit_index = 0;
    for (position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 7; j++) begin
          if (position[j]) begin
            check[j] ^= data[bit_index];
          end
        end
        bit_index++;
      end
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic logic [575:0] encode_line(input logic [511:0] data);
    logic [575:0] line;
    for (int word = 0; word < 8; word++) begin
      line[72*word +: 72] = {check_bits(data[64*word +: 64]), data[64*word +: 64]};
    end
    return line;
  endfunction

  function automatic logic [511:0] data_of(input logic [575:0] line);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = line[72*word +: 64];
    end
    return data;
  endfunction

  // test state
  int errors = 0;
  int cycle = 0;
  logic [41:0] line_address [LINE_POOL];
  logic [511:0] model_data [LINE_POOL];
  logic [575:0] array_data [LINE_POOL];
  int unreleased [LINE_POOL];
  int handoffs_sent [LINE_POOL];
  int released [LINE_POOL];
  logic [63:0] dirty_owner [LINE_POOL];
  logic [511:0] dirty_data [LINE_POOL];
  logic [1:0] dirty_halves [LINE_POOL];

  // per transaction
  logic [359:0] operand_flit [256];
  logic [127:0] expect_old [256];
  int expect_bytes [256];
  logic [5:0] expect_offset [256];
  logic expect_data [256];
  logic expect_comp [256];
  logic expect_error [256];
  int bad_line = -1;
  logic [2:0] bad_word = 3'd0;
  logic outstanding [256];
  int sent_cycle [256];
  int txn_line [256];
  int open_count = 0;
  int responses = 0;
  int first_response = 0;
  int last_response = 0;

  // queues toward the engine
  logic [127:0] req_queue [$];
  logic [127:0] tag_queue [$];
  logic [63:0] rsp_queue [$];
  int rsp_ready_cycle [$];
  int last_snoop_flit = 0;
  int last_fill = 0;
  logic [359:0] dat_queue [$];
  int dat_ready_cycle [$];

  // link credits
  int req_credits = 0;
  int rsp_credits = 0;
  int dat_credits = 0;
  int snp_granted = 0;
  int rsp_granted = 0;
  int dat_granted = 0;
  int withhold_until = 0;

  // data array
  logic [575:0] read_queue [$];
  int read_ready_cycle [$];
  int read_latency = 6;
  int da_ready_percent = 100;
  int operand_delay = 0;
  int tag_percent = 75;
  int random_lines;
  bit random_sharers = 0;
  int random_count;
  int snoop_delay = 3;

  // snoop response bookkeeping
  int last_snoop_core [LINE_POOL];
  int snoop_to_response_worst = 0;
  bit measure_snoop = 0;
  bit in_reset = 0;
  int line_done_cycle [64];

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  function automatic int find_line(input logic [41:0] address);
    for (int index = 0; index < LINE_POOL; index++) begin
      if (line_address[index] == address) begin
        return index;
      end
    end
    return -1;
  endfunction

  // apply one operation to the model, returning the old bytes
  function automatic logic [127:0] apply(input int index, input logic [5:0] opcode, input logic [2:0] size,
                                          input logic [5:0] offset, input logic [255:0] compare_block);
    logic [511:0] line;
    int bytes;
    int target;
    logic [127:0] old;
    logic [127:0] operand;
    logic [127:0] swap;
    logic [127:0] result;
    logic [127:0] mask;
    logic [127:0] sign;
    logic bad_target;
    line = model_data[index];
    bad_target = index == bad_line && offset[5:3] == bad_word;
    if (opcode == 6'h39) begin
      bytes = (1 << size) / 2;
    end else begin
      bytes = 1 << size;
    end
    target = offset;
    mask = bytes == 16 ? '1 : (128'd1 << (8 * bytes)) - 1;
    sign = 128'd1 << (8 * bytes - 1);
    old = (line >> (8 * target)) & mask;
    operand = compare_block[127:0] & mask;
    swap = compare_block[255:128] & mask;
    case (opcode)
      6'h38: result = operand;
      6'h39: result = old == operand ? swap : old;
      default: begin
        case (opcode[2:0])
          3'd0: result = (old + operand) & mask;
          3'd1: result = old & ~operand;
          3'd2: result = old ^ operand;
          3'd3: result = old | operand;
          3'd4: result = ((old ^ sign) < (operand ^ sign)) ? operand : old;
          3'd5: result = ((operand ^ sign) < (old ^ sign)) ? operand : old;
          3'd6: result = old < operand ? operand : old;
          default: result = operand < old ? operand : old;
        endcase
      end
    endcase
    if (!bad_target) begin
      for (int lane = 0; lane < bytes; lane++) begin
        line[8*(target+lane) +: 8] = result[8*lane +: 8];
      end
    end
    model_data[index] = line;
    return old;
  endfunction

  // Queue one request with its hand-off and operand. Returns 0 when no
  // transaction ID is free.
  function automatic bit request(input int index, input logic [5:0] opcode, input logic [2:0] size, input logic [5:0] offset,
                                 input logic [255:0] value, input logic match);
    logic [7:0] txn;
    logic [127:0] flit;
    logic [359:0] data_flit;
    logic [255:0] beat;
    logic [31:0] enable;
    logic [255:0] compare_block;
    int outbound;
    int half;
    int block_start;
    logic [127:0] current;
    logic [127:0] half_mask;
    bit found;
    logic [63:0] sharers;
    found = 0;
    for (int candidate = 0; candidate < 256; candidate++) begin
      if (!found && !outstanding[candidate]) begin
        txn = 8'(candidate);
        found = 1;
      end
    end
    if (!found) begin
      return 0;
    end

    // operand beat
    outbound = 1 << size;
    if (unreleased[index] == 0 && random_sharers) begin
      pick_sharers(index);
    end
    beat = '0;
    enable = '0;
    if (opcode == 6'h39) begin
      half = outbound / 2;
      block_start = offset & ~(outbound - 1);
      half_mask = half == 16 ? '1 : (128'd1 << (8 * half)) - 1;
      current = (model_data[index] >> (8 * offset)) & half_mask;
      compare_block[127:0] = match ? current : (value[127:0] & half_mask);
      compare_block[255:128] = value[255:128] & half_mask;
      for (int lane = 0; lane < half; lane++) begin
        beat[8*((offset % 32) + lane) +: 8] = compare_block[8*lane +: 8];
        beat[8*(((offset ^ half) % 32) + lane) +: 8] = compare_block[128 + 8*lane +: 8];
      end
      for (int lane = 0; lane < outbound; lane++) begin
        enable[(block_start % 32) + lane] = 1'b1;
      end
    end else begin
      compare_block = {128'd0, value[127:0]};
      for (int lane = 0; lane < outbound; lane++) begin
        beat[8*((offset % 32) + lane) +: 8] = value[8*lane +: 8];
        enable[(offset % 32) + lane] = 1'b1;
      end
    end
    data_flit = '0;
    data_flit[17:11] = REQUESTER;
    data_flit[25:18] = txn;
    data_flit[35:33] = 3'h3;
    data_flit[55:54] = {offset[5], 1'b0};
    data_flit[88:57] = enable;
    data_flit[344:89] = beat;
    operand_flit[txn] = data_flit;

    // model and expectations
    expect_old[txn] = apply(index, opcode, size, offset, compare_block);
    expect_error[txn] = index == bad_line && offset[5:3] == bad_word;
    expect_bytes[txn] = opcode == 6'h39 ? outbound / 2 : outbound;
    expect_offset[txn] = offset;
    expect_data[txn] = opcode[5:3] != 3'b101;
    expect_comp[txn] = 0;
    outstanding[txn] = 1;
    sent_cycle[txn] = -1;
    txn_line[txn] = index;
    open_count++;

    flit = '0;
    flit[17:11] = REQUESTER;
    flit[25:18] = txn;
    flit[47:42] = opcode;
    flit[50:48] = size;
    flit[98:51] = {line_address[index], offset};
    req_queue.push_back(flit);

    // a hand-off carries sharers only for a line with no unreleased hand-off
    sharers = unreleased[index] == 0 ? dirty_owner[index] : '0;
    handoffs_sent[index]++;
    unreleased[index]++;
    tag_queue.push_back({4'd0, 2'd2, sharers, 16'(index * 3 + 100), line_address[index]});
    return 1;
  endfunction

  // choose sharers for a line that the engine will allocate, some with dirty data
  function automatic void pick_sharers(input int index);
    dirty_owner[index] = '0;
    dirty_halves[index] = 2'b00;
    if ($urandom_range(0, 1) == 1) begin
      dirty_owner[index] = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
      if ($urandom_range(0, 1) == 1) begin
        dirty_owner[index][0] = 1'b1;
        dirty_halves[index] = 2'b11;
        for (int word = 0; word < 16; word++) begin
          dirty_data[index][32*word +: 32] = $urandom;
        end
        model_data[index] = dirty_data[index];
      end
    end
  endfunction

  // random request of any kind
  function automatic bit random_request(input int index);
    int choice;
    logic [5:0] opcode;
    logic [2:0] size;
    logic [5:0] offset;
    logic [255:0] value;
    choice = $urandom_range(0, 3);
    value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    case (choice)
      0: begin
        opcode = 6'h28 | 6'($urandom_range(0, 7));
        size = 3'($urandom_range(0, 3));
      end
      1: begin
        opcode = 6'h30 | 6'($urandom_range(0, 7));
        size = 3'($urandom_range(0, 3));
      end
      2: begin
        opcode = 6'h38;
        size = 3'($urandom_range(0, 3));
      end
      default: begin
        opcode = 6'h39;
        size = 3'($urandom_range(1, 5));
      end
    endcase
    if (opcode == 6'h39) begin
      offset = 6'($urandom_range(0, 63)) & ~6'((1 << size) / 2 - 1);
    end else begin
      offset = 6'($urandom_range(0, 63)) & ~6'((1 << size) - 1);
    end
    return request(index, opcode, size, offset, value, $urandom_range(0, 1) == 1);
  endfunction

  // one cycle of the environment, at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // request channel
      mesh_req_in_flitv <= 1'b0;
      if (req_credits > 0 && req_queue.size() > 0) begin
        mesh_req_in_flit <= req_queue.pop_front();
        mesh_req_in_flitv <= 1'b1;
        req_credits--;
      end
      if (mesh_req_in_lcrdv) begin
        req_credits++;
      end

      // hand-offs, in request order
      tag_valid = tag_queue.size() > 0 && $urandom_range(0, 99) < tag_percent;
      if (tag_valid) begin
        tag_handoff = tag_queue[0];
      end
      if (tag_valid && tag_ready) begin
        void'(tag_queue.pop_front());
      end

      // response and data channels in
      mesh_rsp_in_flitv <= 1'b0;
      if (rsp_credits > 0 && rsp_queue.size() > 0 && rsp_ready_cycle[0] <= cycle) begin
        mesh_rsp_in_flit <= rsp_queue.pop_front();
        void'(rsp_ready_cycle.pop_front());
        mesh_rsp_in_flitv <= 1'b1;
        rsp_credits--;
        last_snoop_flit = cycle;
      end
      if (mesh_rsp_in_lcrdv) begin
        rsp_credits++;
      end
      mesh_dat_in_flitv <= 1'b0;
      if (dat_credits > 0 && dat_queue.size() > 0 && dat_ready_cycle[0] <= cycle) begin
        if (dat_queue[0][35:33] == 3'h1) begin
          last_snoop_flit = cycle;
        end
        mesh_dat_in_flit <= dat_queue.pop_front();
        void'(dat_ready_cycle.pop_front());
        mesh_dat_in_flitv <= 1'b1;
        dat_credits--;
      end
      if (mesh_dat_in_lcrdv) begin
        dat_credits++;
      end

      // transmit link credits
      mesh_snp_out_lcrdv <= 1'b0;
      mesh_rsp_out_lcrdv <= 1'b0;
      mesh_dat_out_lcrdv <= 1'b0;
      if (mesh_snp_out_flitv) begin
        snp_granted--;
      end
      if (mesh_rsp_out_flitv) begin
        rsp_granted--;
      end
      if (mesh_dat_out_flitv) begin
        dat_granted--;
      end
      if (mesh_tx_linkactivereq && mesh_tx_linkactiveack && cycle >= withhold_until) begin
        if (snp_granted < 15) begin
          mesh_snp_out_lcrdv <= 1'b1;
          snp_granted++;
        end
        if (rsp_granted < 15) begin
          mesh_rsp_out_lcrdv <= 1'b1;
          rsp_granted++;
        end
        if (dat_granted < 15) begin
          mesh_dat_out_lcrdv <= 1'b1;
          dat_granted++;
        end
      end
      mesh_tx_linkactiveack <= mesh_tx_linkactivereq;

      // data array reads
      da_rd_ready = $urandom_range(0, 99) < da_ready_percent;
      if (da_rd_valid && da_rd_ready) begin
        read_queue.push_back(array_data[(int'(da_rd_addr) - 100) / 3]);
        read_ready_cycle.push_back(cycle + read_latency);
      end
      da_rdata_valid = read_queue.size() > 0 && read_ready_cycle[0] <= cycle;
      if (da_rdata_valid) begin
        da_rdata = read_queue[0];
      end
      if (da_rdata_valid && da_rdata_ready) begin
        last_fill = cycle;
        void'(read_queue.pop_front());
        void'(read_ready_cycle.pop_front());
      end

      // data array writes
      da_wr_ready = $urandom_range(0, 99) < da_ready_percent;
      if (da_wr_valid && da_wr_ready) begin
        automatic int index = (int'(da_wr_addr) - 100) / 3;
        array_data[index] = da_wdata;
      end

      // releases
      tag_release_ready = $urandom_range(0, 3) != 0;
      if (tag_release_valid && tag_release_ready) begin
        automatic int index = find_line(tag_release_addr);
        if (index < 0) begin
          fail("release of an unknown line");
        end else begin
          if (tag_release_count == 9'd0 || tag_release_count > 9'd256) begin
            fail($sformatf("release count %0d out of range", tag_release_count));
          end
          if ($test$plusargs("trace_release")) begin
            $display("[%0d] release line %0d count %0d", cycle, index, tag_release_count);
          end
          released[index] += int'(tag_release_count);
          last_snoop_core[index] = -1;
          unreleased[index] -= int'(tag_release_count);
          if (unreleased[index] < 0) begin
            fail($sformatf("line %0d released more hand-offs than sent", index));
          end
        end
      end
    end
  end

  // watch the transmit link
  always @(negedge clk) begin
    if (rst_n && mesh_snp_out_flitv) begin
      automatic logic [95:0] flit = mesh_snp_out_flit;
      automatic logic [41:0] address = flit[83:42];
      automatic int index = find_line(address);
      automatic int core = int'(7'(flit[94:88] - BASE));
      automatic logic [7:0] txn = flit[18:11];
      if (flit[38:34] != 5'h07 || flit[10:4] != NODE || flit[85] != 1'b1 || flit[41:39] != 3'b000 || txn >= 32) begin
        fail($sformatf("bad snoop flit %h", flit));
      end
      if (index < 0 || !dirty_owner[index][core]) begin
        fail($sformatf("snoop of core %0d not named for line %h", core, address));
      end else begin
        if (core <= last_snoop_core[index]) begin
          fail("snoops not in rising core order");
        end
        last_snoop_core[index] = core;
        if (dirty_halves[index] != 2'b00 && core == 0) begin
          for (int half = 0; half < 2; half++) begin
            if (dirty_halves[index][half]) begin
              automatic logic [359:0] data_flit = '0;
              data_flit[17:11] = 7'(core + BASE);
              data_flit[25:18] = txn;
              data_flit[35:33] = 3'h1;
              data_flit[55:54] = {1'(half), 1'b0};
              data_flit[88:57] = '1;
              data_flit[344:89] = dirty_data[index][256*half +: 256];
              dat_queue.push_back(data_flit);
              dat_ready_cycle.push_back(cycle + snoop_delay);
            end
          end
        end else begin
          automatic logic [63:0] response = '0;
          response[17:11] = 7'(core + BASE);
          response[25:18] = txn;
          response[29:26] = 4'h1;
          rsp_queue.push_back(response);
          rsp_ready_cycle.push_back(cycle + snoop_delay);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && mesh_rsp_out_flitv) begin
      automatic logic [63:0] flit = mesh_rsp_out_flit;
      automatic logic [7:0] txn = flit[25:18];
      automatic logic [3:0] opcode = flit[29:26];
      if (flit[10:4] != REQUESTER || flit[17:11] != NODE) begin
        fail($sformatf("bad RSP header %h", flit));
      end
      if (!outstanding[txn]) begin
        fail($sformatf("response for idle transaction %0d", txn));
      end else if (opcode == 4'h6 || opcode == 4'h5) begin
        if (sent_cycle[txn] >= 0) begin
          fail($sformatf("second DBIDResp for transaction %0d", txn));
        end
        if (opcode == 4'h5 && (expect_data[txn] || expect_error[txn])) begin
          fail("CompDBIDResp for a request that returns data");
        end
        expect_comp[txn] = opcode == 4'h6 && !expect_data[txn];
        sent_cycle[txn] = cycle;
        operand_flit[txn][25:18] = flit[45:38];
        dat_queue.push_back(operand_flit[txn]);
        dat_ready_cycle.push_back(cycle + operand_delay);
        if (opcode == 4'h5) begin
          outstanding[txn] = 0;
          open_count--;
        end
      end else if (opcode == 4'h4) begin
        if (!expect_comp[txn] || sent_cycle[txn] < 0) begin
          fail($sformatf("unexpected Comp for transaction %0d", txn));
        end
        if (flit[31:30] != (expect_error[txn] ? 2'b10 : 2'b00)) begin
          fail($sformatf("Comp RespErr %b for transaction %0d", flit[31:30], txn));
        end
        outstanding[txn] = 0;
        open_count--;
        note_response();
      end else begin
        fail($sformatf("unknown RSP opcode %h", opcode));
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && mesh_dat_out_flitv) begin
      automatic logic [359:0] flit = mesh_dat_out_flit;
      automatic logic [7:0] txn = flit[25:18];
      automatic logic [31:0] enable = '0;
      automatic logic [255:0] expect_beat = '0;
      if (flit[10:4] != REQUESTER || flit[17:11] != NODE || flit[32:26] != NODE || flit[35:33] != 3'h4) begin
        fail($sformatf("bad DAT header %h", flit[56:0]));
      end
      if (!outstanding[txn] || !expect_data[txn] || sent_cycle[txn] < 0) begin
        fail($sformatf("unexpected CompData for transaction %0d", txn));
      end else begin
        for (int lane = 0; lane < expect_bytes[txn]; lane++) begin
          enable[(expect_offset[txn] % 32) + lane] = 1'b1;
          expect_beat[8*((expect_offset[txn] % 32) + lane) +: 8] = expect_old[txn][8*lane +: 8];
        end
        if (flit[88:57] != enable || flit[344:89] != expect_beat || flit[55:54] != {expect_offset[txn][5], 1'b0}
            || flit[53:52] != expect_offset[txn][5:4] || flit[37:36] != (expect_error[txn] ? 2'b10 : 2'b00)) begin
          fail($sformatf("CompData for transaction %0d: BE %h data %h, expected BE %h data %h", txn, flit[88:57], flit[344:89], enable,
                         expect_beat));
        end
        outstanding[txn] = 0;
        open_count--;
        note_response();
      end
    end
  end

  function automatic void note_response();
    if (responses == 0 && measure_snoop) begin
      automatic int start = last_snoop_flit > last_fill ? last_snoop_flit : last_fill;
      if (cycle - start > snoop_to_response_worst) begin
        snoop_to_response_worst = cycle - start;
      end
    end
    responses++;
    if (first_response == 0) begin
      first_response = cycle;
    end
    last_response = cycle;
  endfunction

  // the environment forgets everything at a core reset; lines keep what the array holds
  task automatic forget_all();
    req_queue.delete();
    tag_queue.delete();
    rsp_queue.delete();
    rsp_ready_cycle.delete();
    dat_queue.delete();
    dat_ready_cycle.delete();
    read_queue.delete();
    read_ready_cycle.delete();
    req_credits = 0;
    rsp_credits = 0;
    dat_credits = 0;
    snp_granted = 0;
    rsp_granted = 0;
    dat_granted = 0;
    open_count = 0;
    mesh_req_in_flitv = 1'b0;
    mesh_rsp_in_flitv = 1'b0;
    mesh_dat_in_flitv = 1'b0;
    mesh_snp_out_lcrdv = 1'b0;
    mesh_rsp_out_lcrdv = 1'b0;
    mesh_dat_out_lcrdv = 1'b0;
    mesh_tx_linkactiveack = 1'b0;
    tag_valid = 1'b0;
    da_rdata_valid = 1'b0;
    for (int txn = 0; txn < 256; txn++) begin
      outstanding[txn] = 0;
    end
    for (int index = 0; index < LINE_POOL; index++) begin
      unreleased[index] = 0;
      last_snoop_core[index] = -1;
    end
  endtask

  // No port takes a transfer during the core reset. The resets are synchronous,
  // so the check starts at the first edge with the reset asserted.
  always @(negedge clk) begin
    if (in_reset) begin
      if (tag_ready || da_rdata_ready || da_rd_valid || da_wr_valid || tag_release_valid || mesh_snp_out_flitv || mesh_rsp_out_flitv
          || mesh_dat_out_flitv) begin
        fail("a port is active during the core reset");
      end
    end
  end

  // resynchronize the model with the array once the engine has dropped its lines
  always @(posedge rst_n) begin
    if (cycle > 100) begin
      for (int index = 0; index < LINE_POOL; index++) begin
        model_data[index] = data_of(array_data[index]);
      end
    end
  end

  // wait until every request is answered and the engine is idle
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((open_count > 0 || req_queue.size() > 0 || !dut.engine_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain timed out with %0d open", open_count));
      for (int txn = 0; txn < 256; txn++) begin
        if (outstanding[txn]) begin
          $display("  open transaction %0d line %0d dbid sent %0d", txn, txn_line[txn], sent_cycle[txn]);
        end
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // compare the data array and the releases with the model
  task automatic check_lines();
    for (int index = 0; index < LINE_POOL; index++) begin
      if (data_of(array_data[index]) != model_data[index]) begin
        fail($sformatf("line %0d written back wrong", index));
      end
      if (index != bad_line && array_data[index] != encode_line(model_data[index])) begin
        fail($sformatf("line %0d check bits wrong", index));
      end
      if (unreleased[index] != 0) begin
        fail($sformatf("line %0d has %0d hand-offs unreleased", index, unreleased[index]));
      end
    end
  endtask

  // clear dirty state of the pool so that later groups snoop nothing
  task automatic clear_sharers();
    for (int index = 0; index < LINE_POOL; index++) begin
      dirty_owner[index] = '0;
      dirty_halves[index] = 2'b00;
    end
  endtask

  task automatic measure(input string name, input int count);
    int span;
    span = last_response - first_response;
    $display("FIGURE %s %0d", name, count > 1 ? (100 * span) / (count - 1) : 0);
  endtask

  initial begin
    logic [255:0] value;
    for (int index = 0; index < LINE_POOL; index++) begin
      line_address[index] = 42'h1000 + 42'(index * 7);
      for (int word = 0; word < 16; word++) begin
        model_data[index][32*word +: 32] = $urandom;
      end
      array_data[index] = encode_line(model_data[index]);
      unreleased[index] = 0;
      handoffs_sent[index] = 0;
      released[index] = 0;
      dirty_owner[index] = '0;
      dirty_halves[index] = 2'b00;
    end
    for (int txn = 0; txn < 256; txn++) begin
      outstanding[txn] = 0;
    end
    for (int index = 0; index < LINE_POOL; index++) begin
      last_snoop_core[index] = -1;
    end

    // resets and links
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    // set the node numbers directly, so that this test does not depend on the APB unit
    force dut.node_id = NODE;
    force dut.core_base = BASE;
    mesh_rx_linkactivereq = 1'b1;
    repeat (40) @(negedge clk);
    if (!mesh_rx_linkactiveack || !mesh_tx_linkactivereq) begin
      fail("links did not come up");
    end

    // every kind of request on cold lines, no sharers
    $display("[%0d] basic requests", cycle);
    for (int index = 0; index < 8; index++) begin
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      void'(request(index, 6'h30 + 6'(index), 3'd3, 6'(8 * index), value, 0));
      void'(request(index, 6'h28 + 6'(index), 3'd2, 6'(8 * index + 4), value, 0));
      void'(request(index, 6'h38, 3'd1, 6'(8 * index + 2), value, 0));
      void'(request(index, 6'h39, 3'd4, 6'(16 * (index % 4)), value, 1));
      void'(request(index, 6'h39, 3'd5, 6'(32 * (index % 2)), value, index % 2 == 0));
      void'(request(index, 6'h39, 3'd1, 6'(index), value, 0));
    end
    drain(4000);
    check_lines();

    // snoops: clean sharers, one dirty half, both halves dirty
    $display("[%0d] snoops", cycle);
    for (int index = 8; index < 16; index++) begin
      dirty_owner[index] = 64'h8000_0000_0000_0000 >> (index % 5) | 64'h11 << index;
      if (index % 3 != 2) begin
        dirty_owner[index][0] = 1'b1;
        dirty_halves[index] = 2'b11;
        for (int word = 0; word < 16; word++) begin
          dirty_data[index][32*word +: 32] = $urandom;
        end
        for (int half = 0; half < 2; half++) begin
          if (dirty_halves[index][half]) begin
            model_data[index][256*half +: 256] = dirty_data[index][256*half +: 256];
          end
        end
      end
      for (int count = 0; count < 3; count++) begin
        void'(random_request(index));
      end
    end
    drain(4000);
    check_lines();
    clear_sharers();

    // a run on one line, loads and compares
    $display("[%0d] run", cycle);
    for (int count = 0; count < 4; count++) begin
      void'(request(20, 6'h30, 3'd3, 6'd0, 256'(count), 0));
    end
    drain(2000);
    responses = 0;
    first_response = 0;
    trace = $test$plusargs("trace");
    tag_percent = 100;
    void'($value$plusargs("run_latency=%d", read_latency));
    for (int count = 0; count < 64; count++) begin
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (count % 4 == 3) begin
        void'(request(20, 6'h39, 3'd4, 6'd16, value, count % 8 == 3));
      end else begin
        void'(request(20, 6'h30, 3'd3, 6'd8, value, 0));
      end
    end
    drain(2000);
    measure("run_cycles_per_100_ops", responses);
    trace = 0;
    tag_percent = 75;
    read_latency = 6;
    check_lines();

    // spread over held lines
    $display("[%0d] spread", cycle);
    for (int index = 24; index < 32 + 24; index++) begin
      if (index < LINE_POOL) begin
        void'(request(index, 6'h30, 3'd3, 6'd0, 256'(index), 0));
      end
    end
    drain(4000);
    check_lines();

    // spread: four operations queued on each of 32 held lines, operands sent late
    $display("[%0d] spread group", cycle);
    tag_percent = 100;
    trace = $test$plusargs("trace_spread");
    operand_delay = 300;
    responses = 0;
    first_response = 0;
    for (int count = 0; count < 4; count++) begin
      for (int index = 0; index < 32; index++) begin
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        void'(request(index, 6'h30 | 6'(count), 3'd3, 6'(8 * count), value, 0));
      end
    end
    drain(4000);
    measure("spread_cycles_per_100_ops", responses);
    trace = 0;
    operand_delay = 0;
    tag_percent = 75;
    check_lines();

    // snoop to response: one cold line at a time, operand early, snoops late
    $display("[%0d] snoop to response", cycle);
    snoop_delay = 30;
    for (int index = 32; index < 44; index++) begin
      dirty_owner[index] = 64'h1 << (index % 7) | 64'h10 << (index % 5);
      if (index % 2 == 0) begin
        dirty_owner[index][0] = 1'b1;
        dirty_halves[index] = 2'b11;
        for (int word = 0; word < 16; word++) begin
          dirty_data[index][32*word +: 32] = $urandom;
        end
        model_data[index] = dirty_data[index];
      end
      responses = 0;
      measure_snoop = 1;
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      void'(request(index, 6'h30, 3'd3, 6'd16, value, 0));
      drain(2000);
      measure_snoop = 0;
    end
    $display("FIGURE snoop_to_response_cycles %0d", snoop_to_response_worst);
    snoop_delay = 3;
    check_lines();
    clear_sharers();

    // random traffic on few lines, with slow data array and operands
    $display("[%0d] random", cycle);
    read_latency = 20;
    da_ready_percent = 60;
    operand_delay = 5;
    random_lines = 12;
    random_count = 600;
    void'($value$plusargs("latency=%d", read_latency));
    void'($value$plusargs("ready=%d", da_ready_percent));
    void'($value$plusargs("operand_delay=%d", operand_delay));
    void'($value$plusargs("lines=%d", random_lines));
    void'($value$plusargs("count=%d", random_count));
    random_sharers = 1;
    snoop_delay = 4;
    for (int count = 0; count < random_count; count++) begin
      automatic int index = $urandom_range(0, random_lines - 1);
      while (!random_request(index)) begin
        @(negedge clk);
      end
      if ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
      if (count == random_count / 2) begin
        withhold_until = cycle + 200;
      end
    end
    drain(20000);
    check_lines();
    random_sharers = 0;
    clear_sharers();

    // a long run on one line: releases stay within 256 hand-offs
    $display("[%0d] long run", cycle);
    read_latency = 6;
    da_ready_percent = 100;
    operand_delay = 0;
    for (int count = 0; count < 300; count++) begin
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      while (!request(3, 6'h30, 3'd2, 6'd4, value, 0)) begin
        @(negedge clk);
      end
    end
    drain(4000);
    check_lines();

    // an uncorrectable word: DERR, no change, stores answered late
    $display("[%0d] uncorrectable word", cycle);
    bad_line = 45;
    bad_word = 3'd2;
    array_data[45][72*2 +: 2] = ~array_data[45][72*2 +: 2];
    model_data[45] = data_of(array_data[45]);
    void'(request(45, 6'h30, 3'd3, 6'd16, 256'd5, 0));
    void'(request(45, 6'h28, 3'd2, 6'd20, 256'd7, 0));
    void'(request(45, 6'h30, 3'd3, 6'd0, 256'd9, 0));
    void'(request(45, 6'h28, 3'd3, 6'd8, 256'd11, 0));
    void'(request(45, 6'h39, 3'd4, 6'd16, 256'd13, 1));
    drain(2000);
    check_lines();

    // core reset in mid-traffic, then traffic again
    $display("[%0d] core reset", cycle);
    read_latency = 10;
    da_ready_percent = 80;
    operand_delay = 2;
    for (int count = 0; count < 150; count++) begin
      automatic int index = $urandom_range(0, 15);
      while (!random_request(index)) begin
        @(negedge clk);
      end
    end
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    forget_all();
    @(negedge clk);
    in_reset = 1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    in_reset = 0;
    repeat (40) @(negedge clk);
    if (!mesh_rx_linkactiveack || !mesh_tx_linkactivereq || !dut.engine_idle) begin
      fail("engine not up and idle after the core reset");
    end
    for (int count = 0; count < 400; count++) begin
      automatic int index = $urandom_range(0, 15);
      while (!random_request(index)) begin
        @(negedge clk);
      end
    end
    drain(20000);
    check_lines();

    $display("[%0d] done with %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // trace the run phase
  bit trace = 0;
  always @(negedge clk) begin
    if (trace) begin
      $display("[%0d] req %b%b pair %b%b p3 %b enq r%b s%b  dbid %b  datin %b%b  iss %b%b first %b  cand %b%b idle %b stream %b  res %b  rspout %b datout %b  walk %b%b pc %0d bc %0d", cycle,
        dut.req_valid, dut.req_ready, dut.pair_valid, dut.pair_ready, dut.u_pending_line_table.p3_valid, dut.enq_ram, dut.enq_stream,
        dut.enq_valid, dut.dat_in_valid, dut.dat_in_ready, dut.iss_valid, dut.iss_ready, dut.first_ready != 0, dut.cand_valid, dut.cand_ready,
        dut.stream_idle, dut.stream_valid, dut.res_valid, mesh_rsp_out_flitv, mesh_dat_out_flitv,
        dut.u_operation_queue.walk_inflight, dut.u_operation_queue.walk_has, dut.u_operation_queue.prefetch_count, dut.u_operation_queue.stream_count);
    end
  end

  // trace operand intake
  always @(negedge clk) begin
    if ($test$plusargs("trace_intake") && trace) begin
      $display("[%0d] intake valid %b slots %0d %0d wide %b%b match %h %h entry %0d bankread %b write %b%b written %b", cycle,
        dut.u_operation_queue.intake_valid, dut.u_operation_queue.intake_slot[0], dut.u_operation_queue.intake_slot[1],
        dut.u_operation_queue.intake_wide[1], dut.u_operation_queue.intake_wide[0], dut.u_operation_queue.entry_match[0], dut.u_operation_queue.entry_match[1],
        dut.u_operation_queue.operand_entry, dut.bank_read, dut.u_operation_queue.write_bank1, dut.u_operation_queue.write_bank0, dut.u_operation_queue.operand_written);
    end
  end

  // trace operand writes
  always @(negedge clk) begin
    if ($test$plusargs("trace_operands") && dut.u_operation_queue.operand_written) begin
      $display("[%0d] operand slot %0d entry %0d valid %b opbuf %b banks %b%b wide %b present %b push %b target %b", cycle, dut.u_operation_queue.operand_slot,
        dut.u_operation_queue.operand_entry, dut.u_operation_queue.intake_valid, dut.u_operation_queue.to_opbuf, dut.u_operation_queue.write_bank1,
        dut.u_operation_queue.write_bank0, dut.u_operation_queue.operand_wide, dut.u_operation_queue.present[dut.u_operation_queue.operand_slot],
        dut.u_operation_queue.intake_push, dut.u_operation_queue.intake_target);
    end
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
