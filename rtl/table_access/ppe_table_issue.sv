// ============================================================================
// ppe_table_issue.sv
// Request stores, pending mask and issue of one table
// ============================================================================

module ppe_table_issue
  import ppe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [EPOCH_BITS-1:0]         epoch,
  input  logic [1:0]                    write_enable,
  input  logic [1:0][ROW_BITS-1:0]      write_row,
  input  logic [1:0][63:0]              write_key,
  input  logic [ENGINES*SLOTS-1:0]      pending_set,
  input  logic                          request_ready,
  output logic                          request_valid,
  output logic [63:0]                   request_key,
  output logic [31:0]                   request_hash,
  output logic [TAG_BITS-1:0]           request_tag,
  output logic                          request_last
);

  logic checking;

  localparam int ROWS = ENGINES * SLOTS;

  typedef enum logic [1:0] {
    IDLE,
    HASH,
    SEND0,
    SEND1
  } issue_state_t;

  issue_state_t        state;
  logic [ROWS-1:0]     pending;
  logic [ROWS-1:0]     above;
  logic [ROW_BITS-1:0] issue_row;

  logic [ROWS-1:0]     masked;
  logic [ROWS-1:0]     masked_prefix;
  logic [ROWS-1:0]     pending_prefix;
  logic [ROWS-1:0]     masked_onehot;
  logic [ROWS-1:0]     pending_onehot;
  logic [ROW_BITS-1:0] masked_row;
  logic [ROW_BITS-1:0] pending_row;
  logic                wrap;
  logic [ROWS-1:0]     pick_onehot;
  logic [ROW_BITS-1:0] pick_row;
  logic [ROWS-1:0]     pick_above;
  logic                pick_valid;

  logic [63:0]         key_low;
  logic [63:0]         key_high;
  logic [31:0]         hash;
  logic                key_clk;
  logic                hash_clk;

  // ---------------------------------------------------------------- row pick
  // The issue pointer is kept as the mask of rows above it, so reset to zero
  // stands for row 63. Both searches run side by side, because this path
  // ends at the store address pins.
  assign masked = pending & above;

  always_comb begin
    masked_prefix  = masked;
    pending_prefix = pending;
    for (int span = 1; span < ROWS; span = span * 2) begin
      masked_prefix  = masked_prefix | (masked_prefix << span);
      pending_prefix = pending_prefix | (pending_prefix << span);
    end
    masked_onehot  = masked & ~(masked_prefix << 1);
    pending_onehot = pending & ~(pending_prefix << 1);
  end

  always_comb begin
    masked_row  = '0;
    pending_row = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (masked_onehot[row])
        masked_row = masked_row | ROW_BITS'(row);
      if (pending_onehot[row])
        pending_row = pending_row | ROW_BITS'(row);
    end
  end

  assign wrap        = !masked_prefix[ROWS-1];
  assign pick_onehot = wrap ? pending_onehot : masked_onehot;
  assign pick_row    = wrap ? pending_row : masked_row;
  assign pick_above  = wrap ? (pending_prefix << 1) : (masked_prefix << 1);
  assign pick_valid  = (state == IDLE) && pending_prefix[ROWS-1];

  // ---------------------------------------------------------------- request stores
  ppe_regfile_64x64 u_store_low (
    .clk          (clk),
    .read_enable  (pick_valid),
    .read_addr    (pick_row),
    .read_data    (key_low),
    .write_enable (write_enable[0]),
    .write_addr   (write_row[0]),
    .write_data   (write_key[0]),
    .write_mask   ({64{1'b1}})
  );

  ppe_regfile_64x64 u_store_high (
    .clk          (clk),
    .read_enable  (pick_valid),
    .read_addr    (pick_row),
    .read_data    (key_high),
    .write_enable (write_enable[1]),
    .write_addr   (write_row[1]),
    .write_data   (write_key[1]),
    .write_mask   ({64{1'b1}})
  );

  // ---------------------------------------------------------------- issue control
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      above         <= '0;
      pending       <= '0;
      request_valid <= 1'b0;
      request_last  <= 1'b0;
    end else begin
      pending <= (pending & ~(pick_valid ? pick_onehot : '0)) | pending_set;
      case (state)
        IDLE: begin
          if (pick_valid) begin
            state <= HASH;
            above <= pick_above;
          end
        end
        HASH: begin
          state         <= SEND0;
          request_valid <= 1'b1;
          request_last  <= 1'b0;
        end
        SEND0: begin
          if (request_ready) begin
            state        <= SEND1;
            request_last <= 1'b1;
          end
        end
        SEND1: begin
          if (request_ready) begin
            state         <= IDLE;
            request_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid)
      issue_row <= pick_row;
  end

  // ---------------------------------------------------------------- hash
  ppe_crc32c u_crc32c (
    .data ({key_high, key_low}),
    .crc  (hash)
  );

  // ---------------------------------------------------------------- output register
  // Beat 1 is taken from the store output, which holds its data while the
  // read enable stays low until the next pick.
  ppe_clock_gate u_key_gate (
    .clk         (clk),
    .enable      ((state == HASH) || ((state == SEND0) && request_ready) || reset),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    request_key <= (state == HASH) ? key_low : key_high;
  end

  ppe_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      ((state == HASH) || reset),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    request_hash <= hash;
    request_tag  <= {epoch, issue_row};
  end

  // ---------------------------------------------------------------- checks
  for (genvar half = 0; half < 2; half++) begin : g_check
    store_write_to_idle_row : assert property (
      @(posedge clk) disable iff (!checking)
      write_enable[half] |-> !pending[write_row[half]]
    );
  end

  pending_set_on_idle_row : assert property (
    @(posedge clk) disable iff (!checking)
    (pending_set & pending) == '0
  );

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
