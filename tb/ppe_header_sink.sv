// ============================================================================
// ppe_header_sink.sv
// Header output stream ready patterns and first-beat flag
// ============================================================================

`timescale 1ns/1ps

module ppe_header_sink
  import ppe_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  bit         armed,
  input  longint     cycle,
  output logic       tready,
  input  logic       tvalid,
  input  logic       tlast,
  input  logic [8:0] tuser
);

  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_STRETCHES } ready_mode_t;

  ready_mode_t mode;
  int          percent;
  int          stretch_max;
  int          stretch_left;
  bit          level;
  bit          hold;
  int          beat;
  bit          cut;
  bit [2:0]    reset_seen;
  int          headers_cut;
  int          restarts_seen;
  ppe_random   random = new(seed_of("header sink"));

  initial begin
    mode          = READY_ALWAYS;
    percent       = 100;
    stretch_max   = 1;
    stretch_left  = 0;
    level         = 1'b1;
    hold          = 1'b0;
    beat          = 0;
    cut           = 1'b0;
    reset_seen    = 3'b111;
    headers_cut   = 0;
    restarts_seen = 0;
    tready        = 1'b1;
  end

  function automatic void always_ready();
    mode = READY_ALWAYS;
  endfunction

  function automatic void random_ready(input int ready_percent);
    mode    = READY_RANDOM;
    percent = ready_percent;
  endfunction

  // Alternating stretches of ready and not ready, each 1 to maximum cycles.
  function automatic void stretches(input int maximum);
    mode        = READY_STRETCHES;
    stretch_max = maximum;
  endfunction

  // While held, ready stays low whatever the mode.
  function automatic void set_hold(input bit value);
    hold = value;
  endfunction

  function automatic int current_beat();
    return beat;
  endfunction

  // ---------------------------------------------------------------- ready
  always @(posedge clk) begin
    case (mode)
      READY_ALWAYS: level = 1'b1;
      READY_RANDOM: level = random.chance(percent);
      default: begin
        if (stretch_left == 0) begin
          level        = !level;
          stretch_left = random.range(1, stretch_max);
        end
        stretch_left--;
      end
    endcase
    tready <= level && !hold;
  end

  // ---------------------------------------------------------------- first-beat flag
  // tuser[8] is high on beat 0 only. A core reset may cut a header, and the
  // next beat after it must then start a header. Beats are still taken at
  // the three edges before the reset reaches the pins, so the cut is counted
  // from the edge at which rst_n was seen low three edges before.
  always @(posedge clk) begin
    bit first;

    if (armed && !reset_seen[2] && beat != 0 && !cut) begin
      cut = 1'b1;
      headers_cut++;
    end
    if (armed && tvalid === 1'b1 && tready === 1'b1) begin
      first = beat == 0 || cut;
      if (tuser[8] !== first)
        bench_fail($sformatf("cycle %0d: hdr_out_tuser[8] is %b on beat %0d%s", cycle, tuser[8], beat,
                             cut ? " after a core reset cut the header" : ""));
      if (cut)
        restarts_seen++;
      cut  = 1'b0;
      beat = (tlast === 1'b1) ? 0 : first ? 1 : (beat + 1) % HEADER_BEATS;
    end
    reset_seen = {reset_seen[1:0], rst_n === 1'b1};
  end

endmodule
