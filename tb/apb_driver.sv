// APB master

module apb_driver
  import atomic_engine_tb_pkg::*;
  import reference_model_pkg::*;
(
  input logic pclk,
  input logic presetn,
  output logic [11:0] apb_paddr,
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [31:0] apb_pwdata,
  output logic [3:0] apb_pstrb,
  input logic [31:0] apb_prdata,
  input logic apb_pready,
  input logic apb_pslverr
);

  int core_wait_limit = 12;
  int reset_edges = 0;
  int edges_since_release = 100;
  realtime last_done = -1.0;
  bit posted = 1'b0;
  bit finished = 1'b0;
  bit post_write = 1'b0;
  logic [11:0] post_address = '0;
  logic [31:0] post_data = '0;
  logic [3:0] post_strobe = '0;
  logic [31:0] result_data = '0;
  logic result_error = 1'b0;
  bit result_abandoned = 1'b0;

  initial begin
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  end

  // pready stays low while presetn is low
  always @(posedge pclk) begin
    if (!presetn) begin
      reset_edges <= reset_edges + 1;
      edges_since_release <= 0;
    end else begin
      reset_edges <= 0;
      if (edges_since_release < 100) begin
        edges_since_release <= edges_since_release + 1;
      end
    end
  end

  always @(negedge pclk) begin
    if (!presetn && reset_edges >= 2 && apb_pready) begin
      fail("apb_pready high while presetn is low");
    end
  end

  function automatic void idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endfunction

  // one transfer, run by the service process below; abandoned when presetn falls during it
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output logic [31:0] read_data, output logic error, output bit abandoned);
    int waits;
    int allowance;
    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;

    // a transfer right after another starts at the same negedge, with no idle cycle
    if ($realtime != last_done) begin
      @(negedge pclk);
    end
    if (!presetn) begin
      abandoned = 1'b1;
      return;
    end
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : $urandom();
    apb_pstrb = write ? strobe : 4'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;

    // a setup phase within three edges of the APB reset may meet the slave still in its synchronized reset
    allowance = (edges_since_release < 3) ? 3 : 0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      if (!presetn) begin
        idle();
        abandoned = 1'b1;
        return;
      end
      if (apb_pready) begin
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB access to %h not answered in 40 pclk cycles", address));
        idle();
        abandoned = 1'b1;
        return;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (address < REG_ECC_CORRECTED && waits > allowance) begin
      fail($sformatf("APB access to pclk register %h took %0d wait cycles", address, waits));
    end
    if (address >= REG_ECC_CORRECTED && waits > core_wait_limit + allowance) begin
      fail($sformatf("APB access to core register %h took %0d wait cycles", address, waits));
    end
    @(negedge pclk);
    idle();
    last_done = $realtime;
  endtask

  // run posted transfers in one process, so that the callers stay small
  initial begin
    forever begin
      wait (posted);
      transfer(post_write, post_address, post_data, post_strobe, result_data, result_error, result_abandoned);
      posted = 1'b0;
      finished = 1'b1;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        output logic [31:0] read_data, output logic error, output bit abandoned);
    post_write = write;
    post_address = address;
    post_data = data;
    post_strobe = strobe;
    finished = 1'b0;
    posted = 1'b1;
    wait (finished);
    read_data = result_data;
    error = result_error;
    abandoned = result_abandoned;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bit abandoned;
    access(1'b0, address, '0, '0, data, error, abandoned);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    bit abandoned;
    access(1'b1, address, data, 4'hF, ignored, error, abandoned);
  endtask

  // read and compare under a mask, with no error expected
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    read(address, data, error);
    if (error) begin
      fail($sformatf("APB read of %h answered with PSLVERR", address));
    end else if ((data & mask) != (expected & mask)) begin
      fail($sformatf("APB read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    write(address, data, error);
    if (error) begin
      fail($sformatf("APB write of %h answered with PSLVERR", address));
    end
  endtask

endmodule
