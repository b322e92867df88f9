// ============================================================================
// ppe_sync.sv
// Two-flip-flop synchronizer for one level signal
// ============================================================================

module ppe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // No reset: the first stage may go metastable and must feed only the second.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
