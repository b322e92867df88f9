// ============================================================================
// ppe_engine.sv
// Engine partition, barrel pipeline for the packet slots
// ============================================================================

module ppe_engine
  import ppe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          scan_in,
  output logic                          scan_out,
  input  logic                          prog_valid,
  input  logic [PROG_ROW_BITS-1:0]      prog_row,
  input  logic [63:0]                   prog_data,
  input  logic                          load_valid,
  input  logic [SLOT_BITS-1:0]          load_slot,
  input  logic [HDR_ROW_BITS-1:0]       load_row,
  input  logic [127:0]                  load_data,
  output logic                          load_credit,
  input  logic                          read_valid,
  input  logic [SLOT_BITS-1:0]          read_slot,
  input  logic [HDR_ROW_BITS-1:0]       read_row,
  output logic [127:0]                  read_data,
  output logic                          done_valid,
  output logic [SLOT_BITS-1:0]          done_slot,
  output logic                          done_illegal,
  output logic                          req_valid,
  output logic                          req_half,
  output logic [TABLE_BITS-1:0]         req_table,
  output logic [SLOT_BITS-1:0]          req_slot,
  output logic [63:0]                   req_key,
  input  logic                          req_credit,
  input  logic [TABLES-1:0]             wake_valid,
  input  logic [TABLES*SLOT_BITS-1:0]   wake_slot,
  input  logic                          data_valid,
  input  logic [SLOT_BITS-1:0]          data_slot,
  input  logic [63:0]                   data_word,
  output logic                          trace_valid,
  output logic [SLOT_BITS-1:0]          trace_slot,
  output logic [PC_BITS-1:0]            trace_pc
);

  logic checking;

  localparam int COUNT_BITS = $clog2(REQ_DEPTH + 1);

  logic                        reset;

  logic                        fetch_valid;
  logic [SLOT_BITS-1:0]        fetch_slot;
  logic [PC_BITS-1:0]          fetch_pc;
  logic [SLOTS-1:0]            woken;

  logic                        rd_valid;
  logic [SLOT_BITS-1:0]        rd_slot;
  logic [PC_BITS-1:0]          rd_pc;
  logic [31:0]                 rd_instr;

  logic                        read_enable;
  logic [BANK_ROW_BITS-1:0]    read_row_a;
  logic [BANK_ROW_BITS-1:0]    read_row_b;
  logic [63:0]                 read_data_a;
  logic [63:0]                 read_data_b;

  logic                        rr_valid;
  logic [SLOT_BITS-1:0]        rr_slot;
  logic [PC_BITS-1:0]          rr_pc;
  logic [31:0]                 rr_imm;
  logic                        rr_a_upper;
  logic                        rr_a_zero;
  logic                        rr_a_pc;
  logic                        rr_b_upper;
  logic                        rr_b_zero;
  logic                        rr_b_imm;
  logic                        rr_illegal;
  logic                        rr_done;
  logic                        rr_lookup;
  logic                        rr_load;
  logic                        rr_store;
  logic                        rr_branch;
  logic                        rr_jump;
  logic                        rr_jump_register;
  logic                        rr_write_dest;
  logic                        rr_subtract;
  logic                        rr_arith_shift;
  logic [2:0]                  rr_alu_function;
  logic [2:0]                  rr_funct3;
  logic [3:0]                  rr_dest;
  logic [TABLE_BITS-1:0]       rr_table;
  logic [2:0]                  rr_pair;

  logic                        ex_valid;
  logic [SLOT_BITS-1:0]        ex_slot;
  logic                        ex_commit;
  logic                        ex_finish;
  logic                        ex_wait;
  logic [PC_BITS-1:0]          ex_next_pc;
  logic                        word_write;
  logic [3:0]                  word_value;

  logic                        ma_valid;
  logic [SLOT_BITS-1:0]        ma_slot;
  logic                        ma_load;
  logic                        ma_store;
  logic                        ma_lookup;
  logic                        ma_write_dest;
  logic [3:0]                  ma_dest;
  logic [2:0]                  ma_funct3;
  logic [6:0]                  ma_address;
  logic [TABLE_BITS-1:0]       ma_table;
  logic [2:0]                  ma_pair;
  logic [31:0]                 ma_result;
  logic [31:0]                 ma_store_data;

  logic                        access_read_even;
  logic                        access_read_odd;
  logic                        access_write_even;
  logic                        access_write_odd;
  logic [BANK_ROW_BITS-1:0]    access_row;
  logic [63:0]                 access_data;
  logic [63:0]                 access_mask;
  logic [63:0]                 bank_even_data;
  logic [63:0]                 bank_odd_data;

  logic                        md_lookup;
  logic [SLOT_BITS-1:0]        md_slot;
  logic [TABLE_BITS-1:0]       md_table;
  logic                        wb_write;
  logic [BANK_ROW_BITS-1:0]    wb_row;
  logic                        wb_upper;
  logic [31:0]                 wb_value;

  logic                        reply_pending;
  logic                        readout_pending;
  logic                        reply_write;
  logic [SLOT_BITS-1:0]        reply_slot;
  logic                        queue_busy;
  logic                        load_write_valid;
  logic [SLOT_BITS-1:0]        load_write_slot;
  logic [HDR_ROW_BITS-1:0]     load_write_row;
  logic [127:0]                load_write_data;
  logic                        load_write_last;
  logic [COUNT_BITS-1:0]       request_count;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Chains are stitched after placement.
  assign scan_out = 1'b0;

  // ==========================================================================
  // Issue select
  // ==========================================================================

  ppe_issue_select u_issue_select (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .wake_valid  (wake_valid),
    .wake_slot   (wake_slot),
    .ex_valid    (ex_valid),
    .ex_slot     (ex_slot),
    .ex_commit   (ex_commit),
    .ex_finish   (ex_finish),
    .ex_wait     (ex_wait),
    .ex_next_pc  (ex_next_pc),
    .load_last   (load_write_last),
    .load_slot   (load_write_slot),
    .fetch_valid (fetch_valid),
    .fetch_slot  (fetch_slot),
    .fetch_pc    (fetch_pc),
    .woken       (woken)
  );

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // The IF stage register is the fetch address register one cycle later,
  // so it drives the trace port.
  ppe_fetch u_fetch (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .prog_valid  (prog_valid),
    .prog_row    (prog_row),
    .prog_data   (prog_data),
    .fetch_valid (fetch_valid),
    .fetch_slot  (fetch_slot),
    .fetch_pc    (fetch_pc),
    .if_valid    (trace_valid),
    .if_slot     (trace_slot),
    .if_pc       (trace_pc),
    .rd_valid    (rd_valid),
    .rd_slot     (rd_slot),
    .rd_pc       (rd_pc),
    .rd_instr    (rd_instr)
  );

  // ==========================================================================
  // Decode and register file
  // ==========================================================================

  ppe_decode u_decode (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_pc            (rd_pc),
    .rd_instr         (rd_instr),
    .read_enable      (read_enable),
    .read_row_a       (read_row_a),
    .read_row_b       (read_row_b),
    .rr_valid         (rr_valid),
    .rr_slot          (rr_slot),
    .rr_pc            (rr_pc),
    .rr_imm           (rr_imm),
    .rr_a_upper       (rr_a_upper),
    .rr_a_zero        (rr_a_zero),
    .rr_a_pc          (rr_a_pc),
    .rr_b_upper       (rr_b_upper),
    .rr_b_zero        (rr_b_zero),
    .rr_b_imm         (rr_b_imm),
    .rr_illegal       (rr_illegal),
    .rr_done          (rr_done),
    .rr_lookup        (rr_lookup),
    .rr_load          (rr_load),
    .rr_store         (rr_store),
    .rr_branch        (rr_branch),
    .rr_jump          (rr_jump),
    .rr_jump_register (rr_jump_register),
    .rr_write_dest    (rr_write_dest),
    .rr_subtract      (rr_subtract),
    .rr_arith_shift   (rr_arith_shift),
    .rr_alu_function  (rr_alu_function),
    .rr_funct3        (rr_funct3),
    .rr_dest          (rr_dest),
    .rr_table         (rr_table),
    .rr_pair          (rr_pair)
  );

  ppe_register_file u_register_file (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row_a   (read_row_a),
    .read_row_b   (read_row_b),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .write_enable (wb_write),
    .write_row    (wb_row),
    .write_upper  (wb_upper),
    .write_value  (wb_value)
  );

  // ==========================================================================
  // Execute
  // ==========================================================================

  ppe_execute u_execute (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .rr_valid         (rr_valid),
    .rr_slot          (rr_slot),
    .rr_pc            (rr_pc),
    .rr_imm           (rr_imm),
    .rr_a_upper       (rr_a_upper),
    .rr_a_zero        (rr_a_zero),
    .rr_a_pc          (rr_a_pc),
    .rr_b_upper       (rr_b_upper),
    .rr_b_zero        (rr_b_zero),
    .rr_b_imm         (rr_b_imm),
    .rr_illegal       (rr_illegal),
    .rr_done          (rr_done),
    .rr_lookup        (rr_lookup),
    .rr_load          (rr_load),
    .rr_store         (rr_store),
    .rr_branch        (rr_branch),
    .rr_jump          (rr_jump),
    .rr_jump_register (rr_jump_register),
    .rr_write_dest    (rr_write_dest),
    .rr_subtract      (rr_subtract),
    .rr_arith_shift   (rr_arith_shift),
    .rr_alu_function  (rr_alu_function),
    .rr_funct3        (rr_funct3),
    .rr_dest          (rr_dest),
    .rr_table         (rr_table),
    .rr_pair          (rr_pair),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b),
    .reply_pending    (reply_pending),
    .load_pending     (queue_busy),
    .readout_pending  (readout_pending),
    .request_count    (request_count),
    .md_lookup        (md_lookup),
    .ex_valid         (ex_valid),
    .ex_slot          (ex_slot),
    .ex_commit        (ex_commit),
    .ex_finish        (ex_finish),
    .ex_wait          (ex_wait),
    .ex_next_pc       (ex_next_pc),
    .word_write       (word_write),
    .word_value       (word_value),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_illegal     (done_illegal),
    .ma_valid         (ma_valid),
    .ma_slot          (ma_slot),
    .ma_load          (ma_load),
    .ma_store         (ma_store),
    .ma_lookup        (ma_lookup),
    .ma_write_dest    (ma_write_dest),
    .ma_dest          (ma_dest),
    .ma_funct3        (ma_funct3),
    .ma_address       (ma_address),
    .ma_table         (ma_table),
    .ma_pair          (ma_pair),
    .ma_result        (ma_result),
    .ma_store_data    (ma_store_data)
  );

  // ==========================================================================
  // Header access and writeback
  // ==========================================================================

  ppe_memory_stage u_memory_stage (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ma_valid          (ma_valid),
    .ma_slot           (ma_slot),
    .ma_load           (ma_load),
    .ma_store          (ma_store),
    .ma_lookup         (ma_lookup),
    .ma_write_dest     (ma_write_dest),
    .ma_dest           (ma_dest),
    .ma_funct3         (ma_funct3),
    .ma_address        (ma_address),
    .ma_table          (ma_table),
    .ma_pair           (ma_pair),
    .ma_result         (ma_result),
    .ma_store_data     (ma_store_data),
    .access_read_even  (access_read_even),
    .access_read_odd   (access_read_odd),
    .access_write_even (access_write_even),
    .access_write_odd  (access_write_odd),
    .access_row        (access_row),
    .access_data       (access_data),
    .access_mask       (access_mask),
    .bank_even_data    (bank_even_data),
    .bank_odd_data     (bank_odd_data),
    .md_lookup         (md_lookup),
    .md_slot           (md_slot),
    .md_table          (md_table),
    .wb_write          (wb_write),
    .wb_row            (wb_row),
    .wb_upper          (wb_upper),
    .wb_value          (wb_value)
  );

  // ==========================================================================
  // Header vector
  // ==========================================================================

  ppe_header_vector u_header_vector (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .data_valid        (data_valid),
    .data_slot         (data_slot),
    .data_word         (data_word),
    .word_write        (word_write),
    .word_slot         (ex_slot),
    .word_value        (word_value),
    .load_write_valid  (load_write_valid),
    .load_write_slot   (load_write_slot),
    .load_write_row    (load_write_row),
    .load_write_data   (load_write_data),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_row          (read_row),
    .read_data         (read_data),
    .access_read_even  (access_read_even),
    .access_read_odd   (access_read_odd),
    .access_write_even (access_write_even),
    .access_write_odd  (access_write_odd),
    .access_row        (access_row),
    .access_data       (access_data),
    .access_mask       (access_mask),
    .bank_even_data    (bank_even_data),
    .bank_odd_data     (bank_odd_data),
    .reply_pending     (reply_pending),
    .readout_pending   (readout_pending),
    .reply_write       (reply_write),
    .reply_slot        (reply_slot)
  );

  // ==========================================================================
  // Header-load queue
  // ==========================================================================

  ppe_load_queue u_load_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_row      (load_row),
    .load_data     (load_data),
    .load_credit   (load_credit),
    .reply_pending (reply_pending),
    .queue_busy    (queue_busy),
    .write_valid   (load_write_valid),
    .write_slot    (load_write_slot),
    .write_row     (load_write_row),
    .write_data    (load_write_data),
    .write_last    (load_write_last)
  );

  // ==========================================================================
  // Request buffer
  // ==========================================================================

  ppe_request_buffer u_request_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (md_lookup),
    .push_table (md_table),
    .push_slot  (md_slot),
    .push_key   ({bank_odd_data, bank_even_data}),
    .count      (request_count),
    .req_credit (req_credit),
    .req_valid  (req_valid),
    .req_half   (req_half),
    .req_table  (req_table),
    .req_slot   (req_slot),
    .req_key    (req_key)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The data of a woken slot is written within four cycles of its wake-up,
  // and the slot's first header access comes six cycles after it at the
  // earliest, so the access sees the reply. A reset in those cycles clears
  // the slot and the reply's data, so the write is then not owed.
  for (genvar s = 0; s < SLOTS; s++) begin : g_reply_check
    a_reply_before_access : assert property (@(posedge clk) disable iff (!checking)
      $past(woken[s], 4) && !reset && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4)
        |-> (reply_write && reply_slot == SLOT_BITS'(s))
           || $past(reply_write && reply_slot == SLOT_BITS'(s), 1)
           || $past(reply_write && reply_slot == SLOT_BITS'(s), 2)
           || $past(reply_write && reply_slot == SLOT_BITS'(s), 3));
  end

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
