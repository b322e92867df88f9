// ============================================================================
// ppe_enable_checks.sv
// Clock-gate, bank-read and buffer-row checks bound into the RTL
// ============================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------- clock gates
// A gate is open exactly in the cycles in which its registers are loaded,
// and during the core reset, which is ORed into every enable.
module ppe_gate_check (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic loads
);

  logic checking;

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  gate_open_without_load : assert property (@(posedge clk) disable iff (!checking)
    enable |-> loads || reset)
    else $error("%m: clock gate open in a cycle with nothing to load");

  gate_closed_on_load : assert property (@(posedge clk) disable iff (!checking)
    loads || reset |-> enable)
    else $error("%m: clock gate closed in a cycle that loads its registers");

endmodule

// ---------------------------------------------------------------- header banks
// The three readout registers follow the requests on the readout port one
// to three cycles late, and a bank is read only for the readout or for an
// instruction in MA that takes data from it.
module ppe_bank_read_check (
  input  logic clk,
  input  logic reset,
  input  logic read_valid,
  input  logic read1_valid,
  input  logic read2_valid,
  input  logic read3_valid,
  input  logic ma_valid,
  input  logic ma_load,
  input  logic ma_lookup,
  input  logic ma_odd,
  input  logic read_even,
  input  logic read_odd
);

  logic       checking;
  logic [2:0] requested;

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  always_ff @(posedge clk)
    requested <= reset ? 3'b000 : {requested[1:0], read_valid};

  readout_pipeline_follows_port : assert property (@(posedge clk) disable iff (!checking)
    !reset |-> {read3_valid, read2_valid, read1_valid} == requested)
    else $error("%m: readout registers %b for port requests %b", {read3_valid, read2_valid, read1_valid},
                requested);

  even_bank_read_taken : assert property (@(posedge clk) disable iff (!checking)
    read_even |-> requested[1] || (ma_valid && (ma_lookup || (ma_load && !ma_odd))))
    else $error("%m: bank E read with no readout and no load or lookup of it in MA");

  odd_bank_read_taken : assert property (@(posedge clk) disable iff (!checking)
    read_odd |-> requested[1] || (ma_valid && (ma_lookup || (ma_load && ma_odd))))
    else $error("%m: bank O read with no readout and no load or lookup of it in MA");

endmodule

// ---------------------------------------------------------------- readout buffer
// A buffer row, like every register of the clk domain, changes only at a
// rising edge, and one written at the end of cycle n holds the arrived data
// through cycle n+1. Each row is sampled at both edges for that: a row whose
// clock was inverted would change between them.
module ppe_buffer_row_check #(
  parameter int CHANNELS = 3,
  parameter int ROWS     = 8,
  parameter int STAGES   = 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [CHANNELS-1:0] arrive,
  input  logic [2:0]          pending_row [CHANNELS][STAGES],
  input  logic [127:0]        arrive_data [CHANNELS],
  input  logic [127:0]        row_data [CHANNELS][ROWS]
);

  logic         checking;
  logic         written     [CHANNELS][ROWS];
  logic [127:0] expected    [CHANNELS][ROWS];
  logic [127:0] first_half  [CHANNELS][ROWS];

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (rst),
    .checking (checking)
  );

  always_ff @(posedge clk)
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < ROWS; r++) begin
        written[c][r]  <= !rst && arrive[c] && pending_row[c][STAGES-1] == 3'(r);
        expected[c][r] <= arrive_data[c];
      end

  // first half of the cycle against the second, and the arrived data
  always @(negedge clk)
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < ROWS; r++) begin
        first_half[c][r] = row_data[c][r];
        if (checking && written[c][r] && row_data[c][r] !== expected[c][r])
          $error("%m: buffer row %0d of channel %0d lost its data in the cycle after its write", r, c);
      end

  always @(posedge clk)
    if (checking)
      for (int c = 0; c < CHANNELS; c++)
        for (int r = 0; r < ROWS; r++)
          if (row_data[c][r] !== first_half[c][r])
            $error("%m: buffer row %0d of channel %0d changed between a falling and a rising edge", r, c);

endmodule

// ---------------------------------------------------------------- sequence numbers
// A sequence-table write left by a beat taken as the core reset arrives is
// discarded by the reset, so the write is low from the reset's second cycle
// on.
module ppe_sequence_write_check (
  input  logic clk,
  input  logic rst,
  input  logic seq_write
);

  logic rst_before;

  always_ff @(posedge clk)
    rst_before <= rst;

  sequence_write_cleared_by_reset : assert property (@(posedge clk)
    rst && rst_before |-> !seq_write)
    else $error("%m: sequence-table write pending in a reset cycle");

endmodule

// ---------------------------------------------------------------- bindings
bind ppe_issue_select ppe_gate_check u_fetch_gate_check (
  .clk (clk), .reset (reset), .enable (u_fetch_gate.enable), .loads (pick_valid));

bind ppe_fetch ppe_gate_check u_prog_gate_check (
  .clk (clk), .reset (reset), .enable (u_prog_gate.enable), .loads (prog_valid));

bind ppe_fetch ppe_gate_check u_if_gate_check (
  .clk (clk), .reset (reset), .enable (u_if_gate.enable), .loads (fetch_valid));

bind ppe_fetch ppe_gate_check u_rd_gate_check (
  .clk (clk), .reset (reset), .enable (u_rd_gate.enable), .loads (if_valid));

bind ppe_decode ppe_gate_check u_rr_gate_check (
  .clk (clk), .reset (reset), .enable (u_rr_gate.enable), .loads (rd_valid));

bind ppe_execute ppe_gate_check u_ex_gate_check (
  .clk (clk), .reset (reset), .enable (u_ex_gate.enable), .loads (rr_valid));

bind ppe_execute ppe_gate_check u_ma_gate_check (
  .clk (clk), .reset (reset), .enable (u_ma_gate.enable), .loads (ex_commit));

bind ppe_memory_stage ppe_gate_check u_md_gate_check (
  .clk (clk), .reset (reset), .enable (u_md_gate.enable), .loads (ma_valid));

bind ppe_memory_stage ppe_gate_check u_wb_gate_check (
  .clk (clk), .reset (reset), .enable (u_wb_gate.enable), .loads (md_valid));

bind ppe_header_vector ppe_gate_check u_reply1_gate_check (
  .clk (clk), .reset (reset), .enable (u_reply1_gate.enable), .loads (data_valid));

bind ppe_header_vector ppe_gate_check u_reply2_gate_check (
  .clk (clk), .reset (reset), .enable (u_reply2_gate.enable), .loads (reply1_valid));

bind ppe_header_vector ppe_gate_check u_read_data_gate_check (
  .clk (clk), .reset (reset), .enable (u_read_data_gate.enable), .loads (read3_valid));

bind ppe_engine ppe_bank_read_check u_bank_read_check (
  .clk         (clk),
  .reset       (u_header_vector.reset),
  .read_valid  (u_header_vector.read_valid),
  .read1_valid (u_header_vector.read1_valid),
  .read2_valid (u_header_vector.read2_valid),
  .read3_valid (u_header_vector.read3_valid),
  .ma_valid    (u_memory_stage.ma_valid),
  .ma_load     (u_memory_stage.ma_load),
  .ma_lookup   (u_memory_stage.ma_lookup),
  .ma_odd      (u_memory_stage.ma_address[3]),
  .read_even   (u_header_vector.read_even),
  .read_odd    (u_header_vector.read_odd));

bind ppe_table_issue ppe_gate_check u_key_gate_check (
  .clk    (clk),
  .reset  (reset),
  .enable (u_key_gate.enable),
  .loads  ((state == HASH) || ((state == SEND0) && request_ready)));

bind ppe_table_issue ppe_gate_check u_hash_gate_check (
  .clk (clk), .reset (reset), .enable (u_hash_gate.enable), .loads (state == HASH));

bind ppe_load_queue ppe_gate_check u_entry0_gate_check (
  .clk (clk), .reset (reset), .enable (g_entry[0].u_entry_gate.enable), .loads (load_valid && write_pointer == 0));

bind ppe_load_queue ppe_gate_check u_entry1_gate_check (
  .clk (clk), .reset (reset), .enable (g_entry[1].u_entry_gate.enable), .loads (load_valid && write_pointer == 1));

bind ppe_load_queue ppe_gate_check u_entry2_gate_check (
  .clk (clk), .reset (reset), .enable (g_entry[2].u_entry_gate.enable), .loads (load_valid && write_pointer == 2));

bind ppe_load_queue ppe_gate_check u_entry3_gate_check (
  .clk (clk), .reset (reset), .enable (g_entry[3].u_entry_gate.enable), .loads (load_valid && write_pointer == 3));

bind ppe_lane_stage ppe_gate_check u_low_gate_check (
  .clk (clk), .reset (reset_q), .enable (u_low_gate.enable), .loads (engine_req_valid && !engine_req_half));

bind ppe_lane_stage ppe_gate_check u_high_gate_check (
  .clk (clk), .reset (reset_q), .enable (u_high_gate.enable), .loads (engine_req_valid && engine_req_half));

bind ppe_core_registers ppe_gate_check u_prog_gate_check (
  .clk (clk), .reset (rst), .enable (u_prog_gate.enable), .loads (take));

bind ppe_output_assembler ppe_buffer_row_check u_buffer_row_check (
  .clk         (clk),
  .rst         (rst),
  .arrive      (arrive),
  .pending_row (pending_row),
  .arrive_data (arrive_data),
  .row_data    (row_data));

bind ppe_dispatcher ppe_sequence_write_check u_sequence_write_check (
  .clk (clk), .rst (rst), .seq_write (seq_write_q));
