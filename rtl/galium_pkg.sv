// Shared sizes, opcodes and bank numbers of the vector DSP.
package galium_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 16;
  localparam int WORD_BITS = 64;
  localparam int ACC_BITS = 40;
  localparam int REGS_PER_THREAD = 4;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int OP_BITS = 32;

  // OPCODES
  localparam logic [3:0] OP_MAC = 4'h1;
  localparam logic [3:0] OP_WB = 4'h2;
  localparam logic [3:0] OP_ST = 4'h3;
  localparam logic [3:0] OP_LD = 4'h4;
  localparam logic [3:0] OP_CPY = 4'h5;
  localparam logic [3:0] OP_SETP = 4'h6;
  localparam logic [3:0] OP_EOF = 4'h7;

  // DATAPATH OPERATION KINDS
  typedef enum logic [2:0] {
    KIND_OTHER = 3'd0,
    KIND_MAC = 3'd1,
    KIND_WB = 3'd2,
    KIND_LD = 3'd3,
    KIND_ST = 3'd4,
    KIND_CPY = 3'd5
  } kind_t;

  // BANK NUMBERS
  localparam logic [2:0] BANK_COEF0 = 3'd0;
  localparam logic [2:0] BANK_COEF1 = 3'd1;
  localparam logic [2:0] BANK_STATE0 = 3'd2;
  localparam logic [2:0] BANK_STATE1 = 3'd3;
  localparam logic [2:0] BANK_FRAME = 3'd4;
  localparam logic [2:0] BANK_OPS = 3'd5;
  localparam int DATA_BANKS = 5;

  // CONTROL TIMING
  localparam int ISSUE_SPACING = 5;  // cycles between two issues of one thread
  localparam int PORT_WAIT_LIMIT = 8;  // cycles before a port reserves its bank

  // REGION SIZES
  function automatic int bank_region_words(input int threads);
    int per_bank;
    int words;
    per_bank = (threads + 1) / 2;
    words = 1;
    while (words * 2 * per_bank <= BANK_WORDS) words = words * 2;
    return words;
  endfunction

  function automatic int op_region_words(input int threads);
    int words;
    words = 1;
    while (words * 2 * threads <= BANK_WORDS) words = words * 2;
    return words;
  endfunction

endpackage
