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
  output logic core_sync_n,
  output logic core_reset_early,
  output logic core_reset,
  output logic fabric_sync_n,
  output logic fabric_reset_early,
  output logic fabric_reset
);

  // ---------------------------------------------------------------- core domain
  ppe_reset_sync u_core_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_sync_n)
  );

  // The first flop also drives the partitions, which add the second inside.
  always_ff @(posedge clk) begin
    core_reset_early <= ~core_sync_n;
    core_reset       <= core_reset_early;
  end

  // ---------------------------------------------------------------- fabric domain
  ppe_reset_sync u_fabric_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .scan_mode    (scan_mode),
    .sync_reset_n (fabric_sync_n)
  );

  always_ff @(posedge hclk) begin
    fabric_reset_early <= ~fabric_sync_n;
    fabric_reset       <= fabric_reset_early;
  end

endmodule
