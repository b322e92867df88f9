// ============================================================================
// ppe_model_dispatcher.sv
// Reference model of the header dispatcher and load channels
// ============================================================================

module ppe_model_dispatcher
  import ppe_pkg::*;
  import ppe_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_gate_n,
  input  logic [3:0]   run,

  input  logic [255:0] hdr_in_tdata,
  input  logic         hdr_in_tvalid,
  output logic         hdr_in_tready,
  input  logic         hdr_in_tlast,
  input  logic [8:0]   hdr_in_tuser,

  output logic [3:0]   load_valid,
  output logic [15:0]  load_slot,
  output logic [11:0]  load_row,
  output logic [511:0] load_data,
  input  logic [3:0]   load_credit,

  input  logic [63:0]  free,
  output logic [63:0]  allocated,
  output logic [511:0] sequence_numbers,
  output logic         frame_error
);

  // ==========================================================================
  // State
  // ==========================================================================

  // ---------------------------------------------------------------- input stream
  logic [1:0]        in_beat;
  logic              in_channel;
  logic              in_frame_bad;
  logic [1:0]        last_engine;

  // ---------------------------------------------------------------- load channels
  logic              channel_busy   [2];
  logic [1:0]        channel_engine [2];
  logic [3:0]        channel_slot   [2];
  logic [3:0]        channel_next   [2];
  logic [7:0]        channel_filled [2];
  logic [127:0]      channel_rows   [2][HDR_ROWS];

  // ---------------------------------------------------------------- engine credits
  logic [2:0]        credit_count [ENGINES];
  logic [3:0]        credit_returned;

  // ==========================================================================
  // Input acceptance
  // ==========================================================================

  logic [3:0]        eligible;
  logic              in_ready;
  logic              take;
  logic              discard;
  logic              accept;
  logic              frame_bad;
  logic [1:0]        chosen_engine;
  logic [3:0]        chosen_slot;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      eligible[e] = run[e] && allocated[16*e +: 16] != '1
                    && !(channel_busy[!in_channel] && channel_engine[!in_channel] == 2'(e));
    chosen_engine = first_after_4(eligible, last_engine);
    chosen_slot   = lowest_16(~allocated[16*chosen_engine +: 16]);

    in_ready      = !rst && (in_beat != '0 || (!channel_busy[in_channel] && eligible != '0));
    hdr_in_tready = rst_gate_n && in_ready;
    take          = hdr_in_tvalid && in_ready;
    discard       = take && in_beat == '0 && !hdr_in_tuser[8];
    accept        = take && !discard;

    // A header counts once, on its fourth beat, however many of its beats are wrong.
    frame_bad     = in_beat == 2'd3 ? !hdr_in_tlast : hdr_in_tlast;
    if (in_beat != '0)
      frame_bad = frame_bad || hdr_in_tuser[8];
    frame_error   = discard || (accept && in_beat == 2'd3 && (in_frame_bad || frame_bad));
  end

  // ==========================================================================
  // Row sends
  // ==========================================================================

  logic              send        [2];
  logic [7:0]        filled_next [2];
  logic [3:0]        sent_to_engine;

  always_comb begin
    sent_to_engine = '0;
    for (int c = 0; c < 2; c++) begin
      send[c] = channel_busy[c] && channel_next[c] < 4'd8
                && channel_filled[c][channel_next[c][2:0]]
                && (credit_count[channel_engine[c]] != '0 || credit_returned[channel_engine[c]]);
      if (send[c])
        sent_to_engine[channel_engine[c]] = 1'b1;
      filled_next[c] = (channel_filled[c] & ~(send[c] ? 8'b1 << channel_next[c][2:0] : 8'b0))
                       | ((accept && in_channel == 1'(c)) ? 8'b11 << {in_beat, 1'b0} : 8'b0);
    end
  end

  // ==========================================================================
  // Sequential
  // ==========================================================================

  always_ff @(posedge clk) begin
    // ---------------------------------------------------------------- datapath registers
    if (accept) begin
      channel_rows[in_channel][{in_beat, 1'b0}] <= hdr_in_tdata[127:0];
      channel_rows[in_channel][{in_beat, 1'b1}] <= hdr_in_tdata[255:128];
      if (in_beat == '0)
        sequence_numbers[8*{chosen_engine, chosen_slot} +: 8] <= hdr_in_tuser[7:0];
    end
    if (accept && in_beat == '0) begin
      channel_engine[in_channel] <= chosen_engine;
      channel_slot[in_channel]   <= chosen_slot;
    end

    for (int c = 0; c < 2; c++)
      if (send[c]) begin
        load_slot[4*channel_engine[c] +: 4]   <= channel_slot[c];
        load_row[3*channel_engine[c] +: 3]    <= channel_next[c][2:0];
        load_data[128*channel_engine[c] +: 128] <= channel_rows[c][channel_next[c][2:0]];
      end

    // ---------------------------------------------------------------- control registers
    if (rst) begin
      in_beat         <= '0;
      in_channel      <= 1'b0;
      in_frame_bad    <= 1'b0;
      last_engine     <= 2'd3;
      channel_busy[0] <= 1'b0;
      channel_busy[1] <= 1'b0;
      channel_filled[0] <= '0;
      channel_filled[1] <= '0;
      channel_next[0] <= 4'd8;
      channel_next[1] <= 4'd8;
      for (int e = 0; e < ENGINES; e++)
        credit_count[e] <= 3'(LOAD_CREDITS);
      credit_returned <= '0;
      load_valid      <= '0;
      allocated       <= '0;
    end else begin
      if (accept) begin
        in_beat       <= in_beat + 2'd1;
        in_frame_bad  <= in_beat != 2'd3 && (in_frame_bad || frame_bad);
        if (in_beat == 2'd3)
          in_channel <= !in_channel;
        if (in_beat == '0)
          last_engine <= chosen_engine;
      end

      for (int c = 0; c < 2; c++) begin
        channel_filled[c] <= filled_next[c];
        if (accept && in_beat == '0 && in_channel == 1'(c)) begin
          channel_busy[c] <= 1'b1;
          channel_next[c] <= '0;
        end else if (send[c]) begin
          channel_next[c] <= channel_next[c] + 4'd1;
          if (channel_next[c] == 4'd7)
            channel_busy[c] <= 1'b0;
        end
      end

      for (int e = 0; e < ENGINES; e++)
        credit_count[e] <= credit_count[e] + 3'(credit_returned[e]) - 3'(sent_to_engine[e]);
      credit_returned <= load_credit;
      load_valid      <= sent_to_engine;

      allocated <= (allocated & ~free)
                   | ((accept && in_beat == '0) ? 64'(1) << {chosen_engine, chosen_slot} : '0);
    end
  end

endmodule
