// ============================================================================
// ppe_request_register.sv
// Request register of one engine, two key halves
// ============================================================================

module ppe_request_register
  import ppe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 port_valid,
  input  logic                                 port_half,
  input  logic [TABLE_BITS-1:0]                port_table,
  input  logic [SLOT_BITS-1:0]                 port_slot,
  input  logic [63:0]                          port_key,
  input  logic [1:0]                           granted,
  output logic [1:0]                           valid,
  output logic [1:0][TABLE_BITS-1:0]           table_index,
  output logic [1:0][SLOT_BITS-1:0]            slot,
  output logic [1:0][63:0]                     key,
  output logic [TABLES-1:0][SLOTS-1:0]         complete_slots,
  output logic                                 credit
);

  logic checking;

  logic [1:0] fill;
  logic       half_written;
  logic       complete;
  logic       complete_half;

  // ---------------------------------------------------------------- halves
  assign fill[0] = port_valid && !port_half;
  assign fill[1] = port_valid && port_half;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic                  half_clk;
    logic                  half_valid;
    logic [TABLE_BITS-1:0] half_table;
    logic [SLOT_BITS-1:0]  half_slot;
    logic [63:0]           half_key;

    ppe_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill[half] || reset),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_table <= port_table;
      half_slot  <= port_slot;
      half_key   <= port_key;
    end

    always_ff @(posedge clk) begin
      if (reset)
        half_valid <= 1'b0;
      else
        half_valid <= fill[half] || (half_valid && !granted[half]);
    end

    assign valid[half]       = half_valid;
    assign table_index[half] = half_table;
    assign slot[half]        = half_slot;
    assign key[half]         = half_key;

    fill_into_free_half : assert property (
      @(posedge clk) disable iff (!checking)
      fill[half] |-> !valid[half] || granted[half]
    );
  end

  // ---------------------------------------------------------------- completion
  // The halves have separate arbiters, so either one can reach its store first.
  assign complete      = (granted[0] && granted[1]) || ((granted[0] || granted[1]) && half_written);
  assign complete_half = granted[1];

  always_ff @(posedge clk) begin
    if (reset)
      half_written <= 1'b0;
    else
      half_written <= !complete && (half_written || granted[0] || granted[1]);
  end

  always_comb begin
    complete_slots = '0;
    if (complete)
      complete_slots[table_index[complete_half]][slot[complete_half]] = 1'b1;
  end

  // ---------------------------------------------------------------- credit
  always_ff @(posedge clk) begin
    if (reset)
      credit <= 1'b0;
    else
      credit <= complete;
  end

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
