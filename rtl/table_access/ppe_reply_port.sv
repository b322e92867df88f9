// ============================================================================
// ppe_reply_port.sv
// Reply register, waiting mask and wake lanes of one table
// ============================================================================

module ppe_reply_port
  import ppe_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              reset_next,
  input  logic                              scan_en,
  input  logic [EPOCH_BITS-1:0]             epoch,
  input  logic [ENGINES*SLOTS-1:0]          waiting_set,
  input  logic                              response_valid,
  input  logic [63:0]                       response_data,
  input  logic [TAG_BITS-1:0]               response_tag,
  output logic                              response_ready,
  output logic [ENGINES-1:0]                wake_valid,
  output logic [SLOT_BITS-1:0]              wake_slot,
  output logic                              offer,
  output logic [ENGINE_BITS-1:0]            offer_engine,
  output logic [SLOT_BITS-1:0]              offer_slot,
  output logic [63:0]                       offer_data,
  input  logic                              granted
);

  logic checking;

  localparam int ROWS = ENGINES * SLOTS;

  logic                  full;
  logic                  accepted;
  logic [63:0]           data;
  logic [TAG_BITS-1:0]   tag;
  logic [ROWS-1:0]       waiting;

  logic                  take;
  logic                  fresh;
  logic [ROW_BITS-1:0]   row;
  logic                  pass;
  logic                  leave;
  logic                  full_next;
  logic                  reply_clk;

  // ---------------------------------------------------------------- reply register
  // The take uses ready before the synchronizer output gates it at the pin.
  // A reply taken while only the pin is gated is cleared by the registered
  // reset, which follows within two cycles.
  assign take = response_valid && response_ready;

  ppe_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    data <= response_data;
    tag  <= response_tag;
  end

  // ---------------------------------------------------------------- check
  assign row   = tag[ROW_BITS-1:0];
  assign fresh = full && !accepted;
  assign pass  = fresh && (tag[TAG_BITS-1:ROW_BITS] == epoch) && waiting[row];
  assign leave = (fresh && !pass) || granted;

  assign full_next = take || (full && !leave);

  always_ff @(posedge clk) begin
    if (reset) begin
      full     <= 1'b0;
      accepted <= 1'b0;
      waiting  <= '0;
    end else begin
      full     <= full_next;
      accepted <= (accepted || pass) && !granted;
      waiting  <= (waiting & ~(pass ? (ROWS'(1) << row) : '0)) | waiting_set;
    end
  end

  // Ready is formed from the reset port, one cycle ahead of the registered
  // reset, so that it rises in the first cycle out of reset.
  always_ff @(posedge clk) begin
    response_ready <= !reset_next && (reset || !full_next);
  end

  // ---------------------------------------------------------------- wake lanes
  always_ff @(posedge clk) begin
    if (reset)
      wake_valid <= '0;
    else
      for (int engine = 0; engine < ENGINES; engine++)
        wake_valid[engine] <= pass && (int'(row[ROW_BITS-1:SLOT_BITS]) == engine);
  end

  always_ff @(posedge clk) begin
    wake_slot <= row[SLOT_BITS-1:0];
  end

  // ---------------------------------------------------------------- data lane offer
  assign offer        = accepted || pass;
  assign offer_engine = row[ROW_BITS-1:SLOT_BITS];
  assign offer_slot   = row[SLOT_BITS-1:0];
  assign offer_data   = data;

  // ---------------------------------------------------------------- checks
  take_into_empty_register : assert property (
    @(posedge clk) disable iff (!checking)
    take |-> !full
  );

  waiting_set_on_idle_row : assert property (
    @(posedge clk) disable iff (!checking)
    (waiting_set & waiting) == '0
  );

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
