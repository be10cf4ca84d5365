// Far atomic engine testbench types

// Each call site of a function gets its own inlined copy in Verilator, and the test processes then take many
// minutes to compile, so the larger functions here are kept out of line with no_inline_task.
package atomic_engine_tb_pkg;

  // sizes
  localparam int PENDING_LINES = 24;
  localparam int LINE_SLOTS = 64;
  localparam int CREDIT_LIMIT = 15;
  localparam int RECEIVE_BUFFER = 4;
  localparam int READ_LIMIT = 32;
  localparam int OPERATION_SLOTS = 256;
  localparam int CORES = 64;
  localparam int RESET_NS = 40;
  localparam int LINE_QUEUE_LIMIT = 48;
  localparam int READ_QUEUE = 16;

  // operand delay from DBIDResp to the operand at the port, near and far requesters
  localparam int OPERAND_DELAY_MIN = 6;
  localparam int OPERAND_DELAY_MAX = 38;

  // first-response bound and the latencies that set its start
  localparam int FIRST_RESPONSE_LIMIT = 10;
  localparam int DBID_AFTER_TAKE = 3;
  localparam int ISSUE_TO_RESPONSE = 4;

  // The specification states no latency from the REQ flit and hand-off at the ports to P3, nor from P3 or a
  // write-back accept to the data-array read, so these come from the stages of the RTL (capture, flit buffer,
  // ingress queue, match, P3) and are the latencies of a quiet engine. A hand-off that comes last meets its request
  // already at the head of the ingress queue.
  localparam int TAKE_AFTER_REQUEST = 5;
  localparam int TAKE_AFTER_HANDOFF = 2;
  localparam int READ_AFTER_TAKE = 2;
  localparam int READ_AFTER_WRITE = 2;

  // Operand at the port to its operation at I, and I to the eviction leaving W, with nothing else waiting
  localparam int OPERAND_TO_ISSUE = 5;
  localparam int ISSUE_TO_EVICTION = 3;

  // APB registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h020;
  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h024;
  localparam logic [11:0] REG_OPERATIONS = 12'h028;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h02C;
  localparam logic [11:0] REG_UNMAPPED = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h0AE0_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_RX_STOP = 2;
  localparam int STATUS_TX_STOP = 3;
  localparam int STATUS_PAIR_ERROR = 4;
  localparam int STATUS_BIST_BUSY = 8;
  localparam int STATUS_BIST_DONE = 9;
  localparam int STATUS_BIST_REFUSED = 10;

  // opcodes
  localparam logic [5:0] REQ_CREDIT_RETURN = 6'h00;
  localparam logic [5:0] REQ_STORE = 6'h28;
  localparam logic [5:0] REQ_LOAD = 6'h30;
  localparam logic [5:0] REQ_SWAP = 6'h38;
  localparam logic [5:0] REQ_COMPARE = 6'h39;
  localparam logic [4:0] SNP_CREDIT_RETURN = 5'h00;
  localparam logic [4:0] SNP_UNIQUE = 5'h07;
  localparam logic [3:0] RSP_CREDIT_RETURN = 4'h0;
  localparam logic [3:0] RSP_SNPRESP = 4'h1;
  localparam logic [3:0] RSP_COMP = 4'h4;
  localparam logic [3:0] RSP_COMPDBIDRESP = 4'h5;
  localparam logic [3:0] RSP_DBIDRESP = 4'h6;
  localparam logic [2:0] DAT_CREDIT_RETURN = 3'h0;
  localparam logic [2:0] DAT_SNPRESPDATA = 3'h1;
  localparam logic [2:0] DAT_WRITEDATA = 3'h3;
  localparam logic [2:0] DAT_COMPDATA = 3'h4;
  localparam logic [1:0] RESPERR_OK = 2'b00;
  localparam logic [1:0] RESPERR_DERR = 2'b10;

  // request kinds
  localparam int KIND_STORE = 0;
  localparam int KIND_LOAD = 1;
  localparam int KIND_SWAP = 2;
  localparam int KIND_COMPARE = 3;

  // operations of AtomicStore and AtomicLoad
  localparam int OPERATION_ADD = 0;
  localparam int OPERATION_CLR = 1;
  localparam int OPERATION_EOR = 2;
  localparam int OPERATION_SET = 3;
  localparam int OPERATION_SMAX = 4;
  localparam int OPERATION_SMIN = 5;
  localparam int OPERATION_UMAX = 6;
  localparam int OPERATION_UMIN = 7;

  // compare operand choice
  localparam int COMPARE_RANDOM = 0;
  localparam int COMPARE_MATCH = 1;
  localparam int COMPARE_MISMATCH = 2;

  // REQ flit, with noise in the fields that the engine ignores
  function automatic logic [127:0] req_flit(input logic [6:0] source, input logic [7:0] txn_id, input logic [5:0] opcode,
                                            input logic [2:0] size, input logic [47:0] address, input logic [127:0] noise);
    /* verilator no_inline_task */
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = noise[3:0];
    flit[10:4] = noise[10:4];
    flit[17:11] = source;
    flit[25:18] = txn_id;
    flit[32:26] = noise[32:26];
    flit[41:34] = noise[41:34];
    flit[47:42] = opcode;
    flit[50:48] = size;
    flit[98:51] = address;
    flit[118:99] = noise[118:99];
    flit[120] = noise[120];
    return flit;
  endfunction

  // RSP flit, inbound snoop response
  function automatic logic [63:0] rsp_snoop_response(input logic [6:0] target, input logic [6:0] source, input logic [7:0] txn_id);
    /* verilator no_inline_task */
    logic [63:0] flit;
    flit = '0;
    flit[10:4] = target;
    flit[17:11] = source;
    flit[25:18] = txn_id;
    flit[29:26] = RSP_SNPRESP;
    return flit;
  endfunction

  // DAT flit parity
  function automatic logic [7:0] data_parity(input logic [255:0] data);
    /* verilator no_inline_task */
    logic [7:0] parity;
    for (int j = 0; j < 8; j++) begin
      parity[j] = ^data[32 * j +: 32];
    end
    return parity;
  endfunction

  function automatic logic [359:0] dat_with_parity(input logic [359:0] flit);
    /* verilator no_inline_task */
    logic [359:0] result;
    result = flit;
    result[352:345] = data_parity(flit[344:89]);
    result[353] = ^flit[56:0];
    return result;
  endfunction

  function automatic bit dat_parity_good(input logic [359:0] flit);
    /* verilator no_inline_task */
    return flit[352:345] == data_parity(flit[344:89]) && flit[353] == ^flit[56:0];
  endfunction

  // DAT flit, inbound data
  function automatic logic [359:0] dat_flit(input logic [6:0] target, input logic [6:0] source, input logic [7:0] txn_id,
                                            input logic [2:0] opcode, input logic [1:0] data_id, input logic [31:0] byte_enable,
                                            input logic [255:0] data);
    /* verilator no_inline_task */
    logic [359:0] flit;
    flit = '0;
    flit[10:4] = target;
    flit[17:11] = source;
    flit[25:18] = txn_id;
    flit[35:33] = opcode;
    flit[55:54] = data_id;
    flit[88:57] = byte_enable;
    flit[344:89] = data;
    return dat_with_parity(flit);
  endfunction

  // tag hand-off
  function automatic logic [127:0] handoff_word(input logic [41:0] line, input logic [15:0] location, input logic [63:0] sharers,
                                                input logic [1:0] state);
    /* verilator no_inline_task */
    logic [127:0] word;
    word = '0;
    word[41:0] = line;
    word[57:42] = location;
    word[121:58] = sharers;
    word[123:122] = state;
    return word;
  endfunction

  // check bits: position of each data bit in the extended Hamming code
  function automatic logic [447:0] position_table();
    logic [447:0] table_bits;
    int count;
    table_bits = '0;
    count = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_bits[7 * count +: 7] = 7'(position);
        count++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [447:0] POSITIONS = position_table();

  // data bits covered by each of c[6:0]
  function automatic logic [447:0] cover_table();
    logic [447:0] table_bits;
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < 64; i++) begin
        table_bits[64 * j + i] = POSITIONS[7 * i + j];
      end
    end
    return table_bits;
  endfunction

  localparam logic [447:0] COVERS = cover_table();

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    /* verilator no_inline_task */
    logic [7:0] check;
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & COVERS[64 * j +: 64]);
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic logic [71:0] encode_word(input logic [63:0] data);
    /* verilator no_inline_task */
    return {check_bits(data), data};
  endfunction

  function automatic logic [575:0] encode_line(input logic [511:0] data);
    /* verilator no_inline_task */
    logic [575:0] line;
    for (int w = 0; w < 8; w++) begin
      line[72 * w +: 72] = encode_word(data[64 * w +: 64]);
    end
    return line;
  endfunction

  // decode: 0 no error, 1 corrected, 2 uncorrectable
  function automatic int decode_word(input logic [71:0] stored, output logic [63:0] corrected);
    /* verilator no_inline_task */
    logic [7:0] check;
    logic [6:0] syndrome;
    logic parity;
    check = check_bits(stored[63:0]);
    syndrome = check[6:0] ^ stored[70:64];
    parity = ^stored;
    corrected = stored[63:0];
    if (syndrome == 0 && !parity) begin
      return 0;
    end
    if (parity && syndrome <= 71) begin
      for (int i = 0; i < 64; i++) begin
        if (POSITIONS[7 * i +: 7] == syndrome) begin
          corrected[i] = !corrected[i];
        end
      end
      return 1;
    end
    return 2;
  endfunction

  // line as the engine writes it back: good words with fresh check bits, bad words as read
  function automatic logic [575:0] normalize_line(input logic [575:0] stored);
    /* verilator no_inline_task */
    logic [575:0] line;
    logic [63:0] corrected;
    for (int w = 0; w < 8; w++) begin
      if (decode_word(stored[72 * w +: 72], corrected) == 2) begin
        line[72 * w +: 72] = stored[72 * w +: 72];
      end else begin
        line[72 * w +: 72] = encode_word(corrected);
      end
    end
    return line;
  endfunction

  // masks and signed order of values of some bytes
  function automatic logic [127:0] byte_mask(input int bytes);
    /* verilator no_inline_task */
    logic [127:0] mask;
    mask = '0;
    for (int k = 0; k < bytes; k++) begin
      mask[8 * k +: 8] = 8'hFF;
    end
    return mask;
  endfunction

  function automatic bit signed_less(input logic [63:0] a, input logic [63:0] b, input int bytes);
    /* verilator no_inline_task */
    logic [63:0] sign;
    sign = 64'd1 << (8 * bytes - 1);
    return (a ^ sign) < (b ^ sign);
  endfunction

  // new value of an AtomicStore or AtomicLoad operation
  function automatic logic [63:0] apply_operation(input int operation, input int bytes, input logic [63:0] old,
                                                  input logic [63:0] operand);
    /* verilator no_inline_task */
    logic [63:0] mask;
    logic [63:0] result;
    logic [127:0] wide_mask;
    wide_mask = byte_mask(bytes);
    mask = wide_mask[63:0];
    old = old & mask;
    operand = operand & mask;
    case (operation)
      OPERATION_ADD: result = old + operand;
      OPERATION_CLR: result = old & ~operand;
      OPERATION_EOR: result = old ^ operand;
      OPERATION_SET: result = old | operand;
      OPERATION_SMAX: result = signed_less(old, operand, bytes) ? operand : old;
      OPERATION_SMIN: result = signed_less(operand, old, bytes) ? operand : old;
      OPERATION_UMAX: result = (old < operand) ? operand : old;
      default: result = (operand < old) ? operand : old;
    endcase
    return result & mask;
  endfunction

  function automatic int kind_of(input logic [5:0] opcode);
    /* verilator no_inline_task */
    if (opcode == REQ_SWAP) begin
      return KIND_SWAP;
    end
    if (opcode == REQ_COMPARE) begin
      return KIND_COMPARE;
    end
    if (opcode[5:3] == 3'b101) begin
      return KIND_STORE;
    end
    return KIND_LOAD;
  endfunction

  function automatic logic [5:0] opcode_of(input int kind, input int operation);
    /* verilator no_inline_task */
    case (kind)
      KIND_STORE: return REQ_STORE | 6'(operation);
      KIND_LOAD: return REQ_LOAD | 6'(operation);
      KIND_SWAP: return REQ_SWAP;
      default: return REQ_COMPARE;
    endcase
  endfunction

  // bytes returned (inbound) and sent (outbound) by a request
  function automatic int inbound_bytes(input logic [5:0] opcode, input logic [2:0] size);
    /* verilator no_inline_task */
    if (opcode == REQ_COMPARE) begin
      return (1 << size) / 2;
    end
    return 1 << size;
  endfunction

  function automatic string kind_name(input int kind);
    /* verilator no_inline_task */
    case (kind)
      KIND_STORE: return "AtomicStore";
      KIND_LOAD: return "AtomicLoad";
      KIND_SWAP: return "AtomicSwap";
      default: return "AtomicCompare";
    endcase
  endfunction

endpackage
