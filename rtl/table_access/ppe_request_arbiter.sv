// ============================================================================
// ppe_request_arbiter.sv
// Engine arbiter and write port of one request store
// ============================================================================

module ppe_request_arbiter
  import ppe_pkg::*;
#(
  parameter int TABLE_INDEX = 0
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [ENGINES-1:0]                      valid,
  input  logic [ENGINES-1:0][TABLE_BITS-1:0]      table_index,
  input  logic [ENGINES-1:0][SLOT_BITS-1:0]       slot,
  input  logic [ENGINES-1:0][63:0]                key,
  output logic [ENGINES-1:0]                      grant,
  output logic                                    write_enable,
  output logic [ROW_BITS-1:0]                     write_row,
  output logic [63:0]                             write_key
);

  logic [ENGINES-1:0] request;

  // ---------------------------------------------------------------- arbitration
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      request[engine] = valid[engine] && (int'(table_index[engine]) == TABLE_INDEX);
  end

  ppe_round_robin #(
    .WIDTH (ENGINES)
  ) u_round_robin (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .grant   (grant)
  );

  // ---------------------------------------------------------------- store write
  always_comb begin
    write_enable = |grant;
    write_row    = '0;
    write_key    = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant[engine]) begin
        write_row = write_row | {ENGINE_BITS'(engine), slot[engine]};
        write_key = write_key | key[engine];
      end
    end
  end

endmodule
