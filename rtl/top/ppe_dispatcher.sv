// ============================================================================
// ppe_dispatcher.sv
// Header input, slot allocation and two load channels
// ============================================================================

module ppe_dispatcher
  import ppe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // run bits now and in the next cycle
  input  logic [ENGINES-1:0]               run,
  input  logic [ENGINES-1:0]               run_next,

  // header input
  input  logic [255:0]                     hdr_in_tdata,
  input  logic                             hdr_in_tvalid,
  input  logic                             hdr_in_tlast,
  input  logic [SEQ_BITS:0]                hdr_in_tuser,
  output logic                             hdr_in_ready,

  // engine load ports
  output logic [ENGINES-1:0]               load_valid,
  output logic [ENGINES*SLOT_BITS-1:0]     load_slot,
  output logic [ENGINES*HDR_ROW_BITS-1:0]  load_row,
  output logic [ENGINES*128-1:0]           load_data,
  input  logic [ENGINES-1:0]               load_credit,

  // slots released by the readout
  input  logic [ENGINES-1:0]               release_valid,
  input  logic [ENGINES*SLOT_BITS-1:0]     release_slot,

  // sequence number of an allocated slot
  output logic                             seq_write,
  output logic [ENGINE_BITS+SLOT_BITS-1:0] seq_slot,
  output logic [SEQ_BITS-1:0]              seq_number,

  // status and counter events
  output logic [ENGINES-1:0]               engine_busy,
  output logic                             frame_error
);

  logic checking;

  localparam int CHANNELS          = LOAD_CHANNELS;
  localparam int BEATS             = 4;
  localparam int CLUSTER_SLOT_BITS = ENGINE_BITS + SLOT_BITS;

  // ---------------------------------------------------------------- state
  logic                          ready_q;
  logic [1:0]                    in_beat;
  logic                          in_channel;

  logic [CHANNELS-1:0]           channel_active;
  logic [ENGINE_BITS-1:0]        channel_engine [CHANNELS];
  logic [SLOT_BITS-1:0]          channel_slot   [CHANNELS];
  logic [BEATS-1:0]              channel_filled [CHANNELS];
  logic [HDR_ROW_BITS-1:0]       channel_row    [CHANNELS];
  logic [255:0]                  beat_data      [CHANNELS][BEATS];

  logic [ENGINE_BITS-1:0]        last_engine;
  logic [SLOTS-1:0]              slot_free      [ENGINES];
  logic [2:0]                    credit_count   [ENGINES];
  logic [ENGINES-1:0]            credit_return;

  logic [ENGINES-1:0]            load_valid_q;

  logic                          seq_write_q;
  logic [CLUSTER_SLOT_BITS-1:0]  seq_slot_q;
  logic [SEQ_BITS-1:0]           seq_number_q;

  logic                          accepted_q;
  logic                          discarded_q;
  logic [1:0]                    taken_beat_q;
  logic                          taken_last_q;
  logic                          taken_first_q;
  logic                          frame_bad;

  // ---------------------------------------------------------------- input handshake
  logic first_beat;
  logic taken;
  logic discard;
  logic accept;
  logic allocate;
  logic other_channel;

  assign first_beat    = hdr_in_tuser[SEQ_BITS];
  assign taken         = hdr_in_tvalid & ready_q;
  assign discard       = taken & (in_beat == 2'd0) & ~first_beat;
  assign accept        = taken & ~discard;
  assign allocate      = accept & (in_beat == 2'd0);
  assign other_channel = ~in_channel;

  // ---------------------------------------------------------------- engine choice
  logic [ENGINES-1:0]         eligible;
  logic [2*ENGINES-1:0]       eligible_twice;
  logic [ENGINES-1:0]         eligible_rotated;
  logic [ENGINE_BITS-1:0]     pick_offset;
  logic [ENGINE_BITS-1:0]     pick_engine;
  logic [SLOT_BITS-1:0]       lowest_free    [ENGINES];
  logic [SLOT_BITS-1:0]       pick_slot;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      eligible[e] = run[e]
                  & (|slot_free[e])
                  & ~(channel_active[other_channel] & (channel_engine[other_channel] == ENGINE_BITS'(e)));
    end
  end

  assign eligible_twice   = {eligible, eligible};
  assign eligible_rotated = eligible_twice[last_engine + 1 +: ENGINES];

  always_comb begin
    pick_offset = '0;
    for (int step = ENGINES - 1; step >= 0; step--) begin
      if (eligible_rotated[step])
        pick_offset = ENGINE_BITS'(step);
    end
  end

  assign pick_engine = last_engine + 1'b1 + pick_offset;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      lowest_free[e] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (slot_free[e][s])
          lowest_free[e] = SLOT_BITS'(s);
      end
    end
  end

  assign pick_slot = lowest_free[pick_engine];

  // ---------------------------------------------------------------- load sends
  logic [ENGINES-1:0]   credit_available;
  logic [CHANNELS-1:0]  send;
  logic [CHANNELS-1:0]  send_last;
  logic [ENGINES-1:0]   send_engine;
  logic [ENGINES-1:0]   send_channel;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      credit_available[e] = (credit_count[e] != 3'd0) | credit_return[e];

    for (int c = 0; c < CHANNELS; c++) begin
      send[c]      = channel_filled[c][channel_row[c][2:1]] & credit_available[channel_engine[c]];
      send_last[c] = send[c] & (channel_row[c] == 3'd7);
    end

    for (int e = 0; e < ENGINES; e++) begin
      send_engine[e]  = (send[0] & (channel_engine[0] == ENGINE_BITS'(e)))
                      | (send[1] & (channel_engine[1] == ENGINE_BITS'(e)));
      send_channel[e] = send[1] & (channel_engine[1] == ENGINE_BITS'(e));
    end
  end

  // ---------------------------------------------------------------- ready for the next cycle
  // An allocation always leaves the next beat at 1, where ready is high, so
  // only the cases without one need the next free-slot state. The run bits
  // come a cycle ahead as well, so that ready agrees with the pick.
  logic [CHANNELS-1:0]  idle_next;
  logic [ENGINES-1:0]   free_next;
  logic [ENGINES-1:0]   excluded_next [CHANNELS];
  logic [CHANNELS-1:0]  open_next;
  logic                 ready_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      idle_next[c] = ~channel_active[c] | send_last[c];

    for (int e = 0; e < ENGINES; e++)
      free_next[e] = (|slot_free[e]) | release_valid[e];

    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENGINES; e++)
        excluded_next[c][e] = ~idle_next[1 - c] & (channel_engine[1 - c] == ENGINE_BITS'(e));
      open_next[c] = idle_next[c] & (|(run_next & free_next & ~excluded_next[c]));
    end

    case (in_beat)
      2'd0:    ready_next = allocate | open_next[in_channel];
      2'd3:    ready_next = ~taken | open_next[other_channel];
      default: ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign hdr_in_ready = ready_q;

  // ---------------------------------------------------------------- input position
  always_ff @(posedge clk) begin
    if (rst) begin
      in_beat    <= 2'd0;
      in_channel <= 1'b0;
    end else if (accept) begin
      in_beat <= in_beat + 2'd1;
      if (in_beat == 2'd3)
        in_channel <= ~in_channel;
    end
  end

  // ---------------------------------------------------------------- header buffers
  // A discarded beat is written into beat 0 of the idle channel, whose rows
  // are not filled, so hdr_in_tuser[8] stays off the gate enables.
  for (genvar c = 0; c < CHANNELS; c++) begin : buffer_channel
    for (genvar b = 0; b < BEATS; b++) begin : buffer_beat
      logic         write;
      logic         beat_clk;
      logic [255:0] data;

      assign write = taken & (in_channel == 1'(c)) & (in_beat == 2'(b));

      ppe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk)
        data <= hdr_in_tdata;

      assign beat_data[c][b] = data;
    end
  end

  // ---------------------------------------------------------------- channel state
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        channel_active[c] <= 1'b0;
        channel_engine[c] <= '0;
        channel_slot[c]   <= '0;
        channel_filled[c] <= '0;
        channel_row[c]    <= '0;
      end else begin
        if (allocate && (in_channel == 1'(c))) begin
          channel_active[c] <= 1'b1;
          channel_engine[c] <= pick_engine;
          channel_slot[c]   <= pick_slot;
        end else if (send_last[c]) begin
          channel_active[c] <= 1'b0;
        end

        for (int b = 0; b < BEATS; b++) begin
          if (accept && (in_channel == 1'(c)) && (in_beat == 2'(b)))
            channel_filled[c][b] <= 1'b1;
          else if (send[c] && (channel_row[c] == HDR_ROW_BITS'(2 * b + 1)))
            channel_filled[c][b] <= 1'b0;
        end

        if (send[c])
          channel_row[c] <= channel_row[c] + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------- slot allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      last_engine <= ENGINE_BITS'(ENGINES - 1);
      for (int e = 0; e < ENGINES; e++)
        slot_free[e] <= '1;
    end else begin
      if (allocate)
        last_engine <= pick_engine;
      for (int e = 0; e < ENGINES; e++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (allocate && (pick_engine == ENGINE_BITS'(e)) && (pick_slot == SLOT_BITS'(s)))
            slot_free[e][s] <= 1'b0;
          else if (release_valid[e] && (release_slot[SLOT_BITS*e +: SLOT_BITS] == SLOT_BITS'(s)))
            slot_free[e][s] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      engine_busy[e] = ~&slot_free[e];
  end

  // ---------------------------------------------------------------- sequence numbers
  // The table entry is written a cycle after allocation from the landed tuser.
  always_ff @(posedge clk) begin
    if (ready_q && (in_beat == 2'd0))
      seq_number_q <= hdr_in_tuser[SEQ_BITS-1:0];
    if (allocate)
      seq_slot_q <= {pick_engine, pick_slot};
  end

  always_ff @(posedge clk) begin
    if (rst)
      seq_write_q <= 1'b0;
    else
      seq_write_q <= allocate;
  end

  assign seq_write  = seq_write_q;
  assign seq_slot   = seq_slot_q;
  assign seq_number = seq_number_q;

  // ---------------------------------------------------------------- load credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
      for (int e = 0; e < ENGINES; e++)
        credit_count[e] <= 3'(LOAD_CREDITS);
    end else begin
      credit_return <= load_credit;
      for (int e = 0; e < ENGINES; e++)
        credit_count[e] <= credit_count[e] + 3'(credit_return[e]) - 3'(send_engine[e]);
    end
  end

  // ---------------------------------------------------------------- load port registers
  always_ff @(posedge clk) begin
    if (rst)
      load_valid_q <= '0;
    else
      load_valid_q <= send_engine;
  end

  logic [127:0] row_data [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      row_data[c] = '0;
      for (int r = 0; r < HDR_ROWS; r++) begin
        if (channel_row[c] == HDR_ROW_BITS'(r))
          row_data[c] = row_data[c] | beat_data[c][r / 2][128 * (r % 2) +: 128];
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : load_port
    logic                     port_clk;
    logic [SLOT_BITS-1:0]     slot;
    logic [HDR_ROW_BITS-1:0]  row;
    logic [127:0]             data;

    ppe_clock_gate u_gate (
      .clk         (clk),
      .enable      (send_engine[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      slot <= channel_slot[send_channel[e]];
      row  <= channel_row[send_channel[e]];
      data <= row_data[send_channel[e]];
    end

    assign load_slot[SLOT_BITS*e +: SLOT_BITS]      = slot;
    assign load_row[HDR_ROW_BITS*e +: HDR_ROW_BITS] = row;
    assign load_data[128*e +: 128]                  = data;
  end

  assign load_valid = load_valid_q;

  // ---------------------------------------------------------------- frame errors
  // A discarded beat and the last beat of a bad header are never taken in
  // the same cycle, so one pulse a cycle counts every event.
  always_ff @(posedge clk) begin
    taken_beat_q  <= in_beat;
    taken_last_q  <= hdr_in_tlast;
    taken_first_q <= first_beat;
  end

  logic beat_bad;

  assign beat_bad = (taken_last_q ^ (taken_beat_q == 2'd3))
                  | (taken_first_q & (taken_beat_q != 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q  <= 1'b0;
      discarded_q <= 1'b0;
      frame_bad   <= 1'b0;
    end else begin
      accepted_q  <= accept;
      discarded_q <= discard;
      if (accepted_q)
        frame_bad <= (taken_beat_q != 2'd3) & (frame_bad | beat_bad);
    end
  end

  assign frame_error = discarded_q | (accepted_q & (taken_beat_q == 2'd3) & (frame_bad | beat_bad));

  // ---------------------------------------------------------------- assertions
  for (genvar e = 0; e < ENGINES; e++) begin : engine_checks
    credit_before_send : assert property (@(posedge clk) disable iff (!checking)
      send_engine[e] |-> credit_available[e]);
    credit_bound : assert property (@(posedge clk) disable iff (!checking)
      (4'(credit_count[e]) + 4'(credit_return[e])) <= 4'(LOAD_CREDITS));
  end

  channels_on_distinct_engines : assert property (@(posedge clk) disable iff (!checking)
    !(channel_active[0] && channel_active[1] && (channel_engine[0] == channel_engine[1])));

  allocation_from_free_slot : assert property (@(posedge clk) disable iff (!checking)
    allocate |-> eligible[pick_engine] && slot_free[pick_engine][pick_slot]);

  allocation_to_running_engine : assert property (@(posedge clk) disable iff (!checking)
    allocate |-> run[pick_engine]);

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (rst),
    .checking (checking)
  );

endmodule
