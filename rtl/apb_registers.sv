// APB registers and clock-domain crossings

module apb_registers (
  input logic pclk,
  input logic apb_reset,
  input logic [11:0] apb_paddr,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [31:0] apb_pwdata,
  input logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input logic clk,
  input logic core_reset,
  output logic link_up,
  output logic [6:0] node_id,
  output logic [6:0] core_base,
  output logic bist_start,
  input logic engine_idle,
  input logic pair_error,
  input logic rx_stop,
  input logic tx_stop,
  input logic bist_busy,
  input logic bist_done,
  input logic bist_refused,
  input logic [9:0] bist_fail,
  input logic [3:0] ecc_corrected,
  input logic [3:0] ecc_uncorrected,
  input logic op_executed
);

  localparam logic [31:0] ID_VALUE = 32'h0AE0_0100;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_BIST_CTRL = 10'h003;
  localparam logic [9:0] ADDRESS_BIST_FAIL = 10'h004;
  localparam logic [9:0] ADDRESS_COUNTER_CLEAR = 10'h00B;

  // core register selects
  localparam logic [1:0] SELECT_CORRECTED = 2'd0;
  localparam logic [1:0] SELECT_UNCORRECTED = 2'd1;
  localparam logic [1:0] SELECT_OPERATIONS = 2'd2;

  // pclk domain
  logic [9:0] word_address;
  logic setup;
  logic setup_missed;
  logic access_start;
  logic complete;
  logic aligned;
  logic pclk_hit;
  logic core_hit;
  logic [31:0] read_value;
  logic ctrl_write;
  logic ctrl_link_up;
  logic [6:0] ctrl_node_id;
  logic [6:0] ctrl_core_base;
  logic ids_moving;
  logic [9:0] fail_status;
  logic core_reset_seen;
  logic idle_seen;
  logic rx_stop_seen;
  logic tx_stop_seen;
  logic bist_busy_seen;
  logic [1:0] bist_busy_previous;
  logic bist_busy_status;
  logic bist_done_seen;
  logic bist_done_previous;
  logic bist_refused_seen;
  logic pair_error_seen;
  logic pair_error_status;
  logic pair_error_clear;
  logic core_request;
  logic [1:0] core_select;
  logic core_clear;
  logic core_waiting;
  logic core_started;
  logic core_ack_seen;
  logic handshake_free;
  logic begin_request;
  logic complete_ok;
  logic complete_error;
  logic bist_write;
  logic bist_pending;
  logic bist_request;
  logic bist_ack_seen;
  logic bist_ack_previous;

  // clk domain
  logic [6:0] status_core;
  logic ids_moving_seen;
  logic ids_load;
  logic core_request_seen;
  logic core_request_previous;
  logic core_capture;
  logic command_valid;
  logic [1:0] command_select;
  logic command_clear;
  logic clear_counters;
  logic core_ack;
  logic [31:0] holding;
  logic bist_request_seen;
  logic [2:0] bist_request_delay;
  logic bist_ack;
  logic [3:0] corrected_words;
  logic [3:0] uncorrected_words;
  logic operation_done;
  logic [32:0] corrected_sum;
  logic [32:0] uncorrected_sum;
  logic [31:0] corrected_count;
  logic [31:0] uncorrected_count;
  logic [31:0] operation_count;

  // decode the APB address
  assign word_address = apb_paddr[11:2];
  assign setup = apb_psel && !apb_penable;
  // setup phase lost in the last two edges of the APB reset
  assign setup_missed = apb_psel && apb_penable && !apb_pready && !core_waiting;
  assign access_start = setup || setup_missed;
  assign complete = apb_psel && apb_penable && apb_pready;
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign pclk_hit = aligned && word_address <= ADDRESS_BIST_FAIL;
  assign core_hit = aligned && word_address[9:2] == 8'd2;

  always_comb begin
    case (word_address[2:0])
      3'd0: read_value = ID_VALUE;
      3'd1: read_value = {9'd0, ctrl_core_base, 1'b0, ctrl_node_id, 7'd0, ctrl_link_up};
      3'd2: read_value = {21'd0, bist_refused_seen && !bist_pending, bist_done_seen && bist_done_previous && !bist_pending, bist_busy_status, 3'd0, pair_error_status, tx_stop_seen, rx_stop_seen, idle_seen, core_reset_seen};
      3'd4: read_value = bist_pending ? '0 : {22'd0, fail_status};
      default: read_value = '0;
    endcase
  end

  // control register
  assign ctrl_write = complete && apb_pwrite && aligned && word_address == ADDRESS_CTRL;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ctrl_link_up <= 1'b1;
    end else if (ctrl_write && apb_pstrb[0]) begin
      ctrl_link_up <= apb_pwdata[0];
    end
  end

  // Mark each pclk cycle at whose end NODE_ID or CORE_BASE may change: the access phase of a
  // CTRL write, and an APB reset, which clears them only from its second edge on. The core
  // copies them only while the synchronized mark is low, so it never takes a moving value.
  always_ff @(posedge pclk) begin
    ids_moving <= apb_reset || access_start && apb_pwrite && aligned && word_address == ADDRESS_CTRL;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset && ids_moving) begin
      ctrl_node_id <= '0;
      ctrl_core_base <= '0;
    end else if (ctrl_write && !apb_reset) begin
      if (apb_pstrb[1]) begin
        ctrl_node_id <= apb_pwdata[14:8];
      end
      if (apb_pstrb[2]) begin
        ctrl_core_base <= apb_pwdata[22:16];
      end
    end
  end

  // synchronize core status into pclk
  bit_synchronizer u_core_reset_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(core_reset),
    .data_out(core_reset_seen)
  );

  bit_synchronizer u_idle_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(status_core[0]),
    .data_out(idle_seen)
  );

  bit_synchronizer u_rx_stop_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(status_core[1]),
    .data_out(rx_stop_seen)
  );

  bit_synchronizer u_tx_stop_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(status_core[2]),
    .data_out(tx_stop_seen)
  );

  bit_synchronizer u_bist_busy_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(status_core[3]),
    .data_out(bist_busy_seen)
  );

  bit_synchronizer u_bist_done_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(status_core[4]),
    .data_out(bist_done_seen)
  );

  bit_synchronizer u_bist_refused_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(status_core[5]),
    .data_out(bist_refused_seen)
  );

  bit_synchronizer u_pair_error_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(status_core[6]),
    .data_out(pair_error_seen)
  );

  // Keep a mis-paired hand-off in STATUS through the core reset that ends it.
  // A write of 1 clears the bit, but the error itself wins while it lasts.
  assign pair_error_clear = complete && apb_pwrite && aligned && word_address == ADDRESS_STATUS && apb_pstrb[0] && apb_pwdata[4];

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pair_error_status <= 1'b0;
    end else if (pair_error_seen) begin
      pair_error_status <= 1'b1;
    end else if (pair_error_clear) begin
      pair_error_status <= 1'b0;
    end
  end

  // Take the fail bits on the rising edge of the synchronized done. They are stable from
  // before done rises until the next start.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      bist_done_previous <= 1'b0;
    end else begin
      bist_done_previous <= bist_done_seen;
    end
  end

  // Stretch BUSY by two cycles to cover DONE, whose synchronizer may resolve a cycle after
  // that of BUSY and which waits one more cycle for the fail bits.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      bist_busy_previous <= '0;
    end else begin
      bist_busy_previous <= {bist_busy_previous[0], bist_busy_seen};
    end
  end

  assign bist_busy_status = bist_busy_seen || bist_busy_previous != 2'b00 || bist_pending;

  always_ff @(posedge pclk) begin
    if (apb_reset || bist_busy_seen) begin
      fail_status <= '0;
    end else if (bist_done_seen && !bist_done_previous) begin
      fail_status <= bist_fail;
    end
  end

  // start the BIST through a four-phase handshake
  assign bist_write = complete && apb_pwrite && aligned && word_address == ADDRESS_BIST_CTRL && apb_pstrb[0] && apb_pwdata[0];

  bit_synchronizer u_bist_ack_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(bist_ack),
    .data_out(bist_ack_seen)
  );

  // Hold the start pending for one cycle after the acknowledge, so that the status
  // synchronizers have caught up with the result of the start when it is released.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      bist_ack_previous <= 1'b0;
      bist_request <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      bist_ack_previous <= bist_ack_seen;
      if (bist_request && bist_ack_previous) begin
        bist_request <= 1'b0;
      end else if (bist_pending && !bist_ack_seen && !bist_ack_previous) begin
        bist_request <= 1'b1;
      end
      bist_pending <= bist_write || bist_pending && !(bist_request && bist_ack_previous);
    end
  end

  // core register access through a four-phase handshake
  bit_synchronizer u_core_ack_sync (
    .clk(pclk),
    .reset(1'b0),
    .data_in(core_ack),
    .data_out(core_ack_seen)
  );

  assign handshake_free = !core_request && !core_ack_seen;
  assign begin_request = (access_start && core_hit || core_waiting && !core_started) && handshake_free && !core_reset_seen;
  assign complete_ok = core_waiting && core_started && core_ack_seen && !core_reset_seen;
  assign complete_error = core_waiting && core_reset_seen;

  // A request left by an access that a core reset ended stays up until it is acknowledged,
  // so that both sides of the handshake return to idle together.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      core_request <= 1'b0;
      core_started <= 1'b0;
      core_waiting <= 1'b0;
    end else begin
      if (begin_request) begin
        core_request <= 1'b1;
      end else if (core_request && core_ack_seen) begin
        core_request <= 1'b0;
      end

      if (begin_request) begin
        core_started <= 1'b1;
      end else if (complete_ok || complete_error) begin
        core_started <= 1'b0;
      end

      if (access_start && core_hit && !core_reset_seen) begin
        core_waiting <= 1'b1;
      end else if (complete_ok || complete_error) begin
        core_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (begin_request) begin
      core_select <= word_address[1:0];
      core_clear <= apb_pwrite && word_address == ADDRESS_COUNTER_CLEAR && apb_pstrb[0] && apb_pwdata[0];
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (access_start && !(core_hit && !core_reset_seen)) begin
      apb_pready <= 1'b1;
      apb_pslverr <= !pclk_hit;
      apb_prdata <= pclk_hit ? read_value : '0;
    end else if (complete_ok) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata <= holding;
    end else if (complete_error) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
    end
  end

  // register core status for the synchronizers
  always_ff @(posedge clk) begin
    status_core <= {pair_error, bist_refused, bist_done, bist_busy, tx_stop, rx_stop, engine_idle};
  end

  bit_synchronizer u_link_up_sync (
    .clk(clk),
    .reset(1'b0),
    .data_in(ctrl_link_up),
    .data_out(link_up)
  );

  // Copy the node identifiers into clk only while the receive link is in STOP and either the
  // transmit link is in STOP too or the engine is idle, as the status register shows them. No
  // request can arrive then and none is left to answer, so traffic keeps the identifiers it
  // started with, through an APB reset alone as well. The copy clears in a core reset, because
  // the outbound flits carry it.
  bit_synchronizer u_ids_moving_sync (
    .clk(clk),
    .reset(1'b0),
    .data_in(ids_moving),
    .data_out(ids_moving_seen)
  );

  assign ids_load = status_core[1] && (status_core[2] || status_core[0]) && !ids_moving_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      node_id <= '0;
      core_base <= '0;
    end else if (ids_load) begin
      node_id <= ctrl_node_id;
      core_base <= ctrl_core_base;
    end
  end

  // Run the core side of both handshakes without the core reset, so that a request that meets
  // a core reset is still acknowledged and neither side is left waiting.
  bit_synchronizer u_core_request_sync (
    .clk(clk),
    .reset(1'b0),
    .data_in(core_request),
    .data_out(core_request_seen)
  );

  assign core_capture = core_request_seen && !core_request_previous;

  always_ff @(posedge clk) begin
    core_request_previous <= core_request_seen;
    command_valid <= core_capture;
    core_ack <= core_request_previous;
  end

  always_ff @(posedge clk) begin
    if (core_capture) begin
      command_select <= core_select;
      command_clear <= core_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      case (command_select)
        SELECT_CORRECTED: holding <= corrected_count;
        SELECT_UNCORRECTED: holding <= uncorrected_count;
        SELECT_OPERATIONS: holding <= operation_count;
        default: holding <= '0;
      endcase
    end
  end

  // Acknowledge a start only after its result has reached the status register, two cycles
  // after the pulse.
  bit_synchronizer u_bist_request_sync (
    .clk(clk),
    .reset(1'b0),
    .data_in(bist_request),
    .data_out(bist_request_seen)
  );

  always_ff @(posedge clk) begin
    bist_request_delay <= {bist_request_delay[1:0], bist_request_seen};
    bist_ack <= bist_request_delay[2];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_request_seen && !bist_request_delay[0];
    end
  end

  // Register the counter inputs, so that the 32-bit adds start at a flop of this unit.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      corrected_words <= '0;
      uncorrected_words <= '0;
      operation_done <= 1'b0;
    end else begin
      corrected_words <= ecc_corrected;
      uncorrected_words <= ecc_uncorrected;
      operation_done <= op_executed;
    end
  end

  // counters
  assign clear_counters = command_valid && command_clear;
  assign corrected_sum = {1'b0, corrected_count} + {29'd0, corrected_words};
  assign uncorrected_sum = {1'b0, uncorrected_count} + {29'd0, uncorrected_words};

  always_ff @(posedge clk) begin
    if (core_reset || clear_counters) begin
      corrected_count <= '0;
    end else if (corrected_words != 4'd0) begin
      corrected_count <= corrected_sum[32] ? '1 : corrected_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear_counters) begin
      uncorrected_count <= '0;
    end else if (uncorrected_words != 4'd0) begin
      uncorrected_count <= uncorrected_sum[32] ? '1 : uncorrected_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear_counters) begin
      operation_count <= '0;
    end else if (operation_done) begin
      operation_count <= operation_count + 32'd1;
    end
  end

endmodule
