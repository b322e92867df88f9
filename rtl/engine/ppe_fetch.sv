// ============================================================================
// ppe_fetch.sv
// Program memory, fetch stages and program port
// ============================================================================

module ppe_fetch
  import ppe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        prog_valid,
  input  logic [PROG_ROW_BITS-1:0]    prog_row,
  input  logic [63:0]                 prog_data,

  input  logic                        fetch_valid,
  input  logic [SLOT_BITS-1:0]        fetch_slot,
  input  logic [PC_BITS-1:0]          fetch_pc,

  output logic                        if_valid,
  output logic [SLOT_BITS-1:0]        if_slot,
  output logic [PC_BITS-1:0]          if_pc,

  output logic                        rd_valid,
  output logic [SLOT_BITS-1:0]        rd_slot,
  output logic [PC_BITS-1:0]          rd_pc,
  output logic [31:0]                 rd_instr
);

  logic                        prog_write;
  logic [PROG_ROW_BITS-1:0]    prog_row_q;
  logic [63:0]                 prog_data_q;
  logic [63:0]                 prog_word;
  logic                        prog_clk;
  logic                        if_clk;
  logic                        rd_clk;

  // ==========================================================================
  // Program port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      prog_write <= 1'b0;
    end else begin
      prog_write <= prog_valid;
    end
  end

  ppe_clock_gate u_prog_gate (
    .clk         (clk),
    .enable      (prog_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (prog_clk)
  );

  always_ff @(posedge prog_clk) begin
    prog_row_q  <= prog_row;
    prog_data_q <= prog_data;
  end

  // A program write wins the port over a fetch in the same cycle, which then
  // reads an undefined word. The top writes only to a halted engine.
  ppe_prog_ram u_prog_ram (
    .clk        (clk),
    .enable     (fetch_valid | prog_write),
    .write      (prog_write),
    .addr       (prog_write ? prog_row_q : fetch_pc[PC_BITS-1:1]),
    .write_data (prog_data_q),
    .read_data  (prog_word)
  );

  // ==========================================================================
  // IF stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      if_valid <= 1'b0;
    end else begin
      if_valid <= fetch_valid;
    end
  end

  ppe_clock_gate u_if_gate (
    .clk         (clk),
    .enable      (fetch_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (if_clk)
  );

  always_ff @(posedge if_clk) begin
    if_slot <= fetch_slot;
    if_pc   <= fetch_pc;
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= if_valid;
    end
  end

  ppe_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (if_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_slot  <= if_slot;
    rd_pc    <= if_pc;
    rd_instr <= if_pc[0] ? prog_word[63:32] : prog_word[31:0];
  end

endmodule
