// Memory BIST controller

module memory_bist
  import atomic_engine_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic start,
  input logic engine_idle,
  input logic rx_stop,
  input logic tx_stop,
  output mbist_req_t mbist,
  input logic [9:0] macro_fail,
  output logic busy,
  output logic done,
  output logic refused,
  output logic [9:0] fail
);

  localparam logic [3:0] LAST_MACRO = 4'd9;

  // wait after the start for the block clock gate, and after the last read for its compare
  localparam logic [2:0] WAKE_CYCLES = 3'd3;
  localparam logic [2:0] DRAIN_CYCLES = 3'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    MARCH,
    DRAIN
  } phase_e;

  phase_e phase;
  logic [2:0] wait_count;
  logic [3:0] macro;
  logic checkerboard;
  logic [2:0] element;
  logic [7:0] address;
  logic second;
  logic taken;
  logic running;
  logic finish;
  logic deep_macro;
  logic [7:0] last_address;
  logic descending;
  logic two_operations;
  logic read_inverted;
  logic operation_write;
  logic operation_invert;
  logic element_end;
  logic macro_end;
  logic march_end;
  logic [7:0] next_start;

  // start or refuse
  assign taken = start && phase == IDLE && engine_idle && rx_stop && tx_stop;
  assign running = phase != IDLE;

  assign finish = phase == DRAIN && wait_count == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
    end else if (taken) begin
      done <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
    end else begin
      if (start) begin
        refused <= 1'b1;
      end
      if (finish) begin
        done <= 1'b1;
        fail <= macro_fail;
      end else if (start) begin
        done <= 1'b0;
      end
    end
  end

  // March C- elements:
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign deep_macro = macro == 4'd2 || macro == 4'd3 || macro == 4'd4;
  assign last_address = deep_macro ? 8'd255 : 8'd63;
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign read_inverted = element == 3'd2 || element == 3'd4;
  assign operation_write = element == 3'd0 || second;
  assign operation_invert = read_inverted ^ second;

  assign element_end = (two_operations ? second : 1'b1) && address == (descending ? 8'd0 : last_address);
  assign macro_end = element_end && element == 3'd5 && checkerboard;
  assign march_end = macro_end && macro == LAST_MACRO;

  // the next element starts at the top when it runs down
  assign next_start = (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      wait_count <= '0;
    end else if (taken) begin
      phase <= WAKE;
      wait_count <= WAKE_CYCLES;
    end else if (phase == WAKE && wait_count == 3'd0) begin
      phase <= MARCH;
    end else if (phase == MARCH && march_end) begin
      phase <= DRAIN;
      wait_count <= DRAIN_CYCLES;
    end else if (finish) begin
      phase <= IDLE;
    end else if (wait_count != 3'd0) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      macro <= '0;
      checkerboard <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (phase == MARCH) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else if (!element_end) begin
        second <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element != 3'd5) begin
        second <= 1'b0;
        element <= element + 3'd1;
        address <= next_start;
      end else begin
        second <= 1'b0;
        element <= '0;
        address <= '0;
        checkerboard <= !checkerboard;
        if (checkerboard) begin
          macro <= macro + 4'd1;
        end
      end
    end
  end

  // register the request bus
  always_ff @(posedge clk) begin
    if (reset) begin
      mbist <= '0;
    end else if (running || taken) begin
      mbist.active <= taken || running && !finish;
      mbist.clear <= taken || phase == WAKE;
      mbist.enable <= phase == MARCH;
      mbist.write <= operation_write;
      mbist.macro <= macro;
      mbist.addr <= address;
      mbist.checkerboard <= checkerboard;
      mbist.invert <= operation_invert;
    end
  end

  assign busy = running;

endmodule
