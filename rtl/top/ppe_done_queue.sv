// ============================================================================
// ppe_done_queue.sv
// Finished-slot queue, four pushes and one pop a cycle
// ============================================================================

module ppe_done_queue
  import ppe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [ENGINES-1:0]               push_valid,
  input  logic [ENGINES*SLOT_BITS-1:0]     push_slot,
  input  logic                             pop,
  output logic                             head_valid,
  output logic [ENGINE_BITS+SLOT_BITS-1:0] head_entry
);

  logic checking;

  localparam int DEPTH      = DONE_DEPTH;
  localparam int ENTRY_BITS = ENGINE_BITS + SLOT_BITS;
  localparam int INDEX_BITS = ENTRY_BITS;
  localparam int BANKS      = ENGINES;

  // ---------------------------------------------------------------- state
  logic [DEPTH-1:0]       entry_valid;
  logic [ENTRY_BITS-1:0]  entry [DEPTH];
  logic [INDEX_BITS-1:0]  write_index;
  logic [DEPTH-1:0]       read_select;

  // ---------------------------------------------------------------- push placement
  // Entry i sits in bank i mod 4. The pushes of one cycle take consecutive
  // places, so each bank takes at most one of them, and the data multiplexer
  // is built once a bank instead of once an entry.
  logic [1:0]              offset     [ENGINES];
  logic [2:0]              push_count;
  logic [BANKS-1:0]        bank_write;
  logic [ENTRY_BITS-1:0]   bank_entry [BANKS];
  logic [3:0]              bank_row   [BANKS];

  always_comb begin
    offset[0] = 2'd0;
    for (int e = 1; e < ENGINES; e++)
      offset[e] = offset[e - 1] + 2'(push_valid[e - 1]);

    push_count = 3'(offset[ENGINES - 1]) + 3'(push_valid[ENGINES - 1]);

    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      bank_entry[b] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (push_valid[e] && ((write_index[1:0] + offset[e]) == 2'(b))) begin
          bank_write[b] = 1'b1;
          bank_entry[b] = bank_entry[b] | {ENGINE_BITS'(e), push_slot[SLOT_BITS*e +: SLOT_BITS]};
        end
      end
      bank_row[b] = write_index[INDEX_BITS-1:2] + 4'(2'(b) < write_index[1:0]);
    end
  end

  // ---------------------------------------------------------------- entries
  logic [DEPTH-1:0] write_hit;

  for (genvar i = 0; i < DEPTH; i++) begin : queue_entry
    logic                   entry_clk;
    logic [ENTRY_BITS-1:0]  value;

    assign write_hit[i] = bank_write[i % BANKS] & (bank_row[i % BANKS] == 4'(i / BANKS));

    ppe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= bank_entry[i % BANKS];

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------- pointers
  // The read position is one-hot, so the head is an AND-OR of the entries
  // with no decoder on the path through the hand-over to the pop.
  logic [DEPTH-1:0] pop_mask;

  assign pop_mask = read_select & {DEPTH{pop}};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_index <= '0;
      read_select <= DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid & ~pop_mask) | write_hit;
      write_index <= write_index + INDEX_BITS'(push_count);
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // ---------------------------------------------------------------- head
  always_comb begin
    head_valid = |(entry_valid & read_select);
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      head_entry = head_entry | (entry[i] & {ENTRY_BITS{read_select[i]}});
  end

  // ---------------------------------------------------------------- assertions
  no_overflow : assert property (@(posedge clk) disable iff (!checking)
    (write_hit & entry_valid & ~pop_mask) == '0);

  pop_only_when_valid : assert property (@(posedge clk) disable iff (!checking)
    pop |-> head_valid);

  pushes_in_order : assert property (@(posedge clk) disable iff (!checking)
    $countones(write_hit) == 32'(push_count));

  read_position_one_hot : assert property (@(posedge clk) disable iff (!checking)
    pop |-> $onehot(read_select));

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (rst),
    .checking (checking)
  );

endmodule
