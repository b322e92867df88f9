// ============================================================================
// ppe_reset_sync.sv
// Reset synchronizer, synchronized assertion and release
// ============================================================================

module ppe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic synced_n,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign synced_n = stage2;

  // In test mode the pin drives the reset directly, so scan controls it.
  assign sync_reset_n = scan_mode ? reset_n : stage2;

endmodule
