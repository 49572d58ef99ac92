// Shared constants of the sumcheck block
package sct_pkg;

  localparam int ENTRIES = 32;
  localparam int TILES = 16;
  localparam int SLOT_BITS = $clog2(ENTRIES);

  localparam logic [30:0] MODULUS = 31'h7fff_ffff;

  // link frame header
  localparam logic [31:0] MARKER = 32'h5343_5431;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_RUN = 8'h03;
  localparam logic [7:0] OP_DATA = 8'h81;
  localparam logic [7:0] OP_MERGED = 8'h82;

  // tile commands
  localparam logic [1:0] CMD_EVAL = 2'd0;
  localparam logic [1:0] CMD_MERGE = 2'd1;

  // error bits
  localparam int ERR_NONCANON = 0;
  localparam int ERR_HEADER = 1;
  localparam int ERR_OPCODE = 2;
  localparam int ERR_SIZE = 3;
  localparam int ERR_RANGE = 4;
  localparam int ERR_LENGTH = 5;
  localparam int ERR_CONFLICT = 6;
  localparam int ERR_OVERFLOW = 7;
  localparam int ERR_CHALLENGE = 8;
  localparam int ERR_BITS = 9;

  // ring nodes and registers
  localparam logic [4:0] TOP_NODE = 5'd16;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ERRORS = 8'h01;
  localparam logic [7:0] REG_JOBS = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h03;
  localparam logic [7:0] REG_RINGSTAT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_PASSES = 8'h01;

endpackage
