// ============================================================================
// ppe_round_robin.sv
// Round-robin arbiter starting after the last grant
// ============================================================================

module ppe_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] candidate;
  logic [INDEX_BITS-1:0] winner;
  logic                  found;

  // ---------------------------------------------------------------- pick
  // WIDTH is a power of two, so the candidate index wraps by itself.
  always_comb begin
    grant     = '0;
    candidate = last;
    winner    = last;
    found     = 1'b0;
    for (int step = 1; step <= WIDTH; step++) begin
      candidate = last + INDEX_BITS'(step);
      if (!found && request[candidate]) begin
        found  = 1'b1;
        winner = candidate;
      end
    end
    if (found)
      grant[winner] = 1'b1;
  end

  // ---------------------------------------------------------------- pointer
  always_ff @(posedge clk) begin
    if (reset)
      last <= INDEX_BITS'(WIDTH - 1);
    else if (found)
      last <= winner;
  end

endmodule
