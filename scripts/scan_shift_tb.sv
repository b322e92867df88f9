// ============================================================================
// scan_shift_tb.sv
// Shift patterns through the cluster's routed scan chains
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // ---------------------------------------------------------------- chains
  // Each chain's length in flip-flops comes as +length0= to +length7=. The
  // scan flip-flops have only QN, so a chain of odd length inverts.
  localparam int CHAINS = 8;
  localparam int CHECKED = 256;
  localparam real PERIOD = 10.0;

  int length [CHAINS];
  int longest;

  logic clk;
  logic hclk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              hdr_in_tready;
  logic              hdr_out_tvalid;
  logic [3:0]        tbl_req_valid;
  logic [3:0]        tbl_rsp_ready;

  // rst_n is held low through the shift, as a tester does. In scan mode the
  // pin itself gates the handshakes, so they stay low whatever the chains
  // carry.
  ppe_cluster dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .hdr_in_tdata   ('0),
    .hdr_in_tvalid  (1'b0),
    .hdr_in_tready  (hdr_in_tready),
    .hdr_in_tlast   (1'b0),
    .hdr_in_tuser   ('0),
    .hdr_out_tdata  (),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (1'b0),
    .hdr_out_tlast  (),
    .hdr_out_tuser  (),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_ready  ('0),
    .tbl_req_key    (),
    .tbl_req_hash   (),
    .tbl_req_tag    (),
    .tbl_req_last   (),
    .tbl_rsp_valid  ('0),
    .tbl_rsp_ready  (tbl_rsp_ready),
    .tbl_rsp_data   ('0),
    .tbl_rsp_tag    ('0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     ('0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      ('0),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hrdata     (),
    .ahb_hresp      (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .trace_valid    (),
    .trace_slot     (),
    .trace_pc       ()
  );

  // ---------------------------------------------------------------- clocks
  // Both clocks shift at the same rate and phase.
  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  // ---------------------------------------------------------------- patterns
  // One 16-bit LFSR a chain, each from its own seed.
  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [15:0] state [CHAINS];
  logic sent [CHAINS][$];

  // ---------------------------------------------------------------- handshake pins
  // Sampled at every falling edge and a tenth of a period after every rising
  // edge while the chains shift.
  logic [9:0] handshakes;
  int         pin_samples;
  int         pin_errors;
  bit         shifting;

  assign handshakes = {hdr_in_tready, hdr_out_tvalid, tbl_req_valid, tbl_rsp_ready};

  task automatic sample_pins(input string when);
    pin_samples++;
    if (handshakes !== '0) begin
      if (pin_errors < 5)
        $display("handshake pins %b (hdr_in_tready, hdr_out_tvalid, tbl_req_valid, tbl_rsp_ready) at %0.1f ns, %s",
                 handshakes, $realtime, when);
      pin_errors++;
    end
  endtask

  initial begin
    pin_samples = 0;
    pin_errors  = 0;
    shifting    = 1'b0;
    forever begin
      @(posedge clk);
      #(PERIOD / 10);
      if (shifting)
        sample_pins("after a rising edge");
      @(negedge clk);
      if (shifting)
        sample_pins("at a falling edge");
    end
  end

  // ---------------------------------------------------------------- shift and compare
  // A bit driven after falling edge k is at the chain's output after rising
  // edge k + length - 1, and is compared at falling edge k + length.
  int errors [CHAINS];
  int compared;
  int failed;

  initial begin
    compared = 0;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 16'hace1 + 16'(chain * 977);
      errors[chain] = 0;
    end
    scan_in  = '0;
    shifting = 1'b1;

    for (int edge_index = 0; edge_index < longest + CHECKED; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain] && edge_index < length[chain] + CHECKED) begin
          logic expected;
          expected = sent[chain][edge_index - length[chain]] ^ length[chain][0];
          compared++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d: bit %0d came out %b, expected %b", chain, edge_index - length[chain], scan_out[chain], expected);
            errors[chain]++;
          end
        end
        state[chain] = step(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    shifting = 1'b0;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], CHECKED);
      failed += errors[chain] != 0;
    end
    $display("handshake pins: %0d of %0d samples not low", pin_errors, pin_samples);
    if (failed != 0 || compared != CHAINS * CHECKED)
      $error("scan shift: %0d chains failed", failed);
    if (pin_errors != 0 || pin_samples < 2 * longest)
      $error("scan shift: handshake pins not low during shift with rst_n low");
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
