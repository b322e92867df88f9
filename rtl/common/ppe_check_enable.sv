// ============================================================================
// ppe_check_enable.sv
// Enable for assertions once the reset has acted
// ============================================================================

module ppe_check_enable (
  input  logic clk,
  input  logic reset,
  output logic checking
);

  // Runs from a random start fill the reset pipeline at random, which can
  // look like a reset of up to four cycles before the real one arrives. The
  // reset counts only after five cycles in a row, one more than the longest
  // pipeline from a reset pin. Nothing but assertions reads the result, and
  // synthesis removes it.
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      if (reset_cycles < 5)
        reset_cycles <= reset_cycles + 1;
    end else if (reset_cycles < 5) begin
      reset_cycles <= 0;
    end
  end

  assign checking = reset_cycles >= 5 && reset === 1'b0;

endmodule
