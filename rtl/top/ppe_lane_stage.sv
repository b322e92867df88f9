// ============================================================================
// ppe_lane_stage.sv
// Register stage on one engine's lanes to the table access
// ============================================================================

module ppe_lane_stage
  import ppe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_early,
  input  logic                        scan_en,

  // request port of the engine
  input  logic                        engine_req_valid,
  input  logic                        engine_req_half,
  input  logic [TABLE_BITS-1:0]       engine_req_table,
  input  logic [SLOT_BITS-1:0]        engine_req_slot,
  input  logic [63:0]                 engine_req_key,
  output logic                        engine_req_credit,

  // request port of the table access
  output logic                        table_req_valid,
  output logic                        table_req_half,
  output logic [TABLE_BITS-1:0]       table_req_table,
  output logic [SLOT_BITS-1:0]        table_req_slot,
  output logic [63:0]                 table_req_key,
  input  logic                        table_req_credit,

  // wake lanes and data lane
  input  logic [TABLES-1:0]           table_wake_valid,
  input  logic [TABLES*SLOT_BITS-1:0] table_wake_slot,
  input  logic                        table_data_valid,
  input  logic [SLOT_BITS-1:0]        table_data_slot,
  input  logic [63:0]                 table_data_word,
  output logic [TABLES-1:0]           engine_wake_valid,
  output logic [TABLES*SLOT_BITS-1:0] engine_wake_slot,
  output logic                        engine_data_valid,
  output logic [SLOT_BITS-1:0]        engine_data_slot,
  output logic [63:0]                 engine_data_word
);

  // ---------------------------------------------------------------- reset stage
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= rst_early;

  // ---------------------------------------------------------------- request buffer
  // One request, both beats. The engine's credit comes back when beat 1
  // leaves, and beat 0 leaves only on the table access's credit, so neither
  // loop is longer than five cycles.
  logic                  pending;
  logic                  sending_high;
  logic                  table_credit;
  logic                  engine_credit;
  logic [TABLE_BITS-1:0] request_table;
  logic [SLOT_BITS-1:0]  request_slot;
  logic [63:0]           key_low;
  logic [63:0]           key_high;
  logic                  send_low;

  assign send_low = pending & table_credit & ~sending_high;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending       <= 1'b0;
      sending_high  <= 1'b0;
      table_credit  <= 1'b1;
      engine_credit <= 1'b0;
    end else begin
      pending       <= (pending & ~send_low) | (engine_req_valid & ~engine_req_half);
      sending_high  <= send_low;
      table_credit  <= (table_credit & ~send_low) | table_req_credit;
      engine_credit <= sending_high;
    end
  end

  logic low_clk;
  logic high_clk;

  ppe_clock_gate u_low_gate (
    .clk         (clk),
    .enable      ((engine_req_valid & ~engine_req_half) | reset_q),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  ppe_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((engine_req_valid & engine_req_half) | reset_q),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    request_table <= engine_req_table;
    request_slot  <= engine_req_slot;
    key_low       <= engine_req_key;
  end

  always_ff @(posedge high_clk)
    key_high <= engine_req_key;

  assign engine_req_credit = engine_credit;
  assign table_req_valid   = send_low | sending_high;
  assign table_req_half    = sending_high;
  assign table_req_table   = request_table;
  assign table_req_slot    = request_slot;
  assign table_req_key     = sending_high ? key_high : key_low;

  // ---------------------------------------------------------------- wake and data lanes
  always_ff @(posedge clk) begin
    if (reset_q) begin
      engine_wake_valid <= '0;
      engine_data_valid <= 1'b0;
    end else begin
      engine_wake_valid <= table_wake_valid;
      engine_data_valid <= table_data_valid;
    end
    engine_wake_slot <= table_wake_slot;
    engine_data_slot <= table_data_slot;
    engine_data_word <= table_data_word;
  end

endmodule
