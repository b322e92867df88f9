// ============================================================================
// ppe_scoreboard.sv
// Expected output headers from the programs, by sequence number
// ============================================================================

`timescale 1ns/1ps

module ppe_scoreboard
  import ppe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  bit           armed,
  input  longint       cycle,
  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tready,
  input  logic         in_tlast,
  input  logic [8:0]   in_tuser,
  input  logic [255:0] out_tdata,
  input  logic         out_tvalid,
  input  logic         out_tready,
  input  logic         out_tlast,
  input  logic [8:0]   out_tuser
);

  class expectation;
    header_t input_header;
    header_t results [$];
    bit      illegal [$];
    bit      finishes [$];
    longint  accepted;
  endclass

  class delivery;
    bit [7:0] sequence_number;
    header_t  input_header;
    header_t  output_header;
    int       candidate;
    bit       illegal;
    longint   first_beat;
  endclass

  // ---------------------------------------------------------------- state
  ppe_iss     candidates [$];
  string      candidate_names [$];
  int         candidate_matches [$];
  expectation expected [int];

  int         in_beat;
  header_t    in_header;
  bit [7:0]   in_sequence;
  bit         in_frame_error;

  int         out_beat;
  header_t    out_header;
  bit [7:0]   out_sequence;
  longint     out_first_cycle;
  bit         out_held;
  logic [255:0] held_tdata;
  logic       held_tlast;
  logic [8:0] held_tuser;

  int         headers_in;
  int         headers_out;
  int         illegal_out;
  int         frame_errors;
  int         beats_discarded;
  int         lost_at_reset;
  bit         in_reset;
  delivery    deliveries [$];

  initial begin
    in_beat         = 0;
    out_beat        = 0;
    out_held        = 1'b0;
    headers_in      = 0;
    headers_out     = 0;
    illegal_out     = 0;
    frame_errors    = 0;
    beats_discarded = 0;
    lost_at_reset   = 0;
    in_reset        = 1'b0;
  end

  // ---------------------------------------------------------------- programs
  function automatic void clear_candidates();
    candidates.delete();
    candidate_names.delete();
    candidate_matches.delete();
  endfunction

  function automatic int add_candidate(input string name, input bit [31:0] words [$]);
    ppe_iss interpreter = new();
    interpreter.load(words);
    candidates.push_back(interpreter);
    candidate_names.push_back(name);
    candidate_matches.push_back(0);
    return candidates.size() - 1;
  endfunction

  function automatic void patch_candidate(input int index, input int row, input bit [63:0] data);
    candidates[index].write_row(row, data);
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  // Counters restart with a core reset, as the cluster's do.
  function automatic void clear_counts();
    headers_in      = 0;
    headers_out     = 0;
    illegal_out     = 0;
    frame_errors    = 0;
    beats_discarded = 0;
  endfunction

  // ---------------------------------------------------------------- input side
  function automatic void header_accepted();
    expectation entry = new();
    entry.input_header = in_header;
    entry.accepted     = cycle;
    foreach (candidates[i]) begin
      candidates[i].execute(in_header);
      if (candidates[i].program_fault != "")
        bench_fail($sformatf("program %s: %s (sequence %02h)", candidate_names[i],
                             candidates[i].program_fault, in_sequence));
      entry.results.push_back(candidates[i].header);
      entry.illegal.push_back(candidates[i].illegal);
      entry.finishes.push_back(candidates[i].finished);
    end
    if (expected.exists(int'(in_sequence)))
      bench_fail($sformatf("cycle %0d: sequence number %02h taken while a header with it is outstanding",
                           cycle, in_sequence));
    expected[int'(in_sequence)] = entry;
    headers_in++;
    frame_errors += in_frame_error;
  endfunction

  always @(posedge clk) begin
    if (!armed) begin
      in_beat  = 0;
      out_beat = 0;
      out_held = 1'b0;
    end else if (!rst_n) begin
      if (!in_reset) begin
        lost_at_reset += expected.size();
        expected.delete();
        in_reset = 1'b1;
      end
      in_beat  = 0;
      out_beat = 0;
      out_held = 1'b0;
    end else begin
      in_reset = 1'b0;

      // input beats, framed by tuser[8]
      if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
        if (in_beat == 0 && in_tuser[8] !== 1'b1) begin
          frame_errors++;
          beats_discarded++;
        end else begin
          if (in_beat == 0) begin
            in_sequence    = in_tuser[7:0];
            in_frame_error = 1'b0;
          end else if (in_tuser[8] !== 1'b0) begin
            in_frame_error = 1'b1;
          end
          in_header[256*in_beat +: 256] = in_tdata;
          if (in_tlast !== (in_beat == HEADER_BEATS - 1))
            in_frame_error = 1'b1;
          if (in_beat == HEADER_BEATS - 1) begin
            header_accepted();
            in_beat = 0;
          end else begin
            in_beat++;
          end
        end
      end

      // output beats are held until taken
      if (out_held) begin
        if (out_tvalid !== 1'b1)
          bench_fail($sformatf("cycle %0d: hdr_out_tvalid fell before its beat was taken", cycle));
        if (out_tdata !== held_tdata || out_tlast !== held_tlast || out_tuser !== held_tuser)
          bench_fail($sformatf("cycle %0d: hdr_out beat changed while waiting for ready", cycle));
      end
      out_held   = out_tvalid === 1'b1 && out_tready !== 1'b1;
      held_tdata = out_tdata;
      held_tlast = out_tlast;
      held_tuser = out_tuser;

      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        if ($isunknown({out_tdata, out_tlast, out_tuser}))
          bench_fail($sformatf("cycle %0d: output beat %0d has unknown bits", cycle, out_beat));
        if (out_beat == 0) begin
          out_sequence    = out_tuser[7:0];
          out_first_cycle = cycle;
        end else if (out_tuser[7:0] !== out_sequence)
          bench_fail($sformatf("cycle %0d: hdr_out_tuser[7:0] %02h on beat %0d, beat 0 had %02h", cycle,
                               out_tuser[7:0], out_beat, out_sequence));
        if (out_tlast !== (out_beat == HEADER_BEATS - 1))
          bench_fail($sformatf("cycle %0d: hdr_out_tlast is %b on beat %0d", cycle, out_tlast, out_beat));
        out_header[256*out_beat +: 256] = out_tdata;
        if (out_beat == HEADER_BEATS - 1) begin
          header_delivered();
          out_beat = 0;
        end else begin
          out_beat++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- output side
  function automatic void header_delivered();
    expectation entry;
    delivery    record = new();
    int         match = -1;

    if (!expected.exists(int'(out_sequence)))
      bench_fail($sformatf("cycle %0d: output header with sequence number %02h, which is not outstanding",
                           cycle, out_sequence));
    entry = expected[int'(out_sequence)];
    foreach (entry.results[i])
      if (entry.finishes[i] && entry.results[i] == out_header) begin
        match = i;
        break;
      end
    if (match < 0) begin
      string text = "";
      foreach (entry.results[i])
        text = {text, $sformatf("\n  against program %s (%s):%s", candidate_names[i],
                                entry.finishes[i] ? "finishes" : "never finishes",
                                header_difference(out_header, entry.results[i]))};
      bench_fail($sformatf("cycle %0d: output header %02h differs from its program's result:%s", cycle,
                           out_sequence, text));
    end

    candidate_matches[match]++;
    headers_out++;
    illegal_out += entry.illegal[match];
    record.sequence_number = out_sequence;
    record.input_header    = entry.input_header;
    record.output_header   = out_header;
    record.candidate       = match;
    record.illegal         = entry.illegal[match];
    record.first_beat      = out_first_cycle;
    deliveries.push_back(record);
    expected.delete(int'(out_sequence));
  endfunction

endmodule
