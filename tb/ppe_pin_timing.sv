// ============================================================================
// ppe_pin_timing.sv
// Outputs change only just after their clock edges
// ============================================================================

`timescale 1ns/1ps

module ppe_pin_timing
  import ppe_tb_pkg::*;
#(
  parameter int    WIDTH = 1,
  parameter string NAME  = "output"
)
(
  input  logic             clock,
  input  logic [WIDTH-1:0] outputs
);

  localparam real MARGIN_NS = 0.001;

  logic [WIDTH-1:0] after_edge;
  logic [WIDTH-1:0] before_edge;
  realtime          previous_edge;
  realtime          period;
  longint           checked;

  initial begin
    previous_edge = 0;
    period        = 0;
    checked       = 0;
  end

  // The period is measured between the first two edges. Each cycle the
  // outputs are sampled a picosecond after the edge and a picosecond before
  // the next, and must not differ.
  always begin
    @(posedge clock);
    if (previous_edge != 0 && period == 0)
      period = $realtime - previous_edge;
    previous_edge = $realtime;
    if (period != 0) begin
      #(MARGIN_NS);
      after_edge = outputs;
      #(period - 2 * MARGIN_NS);
      before_edge = outputs;
      checked++;
      if (before_edge !== after_edge)
        bench_fail($sformatf("%s changed between %0.3f ns and %0.3f ns, away from a rising edge of its clock: %h then %h",
                             NAME, previous_edge + MARGIN_NS, $realtime, after_edge, before_edge));
    end
  end

endmodule
