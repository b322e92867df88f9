// ============================================================================
// ppe_model_assembler.sv
// Reference model of the done queue and output assembler
// ============================================================================

module ppe_model_assembler
  import ppe_pkg::*;
  import ppe_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_gate_n,

  input  logic [3:0]   done_valid,
  input  logic [15:0]  done_slot,
  input  logic [3:0]   done_illegal,
  output logic [3:0]   done_event,
  output logic [3:0]   done_event_illegal,

  output logic [3:0]   read_valid,
  output logic [15:0]  read_slot,
  output logic [11:0]  read_row,
  input  logic [511:0] read_data,

  output logic [63:0]  free,
  input  logic [511:0] sequence_numbers,

  output logic [255:0] hdr_out_tdata,
  output logic         hdr_out_tvalid,
  input  logic         hdr_out_tready,
  output logic         hdr_out_tlast,
  output logic [8:0]   hdr_out_tuser
);

  localparam int RETURN_STAGES = 5;

  function automatic logic [1:0] next_channel(input logic [1:0] channel);
    return (channel == 2'(READ_CHANNELS - 1)) ? 2'd0 : channel + 2'd1;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // ---------------------------------------------------------------- done input registers and queues
  logic [3:0]        done_slot_q [ENGINES];
  logic [3:0]        done_queue  [ENGINES][SLOTS];
  logic [3:0]        queue_head  [ENGINES];
  logic [4:0]        queue_count [ENGINES];
  logic [1:0]        last_engine;

  // ---------------------------------------------------------------- readout channels
  logic [1:0]        give_channel;
  logic [3:0]        channel_next   [READ_CHANNELS];
  logic [1:0]        channel_engine [READ_CHANNELS];
  logic [3:0]        channel_slot   [READ_CHANNELS];
  logic [7:0]        channel_seq    [READ_CHANNELS];
  logic [7:0]        channel_filled [READ_CHANNELS];
  logic [127:0]      channel_rows   [READ_CHANNELS][HDR_ROWS];
  logic [7:0]        channel_row_seq [READ_CHANNELS][HDR_ROWS];

  // ---------------------------------------------------------------- readout returns
  // Stage 0 runs beside the read port register, and the engine's data
  // arrives with the last stage, four cycles after the request is on the port.
  logic              return_valid   [ENGINES][RETURN_STAGES];
  logic [1:0]        return_channel [ENGINES][RETURN_STAGES];
  logic [2:0]        return_row     [ENGINES][RETURN_STAGES];
  logic [7:0]        return_seq     [ENGINES][RETURN_STAGES];

  // ---------------------------------------------------------------- output register
  logic              out_valid;
  logic [1:0]        out_channel;
  logic [1:0]        out_beat;

  // ==========================================================================
  // Give, request and output decisions
  // ==========================================================================

  logic [5:0]        head;
  logic              give;
  logic [3:0]        engine_busy;
  logic [3:0]        engine_ready;
  logic [1:0]        give_engine;
  logic [3:0]        engine_request;
  logic [3:0]        engine_requests_seen;
  logic              request [READ_CHANNELS];
  logic              out_taken;
  logic              out_load;
  logic [7:0]        filled_next [READ_CHANNELS];
  logic [3:0]        push_index [ENGINES];

  always_comb begin
    // one readout from an engine at a time
    engine_busy = '0;
    for (int c = 0; c < READ_CHANNELS; c++)
      if (channel_next[c] != 4'd8)
        engine_busy[channel_engine[c]] = 1'b1;

    for (int e = 0; e < ENGINES; e++)
      engine_ready[e] = queue_count[e] != '0 && !engine_busy[e];

    give_engine = first_after_4(engine_ready, last_engine);
    head        = {give_engine, done_queue[give_engine][queue_head[give_engine]]};
    give        = engine_ready != '0 && channel_next[give_channel] == 4'd8;

    engine_request       = '0;
    engine_requests_seen = '0;
    for (int c = 0; c < READ_CHANNELS; c++) begin
      request[c] = channel_next[c] != 4'd8 && !channel_filled[c][channel_next[c][2:0]];
      if (request[c]) begin
        engine_requests_seen[channel_engine[c]] = engine_request[channel_engine[c]];
        engine_request[channel_engine[c]]       = 1'b1;
      end
    end

    hdr_out_tvalid = rst_gate_n && out_valid;
    out_taken      = out_valid && hdr_out_tready;
    out_load       = (!out_valid || out_taken)
                     && channel_filled[out_channel][{out_beat, 1'b0}]
                     && channel_filled[out_channel][{out_beat, 1'b1}];

    for (int c = 0; c < READ_CHANNELS; c++) begin
      filled_next[c] = channel_filled[c];
      if (out_load && out_channel == 2'(c))
        filled_next[c] &= ~(8'b11 << {out_beat, 1'b0});
      for (int e = 0; e < ENGINES; e++)
        if (return_valid[e][RETURN_STAGES-1] && return_channel[e][RETURN_STAGES-1] == 2'(c))
          filled_next[c] |= 8'b1 << return_row[e][RETURN_STAGES-1];
    end

    for (int e = 0; e < ENGINES; e++)
      push_index[e] = queue_head[e] + 4'(queue_count[e]);

    free = '0;
    for (int e = 0; e < ENGINES; e++)
      if (read_valid[e] && read_row[3*e +: 3] == 3'd7)
        free[{2'(e), read_slot[4*e +: 4]}] = 1'b1;
  end

  // ==========================================================================
  // Sequential
  // ==========================================================================

  always_ff @(posedge clk) begin
    // ---------------------------------------------------------------- datapath registers
    for (int e = 0; e < ENGINES; e++) begin
      done_slot_q[e] <= done_slot[4*e +: 4];
      if (done_event[e])
        done_queue[e][push_index[e]] <= done_slot_q[e];
    end

    if (give) begin
      channel_engine[give_channel] <= head[5:4];
      channel_slot[give_channel]   <= head[3:0];
      channel_seq[give_channel]    <= sequence_numbers[8*head +: 8];
    end

    for (int c = 0; c < READ_CHANNELS; c++)
      if (request[c]) begin
        read_slot[4*channel_engine[c] +: 4] <= channel_slot[c];
        read_row[3*channel_engine[c] +: 3]  <= channel_next[c][2:0];
      end

    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < READ_CHANNELS; c++)
        if (request[c] && channel_engine[c] == 2'(e)) begin
          return_channel[e][0] <= 2'(c);
          return_row[e][0]     <= channel_next[c][2:0];
          return_seq[e][0]     <= channel_seq[c];
        end
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        return_channel[e][stage] <= return_channel[e][stage-1];
        return_row[e][stage]     <= return_row[e][stage-1];
        return_seq[e][stage]     <= return_seq[e][stage-1];
      end
      if (return_valid[e][RETURN_STAGES-1]) begin
        channel_rows[return_channel[e][RETURN_STAGES-1]][return_row[e][RETURN_STAGES-1]]
          <= read_data[128*e +: 128];
        channel_row_seq[return_channel[e][RETURN_STAGES-1]][return_row[e][RETURN_STAGES-1]]
          <= return_seq[e][RETURN_STAGES-1];
      end
    end

    if (out_load) begin
      hdr_out_tdata <= {channel_rows[out_channel][{out_beat, 1'b1}], channel_rows[out_channel][{out_beat, 1'b0}]};
      hdr_out_tlast <= out_beat == 2'd3;
      hdr_out_tuser <= {out_beat == '0, channel_row_seq[out_channel][{out_beat, 1'b0}]};
    end

    // ---------------------------------------------------------------- control registers
    if (rst) begin
      done_event         <= '0;
      done_event_illegal <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        queue_head[e]  <= '0;
        queue_count[e] <= '0;
      end
      last_engine        <= 2'd3;
      give_channel       <= '0;
      for (int c = 0; c < READ_CHANNELS; c++) begin
        channel_next[c]   <= 4'd8;
        channel_filled[c] <= '0;
      end
      read_valid         <= '0;
      for (int e = 0; e < ENGINES; e++)
        for (int stage = 0; stage < RETURN_STAGES; stage++)
          return_valid[e][stage] <= 1'b0;
      out_valid          <= 1'b0;
      out_channel        <= '0;
      out_beat           <= '0;
    end else begin
      done_event         <= done_valid;
      done_event_illegal <= done_illegal & done_valid;
      for (int e = 0; e < ENGINES; e++) begin
        if (give && give_engine == 2'(e))
          queue_head[e] <= queue_head[e] + 4'd1;
        queue_count[e] <= queue_count[e] + 5'(done_event[e]) - 5'(give && give_engine == 2'(e));
      end

      if (give) begin
        give_channel <= next_channel(give_channel);
        last_engine  <= give_engine;
      end
      for (int c = 0; c < READ_CHANNELS; c++) begin
        if (give && give_channel == 2'(c))
          channel_next[c] <= '0;
        else if (request[c])
          channel_next[c] <= channel_next[c] + 4'd1;
        channel_filled[c] <= filled_next[c];
      end

      for (int e = 0; e < ENGINES; e++) begin
        read_valid[e]      <= engine_request[e];
        return_valid[e][0] <= engine_request[e];
        for (int stage = 1; stage < RETURN_STAGES; stage++)
          return_valid[e][stage] <= return_valid[e][stage-1];
      end

      if (out_load) begin
        out_valid <= 1'b1;
        out_beat  <= out_beat + 2'd1;
        if (out_beat == 2'd3)
          out_channel <= next_channel(out_channel);
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start with the first reset, because flops power up unknown.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
    if (checks_armed && !rst) begin
      if (engine_requests_seen != '0)
        $error("ppe_model_assembler: two readout channels on one engine port");
      for (int e = 0; e < ENGINES; e++)
        if (queue_count[e] + 5'(done_event[e]) > 5'(SLOTS))
          $error("ppe_model_assembler: done queue %0d overflow", e);
    end
  end

endmodule
