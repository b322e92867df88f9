// ============================================================================
// ppe_header_source.sv
// Header input stream driver with idle-cycle patterns
// ============================================================================

`timescale 1ns/1ps

module ppe_header_source
  import ppe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic [7:0]   tuser
);

  typedef struct {
    header_t  data;
    bit [7:0] sequence_number;
    bit [3:0] last_beats;
  } item_t;

  item_t     queue [$];
  int        beat;
  int        gap_percent;
  int        gap_max;
  int        gap_left;
  int        headers_sent;
  int        headers_dropped;
  ppe_random random = new(seed_of("header source"));

  initial begin
    beat            = 0;
    gap_percent     = 0;
    gap_max         = 0;
    gap_left        = 0;
    headers_sent    = 0;
    headers_dropped = 0;
    tvalid          = 1'b0;
    tdata           = '0;
    tlast           = 1'b0;
    tuser           = '0;
  end

  // ---------------------------------------------------------------- control
  function automatic void push(input header_t data, input bit [7:0] sequence_number,
                               input bit [3:0] last_beats = 4'b1000);
    item_t item;
    item.data            = data;
    item.sequence_number = sequence_number;
    item.last_beats      = last_beats;
    queue.push_back(item);
  endfunction

  // A gap of 1 to gap_max idle cycles starts before a beat with gap_percent odds.
  function automatic void set_gaps(input int percent, input int maximum);
    gap_percent = percent;
    gap_max     = maximum;
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic bit busy();
    return queue.size() != 0;
  endfunction

  // ---------------------------------------------------------------- stream
  // The upstream block shares the core reset, so a header cut by a reset is
  // dropped and the next one starts at beat 0. Beat 0 is still offered while
  // the reset is asserted.
  always @(posedge clk) begin
    bit offer;

    if (!rst_n) begin
      if (beat != 0 && queue.size() != 0) begin
        void'(queue.pop_front());
        headers_dropped++;
      end
      beat     = 0;
      gap_left = 0;
    end else if (tvalid && tready) begin
      if (beat == HEADER_BEATS - 1) begin
        void'(queue.pop_front());
        headers_sent++;
        beat = 0;
      end else begin
        beat++;
      end
      if (gap_percent != 0 && random.chance(gap_percent))
        gap_left = random.range(1, gap_max);
    end

    offer = 1'b0;
    if (tvalid && !tready && rst_n)
      offer = 1'b1;
    else if (queue.size() != 0) begin
      if (gap_left > 0)
        gap_left--;
      else
        offer = 1'b1;
    end

    if (offer) begin
      tvalid <= 1'b1;
      tdata  <= queue[0].data[256*beat +: 256];
      tlast  <= queue[0].last_beats[beat];
      tuser  <= (beat == 0) ? queue[0].sequence_number : 8'(random.next());
    end else begin
      tvalid <= 1'b0;
      tdata  <= 256'(random.header());
      tlast  <= random.chance(50);
      tuser  <= 8'(random.next());
    end
  end

endmodule
