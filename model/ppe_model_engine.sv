// ============================================================================
// ppe_model_engine.sv
// Reference model of one engine partition
// ============================================================================

module ppe_model_engine
  import ppe_pkg::*;
  import ppe_model_pkg::*;
#(
  parameter int PICK_POLICY = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         prog_valid,
  input  logic [7:0]   prog_row,
  input  logic [63:0]  prog_data,

  input  logic         load_valid,
  input  logic [3:0]   load_slot,
  input  logic [2:0]   load_row,
  input  logic [127:0] load_data,
  output logic         load_credit,

  input  logic         read_valid,
  input  logic [3:0]   read_slot,
  input  logic [2:0]   read_row,
  output logic [127:0] read_data,

  output logic         done_valid,
  output logic [3:0]   done_slot,
  output logic         done_illegal,

  output logic         req_valid,
  output logic         req_half,
  output logic [1:0]   req_table,
  output logic [3:0]   req_slot,
  output logic [63:0]  req_key,
  input  logic         req_credit,

  input  logic [3:0]   wake_valid,
  input  logic [15:0]  wake_slot,
  input  logic         data_valid,
  input  logic [3:0]   data_slot,
  input  logic [63:0]  data_word,

  output logic         trace_valid,
  output logic [3:0]   trace_slot,
  output logic [8:0]   trace_pc
);

  // ==========================================================================
  // State
  // ==========================================================================

  // ---------------------------------------------------------------- input registers
  logic              rst_q;
  logic              prog_valid_q;
  logic [7:0]        prog_row_q;
  logic [63:0]       prog_data_q;
  logic              credit_q;
  logic [3:0]        wake_valid_q;
  logic [15:0]       wake_slot_q;

  // ---------------------------------------------------------------- reply data registers
  logic              reply1_valid;
  logic [3:0]        reply1_slot;
  logic [63:0]       reply1_word;
  logic              reply2_valid;
  logic [3:0]        reply2_slot;
  logic [63:0]       reply2_word;

  // ---------------------------------------------------------------- header-load queue and write register
  logic [3:0]        queue_slot [LOAD_CREDITS];
  logic [2:0]        queue_row  [LOAD_CREDITS];
  logic [127:0]      queue_data [LOAD_CREDITS];
  logic [1:0]        queue_head;
  logic [2:0]        queue_count;
  logic              load_write_valid;
  logic [3:0]        load_write_slot;
  logic [2:0]        load_write_row;
  logic [127:0]      load_write_data;

  // ---------------------------------------------------------------- readout
  logic              readout_valid;
  logic [3:0]        readout_slot;
  logic [2:0]        readout_row;
  logic              readout_read_valid;
  logic [6:0]        readout_read_row;
  logic              readout_data_valid;

  // ---------------------------------------------------------------- slot state
  logic [SLOTS-1:0]  occupied;
  logic [SLOTS-1:0]  inflight;
  logic [SLOTS-1:0]  waiting;
  logic [8:0]        pc   [SLOTS];
  logic [3:0]        word [SLOTS];
  logic [3:0]        last;
  logic              priority_last;

  // ---------------------------------------------------------------- pipeline
  logic              fa_valid;
  logic [3:0]        fa_slot;
  logic [8:0]        fa_pc;

  logic              if_valid;
  logic [3:0]        if_slot;
  logic [8:0]        if_pc;

  logic              rd_valid;
  logic [3:0]        rd_slot;
  logic [8:0]        rd_pc;
  logic [31:0]       rd_instr;

  logic              rr_valid;
  logic [3:0]        rr_slot;
  logic [8:0]        rr_pc;
  logic [31:0]       rr_instr;

  logic              ex_valid;
  logic [3:0]        ex_slot;
  logic [8:0]        ex_pc;
  logic [31:0]       ex_instr;
  logic [31:0]       ex_rs1;
  logic [31:0]       ex_rs2;

  logic              ma_valid;
  logic [3:0]        ma_slot;
  logic              ma_load;
  logic              ma_store;
  logic              ma_lookup;
  logic              ma_write;
  logic [3:0]        ma_rd;
  logic [2:0]        ma_funct3;
  logic [31:0]       ma_result;
  logic [6:0]        ma_address;
  logic [31:0]       ma_store_value;
  logic [1:0]        ma_table;
  logic [2:0]        ma_pair;

  logic              md_valid;
  logic [3:0]        md_slot;
  logic              md_load;
  logic              md_lookup;
  logic              md_write;
  logic [3:0]        md_rd;
  logic [2:0]        md_funct3;
  logic [31:0]       md_result;
  logic [6:0]        md_address;
  logic [1:0]        md_table;

  logic              wb_valid;
  logic [3:0]        wb_slot;
  logic [3:0]        wb_rd;
  logic [31:0]       wb_result;

  // ---------------------------------------------------------------- request buffer
  logic [1:0]        buffer_table [REQ_DEPTH];
  logic [3:0]        buffer_slot  [REQ_DEPTH];
  logic [127:0]      buffer_key   [REQ_DEPTH];
  logic              buffer_head;
  logic [1:0]        buffer_count;

  // ---------------------------------------------------------------- memories
  // Contents start unknown, as in the macros.
  logic [63:0]       program_memory [256];
  logic [63:0]       program_data;
  logic [63:0]       register_a [128];
  logic [63:0]       register_b [128];
  logic [63:0]       register_a_data;
  logic [63:0]       register_b_data;
  logic [63:0]       bank_even [128];
  logic [63:0]       bank_odd  [128];
  logic [63:0]       bank_even_data;
  logic [63:0]       bank_odd_data;

  // ==========================================================================
  // Issue select
  // ==========================================================================

  logic [SLOTS-1:0]  woken;
  logic [SLOTS-1:0]  ready;
  logic [SLOTS-1:0]  priority_ready;
  logic              priority_pick;
  logic              pick_valid;
  logic [3:0]        pick_slot;

  always_comb begin
    woken = '0;
    for (int t = 0; t < TABLES; t++)
      if (wake_valid_q[t])
        woken[wake_slot_q[4*t +: 4]] = 1'b1;

    ready          = occupied & ~inflight & (~waiting | woken);
    priority_ready = ready & woken;
    priority_pick  = (PICK_POLICY == 1) && (priority_ready != '0) && !priority_last;
    pick_valid     = ready != '0;
    pick_slot      = first_after_16(priority_pick ? priority_ready : ready, last);
  end

  // ==========================================================================
  // Execute
  // ==========================================================================

  logic [6:0]        ex_opcode;
  logic [2:0]        ex_funct3;
  logic              ex_illegal;
  logic              ex_is_load;
  logic              ex_is_store;
  logic              ex_is_lookup;
  logic              ex_is_done;
  logic              ex_replay;
  logic [31:0]       ex_result;
  logic [31:0]       ex_address;
  logic [8:0]        ex_next_pc;
  logic [31:0]       ex_pc_byte;
  logic [31:0]       ex_target;
  logic [2:0]        lookups_ahead;

  always_comb begin
    ex_opcode    = ex_instr[6:0];
    ex_funct3    = ex_instr[14:12];
    ex_illegal   = instr_illegal(ex_instr);
    ex_is_load   = !ex_illegal && ex_opcode == OPC_LOAD;
    ex_is_store  = !ex_illegal && ex_opcode == OPC_STORE;
    ex_is_lookup = !ex_illegal && ex_opcode == OPC_CUSTOM0 && ex_funct3 == F3_LOOKUP;
    ex_is_done   = !ex_illegal && ex_opcode == OPC_CUSTOM0 && ex_funct3 == F3_DONE;

    ex_pc_byte = {21'b0, ex_pc, 2'b00};
    ex_next_pc = ex_pc + 9'd1;
    ex_result  = {21'b0, ex_next_pc, 2'b00};
    ex_address = ex_rs1 + (ex_opcode == OPC_STORE ? imm_s(ex_instr) : imm_i(ex_instr));
    ex_target  = '0;

    case (ex_opcode)
      OPC_LUI:    ex_result = imm_u(ex_instr);
      OPC_AUIPC:  ex_result = ex_pc_byte + imm_u(ex_instr);
      OPC_OP_IMM: ex_result = alu(ex_funct3, ex_rs1, imm_i(ex_instr), 1'b0, ex_instr[30]);
      OPC_OP:     ex_result = alu(ex_funct3, ex_rs1, ex_rs2, ex_instr[30], ex_instr[30]);
      OPC_JAL: begin
        ex_target  = ex_pc_byte + imm_j(ex_instr);
        ex_next_pc = ex_target[10:2];
      end
      OPC_JALR: begin
        ex_target  = ex_rs1 + imm_i(ex_instr);
        ex_next_pc = ex_target[10:2];
      end
      OPC_BRANCH: begin
        ex_target = ex_pc_byte + imm_b(ex_instr);
        if (!ex_illegal && branch_taken(ex_funct3, ex_rs1, ex_rs2))
          ex_next_pc = ex_target[10:2];
      end
      default: ;
    endcase

    // Lookups already past EX will push before this one can.
    lookups_ahead = 3'(buffer_count) + 3'(ma_valid && ma_lookup) + 3'(md_valid && md_lookup);
    ex_replay     = ex_valid && ((ex_is_store  && (reply1_valid || queue_count != '0))
                              || (ex_is_load   && readout_valid)
                              || (ex_is_lookup && (readout_valid || lookups_ahead >= 3'(REQ_DEPTH))));
  end

  // ==========================================================================
  // Header vector ports
  // ==========================================================================

  logic              load_move;
  logic              buffer_send;
  logic              buffer_push;
  logic              buffer_pop;
  logic [6:0]        ma_row;
  logic [6:0]        reply_row;
  logic [3:0]        reply_word;
  logic [63:0]       store_bits;
  logic [63:0]       store_enable;

  always_comb begin
    load_move    = queue_count != '0 && !reply1_valid;
    buffer_send  = buffer_count != '0 && credit_q;
    buffer_pop   = req_valid && !req_half;
    buffer_push  = md_valid && md_lookup;
    ma_row       = {ma_slot, ma_lookup ? ma_pair : ma_address[6:4]};
    reply_word   = word[reply2_slot];
    reply_row    = {reply2_slot, reply_word[3:1]};
    store_bits   = store_lane_data(ma_funct3, ma_address[2:0], ma_store_value);
    store_enable = store_lane_mask(ma_funct3, ma_address[2:0]);
  end

  // ==========================================================================
  // Sequential
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_q <= rst;

    // ---------------------------------------------------------------- memories
    if (prog_valid_q)
      program_memory[prog_row_q] <= prog_data_q;
    if (prog_valid_q && fa_valid)
      program_data <= 'x;
    else if (fa_valid)
      program_data <= program_memory[fa_pc[8:1]];

    if (rd_valid) begin
      register_a_data <= register_a[{rd_slot, rd_instr[18:16]}];
      register_b_data <= register_b[{rd_slot, rd_instr[23:21]}];
    end
    if (wb_valid && wb_rd != '0) begin
      register_a[{wb_slot, wb_rd[3:1]}][32*wb_rd[0] +: 32] <= wb_result;
      register_b[{wb_slot, wb_rd[3:1]}][32*wb_rd[0] +: 32] <= wb_result;
    end

    if (readout_read_valid) begin
      bank_even_data <= bank_even[readout_read_row];
      bank_odd_data  <= bank_odd[readout_read_row];
    end else if (ma_valid && (ma_load || ma_lookup)) begin
      bank_even_data <= bank_even[ma_row];
      bank_odd_data  <= bank_odd[ma_row];
    end

    if (reply2_valid) begin
      if (reply_word[0])
        bank_odd[reply_row] <= reply2_word;
      else
        bank_even[reply_row] <= reply2_word;
    end else if (load_write_valid) begin
      bank_even[{load_write_slot, load_write_row}] <= load_write_data[63:0];
      bank_odd[{load_write_slot, load_write_row}]  <= load_write_data[127:64];
    end else if (ma_valid && ma_store) begin
      if (ma_address[3])
        bank_odd[ma_row]  <= (bank_odd[ma_row]  & ~store_enable) | (store_bits & store_enable);
      else
        bank_even[ma_row] <= (bank_even[ma_row] & ~store_enable) | (store_bits & store_enable);
    end

    // ---------------------------------------------------------------- datapath registers
    prog_row_q  <= prog_row;
    prog_data_q <= prog_data;
    wake_slot_q <= wake_slot;
    reply1_slot <= data_slot;
    reply1_word <= data_word;
    reply2_slot <= reply1_slot;
    reply2_word <= reply1_word;
    readout_slot <= read_slot;
    readout_row  <= read_row;
    readout_read_row <= {readout_slot, readout_row};
    if (readout_data_valid)
      read_data <= {bank_odd_data, bank_even_data};

    if (load_valid) begin
      queue_slot[2'(queue_head + 2'(queue_count))] <= load_slot;
      queue_row[2'(queue_head + 2'(queue_count))]  <= load_row;
      queue_data[2'(queue_head + 2'(queue_count))] <= load_data;
    end
    if (load_move) begin
      load_write_slot <= queue_slot[queue_head];
      load_write_row  <= queue_row[queue_head];
      load_write_data <= queue_data[queue_head];
    end

    if (pick_valid) begin
      fa_slot <= pick_slot;
      fa_pc   <= pc[pick_slot];
    end
    if (fa_valid) begin
      if_slot <= fa_slot;
      if_pc   <= fa_pc;
    end
    if (if_valid) begin
      rd_slot  <= if_slot;
      rd_pc    <= if_pc;
      rd_instr <= if_pc[0] ? program_data[63:32] : program_data[31:0];
    end
    if (rd_valid) begin
      rr_slot  <= rd_slot;
      rr_pc    <= rd_pc;
      rr_instr <= rd_instr;
    end
    if (rr_valid) begin
      ex_slot  <= rr_slot;
      ex_pc    <= rr_pc;
      ex_instr <= rr_instr;
      ex_rs1   <= rr_instr[18:15] == '0 ? '0 : register_a_data[32*rr_instr[15] +: 32];
      ex_rs2   <= rr_instr[23:20] == '0 ? '0 : register_b_data[32*rr_instr[20] +: 32];
    end
    if (ex_valid) begin
      ma_slot        <= ex_slot;
      ma_load        <= ex_is_load;
      ma_store       <= ex_is_store;
      ma_lookup      <= ex_is_lookup;
      ma_write       <= !ex_illegal && instr_writes_rd(ex_instr);
      ma_rd          <= ex_instr[10:7];
      ma_funct3      <= ex_funct3;
      ma_result      <= ex_result;
      ma_address     <= ex_address[6:0];
      ma_store_value <= ex_rs2;
      ma_table       <= ex_instr[21:20];
      ma_pair        <= ex_instr[24:22];
    end
    if (ma_valid) begin
      md_slot    <= ma_slot;
      md_load    <= ma_load;
      md_lookup  <= ma_lookup;
      md_write   <= ma_write;
      md_rd      <= ma_rd;
      md_funct3  <= ma_funct3;
      md_result  <= ma_result;
      md_address <= ma_address;
      md_table   <= ma_table;
    end
    if (md_valid) begin
      wb_slot   <= md_slot;
      wb_rd     <= md_rd;
      wb_result <= md_load ? load_align(md_funct3, md_address[2:0], md_address[3] ? bank_odd_data : bank_even_data)
                           : md_result;
    end

    if (ex_valid && !ex_replay) begin
      pc[ex_slot] <= ex_next_pc;
      if (ex_is_lookup)
        word[ex_slot] <= ex_instr[10:7];
    end
    if (load_write_valid && load_write_row == 3'd7)
      pc[load_write_slot] <= '0;

    if (buffer_push) begin
      buffer_table[1'(buffer_head + 1'(buffer_count))] <= md_table;
      buffer_slot[1'(buffer_head + 1'(buffer_count))]  <= md_slot;
      buffer_key[1'(buffer_head + 1'(buffer_count))]   <= {bank_odd_data, bank_even_data};
    end
    if (buffer_send) begin
      req_half  <= 1'b0;
      req_table <= buffer_table[buffer_head];
      req_slot  <= buffer_slot[buffer_head];
      req_key   <= buffer_key[buffer_head][63:0];
    end else if (buffer_pop) begin
      req_half  <= 1'b1;
      req_key   <= buffer_key[buffer_head][127:64];
    end

    done_slot    <= ex_slot;
    done_illegal <= ex_illegal;
    trace_slot   <= fa_slot;
    trace_pc     <= fa_pc;

    // ---------------------------------------------------------------- control registers
    if (rst_q) begin
      prog_valid_q       <= 1'b0;
      credit_q           <= 1'b1;
      wake_valid_q       <= '0;
      reply1_valid       <= 1'b0;
      reply2_valid       <= 1'b0;
      queue_head         <= '0;
      queue_count        <= '0;
      load_write_valid   <= 1'b0;
      load_credit        <= 1'b0;
      readout_valid      <= 1'b0;
      readout_read_valid <= 1'b0;
      readout_data_valid <= 1'b0;
      occupied           <= '0;
      inflight           <= '0;
      waiting            <= '0;
      last               <= 4'd15;
      priority_last      <= 1'b0;
      fa_valid           <= 1'b0;
      if_valid           <= 1'b0;
      rd_valid           <= 1'b0;
      rr_valid           <= 1'b0;
      ex_valid           <= 1'b0;
      ma_valid           <= 1'b0;
      md_valid           <= 1'b0;
      wb_valid           <= 1'b0;
      buffer_head        <= 1'b0;
      buffer_count       <= '0;
      req_valid          <= 1'b0;
      done_valid         <= 1'b0;
      trace_valid        <= 1'b0;
    end else begin
      prog_valid_q       <= prog_valid;
      credit_q           <= req_credit || (credit_q && !buffer_send);
      wake_valid_q       <= wake_valid;
      reply1_valid       <= data_valid;
      reply2_valid       <= reply1_valid;
      readout_valid      <= read_valid;
      readout_read_valid <= readout_valid;
      readout_data_valid <= readout_read_valid;

      queue_head         <= load_move ? 2'(queue_head + 2'd1) : queue_head;
      queue_count        <= queue_count + 3'(load_valid) - 3'(load_move);
      load_write_valid   <= load_move;
      load_credit        <= load_move;

      occupied <= (occupied
                   & ~((ex_valid && !ex_replay && (ex_is_done || ex_illegal)) ? SLOTS'(1) << ex_slot : '0))
                  | ((load_write_valid && load_write_row == 3'd7) ? SLOTS'(1) << load_write_slot : '0);
      inflight <= (inflight & ~(ex_valid ? SLOTS'(1) << ex_slot : '0))
                  | (pick_valid ? SLOTS'(1) << pick_slot : '0);
      waiting  <= (waiting & ~woken)
                  | ((ex_valid && !ex_replay && ex_is_lookup) ? SLOTS'(1) << ex_slot : '0);
      if (pick_valid)
        last <= pick_slot;
      priority_last <= priority_pick;

      fa_valid <= pick_valid;
      if_valid <= fa_valid;
      rd_valid <= if_valid;
      rr_valid <= rd_valid;
      ex_valid <= rr_valid;
      ma_valid <= ex_valid && !ex_replay;
      md_valid <= ma_valid;
      wb_valid <= md_valid && md_write;

      buffer_head  <= buffer_pop ? !buffer_head : buffer_head;
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      req_valid    <= buffer_send || buffer_pop;

      done_valid  <= ex_valid && !ex_replay && (ex_is_done || ex_illegal);
      trace_valid <= fa_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start with the first reset, because flops power up unknown.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q)
      checks_armed <= 1'b1;
    if (checks_armed && !rst_q) begin
      if (ma_valid && ma_store && (reply2_valid || load_write_valid))
        $error("ppe_model_engine: store in MA lost the header-vector write port");
      if (ma_valid && (ma_load || ma_lookup) && readout_read_valid)
        $error("ppe_model_engine: access in MA lost the header-vector read port");
      if (buffer_push && !buffer_pop && buffer_count == 2'(REQ_DEPTH))
        $error("ppe_model_engine: request buffer overflow");
      if (load_valid && !load_move && queue_count == 3'(LOAD_CREDITS))
        $error("ppe_model_engine: header-load queue overflow");
    end
  end

endmodule
