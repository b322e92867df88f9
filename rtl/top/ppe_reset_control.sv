// ============================================================================
// ppe_reset_control.sv
// Reset synchronizers and pipelines of both clock domains
// ============================================================================

module ppe_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_mode,
  output logic core_synced_n,
  output logic core_reset_early,
  output logic fabric_sync_n,
  output logic fabric_reset_early,
  output logic fabric_reset
);

  // ---------------------------------------------------------------- core domain
  logic core_sync_n;

  ppe_reset_sync u_core_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .synced_n     (core_synced_n),
    .sync_reset_n (core_sync_n)
  );

  // The first stage drives every unit's own second stage, in the top beside
  // the unit and in each partition inside it.
  always_ff @(posedge clk)
    core_reset_early <= ~core_sync_n;

  // ---------------------------------------------------------------- fabric domain
  ppe_reset_sync u_fabric_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .scan_mode    (scan_mode),
    .synced_n     (),
    .sync_reset_n (fabric_sync_n)
  );

  always_ff @(posedge hclk) begin
    fabric_reset_early <= ~fabric_sync_n;
    fabric_reset       <= fabric_reset_early;
  end

endmodule
