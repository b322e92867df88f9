// ============================================================================
// ppe_pkg.sv
// Cluster sizes, instruction encodings and register offsets
// ============================================================================

package ppe_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int ENGINES        = 4;
  localparam int TABLES         = 4;
  localparam int SLOTS          = 16;
  localparam int SLOT_BITS      = 4;
  localparam int ENGINE_BITS    = 2;
  localparam int TABLE_BITS     = 2;
  localparam int ROW_BITS       = ENGINE_BITS + SLOT_BITS;
  localparam int EPOCH_BITS     = 2;
  localparam int TAG_BITS       = EPOCH_BITS + ROW_BITS;
  localparam int PC_BITS        = 9;
  localparam int PROG_ROW_BITS  = 8;
  localparam int HDR_ROWS       = 8;
  localparam int HDR_ROW_BITS   = 3;
  localparam int HDR_WORD_BITS  = 4;
  localparam int BANK_ROW_BITS  = 7;
  localparam int SEQ_BITS       = 8;
  localparam int LOAD_CREDITS   = 4;
  localparam int LOAD_CHANNELS  = 2;
  localparam int READ_CHANNELS  = 3;
  localparam int REQ_DEPTH      = 2;
  localparam int DONE_DEPTH     = SLOTS;

  // ---------------------------------------------------------------- opcodes
  localparam logic [6:0] OPC_LUI     = 7'b0110111;
  localparam logic [6:0] OPC_AUIPC   = 7'b0010111;
  localparam logic [6:0] OPC_JAL     = 7'b1101111;
  localparam logic [6:0] OPC_JALR    = 7'b1100111;
  localparam logic [6:0] OPC_BRANCH  = 7'b1100011;
  localparam logic [6:0] OPC_LOAD    = 7'b0000011;
  localparam logic [6:0] OPC_STORE   = 7'b0100011;
  localparam logic [6:0] OPC_OP_IMM  = 7'b0010011;
  localparam logic [6:0] OPC_OP      = 7'b0110011;
  localparam logic [6:0] OPC_FENCE   = 7'b0001111;
  localparam logic [6:0] OPC_CUSTOM0 = 7'b0001011;

  localparam logic [2:0] F3_LOOKUP   = 3'b000;
  localparam logic [2:0] F3_DONE     = 3'b001;

  // ---------------------------------------------------------------- AHB-Lite register offsets
  localparam logic [7:0] REG_RUN       = 8'h00;
  localparam logic [7:0] REG_PROG_MASK = 8'h04;
  localparam logic [7:0] REG_PROG_ADDR = 8'h08;
  localparam logic [7:0] REG_PROG_LO   = 8'h0C;
  localparam logic [7:0] REG_PROG_HI   = 8'h10;
  localparam logic [7:0] REG_STATUS    = 8'h14;
  localparam logic [7:0] REG_FRAME_ERR = 8'h18;
  localparam logic [7:0] REG_HDR_COUNT = 8'h20;
  localparam logic [7:0] REG_ERR_COUNT = 8'h30;

endpackage
