// ============================================================================
// ppe_model_pkg.sv
// Reference model decode, execute and hash functions
// ============================================================================

package ppe_model_pkg;

  import ppe_pkg::*;

  // ---------------------------------------------------------------- CRC-32C
  localparam logic [31:0] CRC32C_REFLECTED = 32'h82F63B78;

  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'b0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ CRC32C_REFLECTED : value >> 1;
    return value;
  endfunction

  function automatic logic [31:0] crc32c_key(input logic [127:0] key);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 16; byte_index++)
      crc = crc32c_byte(crc, key[8*byte_index +: 8]);
    return ~crc;
  endfunction

  // ---------------------------------------------------------------- rotating pick
  function automatic logic [3:0] first_after_16(input logic [15:0] request, input logic [3:0] last);
    logic [3:0] index;
    first_after_16 = last;
    for (int step = 16; step >= 1; step--) begin
      index = last + 4'(step);
      if (request[index])
        first_after_16 = index;
    end
  endfunction

  function automatic logic [1:0] first_after_4(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] index;
    first_after_4 = last;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index])
        first_after_4 = index;
    end
  endfunction

  function automatic logic [5:0] first_after_64(input logic [63:0] request, input logic [5:0] last);
    logic [5:0] index;
    first_after_64 = last;
    for (int step = 64; step >= 1; step--) begin
      index = last + 6'(step);
      if (request[index])
        first_after_64 = index;
    end
  endfunction

  function automatic logic [3:0] lowest_16(input logic [15:0] request);
    lowest_16 = '0;
    for (int index = 15; index >= 0; index--)
      if (request[index])
        lowest_16 = 4'(index);
  endfunction

  // ---------------------------------------------------------------- immediates
  function automatic logic [31:0] imm_i(input logic [31:0] instr);
    return {{20{instr[31]}}, instr[31:20]};
  endfunction

  function automatic logic [31:0] imm_s(input logic [31:0] instr);
    return {{20{instr[31]}}, instr[31:25], instr[11:7]};
  endfunction

  function automatic logic [31:0] imm_b(input logic [31:0] instr);
    return {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  endfunction

  function automatic logic [31:0] imm_u(input logic [31:0] instr);
    return {instr[31:12], 12'b0};
  endfunction

  function automatic logic [31:0] imm_j(input logic [31:0] instr);
    return {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};
  endfunction

  // ---------------------------------------------------------------- decode
  // Register fields with bit 4 set make an instruction illegal, except in the
  // formats that the instruction set lists without register fields.
  function automatic logic instr_illegal(input logic [31:0] instr);
    logic [2:0] funct3;
    logic       rd_high;
    logic       rs1_high;
    logic       rs2_high;
    funct3   = instr[14:12];
    rd_high  = instr[11];
    rs1_high = instr[19];
    rs2_high = instr[24];
    case (instr[6:0])
      OPC_LUI, OPC_AUIPC, OPC_JAL, OPC_FENCE:
        instr_illegal = 1'b0;
      OPC_JALR:
        instr_illegal = rd_high | rs1_high;
      OPC_BRANCH:
        instr_illegal = (funct3 == 3'b010) | (funct3 == 3'b011) | rs1_high | rs2_high;
      OPC_LOAD:
        instr_illegal = (funct3 == 3'b011) | (funct3 == 3'b110) | (funct3 == 3'b111) | rd_high | rs1_high;
      OPC_STORE:
        instr_illegal = (funct3 > 3'b010) | rs1_high | rs2_high;
      OPC_OP_IMM:
        instr_illegal = rd_high | rs1_high;
      OPC_OP:
        instr_illegal = rd_high | rs1_high | rs2_high;
      OPC_CUSTOM0:
        instr_illegal = funct3 > F3_DONE;
      default:
        instr_illegal = 1'b1;
    endcase
  endfunction

  function automatic logic instr_writes_rd(input logic [31:0] instr);
    case (instr[6:0])
      OPC_LUI, OPC_AUIPC, OPC_JAL, OPC_JALR, OPC_LOAD, OPC_OP_IMM, OPC_OP:
        instr_writes_rd = 1'b1;
      default:
        instr_writes_rd = 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------- execute
  function automatic logic [31:0] alu(input logic [2:0] funct3, input logic [31:0] a, input logic [31:0] b,
                                      input logic subtract, input logic arithmetic);
    case (funct3)
      3'b000:  alu = subtract ? a - b : a + b;
      3'b001:  alu = a << b[4:0];
      3'b010:  alu = {31'b0, $signed(a) < $signed(b)};
      3'b011:  alu = {31'b0, a < b};
      3'b100:  alu = a ^ b;
      3'b101:  alu = arithmetic ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
      3'b110:  alu = a | b;
      default: alu = a & b;
    endcase
  endfunction

  function automatic logic branch_taken(input logic [2:0] funct3, input logic [31:0] a, input logic [31:0] b);
    case (funct3)
      3'b000:  branch_taken = a == b;
      3'b001:  branch_taken = a != b;
      3'b100:  branch_taken = $signed(a) < $signed(b);
      3'b101:  branch_taken = $signed(a) >= $signed(b);
      3'b110:  branch_taken = a < b;
      default: branch_taken = a >= b;
    endcase
  endfunction

  // ---------------------------------------------------------------- header memory
  function automatic logic [63:0] store_lane_mask(input logic [2:0] funct3, input logic [2:0] offset);
    case (funct3[1:0])
      2'b00:   store_lane_mask = 64'hFF << (8 * offset);
      2'b01:   store_lane_mask = 64'hFFFF << (16 * offset[2:1]);
      default: store_lane_mask = 64'hFFFF_FFFF << (32 * offset[2]);
    endcase
  endfunction

  function automatic logic [63:0] store_lane_data(input logic [2:0] funct3, input logic [2:0] offset,
                                                  input logic [31:0] value);
    case (funct3[1:0])
      2'b00:   store_lane_data = {56'b0, value[7:0]} << (8 * offset);
      2'b01:   store_lane_data = {48'b0, value[15:0]} << (16 * offset[2:1]);
      default: store_lane_data = {32'b0, value} << (32 * offset[2]);
    endcase
  endfunction

  function automatic logic [31:0] load_align(input logic [2:0] funct3, input logic [2:0] offset,
                                             input logic [63:0] word);
    logic [7:0]  byte_value;
    logic [15:0] half_value;
    byte_value = word[8*offset +: 8];
    half_value = word[16*offset[2:1] +: 16];
    case (funct3)
      3'b000:  load_align = {{24{byte_value[7]}}, byte_value};
      3'b001:  load_align = {{16{half_value[15]}}, half_value};
      3'b100:  load_align = {24'b0, byte_value};
      3'b101:  load_align = {16'b0, half_value};
      default: load_align = word[32*offset[2] +: 32];
    endcase
  endfunction

endpackage
