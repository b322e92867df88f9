// ============================================================================
// ppe_data_lane.sv
// Reply data lane of one engine, round-robin by table
// ============================================================================

module ppe_data_lane
  import ppe_pkg::*;
#(
  parameter int ENGINE_INDEX = 0
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [TABLES-1:0]                    offer,
  input  logic [TABLES-1:0][ENGINE_BITS-1:0]   offer_engine,
  input  logic [TABLES-1:0][SLOT_BITS-1:0]     offer_slot,
  input  logic [TABLES-1:0][63:0]              offer_data,
  output logic [TABLES-1:0]                    grant,
  output logic                                 data_valid,
  output logic [SLOT_BITS-1:0]                 data_slot,
  output logic [63:0]                          data_word
);

  logic [TABLES-1:0]    request;
  logic [SLOT_BITS-1:0] granted_slot;
  logic [63:0]          granted_data;
  logic                 lane_clk;

  // ---------------------------------------------------------------- arbitration
  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++)
      request[table_index] = offer[table_index] && (int'(offer_engine[table_index]) == ENGINE_INDEX);
  end

  ppe_round_robin #(
    .WIDTH (TABLES)
  ) u_round_robin (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    granted_slot = '0;
    granted_data = '0;
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      if (grant[table_index]) begin
        granted_slot = granted_slot | offer_slot[table_index];
        granted_data = granted_data | offer_data[table_index];
      end
    end
  end

  // ---------------------------------------------------------------- lane register
  always_ff @(posedge clk) begin
    if (reset)
      data_valid <= 1'b0;
    else
      data_valid <= |grant;
  end

  ppe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((|grant) || reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    data_slot <= granted_slot;
    data_word <= granted_data;
  end

endmodule
