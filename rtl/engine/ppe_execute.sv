// ============================================================================
// ppe_execute.sv
// Operand select, ALU, branch and replay decision
// ============================================================================

module ppe_execute
  import ppe_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(REQ_DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        rr_valid,
  input  logic [SLOT_BITS-1:0]        rr_slot,
  input  logic [PC_BITS-1:0]          rr_pc,
  input  logic [31:0]                 rr_imm,
  input  logic                        rr_a_upper,
  input  logic                        rr_a_zero,
  input  logic                        rr_a_pc,
  input  logic                        rr_b_upper,
  input  logic                        rr_b_zero,
  input  logic                        rr_b_imm,
  input  logic                        rr_illegal,
  input  logic                        rr_done,
  input  logic                        rr_lookup,
  input  logic                        rr_load,
  input  logic                        rr_store,
  input  logic                        rr_branch,
  input  logic                        rr_jump,
  input  logic                        rr_jump_register,
  input  logic                        rr_write_dest,
  input  logic                        rr_subtract,
  input  logic                        rr_arith_shift,
  input  logic [2:0]                  rr_alu_function,
  input  logic [2:0]                  rr_funct3,
  input  logic [3:0]                  rr_dest,
  input  logic [TABLE_BITS-1:0]       rr_table,
  input  logic [2:0]                  rr_pair,
  input  logic [63:0]                 read_data_a,
  input  logic [63:0]                 read_data_b,

  input  logic                        reply_pending,
  input  logic                        load_pending,
  input  logic                        readout_pending,
  input  logic [COUNT_BITS-1:0]       request_count,
  input  logic                        md_lookup,

  output logic                        ex_valid,
  output logic [SLOT_BITS-1:0]        ex_slot,
  output logic                        ex_commit,
  output logic                        ex_finish,
  output logic                        ex_wait,
  output logic [PC_BITS-1:0]          ex_next_pc,
  output logic                        word_write,
  output logic [3:0]                  word_value,

  output logic                        done_valid,
  output logic [SLOT_BITS-1:0]        done_slot,
  output logic                        done_illegal,

  output logic                        ma_valid,
  output logic [SLOT_BITS-1:0]        ma_slot,
  output logic                        ma_load,
  output logic                        ma_store,
  output logic                        ma_lookup,
  output logic                        ma_write_dest,
  output logic [3:0]                  ma_dest,
  output logic [2:0]                  ma_funct3,
  output logic [6:0]                  ma_address,
  output logic [TABLE_BITS-1:0]       ma_table,
  output logic [2:0]                  ma_pair,
  output logic [31:0]                 ma_result,
  output logic [31:0]                 ma_store_data
);

  logic [31:0]              rs1_value;
  logic [31:0]              rs2_value;
  logic [31:0]              operand_a;
  logic [31:0]              operand_b;

  logic [31:0]              ex_a;
  logic [31:0]              ex_b;
  logic [31:0]              ex_store_data;
  logic [PC_BITS-1:0]       ex_link;
  logic [PC_BITS-1:0]       ex_target;
  logic                     ex_illegal;
  logic                     ex_done;
  logic                     ex_lookup;
  logic                     ex_load;
  logic                     ex_store;
  logic                     ex_branch;
  logic                     ex_jump;
  logic                     ex_jump_register;
  logic                     ex_write_dest;
  logic                     ex_subtract;
  logic                     ex_arith_shift;
  logic [2:0]               ex_alu_function;
  logic [2:0]               ex_funct3;
  logic [3:0]               ex_dest;
  logic [TABLE_BITS-1:0]    ex_table;
  logic [2:0]               ex_pair;

  logic [31:0]              sum;
  logic                     equal;
  logic                     less_unsigned;
  logic                     less_signed;
  logic [31:0]              shift_left;
  logic [31:0]              shift_right;
  logic [31:0]              alu_out;
  logic [31:0]              result;
  logic                     taken;
  logic                     lookup_full;
  logic                     replay;
  logic                     ex_clk;
  logic                     ma_clk;

  // ==========================================================================
  // RR stage: operand select
  // ==========================================================================

  assign rs1_value = rr_a_zero ? 32'd0 : rr_a_upper ? read_data_a[63:32] : read_data_a[31:0];
  assign rs2_value = rr_b_zero ? 32'd0 : rr_b_upper ? read_data_b[63:32] : read_data_b[31:0];
  assign operand_a = rr_a_pc ? {{(30 - PC_BITS){1'b0}}, rr_pc, 2'b00} : rs1_value;
  assign operand_b = rr_b_imm ? rr_imm : rs2_value;

  // ==========================================================================
  // EX stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= rr_valid;
    end
  end

  ppe_clock_gate u_ex_gate (
    .clk         (clk),
    .enable      (rr_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (ex_clk)
  );

  always_ff @(posedge ex_clk) begin
    ex_slot          <= rr_slot;
    ex_a             <= operand_a;
    ex_b             <= operand_b;
    ex_store_data    <= rs2_value;
    ex_link          <= rr_pc + PC_BITS'(1);
    ex_target        <= rr_pc + rr_imm[PC_BITS+1:2];
    ex_illegal       <= rr_illegal;
    ex_done          <= rr_done;
    ex_lookup        <= rr_lookup;
    ex_load          <= rr_load;
    ex_store         <= rr_store;
    ex_branch        <= rr_branch;
    ex_jump          <= rr_jump;
    ex_jump_register <= rr_jump_register;
    ex_write_dest    <= rr_write_dest;
    ex_subtract      <= rr_subtract;
    ex_arith_shift   <= rr_arith_shift;
    ex_alu_function  <= rr_alu_function;
    ex_funct3        <= rr_funct3;
    ex_dest          <= rr_dest;
    ex_table         <= rr_table;
    ex_pair          <= rr_pair;
  end

  // ==========================================================================
  // ALU
  // ==========================================================================

  assign sum           = ex_a + (ex_subtract ? ~ex_b : ex_b) + {31'd0, ex_subtract};
  assign equal         = ex_a == ex_b;
  assign less_unsigned = ex_a < ex_b;
  assign less_signed   = (ex_a[31] != ex_b[31]) ? ex_a[31] : less_unsigned;
  assign shift_left    = ex_a << ex_b[4:0];
  assign shift_right   = 32'($signed({ex_arith_shift & ex_a[31], ex_a}) >>> ex_b[4:0]);

  always_comb begin
    case (ex_alu_function)
      3'b000:  alu_out = sum;
      3'b001:  alu_out = shift_left;
      3'b010:  alu_out = {31'd0, less_signed};
      3'b011:  alu_out = {31'd0, less_unsigned};
      3'b100:  alu_out = ex_a ^ ex_b;
      3'b101:  alu_out = shift_right;
      3'b110:  alu_out = ex_a | ex_b;
      default: alu_out = ex_a & ex_b;
    endcase
  end

  assign result = (ex_jump || ex_jump_register) ? {{(30 - PC_BITS){1'b0}}, ex_link, 2'b00} : alu_out;

  // ==========================================================================
  // Branch and next index
  // ==========================================================================

  always_comb begin
    case (ex_funct3)
      3'b000:  taken = equal;
      3'b001:  taken = !equal;
      3'b100:  taken = less_signed;
      3'b101:  taken = !less_signed;
      3'b110:  taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase
  end

  always_comb begin
    ex_next_pc = ex_link;
    if (ex_jump || (ex_branch && taken)) begin
      ex_next_pc = ex_target;
    end
    if (ex_jump_register) begin
      ex_next_pc = sum[PC_BITS+1:2];
    end
  end

  // ==========================================================================
  // Replay decision
  // ==========================================================================

  // Lookups already in MA and MD hold request buffer entries that are not
  // counted yet.
  assign lookup_full = 32'(request_count) + 32'(ma_valid && ma_lookup) + 32'(md_lookup) >= REQ_DEPTH;

  assign replay = (ex_store && (reply_pending || load_pending)) ||
                  (ex_load && readout_pending) ||
                  (ex_lookup && (readout_pending || lookup_full));

  assign ex_commit  = ex_valid && !replay;
  assign ex_finish  = ex_done || ex_illegal;
  assign ex_wait    = ex_commit && ex_lookup;
  assign word_write = ex_wait;
  assign word_value = ex_dest;

  // ==========================================================================
  // Done port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid   <= 1'b0;
      done_illegal <= 1'b0;
    end else begin
      done_valid   <= ex_valid && ex_finish;
      done_illegal <= ex_valid && ex_illegal;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= ex_slot;
  end

  // ==========================================================================
  // MA stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      ma_valid <= 1'b0;
    end else begin
      ma_valid <= ex_commit;
    end
  end

  ppe_clock_gate u_ma_gate (
    .clk         (clk),
    .enable      (ex_commit | reset),
    .test_enable (scan_en),
    .gated_clk   (ma_clk)
  );

  always_ff @(posedge ma_clk) begin
    ma_slot       <= ex_slot;
    ma_load       <= ex_load;
    ma_store      <= ex_store;
    ma_lookup     <= ex_lookup;
    ma_write_dest <= ex_write_dest;
    ma_dest       <= ex_dest;
    ma_funct3     <= ex_funct3;
    ma_address    <= sum[6:0];
    ma_table      <= ex_table;
    ma_pair       <= ex_pair;
    ma_result     <= result;
    ma_store_data <= ex_store_data;
  end

endmodule
