// ============================================================================
// ppe_lane_checks.sv
// Lane stage, reset copy and reply write checks
// ============================================================================

`timescale 1ns/1ps

package ppe_lane_checks_pkg;

  int  coincident_events = 0;
  bit  missing_reported  = 1'b0;

endpackage

// ---------------------------------------------------------------- reply write
// The reply data of a woken slot must be in the header vector before the
// slot's first instruction after the wake-up reaches MA. A write in the same
// cycle as the access is too late. Four wake-ups in one cycle are the worst
// case, since the data lane grants their data one after another.
module ppe_reply_write_check
  import ppe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [SLOTS-1:0]     woken,
  input  logic                 reply_write,
  input  logic [SLOT_BITS-1:0] reply_slot,
  input  logic                 ma_valid,
  input  logic [SLOT_BITS-1:0] ma_slot
);

  longint     cycle;
  logic       checking;
  bit         awaiting_write [SLOTS];
  bit         awaiting_access [SLOTS];
  bit         coincident [SLOTS];
  longint     woken_cycle [SLOTS];
  longint     write_cycle [SLOTS];
  int         event_margin;
  int         event_left;
  longint     event_cycle;
  string      test_name;

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  initial begin
    cycle      = 0;
    event_left = 0;
    foreach (awaiting_write[s]) begin
      awaiting_write[s]  = 1'b0;
      awaiting_access[s] = 1'b0;
      coincident[s]      = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
  end

  always @(posedge clk) begin
    cycle++;
    if (reset || !checking) begin
      foreach (awaiting_write[s]) begin
        awaiting_write[s]  = 1'b0;
        awaiting_access[s] = 1'b0;
        coincident[s]      = 1'b0;
      end
      event_left = 0;
    end else begin

      // first access after the wake-up
      if (ma_valid && awaiting_access[ma_slot]) begin
        if (awaiting_write[ma_slot])
          $error("%m: slot %0d woken in cycle %0d reached MA in cycle %0d before its reply data was written",
                 ma_slot, woken_cycle[ma_slot], cycle);
        else if (coincident[ma_slot]) begin
          if (event_margin > int'(cycle - write_cycle[ma_slot]))
            event_margin = int'(cycle - write_cycle[ma_slot]);
          if (--event_left == 0) begin
            ppe_lane_checks_pkg::coincident_events++;
            $display("%m: four wake-ups in cycle %0d, each reply written at least %0d cycles before its slot reached MA",
                     event_cycle, event_margin);
          end
        end
        awaiting_access[ma_slot] = 1'b0;
        coincident[ma_slot]      = 1'b0;
      end

      // reply data write
      if (reply_write && awaiting_write[reply_slot]) begin
        awaiting_write[reply_slot] = 1'b0;
        write_cycle[reply_slot]    = cycle;
      end

      // wake-ups
      if ($countones(woken) == TABLES) begin
        event_left   = TABLES;
        event_margin = 1000;
        event_cycle  = cycle;
      end
      for (int s = 0; s < SLOTS; s++)
        if (woken[s]) begin
          awaiting_write[s]  = 1'b1;
          awaiting_access[s] = 1'b1;
          coincident[s]      = $countones(woken) == TABLES;
          woken_cycle[s]     = cycle;
        end
    end
  end

  // The directed reply run sets up four coincident replies to one engine four
  // times, so the engines' checks together must have seen all of them.
  final
    if (test_name == "reply_wake" && ppe_lane_checks_pkg::coincident_events < 4
        && !ppe_lane_checks_pkg::missing_reported) begin
      ppe_lane_checks_pkg::missing_reported = 1'b1;
      $error("reply_wake: the header-vector write was checked for %0d events of four coincident wake-ups, expected 4",
             ppe_lane_checks_pkg::coincident_events);
    end

endmodule

// ---------------------------------------------------------------- lane stage
// Each lane stage holds what the model's does in every cycle, and its reset
// leaves it empty with the table access's credit held.
module ppe_lane_stage_check (
  input  logic       clk,
  input  logic       reset,
  input  logic       pending,
  input  logic       sending_high,
  input  logic       table_credit,
  input  logic       engine_credit,
  input  logic [3:0] wake_valid,
  input  logic       data_valid,
  input  logic [4:0] model_state
);

  logic       checking;
  logic [4:0] state;

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  assign state = {data_valid, |wake_valid, !table_credit, engine_credit, pending || sending_high};

  stage_matches_model : assert property (@(posedge clk) disable iff (!checking)
    state == model_state)
    else $error("%m: lane stage holds %b, the model's %b (data, wake, table credit out, engine credit, request)",
                $sampled(state), $sampled(model_state));

  reset_empties_stage : assert property (@(posedge clk) disable iff (!checking)
    reset |=> !pending && !sending_high && table_credit && !engine_credit && wake_valid == '0 && !data_valid)
    else $error("%m: lane stage not empty after its reset");

endmodule

// ---------------------------------------------------------------- reset copies
// Every second stage of the core reset and every pin gate copy follows the
// same flip-flop, so they stay equal.
module ppe_reset_copy_check (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic [7:0] second_stages,
  input  logic [2:0] gate_copies,
  input  logic [2:0] gates
);

  logic [3:0] settled = '0;

  always @(posedge clk)
    settled <= {settled[2:0], 1'b1};

  second_stages_equal : assert property (@(posedge clk) disable iff (!settled[3])
    second_stages == '0 || second_stages == '1)
    else $error("%m: second reset stages differ: %b", $sampled(second_stages));

  gate_copies_equal : assert property (@(posedge clk) disable iff (!settled[3])
    gate_copies == '0 || gate_copies == '1)
    else $error("%m: pin gate copies differ: %b", $sampled(gate_copies));

  gates_follow_copies : assert property (@(posedge clk) disable iff (!settled[3])
    !scan_mode |-> gates == gate_copies)
    else $error("%m: pin gates %b outside scan mode, copies %b", $sampled(gates), $sampled(gate_copies));

endmodule

// ---------------------------------------------------------------- bindings
bind ppe_engine ppe_reply_write_check u_reply_write_check (
  .clk         (clk),
  .reset       (reset),
  .woken       (woken),
  .reply_write (reply_write),
  .reply_slot  (reply_slot),
  .ma_valid    (ma_valid),
  .ma_slot     (ma_slot));

bind ppe_cluster ppe_lane_stage_check u_lane_stage0_check (
  .clk           (clk),
  .reset         (u_lane_stage0.reset_q),
  .pending       (u_lane_stage0.pending),
  .sending_high  (u_lane_stage0.sending_high),
  .table_credit  (u_lane_stage0.table_credit),
  .engine_credit (u_lane_stage0.engine_credit),
  .wake_valid    (u_lane_stage0.engine_wake_valid),
  .data_valid    (u_lane_stage0.engine_data_valid),
  .model_state   ($root.ppe_cluster_tb.lane_state[0]));

bind ppe_cluster ppe_lane_stage_check u_lane_stage1_check (
  .clk           (clk),
  .reset         (u_lane_stage1.reset_q),
  .pending       (u_lane_stage1.pending),
  .sending_high  (u_lane_stage1.sending_high),
  .table_credit  (u_lane_stage1.table_credit),
  .engine_credit (u_lane_stage1.engine_credit),
  .wake_valid    (u_lane_stage1.engine_wake_valid),
  .data_valid    (u_lane_stage1.engine_data_valid),
  .model_state   ($root.ppe_cluster_tb.lane_state[1]));

bind ppe_cluster ppe_lane_stage_check u_lane_stage2_check (
  .clk           (clk),
  .reset         (u_lane_stage2.reset_q),
  .pending       (u_lane_stage2.pending),
  .sending_high  (u_lane_stage2.sending_high),
  .table_credit  (u_lane_stage2.table_credit),
  .engine_credit (u_lane_stage2.engine_credit),
  .wake_valid    (u_lane_stage2.engine_wake_valid),
  .data_valid    (u_lane_stage2.engine_data_valid),
  .model_state   ($root.ppe_cluster_tb.lane_state[2]));

bind ppe_cluster ppe_lane_stage_check u_lane_stage3_check (
  .clk           (clk),
  .reset         (u_lane_stage3.reset_q),
  .pending       (u_lane_stage3.pending),
  .sending_high  (u_lane_stage3.sending_high),
  .table_credit  (u_lane_stage3.table_credit),
  .engine_credit (u_lane_stage3.engine_credit),
  .wake_valid    (u_lane_stage3.engine_wake_valid),
  .data_valid    (u_lane_stage3.engine_data_valid),
  .model_state   ($root.ppe_cluster_tb.lane_state[3]));

bind ppe_cluster ppe_reset_copy_check u_reset_copy_check (
  .clk           (clk),
  .scan_mode     (scan_mode),
  .second_stages ({u_reset_dispatcher.reset, u_reset_assembler.reset, u_reset_registers.reset, u_reset_trace.reset,
                   u_lane_stage0.reset_q, u_lane_stage1.reset_q, u_lane_stage2.reset_q, u_lane_stage3.reset_q}),
  .gate_copies   ({u_gate_hdr_in.copy_n, u_gate_hdr_out.copy_n, u_gate_table.copy_n}),
  .gates         ({hdr_in_gate_n, hdr_out_gate_n, table_gate_n}));
