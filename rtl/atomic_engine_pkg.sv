// Far atomic engine types

package atomic_engine_pkg;

  // sizes
  localparam int LINES = 24;
  localparam int ENTRY_BITS = 6;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int OPS = 256;
  localparam int OP_BITS = 8;
  localparam int LOCATION_BITS = 16;
  localparam int LINE_ADDR_BITS = 42;
  localparam int CORES = 64;

  // operand storage, from the operand delay range of 6 to 38 cycles
  localparam int QUEUE_LIMIT = 48;
  localparam int POOL_PAIRS = QUEUE_LIMIT + 1;
  localparam int PAIRS = POOL_PAIRS + LINES;
  localparam int RECORDS = 51;
  localparam int INDEX_BITS = 8;

  // flit widths
  localparam int REQ_W = 128;
  localparam int SNP_W = 96;
  localparam int RSP_W = 64;
  localparam int DAT_W = 360;
  localparam int CODEWORD_W = 72;
  localparam int LINE_W = 576;

  // CHI opcodes
  localparam logic [5:0] REQ_LCRDRETURN = 6'h00;
  localparam logic [5:0] REQ_ATOMICSTORE = 6'h28;
  localparam logic [5:0] REQ_ATOMICLOAD = 6'h30;
  localparam logic [5:0] REQ_ATOMICSWAP = 6'h38;
  localparam logic [5:0] REQ_ATOMICCOMPARE = 6'h39;
  localparam logic [4:0] SNP_LCRDRETURN = 5'h00;
  localparam logic [4:0] SNP_UNIQUE = 5'h07;
  localparam logic [3:0] RSP_LCRDRETURN = 4'h0;
  localparam logic [3:0] RSP_SNPRESP = 4'h1;
  localparam logic [3:0] RSP_COMP = 4'h4;
  localparam logic [3:0] RSP_COMPDBIDRESP = 4'h5;
  localparam logic [3:0] RSP_DBIDRESP = 4'h6;
  localparam logic [2:0] DAT_LCRDRETURN = 3'h0;
  localparam logic [2:0] DAT_SNPRESPDATA = 3'h1;
  localparam logic [2:0] DAT_NONCOPYBACKWRDATA = 3'h3;
  localparam logic [2:0] DAT_COMPDATA = 3'h4;
  localparam logic [1:0] RESPERR_OK = 2'b00;
  localparam logic [1:0] RESPERR_DERR = 2'b10;

  // operations
  typedef enum logic [3:0] {
    OP_ADD = 4'd0,
    OP_CLR = 4'd1,
    OP_EOR = 4'd2,
    OP_SET = 4'd3,
    OP_SMAX = 4'd4,
    OP_SMIN = 4'd5,
    OP_UMAX = 4'd6,
    OP_UMIN = 4'd7,
    OP_SWAP = 4'd8,
    OP_COMPARE = 4'd9
  } op_kind_e;

  // one queued operation as it travels to the pipeline and the responses
  typedef struct packed {
    op_kind_e kind;
    logic store;
    logic [2:0] size;
    logic [5:0] offset;
    logic [6:0] src_id;
    logic [7:0] txn_id;
    logic [OP_BITS-1:0] op_slot;
    logic early_comp;
  } op_desc_t;

  // memory BIST access, one bus shared by all macros; data comes from the pattern bits
  typedef struct packed {
    logic active;
    logic clear;
    logic [3:0] macro;
    logic enable;
    logic write;
    logic [7:0] addr;
    logic checkerboard;
    logic invert;
  } mbist_req_t;

endpackage
