// ============================================================================
// ppe_decode.sv
// Instruction decode and register read request
// ============================================================================

module ppe_decode
  import ppe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        rd_valid,
  input  logic [SLOT_BITS-1:0]        rd_slot,
  input  logic [PC_BITS-1:0]          rd_pc,
  input  logic [31:0]                 rd_instr,

  output logic                        read_enable,
  output logic [BANK_ROW_BITS-1:0]    read_row_a,
  output logic [BANK_ROW_BITS-1:0]    read_row_b,

  output logic                        rr_valid,
  output logic [SLOT_BITS-1:0]        rr_slot,
  output logic [PC_BITS-1:0]          rr_pc,
  output logic [31:0]                 rr_imm,
  output logic                        rr_a_upper,
  output logic                        rr_a_zero,
  output logic                        rr_a_pc,
  output logic                        rr_b_upper,
  output logic                        rr_b_zero,
  output logic                        rr_b_imm,
  output logic                        rr_illegal,
  output logic                        rr_done,
  output logic                        rr_lookup,
  output logic                        rr_load,
  output logic                        rr_store,
  output logic                        rr_branch,
  output logic                        rr_jump,
  output logic                        rr_jump_register,
  output logic                        rr_write_dest,
  output logic                        rr_subtract,
  output logic                        rr_arith_shift,
  output logic [2:0]                  rr_alu_function,
  output logic [2:0]                  rr_funct3,
  output logic [3:0]                  rr_dest,
  output logic [TABLE_BITS-1:0]       rr_table,
  output logic [2:0]                  rr_pair
);

  logic [6:0]   opcode;
  logic [2:0]   funct3;
  logic [4:0]   dest;
  logic [4:0]   source1;
  logic [4:0]   source2;

  logic         is_lui;
  logic         is_auipc;
  logic         is_jal;
  logic         is_jalr;
  logic         is_branch;
  logic         is_load;
  logic         is_store;
  logic         is_op_imm;
  logic         is_op;
  logic         is_fence;
  logic         is_custom;

  logic         legal;
  logic [31:0]  imm_i;
  logic [31:0]  imm_s;
  logic [31:0]  imm_b;
  logic [31:0]  imm_u;
  logic [31:0]  imm_j;
  logic [31:0]  imm;
  logic         rr_clk;

  // ==========================================================================
  // Fields and opcode
  // ==========================================================================

  assign opcode  = rd_instr[6:0];
  assign funct3  = rd_instr[14:12];
  assign dest    = rd_instr[11:7];
  assign source1 = rd_instr[19:15];
  assign source2 = rd_instr[24:20];

  assign is_lui    = opcode == OPC_LUI;
  assign is_auipc  = opcode == OPC_AUIPC;
  assign is_jal    = opcode == OPC_JAL;
  assign is_jalr   = opcode == OPC_JALR;
  assign is_branch = opcode == OPC_BRANCH;
  assign is_load   = opcode == OPC_LOAD;
  assign is_store  = opcode == OPC_STORE;
  assign is_op_imm = opcode == OPC_OP_IMM;
  assign is_op     = opcode == OPC_OP;
  assign is_fence  = opcode == OPC_FENCE;
  assign is_custom = opcode == OPC_CUSTOM0;

  // ==========================================================================
  // Legal instructions
  // ==========================================================================

  // A register field with bit 4 set names no RV32E register. LUI, AUIPC and
  // JAL are legal with any destination field, which indexes with bits 3:0.
  always_comb begin
    legal = 1'b0;
    if (is_lui || is_auipc || is_jal || is_fence) begin
      legal = 1'b1;
    end
    if (is_jalr) begin
      legal = !dest[4] && !source1[4];
    end
    if (is_branch) begin
      legal = funct3[2:1] != 2'b01 && !source1[4] && !source2[4];
    end
    if (is_load) begin
      legal = (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010 ||
               funct3 == 3'b100 || funct3 == 3'b101) && !dest[4] && !source1[4];
    end
    if (is_store) begin
      legal = (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010) &&
              !source1[4] && !source2[4];
    end
    if (is_op_imm) begin
      legal = !dest[4] && !source1[4];
    end
    if (is_op) begin
      legal = !dest[4] && !source1[4] && !source2[4];
    end
    if (is_custom) begin
      legal = funct3 == F3_LOOKUP || funct3 == F3_DONE;
    end
  end

  // ==========================================================================
  // Immediate
  // ==========================================================================

  assign imm_i = {{20{rd_instr[31]}}, rd_instr[31:20]};
  assign imm_s = {{20{rd_instr[31]}}, rd_instr[31:25], rd_instr[11:7]};
  assign imm_b = {{19{rd_instr[31]}}, rd_instr[31], rd_instr[7], rd_instr[30:25], rd_instr[11:8], 1'b0};
  assign imm_u = {rd_instr[31:12], 12'b0};
  assign imm_j = {{11{rd_instr[31]}}, rd_instr[31], rd_instr[19:12], rd_instr[20], rd_instr[30:21], 1'b0};

  always_comb begin
    imm = imm_i;
    if (is_store) begin
      imm = imm_s;
    end
    if (is_branch) begin
      imm = imm_b;
    end
    if (is_lui || is_auipc) begin
      imm = imm_u;
    end
    if (is_jal) begin
      imm = imm_j;
    end
  end

  // ==========================================================================
  // Register read request
  // ==========================================================================

  assign read_enable = rd_valid;
  assign read_row_a  = {rd_slot, source1[3:1]};
  assign read_row_b  = {rd_slot, source2[3:1]};

  // ==========================================================================
  // RR stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= rd_valid;
    end
  end

  ppe_clock_gate u_rr_gate (
    .clk         (clk),
    .enable      (rd_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (rr_clk)
  );

  always_ff @(posedge rr_clk) begin
    rr_slot          <= rd_slot;
    rr_pc            <= rd_pc;
    rr_imm           <= imm;
    rr_a_upper       <= source1[0];
    rr_a_zero        <= is_lui || source1[3:0] == 4'd0;
    rr_a_pc          <= is_auipc;
    rr_b_upper       <= source2[0];
    rr_b_zero        <= source2[3:0] == 4'd0;
    rr_b_imm         <= !(is_op || is_branch);
    rr_illegal       <= !legal;
    rr_done          <= is_custom && funct3 == F3_DONE;
    rr_lookup        <= is_custom && funct3 == F3_LOOKUP;
    rr_load          <= is_load && legal;
    rr_store         <= is_store && legal;
    rr_branch        <= is_branch && legal;
    rr_jump          <= is_jal;
    rr_jump_register <= is_jalr && legal;
    rr_write_dest    <= (is_lui || is_auipc || is_jal || is_jalr || is_load || is_op_imm || is_op) &&
                        legal && dest[3:0] != 4'd0;
    rr_subtract      <= is_op && funct3 == 3'b000 && rd_instr[30];
    rr_arith_shift   <= funct3 == 3'b101 && rd_instr[30];
    rr_alu_function  <= (is_op || is_op_imm) ? funct3 : 3'b000;
    rr_funct3        <= funct3;
    rr_dest          <= dest[3:0];
    rr_table         <= rd_instr[21:20];
    rr_pair          <= rd_instr[24:22];
  end

endmodule
