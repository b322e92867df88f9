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
  input  longint       cycle,
  output logic [255:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic [8:0]   tuser
);

  typedef struct {
    header_t  data;
    bit [7:0] sequence_number;
    bit [3:0] last_beats;
    int       beats;
  } item_t;

  item_t     queue [$];
  int        beat;
  int        gap_percent;
  int        gap_max;
  int        gap_left;
  int        headers_sent;
  int        headers_dropped;
  bit        follow_reset;
  bit        paused;
  int        pause_at_beat;
  longint    first_beat_cycle;
  ppe_random random = new(seed_of("header source"));

  initial begin
    beat             = 0;
    gap_percent      = 0;
    gap_max          = 0;
    gap_left         = 0;
    headers_sent     = 0;
    headers_dropped  = 0;
    follow_reset     = 1'b1;
    paused           = 1'b0;
    pause_at_beat    = -1;
    first_beat_cycle = -1;
    tvalid           = 1'b0;
    tdata            = '0;
    tlast            = 1'b0;
    tuser            = '0;
  end

  // ---------------------------------------------------------------- control
  // A header of fewer than four beats is cut short, and the next header
  // starts on the following beat with its first-beat flag.
  function automatic void push(input header_t data, input bit [7:0] sequence_number,
                               input bit [3:0] last_beats = 4'b1000, input int beats = HEADER_BEATS);
    item_t item;
    item.data            = data;
    item.sequence_number = sequence_number;
    item.last_beats      = last_beats;
    item.beats           = beats;
    queue.push_back(item);
  endfunction

  // A gap of 1 to gap_max idle cycles starts before a beat with gap_percent odds.
  function automatic void set_gaps(input int percent, input int maximum);
    gap_percent = percent;
    gap_max     = maximum;
  endfunction

  // Holds the stream idle before the given beat of the next header, until resumed.
  function automatic void pause_before(input int beat_index);
    pause_at_beat = beat_index;
  endfunction

  function automatic void resume();
    pause_at_beat = -1;
    paused        = 1'b0;
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic bit busy();
    return queue.size() != 0;
  endfunction

  function automatic int current_beat();
    return beat;
  endfunction

  // ---------------------------------------------------------------- stream
  // By default the upstream block shares the core reset, so a header cut by
  // a reset is dropped and the next one starts at beat 0. Beat 0 is still
  // offered while the reset is asserted. A source that does not follow the
  // reset goes on with the beats of its header.
  always @(posedge clk) begin
    bit offer;

    if (!rst_n && follow_reset) begin
      if (beat != 0 && queue.size() != 0) begin
        void'(queue.pop_front());
        headers_dropped++;
      end
      beat     = 0;
      gap_left = 0;
    end else if (tvalid && tready) begin
      if (beat == 0)
        first_beat_cycle = cycle;
      if (beat == queue[0].beats - 1) begin
        void'(queue.pop_front());
        headers_sent++;
        beat = 0;
      end else begin
        beat++;
      end
      if (gap_percent != 0 && random.chance(gap_percent))
        gap_left = random.range(1, gap_max);
    end

    if (pause_at_beat == beat && !(tvalid && !tready))
      paused = 1'b1;

    offer = 1'b0;
    if (tvalid && !tready && (rst_n || !follow_reset))
      offer = 1'b1;
    else if (queue.size() != 0 && !paused) begin
      if (gap_left > 0)
        gap_left--;
      else
        offer = 1'b1;
    end

    if (offer) begin
      tvalid <= 1'b1;
      tdata  <= queue[0].data[256*beat +: 256];
      tlast  <= queue[0].last_beats[beat];
      tuser  <= (beat == 0) ? {1'b1, queue[0].sequence_number} : {1'b0, 8'(random.next())};
    end else begin
      tvalid <= 1'b0;
      tdata  <= 256'(random.header());
      tlast  <= random.chance(50);
      tuser  <= 9'(random.next());
    end
  end

endmodule
