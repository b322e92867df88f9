// ============================================================================
// ppe_load_queue.sv
// Header-load queue, load write register and credit
// ============================================================================

module ppe_load_queue
  import ppe_pkg::*;
#(
  parameter int POINTER_BITS = $clog2(LOAD_CREDITS)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        load_valid,
  input  logic [SLOT_BITS-1:0]        load_slot,
  input  logic [HDR_ROW_BITS-1:0]     load_row,
  input  logic [127:0]                load_data,
  output logic                        load_credit,

  input  logic                        reply_pending,
  output logic                        queue_busy,

  output logic                        write_valid,
  output logic [SLOT_BITS-1:0]        write_slot,
  output logic [HDR_ROW_BITS-1:0]     write_row,
  output logic [127:0]                write_data,
  output logic                        write_last
);

  logic checking;

  logic [SLOT_BITS-1:0]        entry_slot [LOAD_CREDITS];
  logic [HDR_ROW_BITS-1:0]     entry_row  [LOAD_CREDITS];
  logic [127:0]                entry_data [LOAD_CREDITS];

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic                        move;
  logic                        write_clk;

  // ==========================================================================
  // Queue
  // ==========================================================================

  assign queue_busy = count != '0;
  assign move       = queue_busy && !reply_pending;

  for (genvar e = 0; e < LOAD_CREDITS; e++) begin : g_entry
    logic                    entry_clk;
    logic [SLOT_BITS-1:0]    slot;
    logic [HDR_ROW_BITS-1:0] row;
    logic [127:0]            data;

    ppe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((load_valid && write_pointer == POINTER_BITS'(e)) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= load_slot;
      row  <= load_row;
      data <= load_data;
    end

    assign entry_slot[e] = slot;
    assign entry_row[e]  = row;
    assign entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (load_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (move) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS + 1)'(load_valid) - (POINTER_BITS + 1)'(move);
    end
  end

  // ==========================================================================
  // Load write register and credit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= move;
    end
  end

  assign load_credit = write_valid;

  ppe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (move | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= entry_slot[read_pointer];
    write_row  <= entry_row[read_pointer];
    write_data <= entry_data[read_pointer];
  end

  assign write_last = write_valid && write_row == HDR_ROW_BITS'(HDR_ROWS - 1);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_no_overflow : assert property (@(posedge clk) disable iff (!checking)
    load_valid |-> count < (POINTER_BITS + 1)'(LOAD_CREDITS));

  // Every beat on the port is recorded in a shadow list twice the queue's
  // depth, so a beat overwritten in the queue or skipped by a pointer shows
  // as a slot and row other than the oldest recorded one.
  localparam int SHADOW = 2 * LOAD_CREDITS;

  logic [SLOT_BITS+HDR_ROW_BITS-1:0] arrival [SHADOW];
  logic [POINTER_BITS:0]             arrivals;
  logic [POINTER_BITS:0]             departures;

  always_ff @(posedge clk) begin
    if (load_valid)
      arrival[arrivals] <= {load_slot, load_row};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrivals   <= '0;
      departures <= '0;
    end else begin
      if (load_valid)
        arrivals <= arrivals + 1'b1;
      if (move)
        departures <= departures + 1'b1;
    end
  end

  a_no_lost_beat : assert property (@(posedge clk) disable iff (!checking)
    move |-> arrivals != departures
             && {entry_slot[read_pointer], entry_row[read_pointer]} == arrival[departures]);

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
