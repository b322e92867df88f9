// ============================================================================
// ppe_done_queue.sv
// Finished-slot queues, one for each engine
// ============================================================================

module ppe_done_queue
  import ppe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [ENGINES-1:0]           push_valid,
  input  logic [ENGINES*SLOT_BITS-1:0] push_slot,
  input  logic [ENGINES-1:0]           pop,
  output logic [ENGINES-1:0]           head_valid,
  output logic [ENGINES*SLOT_BITS-1:0] head_slot
);

  logic checking;

  localparam int DEPTH = DONE_DEPTH;

  for (genvar e = 0; e < ENGINES; e++) begin : engine_queue

    // ---------------------------------------------------------------- state
    logic [DEPTH-1:0]      entry_valid;
    logic [SLOT_BITS-1:0]  entry [DEPTH];
    logic [DEPTH-1:0]      write_select;
    logic [DEPTH-1:0]      read_select;
    logic [DEPTH-1:0]      write_hit;
    logic [DEPTH-1:0]      pop_mask;

    assign write_hit = write_select & {DEPTH{push_valid[e]}};
    assign pop_mask  = read_select & {DEPTH{pop[e]}};

    // ---------------------------------------------------------------- entries
    for (genvar i = 0; i < DEPTH; i++) begin : queue_entry
      logic                  entry_clk;
      logic [SLOT_BITS-1:0]  value;

      ppe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_hit[i] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        value <= push_slot[SLOT_BITS*e +: SLOT_BITS];

      assign entry[i] = value;
    end

    // ---------------------------------------------------------------- pointers
    // Both positions are one-hot, so the head is an AND-OR of the entries
    // with no decoder on the path through the hand-over to the pop.
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid  <= '0;
        write_select <= DEPTH'(1);
        read_select  <= DEPTH'(1);
      end else begin
        entry_valid <= (entry_valid & ~pop_mask) | write_hit;
        if (push_valid[e])
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        if (pop[e])
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end

    // ---------------------------------------------------------------- head
    logic [SLOT_BITS-1:0] head;

    always_comb begin
      head = '0;
      for (int i = 0; i < DEPTH; i++)
        head = head | (entry[i] & {SLOT_BITS{read_select[i]}});
    end

    assign head_valid[e]                       = |(entry_valid & read_select);
    assign head_slot[SLOT_BITS*e +: SLOT_BITS] = head;

    // ---------------------------------------------------------------- assertions
    no_overflow : assert property (@(posedge clk) disable iff (!checking)
      (write_hit & entry_valid & ~pop_mask) == '0);

    pop_only_when_valid : assert property (@(posedge clk) disable iff (!checking)
      pop[e] |-> head_valid[e]);

    positions_one_hot : assert property (@(posedge clk) disable iff (!checking)
      $onehot(read_select) && $onehot(write_select));

  end

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (rst),
    .checking (checking)
  );

endmodule
