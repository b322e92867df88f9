// ============================================================================
// ppe_check_enable.sv
// Enable for assertions once the reset has acted
// ============================================================================

module ppe_check_enable (
  input  logic clk,
  input  logic reset,
  output logic checking
);

  // Gate-level runs start every flip-flop at random, so the reset counts only
  // after it has been high for two cycles in a row. Nothing but assertions
  // reads the result, and synthesis removes it.
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      if (reset_cycles < 2)
        reset_cycles <= reset_cycles + 1;
    end else if (reset_cycles < 2) begin
      reset_cycles <= 0;
    end
  end

  assign checking = reset_cycles >= 2 && reset === 1'b0;

endmodule
