// ============================================================================
// ppe_header_sink.sv
// Header output stream ready patterns
// ============================================================================

`timescale 1ns/1ps

module ppe_header_sink
  import ppe_tb_pkg::*;
(
  input  logic clk,
  output logic tready
);

  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_STRETCHES } ready_mode_t;

  ready_mode_t mode;
  int          percent;
  int          stretch_max;
  int          stretch_left;
  bit          level;
  ppe_random   random = new(seed_of("header sink"));

  initial begin
    mode         = READY_ALWAYS;
    percent      = 100;
    stretch_max  = 1;
    stretch_left = 0;
    level        = 1'b1;
    tready       = 1'b1;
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
    tready <= level;
  end

endmodule
