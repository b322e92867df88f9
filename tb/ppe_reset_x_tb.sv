// ============================================================================
// ppe_reset_x_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ppe_reset_x_tb;

  localparam int CHECK_CYCLES = 400;

  // ---------------------------------------------------------------- clocks and resets
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  bit   skip_reset;

  always #0.5555 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  // ---------------------------------------------------------------- pins
  logic [255:0] hdr_in_tdata;
  logic         hdr_in_tvalid;
  logic         hdr_in_tready;
  logic         hdr_in_tlast;
  logic [8:0]   hdr_in_tuser;
  logic [255:0] hdr_out_tdata;
  logic         hdr_out_tvalid;
  logic         hdr_out_tready;
  logic         hdr_out_tlast;
  logic [8:0]   hdr_out_tuser;
  logic [3:0]   tbl_req_valid;
  logic [3:0]   tbl_req_ready;
  logic [255:0] tbl_req_key;
  logic [127:0] tbl_req_hash;
  logic [31:0]  tbl_req_tag;
  logic [3:0]   tbl_req_last;
  logic [3:0]   tbl_rsp_valid;
  logic [3:0]   tbl_rsp_ready;
  logic [255:0] tbl_rsp_data;
  logic [31:0]  tbl_rsp_tag;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   trace_valid;
  logic [15:0]  trace_slot;
  logic [35:0]  trace_pc;

  ppe_cluster dut (.*);

  // ---------------------------------------------------------------- idle inputs
  // Data inputs stay unknown; only handshakes and modes are driven.
  initial begin
    hdr_in_tvalid  = 1'b0;
    hdr_in_tlast   = 1'b0;
    hdr_out_tready = 1'b1;
    tbl_req_ready  = 4'hf;
    tbl_rsp_valid  = 4'h0;
    ahb_hsel       = 1'b0;
    ahb_htrans     = 2'b00;
    ahb_hready     = 1'b1;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = 8'h00;
  end

  // ---------------------------------------------------------------- control outputs
  logic [17:0] control;

  assign control = {hdr_in_tready, hdr_out_tvalid, hdr_out_tlast, hdr_out_tuser[8], tbl_req_valid,
                    tbl_rsp_ready, ahb_hreadyout, ahb_hresp, trace_valid};

  // ---------------------------------------------------------------- top control registers
  // The lane stages' control registers, the second reset stages and the pin
  // gate copies sit behind the table access or the pin gates, which can
  // hide an unknown value from the pins, so they are checked by name.
  logic [47:0] top_control;

  assign top_control = {
    dut.u_lane_stage0.pending, dut.u_lane_stage0.sending_high, dut.u_lane_stage0.table_credit,
    dut.u_lane_stage0.engine_credit, dut.u_lane_stage0.engine_wake_valid, dut.u_lane_stage0.engine_data_valid,
    dut.u_lane_stage0.reset_q,
    dut.u_lane_stage1.pending, dut.u_lane_stage1.sending_high, dut.u_lane_stage1.table_credit,
    dut.u_lane_stage1.engine_credit, dut.u_lane_stage1.engine_wake_valid, dut.u_lane_stage1.engine_data_valid,
    dut.u_lane_stage1.reset_q,
    dut.u_lane_stage2.pending, dut.u_lane_stage2.sending_high, dut.u_lane_stage2.table_credit,
    dut.u_lane_stage2.engine_credit, dut.u_lane_stage2.engine_wake_valid, dut.u_lane_stage2.engine_data_valid,
    dut.u_lane_stage2.reset_q,
    dut.u_lane_stage3.pending, dut.u_lane_stage3.sending_high, dut.u_lane_stage3.table_credit,
    dut.u_lane_stage3.engine_credit, dut.u_lane_stage3.engine_wake_valid, dut.u_lane_stage3.engine_data_valid,
    dut.u_lane_stage3.reset_q,
    dut.u_reset_dispatcher.reset, dut.u_reset_assembler.reset, dut.u_reset_registers.reset, dut.u_reset_trace.reset,
    dut.u_gate_hdr_in.copy_n, dut.u_gate_hdr_out.copy_n, dut.u_gate_table.copy_n,
    dut.u_reset_control.core_reset_early};

  // ---------------------------------------------------------------- sequence
  initial begin
    int unknown_cycles;
    skip_reset = $test$plusargs("skip_reset");
    rst_n   = 1'b0;
    hresetn = 1'b0;
    if (skip_reset) begin
      rst_n   = 1'b1;
      hresetn = 1'b1;
    end
    repeat (20) @(posedge clk);
    rst_n   = 1'b1;
    hresetn = 1'b1;

    // The logic leaves reset four edges after the pins rise.
    repeat (8) @(posedge clk);
    unknown_cycles = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(control) || $isunknown(top_control)) begin
        if (unknown_cycles == 0)
          $display("cycle %0d after reset: control outputs %b, top control registers %b", cycle, control, top_control);
        unknown_cycles++;
      end
    end

    if (unknown_cycles != 0) begin
      $display("%0d of %0d cycles with an unknown control output or register", unknown_cycles, CHECK_CYCLES);
      $error("RESET X FAIL");
    end else begin
      $display("no control output unknown in %0d cycles after reset", CHECK_CYCLES);
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
