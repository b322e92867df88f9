// ============================================================================
// ppe_pin_timing.sv
// Output changes away from clock edges, and the reset pin gate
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

// ---------------------------------------------------------------- pin gate
// The handshake pins are gated by a copy of the reset synchronizer's output,
// so they are low from the third rising edge at which rst_n is seen low. They
// also stay low for the one cycle between the gate's rise and the logic
// leaving reset, which needs rst_n to have been low for four edges or more.
// In the first cycle out of such a reset only tbl_rsp_ready is high, since
// the run bits are cleared and the reply registers are empty.
module ppe_pin_gate_timing
  import ppe_tb_pkg::*;
(
  input  logic       clock,
  input  logic       rst_n,
  input  logic       hdr_in_tready,
  input  logic       hdr_out_tvalid,
  input  logic [3:0] tbl_req_valid,
  input  logic [3:0] tbl_rsp_ready
);

  localparam real MARGIN_NS = 0.001;
  localparam int  GATE_EDGE = 3;
  localparam int  RESET_EDGE = 4;

  logic [RESET_EDGE+3:0] seen_low;
  logic [9:0]            handshakes;
  longint                gated_cycles;
  longint                release_cycles;
  longint                first_cycles;

  initial begin
    seen_low       = '0;
    gated_cycles   = 0;
    release_cycles = 0;
    first_cycles   = 0;
  end

  // seen_low[0] is the edge just passed, seen_low[k] the edge k before it.
  always begin
    bit gated;
    bit releasing;
    bit first_out;

    @(posedge clock);
    seen_low = {seen_low[RESET_EDGE+2:0], rst_n === 1'b0};
    gated     = seen_low[GATE_EDGE-1];
    releasing = !gated && seen_low[GATE_EDGE +: RESET_EDGE] == '1;
    first_out = seen_low[GATE_EDGE:0] == '0 && seen_low[GATE_EDGE+1 +: RESET_EDGE] == '1;
    #(MARGIN_NS);
    handshakes = {hdr_in_tready, hdr_out_tvalid, tbl_req_valid, tbl_rsp_ready};
    if (first_out) begin
      first_cycles++;
      if (handshakes !== 10'b00_0000_1111)
        bench_fail($sformatf("%0.3f ns: handshake pins %b (hdr_in_tready, hdr_out_tvalid, tbl_req_valid, tbl_rsp_ready) in the first cycle out of reset, expected 0000001111",
                             $realtime, handshakes));
    end
    if (gated || releasing) begin
      gated_cycles   += gated;
      release_cycles += releasing;
      if (handshakes !== '0)
        bench_fail($sformatf("%0s %0.3f ns: handshake pins %b (hdr_in_tready, hdr_out_tvalid, tbl_req_valid, tbl_rsp_ready) not low %0s",
                             gated ? "gated" : "releasing", $realtime, handshakes,
                             gated ? "from the third edge with rst_n low"
                                   : "in the cycle before the logic leaves reset"));
    end
  end

endmodule
