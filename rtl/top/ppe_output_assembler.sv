// ============================================================================
// ppe_output_assembler.sv
// Done queues, three readout channels and the header output
// ============================================================================

module ppe_output_assembler
  import ppe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // engine done ports
  input  logic [ENGINES-1:0]               done_valid,
  input  logic [ENGINES*SLOT_BITS-1:0]     done_slot,
  input  logic [ENGINES-1:0]               done_illegal,

  // engine readout ports
  output logic [ENGINES-1:0]               read_valid,
  output logic [ENGINES*SLOT_BITS-1:0]     read_slot,
  output logic [ENGINES*HDR_ROW_BITS-1:0]  read_row,
  input  logic [ENGINES*128-1:0]           read_data,

  // sequence numbers from the dispatcher
  input  logic                             seq_write,
  input  logic [ENGINE_BITS+SLOT_BITS-1:0] seq_slot,
  input  logic [SEQ_BITS-1:0]              seq_number,

  // slots released to the dispatcher
  output logic [ENGINES-1:0]               release_valid,
  output logic [ENGINES*SLOT_BITS-1:0]     release_slot,

  // finished headers for the counters
  output logic [ENGINES-1:0]               finish_valid,
  output logic [ENGINES-1:0]               finish_illegal,

  // header output
  output logic [255:0]                     hdr_out_tdata,
  output logic                             hdr_out_valid,
  input  logic                             hdr_out_tready,
  output logic                             hdr_out_tlast,
  output logic [SEQ_BITS:0]                hdr_out_tuser
);

  logic checking;

  localparam int CHANNELS          = READ_CHANNELS;
  localparam int CHANNEL_BITS      = 2;
  localparam int STAGES            = 5;
  localparam int CLUSTER_SLOT_BITS = ENGINE_BITS + SLOT_BITS;

  function automatic logic [CHANNEL_BITS-1:0] following(input logic [CHANNEL_BITS-1:0] channel);
    return (channel == CHANNEL_BITS'(CHANNELS - 1)) ? '0 : channel + 1'b1;
  endfunction

  // ---------------------------------------------------------------- done input registers
  logic [ENGINES-1:0]            done_valid_q;
  logic [ENGINES*SLOT_BITS-1:0]  done_slot_q;
  logic [ENGINES-1:0]            done_illegal_q;

  always_ff @(posedge clk) begin
    if (rst)
      done_valid_q <= '0;
    else
      done_valid_q <= done_valid;
    done_slot_q    <= done_slot;
    done_illegal_q <= done_illegal;
  end

  assign finish_valid   = done_valid_q;
  assign finish_illegal = done_illegal_q & done_valid_q;

  // ---------------------------------------------------------------- done queues
  logic [ENGINES-1:0]            pop;
  logic [ENGINES-1:0]            head_valid;
  logic [ENGINES*SLOT_BITS-1:0]  head_slot;

  ppe_done_queue u_done_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (done_valid_q),
    .push_slot  (done_slot_q),
    .pop        (pop),
    .head_valid (head_valid),
    .head_slot  (head_slot)
  );

  // ---------------------------------------------------------------- sequence table
  logic [SEQ_BITS-1:0] seq_table [ENGINES*SLOTS];

  for (genvar i = 0; i < ENGINES * SLOTS; i++) begin : seq_entry
    logic                 entry_clk;
    logic [SEQ_BITS-1:0]  number;

    ppe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((seq_write & (seq_slot == CLUSTER_SLOT_BITS'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      number <= seq_number;

    assign seq_table[i] = number;
  end

  // ---------------------------------------------------------------- readout channel state
  logic [CHANNEL_BITS-1:0]       next_channel;
  logic [CHANNELS-1:0]           holding;
  logic [ENGINE_BITS-1:0]        channel_engine [CHANNELS];
  logic [SLOT_BITS-1:0]          channel_slot   [CHANNELS];
  logic [HDR_ROW_BITS-1:0]       request_row    [CHANNELS];
  logic [HDR_ROWS-1:0]           row_busy       [CHANNELS];
  logic [HDR_ROWS-1:0]           row_full       [CHANNELS];
  logic [127:0]                  row_data       [CHANNELS][HDR_ROWS];
  logic [SEQ_BITS-1:0]           given_seq      [CHANNELS];
  logic [SEQ_BITS-1:0]           header_seq     [CHANNELS];

  logic [STAGES-1:0]             pending_valid  [CHANNELS];
  logic [HDR_ROW_BITS-1:0]       pending_row    [CHANNELS][STAGES];
  logic [ENGINE_BITS-1:0]        pending_engine [CHANNELS][STAGES];

  // ---------------------------------------------------------------- head hand-over
  logic                    give;
  logic [ENGINE_BITS-1:0]  last_engine;
  logic [ENGINES-1:0]      engine_requested;
  logic [ENGINES-1:0]      ready;
  logic [ENGINES-1:0]      give_select;
  logic [ENGINE_BITS-1:0]  give_engine;
  logic [SLOT_BITS-1:0]    give_slot;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_requested[e] = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        engine_requested[e] = engine_requested[e] | (holding[c] & (channel_engine[c] == ENGINE_BITS'(e)));
    end

    ready = head_valid & ~engine_requested;

    // round robin from the engine after the last one given
    give_select = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      if (ready[ENGINE_BITS'(last_engine + ENGINE_BITS'(step))])
        give_select = ENGINES'(1) << ENGINE_BITS'(last_engine + ENGINE_BITS'(step));
    end

    give_engine = '0;
    give_slot   = '0;
    for (int e = 0; e < ENGINES; e++) begin
      give_engine = give_engine | (ENGINE_BITS'(e) & {ENGINE_BITS{give_select[e]}});
      give_slot   = give_slot | (head_slot[SLOT_BITS*e +: SLOT_BITS] & {SLOT_BITS{give_select[e]}});
    end
  end

  assign give = (|ready) & ~holding[next_channel];
  assign pop  = give_select & {ENGINES{give}};

  // ---------------------------------------------------------------- row requests
  logic [CHANNELS-1:0]  request;
  logic [CHANNELS-1:0]  request_match [ENGINES];
  logic [ENGINES-1:0]   request_engine;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      request[c] = holding[c] & ~row_busy[c][request_row[c]];

    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < CHANNELS; c++)
        request_match[e][c] = request[c] & (channel_engine[c] == ENGINE_BITS'(e));
      request_engine[e] = |request_match[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_channel <= '0;
      last_engine  <= ENGINE_BITS'(ENGINES - 1);
      for (int c = 0; c < CHANNELS; c++) begin
        holding[c]        <= 1'b0;
        channel_engine[c] <= '0;
        channel_slot[c]   <= '0;
        request_row[c]    <= '0;
      end
    end else begin
      if (give) begin
        next_channel <= following(next_channel);
        last_engine  <= give_engine;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (give && (next_channel == CHANNEL_BITS'(c))) begin
          holding[c]        <= 1'b1;
          channel_engine[c] <= give_engine;
          channel_slot[c]   <= give_slot;
        end else if (request[c] && (request_row[c] == 3'd7)) begin
          holding[c] <= 1'b0;
        end
        if (request[c])
          request_row[c] <= request_row[c] + 3'd1;
      end
    end
  end

  // The slot can be reallocated once row 7 is requested, so its sequence
  // number is read in the cycle after the hand-over, from the registered slot.
  // It moves on with the request for row 0, which waits until the previous
  // header's first beat has left the buffer.
  logic                          given_q;
  logic [CHANNEL_BITS-1:0]       given_channel;
  logic [CLUSTER_SLOT_BITS-1:0]  lookup_slot;
  logic [SEQ_BITS-1:0]           lookup_seq;

  always_ff @(posedge clk) begin
    if (rst)
      given_q <= 1'b0;
    else
      given_q <= give;
    if (give)
      given_channel <= next_channel;
  end

  assign lookup_slot = {channel_engine[given_channel], channel_slot[given_channel]};

  always_comb begin
    lookup_seq = '0;
    for (int i = 0; i < ENGINES * SLOTS; i++) begin
      if (lookup_slot == CLUSTER_SLOT_BITS'(i))
        lookup_seq = lookup_seq | seq_table[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (given_q && (given_channel == CHANNEL_BITS'(c)))
        given_seq[c] <= lookup_seq;
      if (request[c] && (request_row[c] == 3'd0))
        header_seq[c] <= (given_q && (given_channel == CHANNEL_BITS'(c))) ? lookup_seq : given_seq[c];
    end
  end

  // ---------------------------------------------------------------- readout port registers
  logic [ENGINES-1:0]       read_valid_q;
  logic [SLOT_BITS-1:0]     read_slot_q [ENGINES];
  logic [HDR_ROW_BITS-1:0]  read_row_q  [ENGINES];

  always_ff @(posedge clk) begin
    if (rst)
      read_valid_q <= '0;
    else
      read_valid_q <= request_engine;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (request_engine[e]) begin
        read_slot_q[e] <= '0;
        read_row_q[e]  <= '0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (request_match[e][c]) begin
            read_slot_q[e] <= channel_slot[c];
            read_row_q[e]  <= request_row[c];
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      read_valid[e]                             = read_valid_q[e];
      read_slot[SLOT_BITS*e +: SLOT_BITS]       = read_slot_q[e];
      read_row[HDR_ROW_BITS*e +: HDR_ROW_BITS]  = read_row_q[e];
      release_valid[e]                          = read_valid_q[e] & (read_row_q[e] == 3'd7);
      release_slot[SLOT_BITS*e +: SLOT_BITS]    = read_slot_q[e];
    end
  end

  // ---------------------------------------------------------------- read data tracking
  // Stage 0 is the port cycle and stage 4 the cycle the engine returns the row.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst)
        pending_valid[c] <= '0;
      else
        pending_valid[c] <= {pending_valid[c][STAGES-2:0], request[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      pending_row[c][0]    <= request_row[c];
      pending_engine[c][0] <= channel_engine[c];
      for (int k = 1; k < STAGES; k++) begin
        pending_row[c][k]    <= pending_row[c][k - 1];
        pending_engine[c][k] <= pending_engine[c][k - 1];
      end
    end
  end

  logic [CHANNELS-1:0]  arrive;
  logic [127:0]         arrive_data [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      arrive[c]      = pending_valid[c][STAGES-1];
      arrive_data[c] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (pending_engine[c][STAGES-1] == ENGINE_BITS'(e))
          arrive_data[c] = arrive_data[c] | read_data[128 * e +: 128];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : buffer_channel
    for (genvar r = 0; r < HDR_ROWS; r++) begin : buffer_row
      logic          write;
      logic          row_clk;
      logic [127:0]  data;

      assign write = arrive[c] & (pending_row[c][STAGES-1] == HDR_ROW_BITS'(r));

      ppe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk)
        data <= arrive_data[c];

      assign row_data[c][r] = data;
    end
  end

  // ---------------------------------------------------------------- output register
  logic                  out_valid_q;
  logic [255:0]          out_data_q;
  logic                  out_last_q;
  logic                  out_first_q;
  logic [SEQ_BITS-1:0]   out_user_q;
  logic [CHANNEL_BITS-1:0] out_channel;
  logic [1:0]            out_beat;
  logic                  beat_ready;
  logic                  out_load;

  assign beat_ready = row_full[out_channel][{out_beat, 1'b0}] & row_full[out_channel][{out_beat, 1'b1}];
  assign out_load   = beat_ready & (~out_valid_q | hdr_out_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_channel <= '0;
      out_beat    <= 2'd0;
    end else begin
      if (out_load)
        out_valid_q <= 1'b1;
      else if (hdr_out_tready)
        out_valid_q <= 1'b0;
      if (out_load) begin
        out_beat <= out_beat + 2'd1;
        if (out_beat == 2'd3)
          out_channel <= following(out_channel);
      end
    end
  end

  logic out_clk;

  ppe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // One-hot AND-OR selection keeps the 256-bit multiplexer shallow and small.
  logic [255:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int j = 0; j < HDR_ROWS / 2; j++) begin
        if ((out_channel == CHANNEL_BITS'(c)) && (out_beat == 2'(j)))
          beat_data = beat_data | {row_data[c][2 * j + 1], row_data[c][2 * j]};
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_data_q  <= beat_data;
    out_last_q  <= (out_beat == 2'd3);
    out_first_q <= (out_beat == 2'd0);
    if (out_beat == 2'd0)
      out_user_q <= header_seq[out_channel];
  end

  assign hdr_out_tdata = out_data_q;
  assign hdr_out_valid = out_valid_q;
  assign hdr_out_tlast = out_last_q;
  assign hdr_out_tuser = {out_first_q, out_user_q};

  // ---------------------------------------------------------------- buffer row state
  // A row is busy from its request until the output register takes it, so a
  // request never lands on a row whose data is still on its way.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < HDR_ROWS; r++) begin
        if (rst) begin
          row_busy[c][r] <= 1'b0;
          row_full[c][r] <= 1'b0;
        end else if (out_load && (out_channel == CHANNEL_BITS'(c)) && (out_beat == 2'(r / 2))) begin
          row_busy[c][r] <= 1'b0;
          row_full[c][r] <= 1'b0;
        end else begin
          if (request[c] && (request_row[c] == HDR_ROW_BITS'(r)))
            row_busy[c][r] <= 1'b1;
          if (arrive[c] && (pending_row[c][STAGES-1] == HDR_ROW_BITS'(r)))
            row_full[c][r] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- assertions
  for (genvar c = 0; c < CHANNELS; c++) begin : channel_checks
    request_into_empty_row : assert property (@(posedge clk) disable iff (!checking)
      request[c] |-> !row_busy[c][request_row[c]] && !row_full[c][request_row[c]]);
    data_into_requested_row : assert property (@(posedge clk) disable iff (!checking)
      arrive[c] |-> row_busy[c][pending_row[c][STAGES-1]] && !row_full[c][pending_row[c][STAGES-1]]);
  end

  one_engine_given : assert property (@(posedge clk) disable iff (!checking)
    $onehot0(give_select) && ((|give_select) == (|ready)));

  for (genvar e = 0; e < ENGINES; e++) begin : engine_checks
    one_channel_per_engine : assert property (@(posedge clk) disable iff (!checking)
      $onehot0(request_match[e]));
  end

  output_held_until_taken : assert property (@(posedge clk) disable iff (!checking)
    out_valid_q && !hdr_out_tready |=> out_valid_q && $stable(out_data_q));

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (rst),
    .checking (checking)
  );

endmodule
