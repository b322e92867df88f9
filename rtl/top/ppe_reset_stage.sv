// ============================================================================
// ppe_reset_stage.sv
// Second reset pipeline flip-flop beside one unit
// ============================================================================

module ppe_reset_stage (
  input  logic clk,
  input  logic reset_in,
  output logic reset
);

  always_ff @(posedge clk)
    reset <= reset_in;

endmodule
