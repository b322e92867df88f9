// ============================================================================
// ppe_issue_select.sv
// Slot state, rotating pick and fetch address register
// ============================================================================

module ppe_issue_select
  import ppe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [TABLES-1:0]             wake_valid,
  input  logic [TABLES*SLOT_BITS-1:0]   wake_slot,

  input  logic                          ex_valid,
  input  logic [SLOT_BITS-1:0]          ex_slot,
  input  logic                          ex_commit,
  input  logic                          ex_finish,
  input  logic                          ex_wait,
  input  logic [PC_BITS-1:0]            ex_next_pc,

  input  logic                          load_last,
  input  logic [SLOT_BITS-1:0]          load_slot,

  output logic                          fetch_valid,
  output logic [SLOT_BITS-1:0]          fetch_slot,
  output logic [PC_BITS-1:0]            fetch_pc,
  output logic [SLOTS-1:0]              woken
);

  logic checking;

  // Bit s of the result is the OR of the bits below s, built as a
  // Kogge-Stone prefix so that the pick is four OR levels deep.
  function automatic logic [SLOTS-1:0] lower_or(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] span;
    span = bits;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      for (int s = SLOTS - 1; s >= step; s--) begin
        span[s] = span[s] | span[s - step];
      end
    end
    return {span[SLOTS-2:0], 1'b0};
  endfunction

  logic [TABLES-1:0]             wake_valid_q;
  logic [TABLES*SLOT_BITS-1:0]   wake_slot_q;

  logic [SLOTS-1:0]              occupied;
  logic [SLOTS-1:0]              inflight;
  logic [SLOTS-1:0]              waiting;
  logic [SLOTS-1:0]              last;
  logic [PC_BITS-1:0]            pc [SLOTS];

  logic [SLOTS-1:0]              ready;
  logic [SLOTS-1:0]              above_last;
  logic [SLOTS-1:0]              ready_high;
  logic [SLOTS-1:0]              first_high;
  logic [SLOTS-1:0]              first_low;
  logic                          any_high;
  logic [SLOTS-1:0]              pick;
  logic                          pick_valid;
  logic [PC_BITS-1:0]            pc_high;
  logic [PC_BITS-1:0]            pc_low;
  logic [SLOT_BITS-1:0]          slot_high;
  logic [SLOT_BITS-1:0]          slot_low;
  logic [PC_BITS-1:0]            pick_pc;
  logic [SLOT_BITS-1:0]          pick_slot;

  logic [SLOTS-1:0]              ex_here;
  logic [SLOTS-1:0]              load_here;
  logic [SLOTS-1:0]              pc_write;
  logic                          fetch_clk;

  // ==========================================================================
  // Engine wake register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_valid_q <= '0;
    end else begin
      wake_valid_q <= wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    wake_slot_q <= wake_slot;
  end

  // ==========================================================================
  // Ready and rotating pick
  // ==========================================================================

  // wake decode
  always_comb begin
    woken = '0;
    for (int t = 0; t < TABLES; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (wake_valid_q[t] && wake_slot_q[t*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(s)) begin
          woken[s] = 1'b1;
        end
      end
    end
  end

  assign ready = occupied & ~inflight & (~waiting | woken);

  // The slots after last and the slots from 0 are searched side by side,
  // and the first search wins when it finds a ready slot.
  assign above_last = lower_or(last);
  assign ready_high = ready & above_last;
  assign first_high = ready_high & ~lower_or(ready_high);
  assign first_low  = ready & ~lower_or(ready);
  assign any_high   = |ready_high;
  assign pick_valid = |ready;
  assign pick       = any_high ? first_high : first_low;

  // next-PC select
  always_comb begin
    pc_high   = '0;
    pc_low    = '0;
    slot_high = '0;
    slot_low  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pc_high   = pc_high   | ({PC_BITS{first_high[s]}} & pc[s]);
      pc_low    = pc_low    | ({PC_BITS{first_low[s]}} & pc[s]);
      slot_high = slot_high | ({SLOT_BITS{first_high[s]}} & SLOT_BITS'(s));
      slot_low  = slot_low  | ({SLOT_BITS{first_low[s]}} & SLOT_BITS'(s));
    end
  end

  assign pick_pc   = any_high ? pc_high : pc_low;
  assign pick_slot = any_high ? slot_high : slot_low;

  // ==========================================================================
  // Fetch address register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= pick_valid;
    end
  end

  ppe_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (pick_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_slot <= pick_slot;
    fetch_pc   <= pick_pc;
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  // EX and header-load decode
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ex_here[s]   = ex_valid && ex_slot == SLOT_BITS'(s);
      load_here[s] = load_last && load_slot == SLOT_BITS'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      inflight <= '0;
      waiting  <= '0;
      last     <= SLOTS'(1) << (SLOTS - 1);
    end else begin
      occupied <= (occupied & ~(ex_here & {SLOTS{ex_finish}})) | load_here;
      inflight <= (inflight & ~ex_here) | pick;
      waiting  <= (waiting & ~woken) | (ex_here & {SLOTS{ex_wait}});
      if (pick_valid) begin
        last <= pick;
      end
    end
  end

  // instruction index
  assign pc_write = (ex_here & {SLOTS{ex_commit}}) | load_here;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pc
    logic               pc_clk;
    logic [PC_BITS-1:0] index;

    ppe_clock_gate u_pc_gate (
      .clk         (clk),
      .enable      (pc_write[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (pc_clk)
    );

    always_ff @(posedge pc_clk) begin
      index <= load_here[s] ? '0 : ex_next_pc;
    end

    assign pc[s] = index;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_pick_ready : assert property (@(posedge clk) disable iff (!checking)
    $onehot0(pick) && (pick & ~ready) == '0);

  a_fetch_inflight : assert property (@(posedge clk) disable iff (!checking)
    fetch_valid |-> inflight[fetch_slot]);

  a_load_free_slot : assert property (@(posedge clk) disable iff (!checking)
    (load_here & (occupied | inflight)) == '0);

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
