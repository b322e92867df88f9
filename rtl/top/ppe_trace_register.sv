// ============================================================================
// ppe_trace_register.sv
// Issue trace output register of the four engines
// ============================================================================

module ppe_trace_register
  import ppe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [ENGINES-1:0]            engine_valid,
  input  logic [ENGINES*SLOT_BITS-1:0]  engine_slot,
  input  logic [ENGINES*PC_BITS-1:0]    engine_pc,
  output logic [ENGINES-1:0]            trace_valid,
  output logic [ENGINES*SLOT_BITS-1:0]  trace_slot,
  output logic [ENGINES*PC_BITS-1:0]    trace_pc
);

  always_ff @(posedge clk) begin
    if (rst)
      trace_valid <= '0;
    else
      trace_valid <= engine_valid;
    trace_slot <= engine_slot;
    trace_pc   <= engine_pc;
  end

endmodule
