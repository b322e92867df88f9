// ============================================================================
// fakeregfile_128x64.sv
// Behavioural model of the 128x64 two-port register file macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic         rclk,
  input  logic         wclk,
  input  logic         ren_in,
  input  logic [6:0]   raddr_in,
  output logic [63:0]  rdata_out,
  input  logic         wen_in,
  input  logic [6:0]   waddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in
);

  logic [63:0] mem [0:128-1];

  // A mask bit of one writes its data bit.
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read of the row written at the same edge returns the old data.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
