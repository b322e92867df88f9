// ============================================================================
// ppe_request_buffer.sv
// Lookup request buffer, credit and request port
// ============================================================================

module ppe_request_buffer
  import ppe_pkg::*;
#(
  parameter int POINTER_BITS = $clog2(REQ_DEPTH),
  parameter int COUNT_BITS   = $clog2(REQ_DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        push,
  input  logic [TABLE_BITS-1:0]       push_table,
  input  logic [SLOT_BITS-1:0]        push_slot,
  input  logic [127:0]                push_key,
  output logic [COUNT_BITS-1:0]       count,

  input  logic                        req_credit,
  output logic                        req_valid,
  output logic                        req_half,
  output logic [TABLE_BITS-1:0]       req_table,
  output logic [SLOT_BITS-1:0]        req_slot,
  output logic [63:0]                 req_key
);

  logic checking;

  logic [TABLE_BITS-1:0]       entry_table [REQ_DEPTH];
  logic [SLOT_BITS-1:0]        entry_slot  [REQ_DEPTH];
  logic [127:0]                entry_key   [REQ_DEPTH];

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic                        credit;
  logic                        send;
  logic                        second;
  logic                        port_clk;

  // ==========================================================================
  // Buffer
  // ==========================================================================

  for (genvar e = 0; e < REQ_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [TABLE_BITS-1:0] table_number;
    logic [SLOT_BITS-1:0]  slot;
    logic [127:0]          key;

    ppe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_BITS'(e)) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      table_number <= push_table;
      slot         <= push_slot;
      key          <= push_key;
    end

    assign entry_table[e] = table_number;
    assign entry_slot[e]  = slot;
    assign entry_key[e]   = key;
  end

  // Beat 0 goes out in the cycle after the send and beat 1 in the next, which
  // also pops the entry.
  assign send   = credit && count != '0;
  assign second = req_valid && !req_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (second) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count  <= count + COUNT_BITS'(push) - COUNT_BITS'(second);
      credit <= req_credit || (credit && !send);
    end
  end

  // ==========================================================================
  // Request port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      req_half  <= 1'b0;
    end else begin
      req_valid <= send || second;
      req_half  <= second;
    end
  end

  ppe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (send | second | reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    req_table <= entry_table[read_pointer];
    req_slot  <= entry_slot[read_pointer];
    req_key   <= second ? entry_key[read_pointer][127:64] : entry_key[read_pointer][63:0];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_no_overflow : assert property (@(posedge clk) disable iff (!checking)
    push |-> count < COUNT_BITS'(REQ_DEPTH));

  a_single_credit : assert property (@(posedge clk) disable iff (!checking)
    req_credit |-> !credit && !second);

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
