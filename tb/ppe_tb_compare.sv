// ============================================================================
// ppe_tb_compare.sv
// Cycle-by-cycle comparison of cluster and reference model
// ============================================================================

`timescale 1ns/1ps

module ppe_tb_compare
  import ppe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         hresetn,
  input  longint       cycle,
  input  longint       hcycle,
  input  bit           core_enable,
  input  bit           fabric_enable,

  input  logic         dut_hdr_in_tready,
  input  logic [255:0] dut_hdr_out_tdata,
  input  logic         dut_hdr_out_tvalid,
  input  logic         dut_hdr_out_tlast,
  input  logic [8:0]   dut_hdr_out_tuser,
  input  logic [3:0]   dut_tbl_req_valid,
  input  logic [255:0] dut_tbl_req_key,
  input  logic [127:0] dut_tbl_req_hash,
  input  logic [31:0]  dut_tbl_req_tag,
  input  logic [3:0]   dut_tbl_req_last,
  input  logic [3:0]   dut_tbl_rsp_ready,
  input  logic         dut_ahb_hreadyout,
  input  logic [31:0]  dut_ahb_hrdata,
  input  logic         dut_ahb_hresp,
  input  logic [3:0]   dut_trace_valid,
  input  logic [15:0]  dut_trace_slot,
  input  logic [35:0]  dut_trace_pc,

  input  logic         model_hdr_in_tready,
  input  logic [255:0] model_hdr_out_tdata,
  input  logic         model_hdr_out_tvalid,
  input  logic         model_hdr_out_tlast,
  input  logic [8:0]   model_hdr_out_tuser,
  input  logic [3:0]   model_tbl_req_valid,
  input  logic [255:0] model_tbl_req_key,
  input  logic [127:0] model_tbl_req_hash,
  input  logic [31:0]  model_tbl_req_tag,
  input  logic [3:0]   model_tbl_req_last,
  input  logic [3:0]   model_tbl_rsp_ready,
  input  logic         model_ahb_hreadyout,
  input  logic [31:0]  model_ahb_hrdata,
  input  logic         model_ahb_hresp,
  input  logic [3:0]   model_trace_valid,
  input  logic [15:0]  model_trace_slot,
  input  logic [35:0]  model_trace_pc,

  input  logic         ahb_hsel,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready
);

  bit       epoch_offset_known;
  bit [1:0] epoch_offset;
  bit       read_data_phase;
  longint   core_compares;
  longint   fabric_compares;

  initial begin
    epoch_offset_known = 1'b0;
    epoch_offset       = 2'd0;
    read_data_phase    = 1'b0;
    core_compares      = 0;
    fabric_compares    = 0;
  end

  function automatic void mismatch(input string domain, input longint at, input string signal,
                                   input string dut_value, input string model_value);
    bench_fail($sformatf("%s cycle %0d: %s differs: dut %s model %s", domain, at, signal,
                         dut_value, model_value));
  endfunction

  function automatic void control_known(input string domain, input longint at, input string signal,
                                        input logic [3:0] value);
    if ($isunknown(value))
      bench_fail($sformatf("%s cycle %0d: %s is unknown (%b) after reset", domain, at, signal, value));
  endfunction

  // ---------------------------------------------------------------- core domain
  always @(posedge clk) begin
    if (core_enable) begin
      core_compares++;

      control_known("clk", cycle, "hdr_in_tready", 4'(dut_hdr_in_tready));
      control_known("clk", cycle, "hdr_out_tvalid", 4'(dut_hdr_out_tvalid));
      control_known("clk", cycle, "tbl_req_valid", dut_tbl_req_valid);
      control_known("clk", cycle, "tbl_rsp_ready", dut_tbl_rsp_ready);
      control_known("clk", cycle, "trace_valid", dut_trace_valid);

      if (dut_hdr_in_tready !== model_hdr_in_tready)
        mismatch("clk", cycle, "hdr_in_tready", $sformatf("%b", dut_hdr_in_tready),
                 $sformatf("%b", model_hdr_in_tready));

      if (dut_hdr_out_tvalid !== model_hdr_out_tvalid)
        mismatch("clk", cycle, "hdr_out_tvalid", $sformatf("%b", dut_hdr_out_tvalid),
                 $sformatf("%b", model_hdr_out_tvalid));
      if (dut_hdr_out_tvalid === 1'b1) begin
        if (dut_hdr_out_tlast !== model_hdr_out_tlast)
          mismatch("clk", cycle, "hdr_out_tlast", $sformatf("%b", dut_hdr_out_tlast),
                   $sformatf("%b", model_hdr_out_tlast));
        if (dut_hdr_out_tuser !== model_hdr_out_tuser)
          mismatch("clk", cycle, "hdr_out_tuser", $sformatf("%h", dut_hdr_out_tuser),
                   $sformatf("%h", model_hdr_out_tuser));
        if (dut_hdr_out_tdata !== model_hdr_out_tdata)
          mismatch("clk", cycle, "hdr_out_tdata", $sformatf("%h", dut_hdr_out_tdata),
                   $sformatf("%h", model_hdr_out_tdata));
      end

      if (dut_tbl_rsp_ready !== model_tbl_rsp_ready)
        mismatch("clk", cycle, "tbl_rsp_ready", $sformatf("%b", dut_tbl_rsp_ready),
                 $sformatf("%b", model_tbl_rsp_ready));

      if (dut_tbl_req_valid !== model_tbl_req_valid)
        mismatch("clk", cycle, "tbl_req_valid", $sformatf("%b", dut_tbl_req_valid),
                 $sformatf("%b", model_tbl_req_valid));
      for (int t = 0; t < 4; t++) begin
        if (dut_tbl_req_valid[t] === 1'b1) begin
          if (dut_tbl_req_key[64*t +: 64] !== model_tbl_req_key[64*t +: 64])
            mismatch("clk", cycle, $sformatf("tbl_req_key[%0d]", t), $sformatf("%h", dut_tbl_req_key[64*t +: 64]),
                     $sformatf("%h", model_tbl_req_key[64*t +: 64]));
          if (dut_tbl_req_hash[32*t +: 32] !== model_tbl_req_hash[32*t +: 32])
            mismatch("clk", cycle, $sformatf("tbl_req_hash[%0d]", t), $sformatf("%h", dut_tbl_req_hash[32*t +: 32]),
                     $sformatf("%h", model_tbl_req_hash[32*t +: 32]));
          if (dut_tbl_req_last[t] !== model_tbl_req_last[t])
            mismatch("clk", cycle, $sformatf("tbl_req_last[%0d]", t), $sformatf("%b", dut_tbl_req_last[t]),
                     $sformatf("%b", model_tbl_req_last[t]));
          if (dut_tbl_req_tag[8*t +: 6] !== model_tbl_req_tag[8*t +: 6])
            mismatch("clk", cycle, $sformatf("tbl_req_tag[%0d] slot", t), $sformatf("%h", dut_tbl_req_tag[8*t +: 8]),
                     $sformatf("%h", model_tbl_req_tag[8*t +: 8]));

          // The epoch is not reset, so only its steps are compared.
          if (!epoch_offset_known && !$isunknown(dut_tbl_req_tag[8*t+6 +: 2] - model_tbl_req_tag[8*t+6 +: 2])) begin
            epoch_offset_known = 1'b1;
            epoch_offset       = dut_tbl_req_tag[8*t+6 +: 2] - model_tbl_req_tag[8*t+6 +: 2];
          end
          if (dut_tbl_req_tag[8*t+6 +: 2] - model_tbl_req_tag[8*t+6 +: 2] !== epoch_offset)
            mismatch("clk", cycle, $sformatf("tbl_req_tag[%0d] epoch step", t),
                     $sformatf("%h", dut_tbl_req_tag[8*t +: 8]),
                     $sformatf("%h (epoch offset %0d)", model_tbl_req_tag[8*t +: 8], epoch_offset));
        end
      end

      if (dut_trace_valid !== model_trace_valid)
        mismatch("clk", cycle, "trace_valid", $sformatf("%b", dut_trace_valid), $sformatf("%b", model_trace_valid));
      for (int e = 0; e < 4; e++)
        if (dut_trace_valid[e] === 1'b1) begin
          if (dut_trace_slot[4*e +: 4] !== model_trace_slot[4*e +: 4])
            mismatch("clk", cycle, $sformatf("trace_slot[%0d]", e), $sformatf("%0d", dut_trace_slot[4*e +: 4]),
                     $sformatf("%0d", model_trace_slot[4*e +: 4]));
          if (dut_trace_pc[9*e +: 9] !== model_trace_pc[9*e +: 9])
            mismatch("clk", cycle, $sformatf("trace_pc[%0d]", e), $sformatf("%0d", dut_trace_pc[9*e +: 9]),
                     $sformatf("%0d", model_trace_pc[9*e +: 9]));
        end
    end
  end

  // ---------------------------------------------------------------- fabric domain
  always @(posedge hclk) begin
    if (fabric_enable) begin
      fabric_compares++;

      control_known("hclk", hcycle, "ahb_hreadyout", 4'(dut_ahb_hreadyout));
      control_known("hclk", hcycle, "ahb_hresp", 4'(dut_ahb_hresp));

      if (dut_ahb_hreadyout !== model_ahb_hreadyout)
        mismatch("hclk", hcycle, "ahb_hreadyout", $sformatf("%b", dut_ahb_hreadyout),
                 $sformatf("%b", model_ahb_hreadyout));
      if (dut_ahb_hresp !== model_ahb_hresp)
        mismatch("hclk", hcycle, "ahb_hresp", $sformatf("%b", dut_ahb_hresp), $sformatf("%b", model_ahb_hresp));
      if (read_data_phase && dut_ahb_hreadyout === 1'b1 && dut_ahb_hresp === 1'b0
          && dut_ahb_hrdata !== model_ahb_hrdata)
        mismatch("hclk", hcycle, "ahb_hrdata", $sformatf("%h", dut_ahb_hrdata), $sformatf("%h", model_ahb_hrdata));
    end

    if (!hresetn)
      read_data_phase = 1'b0;
    else if (ahb_hready === 1'b1)
      read_data_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
  end

endmodule
