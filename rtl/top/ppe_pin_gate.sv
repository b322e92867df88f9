// ============================================================================
// ppe_pin_gate.sv
// Copy of the reset pin gate beside one pin group
// ============================================================================

module ppe_pin_gate (
  input  logic clk,
  input  logic sync_n,
  input  logic reset_n,
  input  logic scan_mode,
  output logic gate_n
);

  logic copy_n;

  always_ff @(posedge clk)
    copy_n <= sync_n;

  // The bypass stands after the copy, so that chain data in the copy never
  // reaches a handshake pin during shift.
  assign gate_n = scan_mode ? reset_n : copy_n;

endmodule
