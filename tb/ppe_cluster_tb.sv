// ============================================================================
// ppe_cluster_tb.sv
// Self-checking cluster testbench against the reference model
// ============================================================================

`timescale 1ns/1ps

module ppe_cluster_tb;

  import ppe_tb_pkg::*;
  import ppe_programs_pkg::*;

  // The ECO revision's bench is built with PPE_PICK_POLICY set to 1.
`ifdef PPE_PICK_POLICY
  localparam int PICK_POLICY = `PPE_PICK_POLICY;
`else
  localparam int PICK_POLICY = 0;
`endif

  // ---------------------------------------------------------------- register map
  localparam bit [7:0] RUN        = 8'h00;
  localparam bit [7:0] PROG_MASK  = 8'h04;
  localparam bit [7:0] PROG_ADDR  = 8'h08;
  localparam bit [7:0] PROG_LO    = 8'h0c;
  localparam bit [7:0] PROG_HI    = 8'h10;
  localparam bit [7:0] STATUS     = 8'h14;
  localparam bit [7:0] FRAME_ERR  = 8'h18;
  localparam bit [7:0] HDR_COUNT0 = 8'h20;
  localparam bit [7:0] ERR_COUNT0 = 8'h30;

  localparam real HCLK_PERIOD_NS = 4.0;
  localparam int  HISTORY        = 1024;

  // ---------------------------------------------------------------- clocks and resets
  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   hresetn;
  longint cycle;
  longint hcycle;
  real    clk_period_ns;
  string  test_name;
  bit     core_compare;
  bit     fabric_compare;
  longint watchdog_cycles;

  function automatic real period_plusarg();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    return period;
  endfunction

  initial begin
    int period_ps;
    int high_ps;
    clk_period_ns = period_plusarg();
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps   = period_ps / 2;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The fabric clock starts at an unrelated phase.
  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
    end
  end

  initial begin
    cycle  = 0;
    hcycle = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // ---------------------------------------------------------------- stimulus and outputs
  logic [255:0] hdr_in_tdata;
  logic         hdr_in_tvalid;
  logic         hdr_in_tlast;
  logic [8:0]   hdr_in_tuser;
  logic         hdr_out_tready;
  logic [3:0]   tbl_req_ready;
  logic [3:0]   tbl_rsp_valid;
  logic [255:0] tbl_rsp_data;
  logic [31:0]  tbl_rsp_tag;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;

  logic         dut_hdr_in_tready;
  logic [255:0] dut_hdr_out_tdata;
  logic         dut_hdr_out_tvalid;
  logic         dut_hdr_out_tlast;
  logic [8:0]   dut_hdr_out_tuser;
  logic [3:0]   dut_tbl_req_valid;
  logic [255:0] dut_tbl_req_key;
  logic [127:0] dut_tbl_req_hash;
  logic [31:0]  dut_tbl_req_tag;
  logic [3:0]   dut_tbl_req_last;
  logic [3:0]   dut_tbl_rsp_ready;
  logic         dut_ahb_hreadyout;
  logic [31:0]  dut_ahb_hrdata;
  logic         dut_ahb_hresp;
  logic [7:0]   dut_scan_out;
  logic [3:0]   dut_trace_valid;
  logic [15:0]  dut_trace_slot;
  logic [35:0]  dut_trace_pc;

  logic         model_hdr_in_tready;
  logic [255:0] model_hdr_out_tdata;
  logic         model_hdr_out_tvalid;
  logic         model_hdr_out_tlast;
  logic [8:0]   model_hdr_out_tuser;
  logic [3:0]   model_tbl_req_valid;
  logic [255:0] model_tbl_req_key;
  logic [127:0] model_tbl_req_hash;
  logic [31:0]  model_tbl_req_tag;
  logic [3:0]   model_tbl_req_last;
  logic [3:0]   model_tbl_rsp_ready;
  logic         model_ahb_hreadyout;
  logic [31:0]  model_ahb_hrdata;
  logic         model_ahb_hresp;
  logic [3:0]   model_trace_valid;
  logic [15:0]  model_trace_slot;
  logic [35:0]  model_trace_pc;
  logic [31:0]  model_tbl_rsp_tag;

  // ---------------------------------------------------------------- cluster and model
  ppe_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (dut_hdr_in_tready),
    .hdr_in_tlast   (hdr_in_tlast),
    .hdr_in_tuser   (hdr_in_tuser),
    .hdr_out_tdata  (dut_hdr_out_tdata),
    .hdr_out_tvalid (dut_hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .hdr_out_tlast  (dut_hdr_out_tlast),
    .hdr_out_tuser  (dut_hdr_out_tuser),
    .tbl_req_valid  (dut_tbl_req_valid),
    .tbl_req_ready  (tbl_req_ready),
    .tbl_req_key    (dut_tbl_req_key),
    .tbl_req_hash   (dut_tbl_req_hash),
    .tbl_req_tag    (dut_tbl_req_tag),
    .tbl_req_last   (dut_tbl_req_last),
    .tbl_rsp_valid  (tbl_rsp_valid),
    .tbl_rsp_ready  (dut_tbl_rsp_ready),
    .tbl_rsp_data   (tbl_rsp_data),
    .tbl_rsp_tag    (tbl_rsp_tag),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (dut_ahb_hreadyout),
    .ahb_hrdata     (dut_ahb_hrdata),
    .ahb_hresp      (dut_ahb_hresp),
    .scan_in        (8'h00),
    .scan_out       (dut_scan_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .trace_valid    (dut_trace_valid),
    .trace_slot     (dut_trace_slot),
    .trace_pc       (dut_trace_pc)
  );

  ppe_model #(
    .PICK_POLICY (PICK_POLICY)
  ) model (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (model_hdr_in_tready),
    .hdr_in_tlast   (hdr_in_tlast),
    .hdr_in_tuser   (hdr_in_tuser),
    .hdr_out_tdata  (model_hdr_out_tdata),
    .hdr_out_tvalid (model_hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .hdr_out_tlast  (model_hdr_out_tlast),
    .hdr_out_tuser  (model_hdr_out_tuser),
    .tbl_req_valid  (model_tbl_req_valid),
    .tbl_req_ready  (tbl_req_ready),
    .tbl_req_key    (model_tbl_req_key),
    .tbl_req_hash   (model_tbl_req_hash),
    .tbl_req_tag    (model_tbl_req_tag),
    .tbl_req_last   (model_tbl_req_last),
    .tbl_rsp_valid  (tbl_rsp_valid),
    .tbl_rsp_ready  (model_tbl_rsp_ready),
    .tbl_rsp_data   (tbl_rsp_data),
    .tbl_rsp_tag    (model_tbl_rsp_tag),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (model_ahb_hreadyout),
    .ahb_hrdata     (model_ahb_hrdata),
    .ahb_hresp      (model_ahb_hresp),
    .trace_valid    (model_trace_valid),
    .trace_slot     (model_trace_slot),
    .trace_pc       (model_trace_pc)
  );

  // The epoch powers up unknown, so the cluster and the model may count from
  // different values. Each gets back the tag it sent: the model's reply tag
  // carries the cluster's epoch less the offset seen on their requests.
  always @* begin
    for (int t = 0; t < 4; t++)
      model_tbl_rsp_tag[8*t +: 8] = {tbl_rsp_tag[8*t+6 +: 2] - compare.epoch_offset, tbl_rsp_tag[8*t +: 6]};
  end

  // ---------------------------------------------------------------- bench agents
  ppe_header_source source (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (hdr_in_tdata),
    .tvalid (hdr_in_tvalid),
    .tready (dut_hdr_in_tready),
    .tlast  (hdr_in_tlast),
    .tuser  (hdr_in_tuser)
  );

  ppe_header_sink sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (core_compare),
    .cycle  (cycle),
    .tready (hdr_out_tready),
    .tvalid (dut_hdr_out_tvalid),
    .tlast  (dut_hdr_out_tlast),
    .tuser  (dut_hdr_out_tuser)
  );

  ppe_lookup_engines tables (
    .clk       (clk),
    .rst_n     (rst_n),
    .armed     (core_compare),
    .cycle     (cycle),
    .req_valid (dut_tbl_req_valid),
    .req_ready (tbl_req_ready),
    .req_key   (dut_tbl_req_key),
    .req_hash  (dut_tbl_req_hash),
    .req_tag   (dut_tbl_req_tag),
    .req_last  (dut_tbl_req_last),
    .rsp_valid (tbl_rsp_valid),
    .rsp_ready (dut_tbl_rsp_ready),
    .rsp_data  (tbl_rsp_data),
    .rsp_tag   (tbl_rsp_tag)
  );

  ppe_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hcycle    (hcycle),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (dut_ahb_hreadyout),
    .hrdata    (dut_ahb_hrdata),
    .hresp     (dut_ahb_hresp)
  );

  ppe_scoreboard scoreboard (
    .clk        (clk),
    .rst_n      (rst_n),
    .armed      (core_compare),
    .cycle      (cycle),
    .in_tdata   (hdr_in_tdata),
    .in_tvalid  (hdr_in_tvalid),
    .in_tready  (dut_hdr_in_tready),
    .in_tlast   (hdr_in_tlast),
    .in_tuser   (hdr_in_tuser),
    .out_tdata  (dut_hdr_out_tdata),
    .out_tvalid (dut_hdr_out_tvalid),
    .out_tready (hdr_out_tready),
    .out_tlast  (dut_hdr_out_tlast),
    .out_tuser  (dut_hdr_out_tuser)
  );

  ppe_tb_compare compare (
    .clk                  (clk),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .cycle                (cycle),
    .hcycle               (hcycle),
    .core_enable          (core_compare),
    .fabric_enable        (fabric_compare),
    .dut_hdr_in_tready    (dut_hdr_in_tready),
    .dut_hdr_out_tdata    (dut_hdr_out_tdata),
    .dut_hdr_out_tvalid   (dut_hdr_out_tvalid),
    .dut_hdr_out_tlast    (dut_hdr_out_tlast),
    .dut_hdr_out_tuser    (dut_hdr_out_tuser),
    .dut_tbl_req_valid    (dut_tbl_req_valid),
    .dut_tbl_req_key      (dut_tbl_req_key),
    .dut_tbl_req_hash     (dut_tbl_req_hash),
    .dut_tbl_req_tag      (dut_tbl_req_tag),
    .dut_tbl_req_last     (dut_tbl_req_last),
    .dut_tbl_rsp_ready    (dut_tbl_rsp_ready),
    .dut_ahb_hreadyout    (dut_ahb_hreadyout),
    .dut_ahb_hrdata       (dut_ahb_hrdata),
    .dut_ahb_hresp        (dut_ahb_hresp),
    .dut_trace_valid      (dut_trace_valid),
    .dut_trace_slot       (dut_trace_slot),
    .dut_trace_pc         (dut_trace_pc),
    .model_hdr_in_tready  (model_hdr_in_tready),
    .model_hdr_out_tdata  (model_hdr_out_tdata),
    .model_hdr_out_tvalid (model_hdr_out_tvalid),
    .model_hdr_out_tlast  (model_hdr_out_tlast),
    .model_hdr_out_tuser  (model_hdr_out_tuser),
    .model_tbl_req_valid  (model_tbl_req_valid),
    .model_tbl_req_key    (model_tbl_req_key),
    .model_tbl_req_hash   (model_tbl_req_hash),
    .model_tbl_req_tag    (model_tbl_req_tag),
    .model_tbl_req_last   (model_tbl_req_last),
    .model_tbl_rsp_ready  (model_tbl_rsp_ready),
    .model_ahb_hreadyout  (model_ahb_hreadyout),
    .model_ahb_hrdata     (model_ahb_hrdata),
    .model_ahb_hresp      (model_ahb_hresp),
    .model_trace_valid    (model_trace_valid),
    .model_trace_slot     (model_trace_slot),
    .model_trace_pc       (model_trace_pc),
    .ahb_hsel             (ahb_hsel),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hready           (ahb_hready)
  );

  // ---------------------------------------------------------------- output timing
  ppe_pin_timing #(.WIDTH(1),   .NAME("hdr_in_tready"))  hdr_in_tready_timing  (.clock(clk), .outputs(dut_hdr_in_tready));
  ppe_pin_timing #(.WIDTH(256), .NAME("hdr_out_tdata"))  hdr_out_tdata_timing  (.clock(clk), .outputs(dut_hdr_out_tdata));
  ppe_pin_timing #(.WIDTH(1),   .NAME("hdr_out_tvalid")) hdr_out_tvalid_timing (.clock(clk), .outputs(dut_hdr_out_tvalid));
  ppe_pin_timing #(.WIDTH(1),   .NAME("hdr_out_tlast"))  hdr_out_tlast_timing  (.clock(clk), .outputs(dut_hdr_out_tlast));
  ppe_pin_timing #(.WIDTH(9),   .NAME("hdr_out_tuser"))  hdr_out_tuser_timing  (.clock(clk), .outputs(dut_hdr_out_tuser));
  ppe_pin_timing #(.WIDTH(4),   .NAME("tbl_req_valid"))  tbl_req_valid_timing  (.clock(clk), .outputs(dut_tbl_req_valid));
  ppe_pin_timing #(.WIDTH(256), .NAME("tbl_req_key"))    tbl_req_key_timing    (.clock(clk), .outputs(dut_tbl_req_key));
  ppe_pin_timing #(.WIDTH(128), .NAME("tbl_req_hash"))   tbl_req_hash_timing   (.clock(clk), .outputs(dut_tbl_req_hash));
  ppe_pin_timing #(.WIDTH(32),  .NAME("tbl_req_tag"))    tbl_req_tag_timing    (.clock(clk), .outputs(dut_tbl_req_tag));
  ppe_pin_timing #(.WIDTH(4),   .NAME("tbl_req_last"))   tbl_req_last_timing   (.clock(clk), .outputs(dut_tbl_req_last));
  ppe_pin_timing #(.WIDTH(4),   .NAME("tbl_rsp_ready"))  tbl_rsp_ready_timing  (.clock(clk), .outputs(dut_tbl_rsp_ready));
  ppe_pin_timing #(.WIDTH(4),   .NAME("trace_valid"))    trace_valid_timing    (.clock(clk), .outputs(dut_trace_valid));
  ppe_pin_timing #(.WIDTH(16),  .NAME("trace_slot"))     trace_slot_timing     (.clock(clk), .outputs(dut_trace_slot));
  ppe_pin_timing #(.WIDTH(36),  .NAME("trace_pc"))       trace_pc_timing       (.clock(clk), .outputs(dut_trace_pc));
  ppe_pin_timing #(.WIDTH(7),   .NAME("scan_out[6:0]"))  scan_out_timing       (.clock(clk), .outputs(dut_scan_out[6:0]));
  ppe_pin_timing #(.WIDTH(1),   .NAME("ahb_hreadyout"))  ahb_hreadyout_timing  (.clock(hclk), .outputs(dut_ahb_hreadyout));
  ppe_pin_timing #(.WIDTH(32),  .NAME("ahb_hrdata"))     ahb_hrdata_timing     (.clock(hclk), .outputs(dut_ahb_hrdata));
  ppe_pin_timing #(.WIDTH(1),   .NAME("ahb_hresp"))      ahb_hresp_timing      (.clock(hclk), .outputs(dut_ahb_hresp));
  ppe_pin_timing #(.WIDTH(1),   .NAME("scan_out[7]"))    scan_out_hclk_timing  (.clock(hclk), .outputs(dut_scan_out[7]));

  ppe_pin_gate_timing pin_gate (
    .clock          (clk),
    .rst_n          (rst_n),
    .hdr_in_tready  (dut_hdr_in_tready),
    .hdr_out_tvalid (dut_hdr_out_tvalid),
    .tbl_req_valid  (dut_tbl_req_valid),
    .tbl_rsp_ready  (dut_tbl_rsp_ready)
  );

  // ---------------------------------------------------------------- trace monitor
  bit        trace_valid_at [4][HISTORY];
  bit [3:0]  trace_slot_at [4][HISTORY];
  bit [8:0]  trace_pc_at [4][HISTORY];
  bit [8:0]  slot_pc [4][16];
  bit        slot_pc_known [4][16];
  bit        pc_visited [4][512];
  int        picks [4];
  int        starts [4];
  int        replays_store;
  int        replays_load;
  int        replays_lookup;
  int        replays_other;
  bit [31:0] engine_image [4][512];

  initial begin
    foreach (picks[e]) begin
      picks[e]  = 0;
      starts[e] = 0;
    end
    foreach (slot_pc_known[e, s])
      slot_pc_known[e][s] = 1'b0;
    foreach (pc_visited[e, p])
      pc_visited[e][p] = 1'b0;
    foreach (engine_image[e, p])
      engine_image[e][p] = 32'h0;
    replays_store  = 0;
    replays_load   = 0;
    replays_lookup = 0;
    replays_other  = 0;
  end

  // A slot that picks the same index twice running has replayed it, because
  // no bench program jumps to itself.
  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      int        index;
      bit [3:0]  slot;
      bit [8:0]  pc;
      bit [31:0] instruction;
      index = int'(cycle % longint'(HISTORY));
      trace_valid_at[e][index] = dut_trace_valid[e] === 1'b1;
      trace_slot_at[e][index]  = dut_trace_slot[4*e +: 4];
      trace_pc_at[e][index]    = dut_trace_pc[9*e +: 9];
      if (!rst_n) begin
        for (int s = 0; s < 16; s++)
          slot_pc_known[e][s] = 1'b0;
      end else if (dut_trace_valid[e] === 1'b1 && core_compare) begin
        slot        = dut_trace_slot[4*e +: 4];
        pc          = dut_trace_pc[9*e +: 9];
        instruction = engine_image[e][pc];
        picks[e]++;
        starts[e] += (pc == 9'd0);
        pc_visited[e][pc] = 1'b1;
        if (slot_pc_known[e][slot] && slot_pc[e][slot] == pc) begin
          case (instruction[6:0])
            7'b0100011: replays_store++;
            7'b0000011: replays_load++;
            7'b0001011: replays_lookup++;
            default:    replays_other++;
          endcase
        end
        slot_pc[e][slot]       = pc;
        slot_pc_known[e][slot] = 1'b1;
      end
    end
  end

  function automatic bit traced(input int engine, input longint at, output bit [3:0] slot, output bit [8:0] pc);
    int index;

    index = int'(at % longint'(HISTORY));
    slot = trace_slot_at[engine][index];
    pc   = trace_pc_at[engine][index];
    return trace_valid_at[engine][index];
  endfunction

  // ---------------------------------------------------------------- reply to issue
  // Cycles from each live reply's handshake to its slot's fetch address, the
  // trace cycle less two, as reply_wake_cycles counts them.
  longint reply_taken [4][16];
  bit     reply_open [4][16];
  int     replies_seen;
  int     live_replies;
  longint reply_issue_sum;
  int     reply_issue_count;

  initial begin
    foreach (reply_open[e, s])
      reply_open[e][s] = 1'b0;
    replies_seen      = 0;
    live_replies      = 0;
    reply_issue_sum   = 0;
    reply_issue_count = 0;
  end

  always @(negedge clk) begin
    bit [3:0] slot;
    bit [8:0] pc;
    bit [7:0] tag;

    for (int e = 0; e < 4; e++)
      if (traced(e, cycle - 1, slot, pc) && reply_open[e][slot]) begin
        reply_issue_sum += cycle - 1 - reply_taken[e][slot] - 2;
        reply_issue_count++;
        reply_open[e][slot] = 1'b0;
      end
    while (replies_seen < tables.reply_log.size()) begin
      tag = tables.reply_log[replies_seen].tag;
      if (rst_n && core_compare && !tables.reply_log[replies_seen].stale && !tables.reply_log[replies_seen].bogus) begin
        reply_taken[tag[5:4]][tag[3:0]] = tables.reply_log[replies_seen].cycle;
        reply_open[tag[5:4]][tag[3:0]]  = 1'b1;
        live_replies++;
      end
      replies_seen++;
    end
    if (!rst_n)
      foreach (reply_open[e, s])
        reply_open[e][s] = 1'b0;
  end

  // ---------------------------------------------------------------- woken picks
  // Read from the model's issue select in every cycle outside its reset.
  // A pick is moved when the woken-first order takes another slot than
  // round-robin would, and held when a woken slot loses the woken-first
  // order to the pick of the cycle before. An engine reset counts when it
  // begins just after a woken slot was ready, with priority_last set under
  // the woken-first pick.
  int woken_cycles;
  int four_woken_cycles;
  int picks_moved;
  int picks_held;
  int resets_on_woken;

  initial begin
    woken_cycles      = 0;
    four_woken_cycles = 0;
    picks_moved       = 0;
    picks_held        = 0;
    resets_on_woken   = 0;
  end

  for (genvar e = 0; e < 4; e++) begin : g_woken_picks
    bit          engine_reset_q = 1'b0;
    logic [15:0] woken_ready_q  = '0;

    always @(posedge clk) begin
      logic [15:0] ready;
      logic [15:0] woken_ready;
      logic [3:0]  last;
      logic [3:0]  pick;
      logic        engine_reset;

      ready        = model.g_engine[e].u_engine.ready;
      woken_ready  = model.g_engine[e].u_engine.priority_ready;
      last         = model.g_engine[e].u_engine.last;
      pick         = model.g_engine[e].u_engine.pick_slot;
      engine_reset = model.g_engine[e].u_engine.rst;
      if (core_compare && !engine_reset) begin
        woken_cycles      += (woken_ready != '0);
        four_woken_cycles += ($countones(woken_ready) >= 4);
        if (model.g_engine[e].u_engine.priority_pick && pick != ppe_model_pkg::first_after_16(ready, last))
          picks_moved++;
        if (woken_ready != '0 && model.g_engine[e].u_engine.priority_last
            && pick != ppe_model_pkg::first_after_16(woken_ready, last))
          picks_held++;
      end
      if (core_compare && engine_reset && !engine_reset_q
          && (PICK_POLICY == 1 ? model.g_engine[e].u_engine.priority_last : woken_ready_q != '0))
        resets_on_woken++;
      engine_reset_q <= engine_reset;
      woken_ready_q  <= engine_reset ? '0 : woken_ready;
    end
  end

  // ---------------------------------------------------------------- lane stages
  // Read from the model's lane stages, which the cluster's match at every
  // pin: a request beat not yet sent, the engine's credit on its way, the
  // table access's credit out, a wake-up or reply data. Each core reset
  // records what the stages held in the cycle in which it cleared them.
  localparam int HELD_REQUEST       = 0;
  localparam int HELD_ENGINE_CREDIT = 1;
  localparam int HELD_TABLE_CREDIT  = 2;
  localparam int HELD_WAKE          = 3;
  localparam int HELD_DATA          = 4;

  logic [4:0] lane_state [4];
  bit   [4:0] lane_held [4];
  bit   [4:0] lane_held_ever;
  int         lane_resets;
  longint     lane_busy_cycles;
  bit         lane_reset_q;

  // Engines that send beat 0 to their stage in the next cycle, and engines
  // with a request waiting for their credit.
  logic [3:0] engine_sending;
  logic [3:0] engine_buffered;

  for (genvar e = 0; e < 4; e++) begin : g_lane_state
    assign lane_state[e] = {model.g_lane_stage[e].lane_data_valid, |model.g_lane_stage[e].lane_wake_valid,
                            !model.g_lane_stage[e].table_credit, model.g_lane_stage[e].engine_credit,
                            model.g_lane_stage[e].pending || model.g_lane_stage[e].sending_high};
    assign engine_sending[e]  = model.g_engine[e].u_engine.buffer_send;
    assign engine_buffered[e] = model.g_engine[e].u_engine.buffer_count != '0;
  end

  initial begin
    foreach (lane_held[e])
      lane_held[e] = '0;
    lane_held_ever   = '0;
    lane_resets      = 0;
    lane_busy_cycles = 0;
    lane_reset_q     = 1'b0;
  end

  always @(posedge clk) begin
    bit busy;
    busy = 1'b0;
    for (int e = 0; e < 4; e++)
      busy |= lane_state[e] != '0;
    if (core_compare && model.core_pipe_2 === 1'b1 && !lane_reset_q) begin
      lane_resets++;
      for (int e = 0; e < 4; e++) begin
        lane_held[e]    = lane_state[e];
        lane_held_ever |= lane_state[e];
      end
    end
    lane_busy_cycles += core_compare && busy && model.core_pipe_2 !== 1'b1;
    lane_reset_q = model.core_pipe_2 === 1'b1;
  end

  function automatic string held_names(input bit [4:0] held);
    string names = "";
    if (held[HELD_REQUEST])       names = {names, " request"};
    if (held[HELD_ENGINE_CREDIT]) names = {names, " engine-credit"};
    if (held[HELD_TABLE_CREDIT])  names = {names, " table-credit-out"};
    if (held[HELD_WAKE])          names = {names, " wake"};
    if (held[HELD_DATA])          names = {names, " data"};
    return names == "" ? " nothing" : names;
  endfunction

  // ---------------------------------------------------------------- watchdog
  initial
    watchdog_cycles = 200000;

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));

  // ---------------------------------------------------------------- helpers
  int next_sequence;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // Resets change between edges, away from both clocks' edges.
  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  // Both resets fall just after time zero, before the first edge of either
  // clock, so that the synchronizers see a falling edge from any start state.
  task automatic power_on();
    core_compare   = 1'b0;
    fabric_compare = 1'b0;
    rst_n          = 1'b1;
    hresetn        = 1'b1;
    #0.1;
    rst_n          = 1'b0;
    hresetn        = 1'b0;
    wait_hclk(6);
    #(HCLK_PERIOD_NS * 0.3);
    hresetn = 1'b1;
    wait_cycles(4);
    release_core_reset();
    fork
      begin
        wait_hclk(8);
        fabric_compare = 1'b1;
      end
      begin
        wait_cycles(8);
        core_compare = 1'b1;
      end
    join
  endtask

  bit [63:0] run_seed;
  ppe_random header_random;

  // The seed is computed before the constructor call, because Verilator 5.046
  // drops a function call inside a constructor's argument.
  function automatic ppe_random generator(input string name);
    bit [63:0] seed;
    seed = run_seed ^ seed_of(name);
    generator = new(seed);
  endfunction

  function automatic void reseed(input string name);
    int        user_seed;
    bit [63:0] seed;
    run_seed = seed_of(name);
    if ($value$plusargs("seed=%d", user_seed))
      run_seed ^= 64'(user_seed) * 64'h9e37_79b9_7f4a_7c15;
    source.random = generator("source");
    sink.random   = generator("sink");
    header_random = generator("release headers");
    seed          = run_seed ^ seed_of("tables");
    tables.reseed(seed);
  endfunction

  function automatic void program_words(input int number, output bit [31:0] words [$]);
    words = {};
    for (int i = 0; i < PROGRAM_LENGTH[number]; i++)
      words.push_back(IMAGE[PROGRAM_START[number] + i]);
  endfunction

  function automatic string okay_or_error(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic void refresh_candidates();
    bit [31:0] words [$];
    bit        seen [4];
    scoreboard.clear_candidates();
    for (int e = 0; e < 4; e++) begin
      seen[e] = 1'b0;
      for (int other = 0; other < e; other++)
        if (engine_image[other] == engine_image[e])
          seen[e] = 1'b1;
      if (!seen[e]) begin
        words = {};
        for (int i = 0; i < 512; i++)
          words.push_back(engine_image[e][i]);
        void'(scoreboard.add_candidate($sformatf("of engine %0d", e), words));
      end
    end
  endfunction

  task automatic load_program(input int number, input bit [3:0] mask);
    bit [31:0] words [$];
    int        rows;
    program_words(number, words);
    rows = (words.size() + 1) / 2;
    ahb.write(PROG_MASK, 32'(mask));
    ahb.write(PROG_ADDR, 32'h0);
    for (int r = 0; r < rows; r++) begin
      ahb.write(PROG_LO, words[2*r]);
      ahb.write(PROG_HI, (2*r + 1 < words.size()) ? words[2*r + 1] : 32'h0);
    end
    ahb.read_expect(PROG_ADDR, 32'(rows % 256), "PROG_ADDR after a program load");
    for (int e = 0; e < 4; e++)
      if (mask[e])
        for (int i = 0; i < 512; i++)
          engine_image[e][i] = (i < words.size()) ? words[i] : 32'h0;
    refresh_candidates();
    $display("loaded program %s (%0d rows) into engines %b by cycle %0d", program_name(number), rows, mask, cycle);
  endtask

  task automatic set_run(input bit [3:0] mask);
    ahb.write(RUN, 32'(mask));
  endtask

  function automatic void send(input header_t header, input bit [3:0] last_beats = 4'b1000);
    source.push(header, 8'(next_sequence), last_beats);
    next_sequence++;
  endfunction

  function automatic header_t ethernet_header(input ppe_random random);
    header_t header;

    header = random.header();
    if (random.chance(90)) begin
      header[8*12 +: 8] = 8'h08;
      header[8*13 +: 8] = 8'h00;
      header[8*14 +: 8] = 8'h45;
    end
    if (random.chance(4))
      header[8*22 +: 8] = 8'h00;
    return header;
  endfunction

  function automatic header_t selector_header(input ppe_random random, input bit [7:0] kind,
                                              input bit [7:0] parameter_byte);
    header_t header;

    header = random.header();
    header[7:0]  = kind;
    header[15:8] = parameter_byte;
    return header;
  endfunction

  task automatic wait_drained(input int limit, input string what);
    longint start;

    start = cycle;
    while (source.busy() || scoreboard.outstanding() != 0 || tables.outstanding_current() != 0) begin
      @(negedge clk);
      if (cycle - start > limit)
        bench_fail($sformatf("%s: not drained after %0d cycles (%0d to send, %0d in the cluster, %0d lookups)",
                             what, limit, source.pending(), scoreboard.outstanding(),
                             tables.outstanding_current()));
    end
    wait_cycles(20);
  endtask

  task automatic check_counters(input string when);
    bit [31:0] value;
    int        finished = 0;
    int        illegal  = 0;
    for (int e = 0; e < 4; e++) begin
      ahb.read(HDR_COUNT0 + 8'(4*e), value);
      finished += int'(value);
      ahb.read(ERR_COUNT0 + 8'(4*e), value);
      if (value[31:16] != 0)
        bench_fail($sformatf("ERR_COUNT%0d reads %08h, a 16-bit counter", e, value));
      illegal += int'(value);
    end
    if (finished != scoreboard.headers_out)
      bench_fail($sformatf("%s: HDR_COUNT0 to 3 add up to %0d, %0d headers came out", when, finished,
                           scoreboard.headers_out));
    if (illegal != scoreboard.illegal_out)
      bench_fail($sformatf("%s: ERR_COUNT0 to 3 add up to %0d, %0d headers ended on an illegal instruction",
                           when, illegal, scoreboard.illegal_out));
    ahb.read_expect(FRAME_ERR, 32'(scoreboard.frame_errors), "FRAME_ERR");
    $display("%s: %0d headers finished, %0d on an illegal instruction, %0d frame errors", when, finished,
             illegal, scoreboard.frame_errors);
  endtask

  function automatic void report_statistics();
    $display("headers in %0d, out %0d, lost at resets %0d; picks %0d %0d %0d %0d",
             scoreboard.headers_in, scoreboard.headers_out, scoreboard.lost_at_reset,
             picks[0], picks[1], picks[2], picks[3]);
    $display("replays seen on the trace: store %0d, load %0d, lookup %0d, other %0d",
             replays_store, replays_load, replays_lookup, replays_other);
    $display("lookups: requests %0d %0d %0d %0d, replies %0d %0d %0d %0d, out of order %0d, most outstanding %0d %0d %0d %0d",
             tables.requests[0], tables.requests[1], tables.requests[2], tables.requests[3],
             tables.replies[0], tables.replies[1], tables.replies[2], tables.replies[3], tables.out_of_order,
             tables.most_outstanding[0], tables.most_outstanding[1], tables.most_outstanding[2],
             tables.most_outstanding[3]);
    $display("comparisons: %0d core cycles, %0d fabric cycles", compare.core_compares, compare.fabric_compares);
    $display("pin gate: %0d cycles gated, %0d release cycles and %0d first cycles out of reset checked; %0d core resets reached the lane stages",
             pin_gate.gated_cycles, pin_gate.release_cycles, pin_gate.first_cycles, lane_resets);
    $display("woken picks: %0d engine cycles with a woken ready slot, %0d with four or more, %0d picks moved, %0d held, %0d engine resets just after a woken pick",
             woken_cycles, four_woken_cycles, picks_moved, picks_held, resets_on_woken);
  endfunction

  // ---------------------------------------------------------------- workload
  // Mean interval between the first beats of two output headers, while input
  // was still offered.
  function automatic real steady_cycles_per_header(input int first, input int last, input longint input_done,
                                                   input string figure_name);
    longint span;
    real    figure;

    if (scoreboard.deliveries[last].first_beat > input_done)
      bench_fail($sformatf("%s: output header %0d left after the input ran dry", test_name, last));
    span   = scoreboard.deliveries[last].first_beat - scoreboard.deliveries[first].first_beat;
    figure = real'(span) / real'(last - first);
    $display("FIGURE %s %0.2f", figure_name, figure);
    $display("output headers %0d to %0d: first beats %0d cycles apart", first, last, span);
    return figure;
  endfunction

  // The rate settles only after thousands of headers at some latencies, so
  // each latency gets a long stream and its second half is measured. A tail
  // keeps the input offered until the last measured header has left.
  localparam int STEADY_HEADERS = 12000;
  localparam int STEADY_FROM    = 6000;
  localparam int STEADY_TAIL    = 160;
  localparam int STEADY_LATENCIES [6] = '{8, 16, 30, 32, 40, 64};

  // Returns the worst figure over the latencies, each printed as
  // FIGURE name_lL.
  task automatic steady_stream(input ppe_random random, input string figure_name, output real worst,
                               output string missed);
    int     first;
    int     last;
    longint input_done;
    real    figure;

    worst  = 0.0;
    missed = "";
    foreach (STEADY_LATENCIES[i]) begin
      tables.set_latency(STEADY_LATENCIES[i], STEADY_LATENCIES[i]);
      first = scoreboard.deliveries.size() + STEADY_FROM;
      last  = scoreboard.deliveries.size() + STEADY_HEADERS;
      for (int k = 0; k < STEADY_HEADERS + STEADY_TAIL; k++)
        send(random.header());
      while (source.busy())
        @(negedge clk);
      input_done = cycle;
      wait_drained(20000, $sformatf("%s at latency %0d", test_name, STEADY_LATENCIES[i]));

      figure = steady_cycles_per_header(first, last, input_done,
                                        $sformatf("%s_l%0d", figure_name, STEADY_LATENCIES[i]));
      if (figure > worst)
        worst = figure;
      if (figure > 6.0)
        missed = {missed, $sformatf(" %0.2f at latency %0d", figure, STEADY_LATENCIES[i])};
    end
    $display("FIGURE %s %0.2f", figure_name, worst);
  endtask

  task automatic test_workload();
    ppe_random random;
    real       figure;
    real       reply_issue;
    string     missed;

    random = generator("workload headers");

    watchdog_cycles = 1500000;
    load_program(PROG_WORKLOAD, 4'hf);
    set_run(4'hf);
    steady_stream(random, "cycles_per_header", figure, missed);

    // every live reply's slot issued again before the drain ended
    if (reply_issue_count == 0 || reply_issue_count != live_replies)
      bench_fail($sformatf("workload: %0d of %0d live replies were followed by an issue of their slot",
                           reply_issue_count, live_replies));
    reply_issue = real'(reply_issue_sum) / real'(reply_issue_count);
    $display("FIGURE reply_issue_cycles %0.2f", reply_issue);
    $display("%0d replies: %0.2f cycles on average from the handshake to the slot's fetch address",
             reply_issue_count, reply_issue);

    check_counters("workload");
    ahb.read_expect(STATUS, 32'h0000_000f, "STATUS after the workload");
    if (missed != "")
      bench_fail($sformatf("cycles_per_header above 6.0:%s", missed));
  endtask

  // ---------------------------------------------------------------- four tables
  // Every header sends one lookup to each table, so each engine's request
  // credit loop, and not the header streams, sets the rate. The figure has no
  // limit of its own, since the 6.0 bound is the workload's. The run begins
  // with the lone headers of idle_one.
  task automatic test_four_tables();
    ppe_random random;
    real       figure;
    string     missed;
    int        requests [4];
    int        expected;

    test_idle_one();

    random = generator("four table headers");

    watchdog_cycles = 1500000;
    halt_engines("four_tables");
    load_program(PROG_FOUR_TABLES, 4'hf);
    set_run(4'hf);
    foreach (requests[t])
      requests[t] = tables.requests[t];

    steady_stream(random, "four_table_cycles_per_header", figure, missed);

    expected = $size(STEADY_LATENCIES) * (STEADY_HEADERS + STEADY_TAIL);
    for (int t = 0; t < 4; t++)
      if (tables.requests[t] - requests[t] != expected)
        bench_fail($sformatf("four_tables: table %0d got %0d requests for %0d headers", t,
                             tables.requests[t] - requests[t], expected));
    check_counters("four_tables");
  endtask

  // ---------------------------------------------------------------- reply wake-up
  task automatic wait_request(input int known, input int limit, output int table_index, output bit [7:0] tag);
    longint start;

    start = cycle;
    while (tables.request_log.size() <= known) begin
      @(negedge clk);
      if (cycle - start > limit)
        bench_fail($sformatf("%s: no lookup request arrived", test_name));
    end
    table_index = tables.request_log[known].table_index;
    tag         = tables.request_log[known].tag;
  endtask

  task automatic wait_replies(input int known, input int count, input int limit);
    longint start;

    start = cycle;
    while (tables.reply_log.size() < known + count) begin
      @(negedge clk);
      if (cycle - start > limit)
        bench_fail($sformatf("%s: %0d replies were not taken within %0d cycles", test_name, count, limit));
    end
  endtask

  function automatic int first_trace(input int engine, input bit [3:0] slot, input longint after, input int span);
    bit [3:0] traced_slot;
    bit [8:0] traced_pc;
    for (longint at = after + 1; at <= after + span; at++)
      if (traced(engine, at, traced_slot, traced_pc) && traced_slot == slot)
        return int'(at - after);
    return -1;
  endfunction

  // A reply taken in cycle 0 passes the reply register, the wake lane and
  // the lane stage, so its slot can first be picked in cycle 4 and is in the
  // fetch address register in cycle 5. The trace shows a pick three cycles
  // after it is made.
  localparam int WAKE_PICK = 4;

  // From the pick of the wake-up cycle on, every slot woken there is ready:
  // each cycle picks a slot, and no pick passes over a woken slot.
  function automatic void check_woken_picks(input int engine, input bit [15:0] woken, input longint taken);
    bit [15:0] left = woken;
    bit [3:0]  slot;
    bit [8:0]  pc;
    int        last = -1;
    string     delays = "";

    for (longint at = taken + WAKE_PICK + 2; at > taken - 200; at--)
      if (traced(engine, at, slot, pc)) begin
        last = int'(slot);
        break;
      end
    if (last < 0)
      bench_fail($sformatf("reply_wake: engine %0d picked nothing before the coincident replies", engine));

    for (longint pick = taken + WAKE_PICK; left != 0; pick++) begin
      if (pick > taken + WAKE_PICK + 35)
        bench_fail($sformatf("reply_wake: engine %0d woken slots %b not all picked %0d cycles after the replies",
                             engine, left, WAKE_PICK + 35));
      if (!traced(engine, pick + 3, slot, pc))
        bench_fail($sformatf("reply_wake: engine %0d issued a bubble in cycle %0d while woken slots %b were ready",
                             engine, pick, left));
      for (int s = 0; s < 16; s++)
        if (left[s] && s != int'(slot) && ((s - last - 1) & 15) < ((int'(slot) - last - 1) & 15))
          bench_fail($sformatf("reply_wake: engine %0d picked slot %0d in cycle %0d past woken slot %0d (last %0d)",
                               engine, slot, pick, s, last));
      if (PICK_POLICY == 1 && pick == taken + WAKE_PICK && !left[slot])
        bench_fail($sformatf("reply_wake: engine %0d picked slot %0d in cycle %0d, the wake-up cycle, ahead of woken slots %b",
                             engine, slot, pick, left));
      if (left[slot]) begin
        left[slot] = 1'b0;
        delays = {delays, $sformatf(" slot %0d: %0d", slot, pick + 3 - taken - 2)};
      end
      last = int'(slot);
    end
    $display("coincident replies to engine %0d at cycle %0d, cycles to the fetch address:%s", engine, taken, delays);
  endfunction

  // Two slots woken in consecutive cycles, the first in the wake-up cycle. Under
  // the woken-first pick the first goes in its wake-up cycle and the second
  // then waits for its round-robin turn. Returns whether the second was
  // passed over in its own wake-up cycle.
  function automatic bit check_consecutive_picks(input int engine, input bit [3:0] first, input bit [3:0] second,
                                                 input longint taken);
    bit [3:0] slot;
    bit [8:0] pc;
    bit [3:0] picked;

    if (!traced(engine, taken + WAKE_PICK + 3, picked, pc))
      bench_fail($sformatf("reply_wake: engine %0d issued a bubble in cycle %0d while slot %0d was woken", engine,
                           taken + WAKE_PICK, first));
    if (PICK_POLICY == 1 && picked != first)
      bench_fail($sformatf("reply_wake: engine %0d picked slot %0d in cycle %0d, the wake-up cycle of slot %0d",
                           engine, picked, taken + WAKE_PICK, first));
    if (!traced(engine, taken + WAKE_PICK + 4, slot, pc))
      bench_fail($sformatf("reply_wake: engine %0d issued a bubble in cycle %0d while slot %0d was woken", engine,
                           taken + WAKE_PICK + 1, second));
    $display("replies to engine %0d slots %0d and %0d in cycles %0d and %0d: slots %0d and %0d picked in their wake-up cycles",
             engine, first, second, taken, taken + 1, picked, slot);
    return slot != second;
  endfunction

  task automatic test_reply_wake();
    ppe_random random;
    int        worst  = 0;
    int        events = 0;
    int        pairs  = 0;
    int        passed_over = 0;

    random = generator("reply wake headers");

    watchdog_cycles = 40000;
    tables.set_latency(8, 64);
    load_program(PROG_LOOKUP_SELECT, 4'hf);
    set_run(4'hf);

    // one waiting slot, nothing else in its engine
    tables.set_hold(1'b1);
    for (int i = 0; i < 16; i++) begin
      int       want;
      int       table_index;
      bit [7:0] tag;
      int       requests;
      int       replies;
      longint   taken;
      int       delay;

      want     = (i + i / 4) % 4;
      requests = tables.request_log.size();
      replies  = tables.reply_log.size();

      send(selector_header(random, 8'(want), 8'h00));
      wait_request(requests, 400, table_index, tag);
      if (table_index != want)
        bench_fail($sformatf("reply_wake: header for table %0d asked table %0d", want, table_index));
      wait_cycles(30);
      @(negedge clk);
      tables.release_oldest(table_index, int'(tag[5:4]));
      wait_replies(replies, 1, 20);
      taken = tables.reply_log[replies].cycle;
      wait_cycles(30);
      delay = first_trace(int'(tag[5:4]), tag[3:0], taken, 30);
      if (delay < 0)
        bench_fail($sformatf("reply_wake: slot %0d of engine %0d not on the trace after its reply", tag[3:0], tag[5:4]));
      delay -= 2;
      $display("reply for engine %0d slot %0d on table %0d taken at cycle %0d: %0d cycles to the fetch address",
               tag[5:4], tag[3:0], table_index, taken, delay);
      if (delay > worst)
        worst = delay;
      wait_drained(2000, "reply_wake single");
    end

    // Back-to-back replies on one table. The table access takes at most one
    // reply every two cycles, so B, offered in the cycle after A was taken,
    // waits a cycle, and its figure counts from its own handshake.
    for (int t = 0; t < 4; t++) begin
      int       table_index;
      bit [7:0] tags [2];
      int       requests;
      int       replies;
      int       delay;
      longint   taken [2];

      requests = tables.request_log.size();
      replies  = tables.reply_log.size();
      for (int k = 0; k < 2; k++) begin
        send(selector_header(random, 8'(t), 8'h00));
        wait_request(requests + k, 400, table_index, tags[k]);
        if (table_index != t)
          bench_fail($sformatf("reply_wake: header for table %0d asked table %0d", t, table_index));
      end
      wait_cycles(30);
      @(negedge clk);
      tables.release_oldest(t, int'(tags[0][5:4]));
      @(negedge clk);
      tables.release_oldest(t, int'(tags[1][5:4]));
      wait_replies(replies, 2, 20);
      taken[0] = tables.reply_log[replies].cycle;
      taken[1] = tables.reply_log[replies + 1].cycle;
      if (tables.reply_log[replies].tag != tags[0] || tables.reply_log[replies + 1].tag != tags[1]
          || tables.reply_log[replies + 1].offered != taken[0] + 1 || taken[1] != taken[0] + 2)
        bench_fail($sformatf("reply_wake: on table %0d reply A was taken in cycle %0d, B offered in cycle %0d and taken in cycle %0d, not back to back",
                             t, taken[0], tables.reply_log[replies + 1].offered, taken[1]));
      wait_cycles(30);
      for (int k = 0; k < 2; k++) begin
        delay = first_trace(int'(tags[k][5:4]), tags[k][3:0], taken[k], 30);
        if (delay < 0)
          bench_fail($sformatf("reply_wake: slot %0d of engine %0d not on the trace after its reply", tags[k][3:0],
                               tags[k][5:4]));
        delay -= 2;
        $display("reply %0s on table %0d for engine %0d slot %0d offered in cycle %0d, taken in cycle %0d: %0d cycles to the fetch address",
                 k == 0 ? "A" : "B", t, tags[k][5:4], tags[k][3:0], tables.reply_log[replies + k].offered, taken[k],
                 delay);
        if (delay > worst)
          worst = delay;
      end
      wait_drained(2000, "reply_wake back to back");
    end
    $display("FIGURE reply_wake_cycles %0d", worst);
    if (worst > 5)
      bench_fail($sformatf("reply_wake_cycles %0d is above 5", worst));

    // four coincident replies for one engine under full load
    tables.set_hold(1'b0);
    for (int i = 0; i < 400; i++) begin
      int table_index;
      int rounds;
      table_index = random.range(0, 3);
      rounds      = random.range(4, 12);
      send(selector_header(random, 8'(table_index), 8'(rounds)));
    end
    wait_cycles(400);
    for (int attempt = 0; attempt < 40 && events < 4; attempt++) begin
      int        engine = -1;
      int        replies;
      longint    start;
      bit [15:0] woken = 16'h0;

      tables.set_hold(1'b1);
      start = cycle;
      while (engine < 0 && cycle - start < 600) begin
        @(negedge clk);
        if (!(tables.is_presenting(0) || tables.is_presenting(1) || tables.is_presenting(2) || tables.is_presenting(3)))
          for (int e = 0; e < 4 && engine < 0; e++)
            if (tables.pending_for_engine(0, e) > 0 && tables.pending_for_engine(1, e) > 0
                && tables.pending_for_engine(2, e) > 0 && tables.pending_for_engine(3, e) > 0)
              engine = e;
      end
      if (engine < 0) begin
        tables.set_hold(1'b0);
        wait_cycles(50);
        continue;
      end

      // let every reply register empty, then release one reply per table at once
      wait_cycles(3);
      @(negedge clk);
      replies = tables.reply_log.size();
      for (int t = 0; t < 4; t++)
        tables.release_oldest(t, engine);
      wait_replies(replies, 4, 20);
      for (int k = 0; k < 4; k++) begin
        if (tables.reply_log[replies + k].cycle != tables.reply_log[replies].cycle)
          bench_fail($sformatf("reply_wake: the four replies were taken in cycles %0d and %0d, not together",
                               tables.reply_log[replies].cycle, tables.reply_log[replies + k].cycle));
        woken[tables.reply_log[replies + k].tag[3:0]] = 1'b1;
      end
      // No other reply may wake a slot while the four are checked, because
      // under the woken-first pick a later wake-up is picked ahead of them.
      wait_cycles(45);
      tables.set_hold(1'b0);
      check_woken_picks(engine, woken, tables.reply_log[replies].cycle);
      events++;
      wait_cycles(100);
    end
    if (events < 4)
      bench_fail($sformatf("reply_wake: only %0d coincident reply events could be set up", events));

    // two replies to one engine in consecutive cycles under full load
    for (int attempt = 0; attempt < 40 && pairs < 6; attempt++) begin
      int     engine       = -1;
      int     first_table  = -1;
      int     second_table = -1;
      int     replies;
      longint start;

      tables.set_hold(1'b1);
      start = cycle;
      while (engine < 0 && cycle - start < 600) begin
        @(negedge clk);
        if (!(tables.is_presenting(0) || tables.is_presenting(1) || tables.is_presenting(2) || tables.is_presenting(3)))
          for (int e = 0; e < 4 && engine < 0; e++)
            for (int a = 0; a < 4 && engine < 0; a++)
              for (int b = 0; b < 4 && engine < 0; b++)
                if (a != b && tables.pending_for_engine(a, e) > 0 && tables.pending_for_engine(b, e) > 0) begin
                  engine       = e;
                  first_table  = attempt % 2 == 0 ? a : b;
                  second_table = attempt % 2 == 0 ? b : a;
                end
      end
      if (engine < 0) begin
        tables.set_hold(1'b0);
        wait_cycles(50);
        continue;
      end

      wait_cycles(3);
      @(negedge clk);
      replies = tables.reply_log.size();
      tables.release_oldest(first_table, engine);
      @(negedge clk);
      tables.release_oldest(second_table, engine);
      wait_replies(replies, 2, 20);
      wait_cycles(45);
      tables.set_hold(1'b0);
      if (tables.reply_log[replies].table_index == first_table
          && tables.reply_log[replies + 1].cycle == tables.reply_log[replies].cycle + 1) begin
        passed_over += check_consecutive_picks(engine, tables.reply_log[replies].tag[3:0],
                                               tables.reply_log[replies + 1].tag[3:0], tables.reply_log[replies].cycle);
        pairs++;
      end
      wait_cycles(100);
    end
    $display("reply_wake: %0d pairs of consecutive replies, the second slot passed over in %0d", pairs, passed_over);
    if (pairs < 6)
      bench_fail($sformatf("reply_wake: only %0d pairs of consecutive replies could be set up", pairs));
    if (PICK_POLICY == 1 && (passed_over == 0 || picks_held == 0 || picks_moved == 0))
      bench_fail($sformatf("reply_wake: the woken-first pick was never held back or never moved a pick (%0d pairs passed over, %0d held, %0d moved)",
                           passed_over, picks_held, picks_moved));

    wait_drained(30000, "reply_wake");
    check_counters("reply_wake");
  endtask

  // ---------------------------------------------------------------- backpressure
  task automatic test_backpressure();
    ppe_random random;

    random = generator("backpressure headers");

    watchdog_cycles = 80000;
    tables.set_latency(8, 64);
    tables.ready_stretches(120);
    sink.stretches(150);
    source.set_gaps(20, 60);
    load_program(PROG_LOAD_HEAVY, 4'hf);
    set_run(4'hf);
    for (int i = 0; i < 220; i++)
      send(random.header());
    wait_drained(60000, "backpressure");
    check_counters("backpressure");
  endtask

  // ---------------------------------------------------------------- core reset
  ahb_result_t reader_results [int];
  bit          reader_stop;

  task automatic core_register_reader();
    int          id;
    int          count = 0;
    ahb_result_t result;
    while (!reader_stop) begin
      id = ahb.post(1'b0, HDR_COUNT0 + 8'(4 * (count % 4)));
      count++;
      ahb.collect(id, result);
      reader_results[id] = result;
    end
  endtask

  // Release the core reset with a transfer offered on every interface in the
  // first cycle after it, then wait for the core registers. A table that
  // holds a cut request keeps its ready low until the logic has left reset.
  task automatic end_core_reset(input int cut_table = -1);
    ahb_result_t result;
    int          id;
    longint      start;
    bit [3:0]    ready_expected;

    tables.ready_always();
    sink.always_ready();
    if (!(tables.is_presenting(0) || tables.is_presenting(1) || tables.is_presenting(2) || tables.is_presenting(3)))
      tables.inject(0, {tables.current_epoch(), 6'd63}, 64'h0);
    if (!source.busy())
      send(header_random.header());
    wait_cycles(2);
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    id = ahb.post(1'b0, RUN);
    ready_expected = (cut_table < 0) ? 4'hf : ~(4'h1 << cut_table);
    @(posedge clk);
    if (cut_table >= 0)
      fork
        begin
          wait_cycles(8);
          tables.release_cut();
        end
      join_none
    if (!(hdr_in_tvalid && hdr_out_tready && tbl_req_ready == ready_expected && |tbl_rsp_valid))
      bench_fail($sformatf("core_reset: not every interface offered a transfer in the first cycle after the reset (hdr_in_tvalid %b, hdr_out_tready %b, tbl_req_ready %b, tbl_rsp_valid %b)",
                           hdr_in_tvalid, hdr_out_tready, tbl_req_ready, tbl_rsp_valid));

    // The pin gate opens three edges after rst_n is seen high and the logic
    // leaves reset one edge later. The offers still stand in that cycle.
    repeat (4) @(posedge clk);
    if (!(hdr_in_tvalid && hdr_out_tready && |tbl_rsp_valid))
      bench_fail($sformatf("core_reset: a header beat or a table reply was no longer offered in the first cycle out of reset (hdr_in_tvalid %b, hdr_out_tready %b, tbl_rsp_valid %b)",
                           hdr_in_tvalid, hdr_out_tready, tbl_rsp_valid));
    ahb.collect(id, result);
    $display("core reset released in cycle %0d; the AHB read of RUN started with it answered %s", cycle,
             okay_or_error(result.error));

    start = cycle;
    do begin
      ahb.transfer(1'b0, RUN, 32'h0, 3'b010, result);
      if (cycle - start > 2000)
        bench_fail("core_reset: core registers still answer ERROR 2000 cycles after the reset");
    end while (result.error);
    if (result.rdata != 32'h0)
      bench_fail($sformatf("core_reset: RUN reads %08h after the reset, expected 0", result.rdata));
    for (int e = 0; e < 4; e++)
      ahb.read_expect(HDR_COUNT0 + 8'(4*e), 32'h0, "HDR_COUNT after a core reset");
    ahb.read_expect(FRAME_ERR, 32'(scoreboard.frame_errors), "FRAME_ERR after a core reset");
    ahb.read_expect(PROG_LO, 32'h1357_2468, "PROG_LO after a core reset");
    set_run(4'hf);
  endtask

  task automatic test_core_reset();
    ppe_random   random;
    longint      start;
    int          woken_before;
    bit          found = 1'b0;
    int          waiting_id;
    bit [31:0]   value;
    ahb_result_t result;
    int          id;

    random = generator("core reset headers");

    watchdog_cycles = 60000;
    tables.set_latency(60, 240);
    tables.ready_random(70);
    sink.random_ready(80);
    load_program(PROG_FORWARDING, 4'hf);
    set_run(4'hf);
    for (int i = 0; i < 360; i++)
      send(ethernet_header(random));
    wait_cycles(500);

    // a cycle with a transfer on every interface and a core register access in the crossing
    reader_stop = 1'b0;
    fork
      core_register_reader();
    join_none
    start = cycle;
    while (!found && cycle - start < 8000) begin
      @(negedge clk);
      found = hdr_in_tvalid && dut_hdr_in_tready && dut_hdr_out_tvalid && hdr_out_tready
              && |(dut_tbl_req_valid & tbl_req_ready) && |(tbl_rsp_valid & dut_tbl_rsp_ready)
              && ahb.data_valid && ahb.data_phase.select && ahb.data_phase.address[7:4] == 4'h2;
    end
    if (!found)
      bench_fail("core_reset: no cycle with transfers on every interface");
    waiting_id = ahb.data_phase.id;
    #(clk_period_ns * 0.2);
    rst_n = 1'b0;
    $display("core reset asserted in cycle %0d with transfers on every interface and AHB transfer %0d waiting",
             cycle, waiting_id);

    @(negedge clk);
    scoreboard.clear_counts();
    tables.reschedule_stale(150, 600);
    reader_stop = 1'b1;
    while (!reader_results.exists(waiting_id))
      @(negedge hclk);

    // A read whose acknowledge crossed before the core-ready flag fell ends OKAY.
    $display("the AHB read waiting at the reset answered %s", okay_or_error(reader_results[waiting_id].error));

    // the fabric keeps running
    ahb.write(PROG_LO, 32'h1357_2468);
    ahb.read_expect(PROG_LO, 32'h1357_2468, "PROG_LO during a core reset");
    ahb.read(RUN, value, 1'b1);
    ahb.read(STATUS, value, 1'b1);
    wait_cycles(40);
    end_core_reset();

    for (int i = 0; i < 160; i++)
      send(ethernet_header(random));
    wait_cycles(700);

    // second reset as a core register read enters its data phase, before the
    // core side can have seen the request, so the read must end with ERROR
    id = ahb.post(1'b0, STATUS);
    while (!(ahb.address_valid && ahb.address_phase.id == id && ahb.hready))
      @(negedge hclk);
    @(posedge hclk);
    #0.3;
    rst_n = 1'b0;
    $display("core reset asserted in cycle %0d at the start of the data phase of AHB transfer %0d", cycle, id);
    @(negedge clk);
    scoreboard.clear_counts();
    tables.reschedule_stale(150, 600);
    ahb.collect(id, result);
    if (!result.error)
      bench_fail("core_reset: a core register read cut by a core reset at its data phase answered OKAY");
    wait_cycles(30);
    end_core_reset();

    // Short resets at random points of the crossing of a RUN or HDR_COUNT0
    // read. A read ends with ERROR, or OKAY with the value before the reset.
    for (int round = 0; round < 32; round++) begin
      bit [7:0] address;
      real      offset;

      address = round % 2 ? HDR_COUNT0 : RUN;
      offset  = 0.3 + real'(random.range(0, 12000)) / 1000.0;
      for (int i = 0; i < 6; i++)
        send(ethernet_header(random));
      wait_cycles(60);
      id = ahb.post(1'b0, address);
      while (!(ahb.address_valid && ahb.address_phase.id == id && ahb.hready))
        @(negedge hclk);
      @(posedge hclk);
      #(offset);
      rst_n = 1'b0;
      @(negedge clk);
      scoreboard.clear_counts();
      tables.reschedule_stale(100, 400);
      ahb.collect(id, result);
      $display("core reset %0.3f ns into a read of %02h: %s %08h", offset, address, okay_or_error(result.error),
               result.rdata);
      if (address == RUN && !result.error && result.rdata != 32'h0000_000f)
        bench_fail($sformatf("core_reset: a RUN read cut by a core reset answered OKAY with %08h", result.rdata));
      wait_cycles(12);
      end_core_reset();
    end

    // Resets that reach the engines a few cycles after a live reply, while
    // its slot is woken and picked.
    woken_before = resets_on_woken;
    for (int round = 0; round < 16 && resets_on_woken == woken_before; round++) begin
      int replies;
      bit live = 1'b0;

      for (int i = 0; i < 8; i++)
        send(ethernet_header(random));
      wait_cycles(80);
      replies = tables.reply_log.size();
      start   = cycle;
      while (!live && cycle - start < 2000) begin
        @(negedge clk);
        for (int k = replies; k < tables.reply_log.size(); k++)
          live |= !tables.reply_log[k].stale && !tables.reply_log[k].bogus;
        replies = tables.reply_log.size();
      end
      if (!live)
        continue;
      wait_cycles(round % 4);
      assert_core_reset(1'b0);
      $display("core reset asserted in cycle %0d, %0d cycles after a live reply", cycle, round % 4);
      core_reset_cleanup();
      wait_cycles(12);
      end_core_reset();
    end
    if (resets_on_woken == woken_before)
      bench_fail("core_reset: no engine reset arrived just after a woken slot was picked");

    // Resets in mid-traffic, each timed from the model so that it reaches one
    // lane stage four cycles later while the stage holds the engine's credit,
    // a request beat, or a wake-up with its reply data. Falling after the
    // falling edge of cycle c, rst_n reaches the stages' registers in cycle
    // c + 4. An engine with a request waiting and its credit held in cycle c
    // gets that credit back from the stage in c + 4. One whose stage returns
    // its credit in cycle c, with a request waiting, has beat 1 in the stage
    // in c + 4. A reply released in cycle c is taken in c + 1 and wakes its
    // slot from the stage in c + 4.
    tables.set_latency(8, 24);
    lane_held_ever = '0;
    for (int round = 0; round < 6; round++) begin
      int       kind = round % 3;
      int       engine = -1;
      int       table_index = -1;
      int       resets;
      bit [4:0] expected;

      for (int i = 0; i < 24; i++)
        send(ethernet_header(random));
      if (kind == 2)
        tables.set_hold(1'b1);
      wait_cycles(60);
      start = cycle;
      while (engine < 0) begin
        @(negedge clk);
        if (cycle - start > 2000)
          bench_fail($sformatf("core_reset: no cycle found to time a reset into the lane stages (round %0d)", round));
        for (int e = 0; e < 4 && engine < 0; e++)
          case (kind)
            0: if (engine_sending[e]) engine = e;
            1: if (lane_state[e][HELD_ENGINE_CREDIT] && engine_buffered[e]) engine = e;
            default:
              for (int t = 0; t < 4 && engine < 0; t++)
                if (!tables.is_presenting(t) && tables.pending_for_engine(t, e) > 0 && dut_tbl_rsp_ready[t] === 1'b1) begin
                  engine      = e;
                  table_index = t;
                end
          endcase
      end
      if (kind == 2)
        tables.release_oldest(table_index, engine);
      resets = lane_resets;
      assert_core_reset(1'b0);
      expected = kind == 0 ? (5'b1 << HELD_ENGINE_CREDIT) | (5'b1 << HELD_REQUEST)
               : kind == 1 ? 5'b1 << HELD_REQUEST : 5'b1 << HELD_WAKE;
      $display("core reset asserted in cycle %0d, timed to find%s in the lane stage of engine %0d", cycle,
               held_names(expected), engine);
      core_reset_cleanup();
      while (lane_resets == resets)
        @(negedge clk);
      $display("core reset reached the lane stages in cycle %0d: stages held%s |%s |%s |%s", cycle - 1,
               held_names(lane_held[0]), held_names(lane_held[1]), held_names(lane_held[2]), held_names(lane_held[3]));
      if ((lane_held[engine] & expected) == '0)
        bench_fail($sformatf("core_reset: the lane stage of engine %0d held%s when the reset reached it, expected%s",
                             engine, held_names(lane_held[engine]), held_names(expected)));
      tables.set_hold(1'b0);
      wait_cycles(12);
      end_core_reset();
    end
    if (lane_held_ever != '1)
      bench_fail($sformatf("core_reset: the lane stages never held%s when a core reset reached them",
                           held_names(~lane_held_ever)));
    if (pin_gate.release_cycles == 0)
      bench_fail("core_reset: the pin gate's release cycle was never checked");

    for (int i = 0; i < 120; i++)
      send(ethernet_header(random));
    wait_drained(40000, "core_reset");
    $display("stale replies taken %0d, of them %0d while their slot waited on a new lookup; %0d discarded",
             tables.stale_replies, tables.stale_on_reused_row, tables.discarded);
    if (tables.stale_on_reused_row == 0)
      bench_fail("core_reset: no stale reply arrived while its slot was reused");
    check_counters("core_reset");
  endtask

  // ---------------------------------------------------------------- resets that cut transfers
  function automatic header_t paired_header(input ppe_random random, input int table_index);
    header_t header;

    header = selector_header(random, 8'(table_index), 8'(random.range(0, 3)));
    header[64*3 +: 64] = key_mate(header[64*2 +: 64]);
    return header;
  endfunction

  // Called at a falling edge, the reset falls a fifth of a cycle later, or
  // three picoseconds before the next rising edge.
  task automatic assert_core_reset(input bit before_edge);
    int period_ps;

    period_ps = int'(clk_period_ns * 1000.0);
    if (before_edge)
      #((period_ps - period_ps / 2 - 3) / 1000.0);
    else
      #(clk_period_ns * 0.2);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_cleanup();
    @(negedge clk);
    scoreboard.clear_counts();
    tables.reschedule_stale(150, 600);
  endtask

  function automatic int delivered_whole(input int from, input bit [7:0] sequence_number, input header_t header);
    for (int i = from; i < scoreboard.deliveries.size(); i++)
      if (scoreboard.deliveries[i].sequence_number == sequence_number
          && scoreboard.deliveries[i].input_header == header)
        return 1;
    return 0;
  endfunction

  task automatic test_reset_cuts();
    ppe_random   random;
    longint      start;
    bit          found = 1'b0;
    int          waiting_id;
    int          cuts;
    int          restarts;
    int          from;
    int          lost;
    header_t     pushed [$];
    bit [7:0]    numbers [$];

    random = generator("reset cut headers");

    watchdog_cycles = 60000;
    tables.set_latency(8, 64);
    load_program(PROG_LOOKUP_SELECT, 4'hf);
    ahb.write(PROG_LO, 32'h1357_2468);
    set_run(4'hf);

    // reset three picoseconds before an edge with a transfer on every interface
    tables.ready_random(70);
    sink.random_ready(80);
    for (int i = 0; i < 200; i++)
      send(paired_header(random, random.range(0, 3)));
    wait_cycles(300);
    reader_stop = 1'b0;
    fork
      core_register_reader();
    join_none
    start = cycle;
    while (!found && cycle - start < 8000) begin
      @(negedge clk);
      found = hdr_in_tvalid && dut_hdr_in_tready && dut_hdr_out_tvalid && hdr_out_tready
              && |(dut_tbl_req_valid & tbl_req_ready) && |(tbl_rsp_valid & dut_tbl_rsp_ready)
              && ahb.data_valid && ahb.data_phase.select && ahb.data_phase.address[7:4] == 4'h2;
    end
    if (!found)
      bench_fail("reset_cuts: no cycle with transfers on every interface");
    waiting_id = ahb.data_phase.id;
    assert_core_reset(1'b1);
    $display("core reset asserted 3 ps before the edge of cycle %0d, with transfers on every interface", cycle + 1);
    core_reset_cleanup();
    reader_stop = 1'b1;
    while (!reader_results.exists(waiting_id))
      @(negedge hclk);
    wait_cycles(20);
    end_core_reset();
    wait_drained(20000, "reset_cuts edge reset");

    // reset between the two beats of a table request
    tables.check_paired_keys(1'b1);
    tables.cut_after_beat0(2);
    for (int i = 0; i < 4; i++)
      send(paired_header(random, 2));
    start = cycle;
    while (!tables.cut_taken()) begin
      @(negedge clk);
      if (cycle - start > 2000)
        bench_fail("reset_cuts: table 2 took no beat 0");
    end
    wait_cycles(4);
    if (dut_tbl_req_valid[2] !== 1'b1 || dut_tbl_req_last[2] !== 1'b1)
      bench_fail("reset_cuts: table 2 is not offered beat 1 of the cut request");
    cuts = tables.requests_cut;
    assert_core_reset(1'b0);
    $display("core reset asserted in cycle %0d between the beats of a table 2 request", cycle);
    core_reset_cleanup();
    wait_cycles(20);
    for (int i = 0; i < 40; i++)
      send(paired_header(random, i % 4));
    end_core_reset(2);
    wait_drained(20000, "reset_cuts table request");
    if (tables.requests_cut != cuts + 1)
      bench_fail($sformatf("reset_cuts: table 2 dropped %0d cut requests, expected 1", tables.requests_cut - cuts));

    // reset after beat 1 of an input header, whose source goes on with beats 2 and 3
    source.follow_reset = 1'b0;
    source.pause_before(2);
    send(paired_header(random, 1));
    start = cycle;
    while (!(source.paused && source.current_beat() == 2)) begin
      @(negedge clk);
      if (cycle - start > 2000)
        bench_fail("reset_cuts: the input header did not reach beat 2");
    end
    wait_cycles(2);
    assert_core_reset(1'b0);
    $display("core reset asserted in cycle %0d after beat 1 of an input header", cycle);
    core_reset_cleanup();
    wait_cycles(20);
    source.resume();
    from = scoreboard.deliveries.size();
    pushed.delete();
    numbers.delete();
    for (int i = 0; i < 12; i++) begin
      pushed.push_back(paired_header(random, i % 4));
      numbers.push_back(8'(next_sequence));
      send(pushed[i]);
    end
    end_core_reset();
    wait_drained(20000, "reset_cuts input header");
    source.follow_reset = 1'b1;
    if (scoreboard.beats_discarded != 2)
      bench_fail($sformatf("reset_cuts: %0d beats were discarded after the reset, expected 2", scoreboard.beats_discarded));
    foreach (pushed[i])
      if (!delivered_whole(from, numbers[i], pushed[i]))
        bench_fail($sformatf("reset_cuts: header %02h sent after the cut header did not come out whole", numbers[i]));
    ahb.read_expect(FRAME_ERR, 32'd2, "FRAME_ERR after the cut input header");

    // A source restarts in mid-header, with tuser[8] on beat 2. The header
    // after the cut one has tlast on its beat 1, so that only the flag marks
    // the merged header as a frame error.
    from = scoreboard.deliveries.size();
    pushed.delete();
    numbers.delete();
    for (int i = 0; i < 10; i++) begin
      pushed.push_back(paired_header(random, i % 4));
      numbers.push_back(8'(next_sequence));
      source.push(pushed[i], 8'(next_sequence), i == 4 ? 4'b0010 : 4'b1000, i == 3 ? 2 : HEADER_BEATS);
      next_sequence++;
    end
    wait_drained(20000, "reset_cuts restarted header");
    lost = 0;
    foreach (pushed[i])
      lost += !delivered_whole(from, numbers[i], pushed[i]);
    $display("reset_cuts: %0d of 10 headers lost to a restart in mid-header", lost);
    if (lost > 2)
      bench_fail($sformatf("reset_cuts: %0d headers lost to a restart in mid-header, at most 2 allowed", lost));
    ahb.read_expect(FRAME_ERR, 32'd5, "FRAME_ERR after the restarted header");

    // reset in the middle of an output header
    for (int i = 0; i < 8; i++)
      send(paired_header(random, i % 4));
    start = cycle;
    while (sink.current_beat() != 1) begin
      @(negedge clk);
      if (cycle - start > 4000)
        bench_fail("reset_cuts: no output header began");
    end
    sink.set_hold(1'b1);
    wait_cycles(3);
    if (sink.current_beat() == 0 || dut_hdr_out_tvalid !== 1'b1)
      bench_fail("reset_cuts: no output header waits in its middle");
    cuts     = sink.headers_cut;
    restarts = sink.restarts_seen;
    assert_core_reset(1'b0);
    $display("core reset asserted in cycle %0d before beat %0d of an output header", cycle, sink.current_beat());
    core_reset_cleanup();
    wait_cycles(20);
    sink.set_hold(1'b0);
    for (int i = 0; i < 8; i++)
      send(paired_header(random, i % 4));
    end_core_reset();
    wait_drained(20000, "reset_cuts output header");
    if (sink.headers_cut != cuts + 1 || sink.restarts_seen != restarts + 1)
      bench_fail($sformatf("reset_cuts: %0d output headers cut and %0d restarts seen, expected 1 each",
                           sink.headers_cut - cuts, sink.restarts_seen - restarts));
    tables.check_paired_keys(1'b0);
    $display("stale replies taken %0d, stale requests %0d, cut requests %0d", tables.stale_replies,
             tables.stale_requests, tables.requests_cut);
    check_counters("reset_cuts");
  endtask

  // ---------------------------------------------------------------- short reset at a reply
  // A core reset of two to four edges that starts in the cycle in which a
  // reply on table 0 is taken or in the cycle before. A second reply to the
  // same engine, on table 1 and taken in the same cycle or one cycle
  // earlier, can hold the first one's data back on the data lane. The reset
  // clears the slots, so every check stays silent, and the headers sent
  // after it come out right.
  localparam int REPLY_ALONE        = 0;
  localparam int REPLY_WITH_SECOND  = 1;
  localparam int REPLY_AFTER_SECOND = 2;

  task automatic reply_then_reset(input ppe_random random, input int edges, input int offset, input int second,
                                  input bit [3:0] run);
    int          requests;
    int          replies;
    int          count;
    int          table_index [2];
    bit [7:0]    tags [2];
    int          first;
    longint      taken;
    longint      reset_cycle;
    longint      start;
    ahb_result_t result;

    // one header waiting on table 0, or two in engine 0 waiting on tables 0 and 1
    count    = second == REPLY_ALONE ? 1 : 2;
    requests = tables.request_log.size();
    tables.set_hold(1'b1);
    if (count == 1) begin
      send(random.header());
    end else begin
      send(selector_header(random, 8'h00, 8'h00));
      send(selector_header(random, 8'h01, 8'h00));
    end
    for (int k = 0; k < count; k++)
      wait_request(requests + k, 400, table_index[k], tags[k]);
    first = (table_index[0] == 0) ? 0 : 1;
    if (table_index[first] != 0 || (count == 2 && (table_index[1 - first] != 1 || tags[0][5:4] != tags[1][5:4])))
      bench_fail($sformatf("reply_reset: requests on tables %0d and %0d from engines %0d and %0d", table_index[0],
                           table_index[count - 1], tags[0][5:4], tags[count - 1][5:4]));
    wait_cycles(30);

    // The reply on table 0 is released in cycle c and taken in cycle c + 1.
    @(negedge clk);
    replies = tables.reply_log.size();
    if (second == REPLY_AFTER_SECOND) begin
      tables.release_oldest(1, int'(tags[0][5:4]));
      @(negedge clk);
    end
    if (second == REPLY_WITH_SECOND)
      tables.release_oldest(1, int'(tags[0][5:4]));
    tables.release_oldest(0, int'(tags[first][5:4]));
    taken = cycle + 1;
    if (offset == 0)
      @(negedge clk);
    reset_cycle = cycle;
    assert_core_reset(1'b0);
    repeat (edges) @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    core_reset_cleanup();
    tables.set_hold(1'b0);

    if (tables.reply_log.size() != replies + count)
      bench_fail($sformatf("reply_reset: %0d of %0d replies taken", tables.reply_log.size() - replies, count));
    for (int k = 0; k < count; k++)
      if (tables.reply_log[replies + k].cycle != taken - (second == REPLY_AFTER_SECOND && k == 0))
        bench_fail($sformatf("reply_reset: reply on table %0d taken in cycle %0d, expected %0d",
                             tables.reply_log[replies + k].table_index, tables.reply_log[replies + k].cycle,
                             taken - (second == REPLY_AFTER_SECOND && k == 0)));
    $display("reply_reset: core reset of %0d edges from cycle %0d, reply on table 0 taken in cycle %0d %0s", edges,
             reset_cycle, taken, second == REPLY_ALONE ? "alone" : second == REPLY_WITH_SECOND
             ? "with a reply to the same engine on table 1" : "after a reply to the same engine on table 1");

    // headers after the reset
    start = cycle;
    do begin
      ahb.transfer(1'b0, RUN, 32'h0, 3'b010, result);
      if (cycle - start > 2000)
        bench_fail("reply_reset: core registers still answer ERROR 2000 cycles after the reset");
    end while (result.error);
    set_run(run);
    for (int i = 0; i < 8; i++)
      if (count == 1)
        send(random.header());
      else
        send(selector_header(random, 8'(i % 4), 8'h00));
    wait_drained(4000, "reply_reset");
  endtask

  task automatic wait_halted(input bit [3:0] engines, input string what);
    longint    start;
    bit [31:0] value;

    start = cycle;
    do begin
      ahb.read(STATUS, value);
      if (cycle - start > 2000)
        bench_fail($sformatf("%s: engines %b not halted 2000 cycles after their run bits were cleared (STATUS %08h)",
                             what, engines, value));
    end while ((value[11:8] & engines) != engines);
  endtask

  task automatic halt_engines(input string what);
    set_run(4'h0);
    wait_halted(4'hf, what);
  endtask

  task automatic test_reply_reset();
    ppe_random random;

    random = generator("reply reset headers");

    watchdog_cycles = cycle + 40000;
    tables.set_latency(8, 64);
    tables.ready_always();
    sink.always_ready();
    source.set_gaps(0, 0);
    halt_engines("reply_reset");
    load_program(PROG_REPLY_RESET, 4'hf);
    set_run(4'hf);
    for (int offset = 0; offset >= -1; offset--)
      for (int edges = 2; edges <= 4; edges++)
        reply_then_reset(random, edges, offset, REPLY_ALONE, 4'hf);

    // two headers in engine 0, one on each table
    halt_engines("reply_reset");
    load_program(PROG_LOOKUP_SELECT, 4'hf);
    set_run(4'b0001);
    for (int second = REPLY_WITH_SECOND; second <= REPLY_AFTER_SECOND; second++)
      for (int offset = 0; offset >= -1; offset--)
        for (int edges = 2; edges <= 4; edges++)
          reply_then_reset(random, edges, offset, second, 4'b0001);
    check_counters("reply_reset");
    halt_engines("reply_reset");
  endtask

  // ---------------------------------------------------------------- halt and drain
  task automatic test_halt_drain();
    ppe_random   random;
    longint      start;
    bit [31:0]   value;
    bit [31:0]   count;
    int          held;
    int          engine_starts;
    int          program_index;
    int          runs_of_program;
    bit [7:0]    patch_row;

    random = generator("halt headers");

    watchdog_cycles = 80000;
    tables.set_latency(8, 64);
    load_program(PROG_LOOKUP_SELECT, 4'hf);
    set_run(4'hf);

    // engine 1 holds headers whose replies wait
    tables.set_hold_engines(4'b0010);
    for (int i = 0; i < 24; i++)
      send(selector_header(random, 8'(random.range(0, 3)), 8'(random.range(0, 4))));
    while (source.busy())
      @(negedge clk);
    wait_cycles(60);
    held = 0;
    for (int t = 0; t < 4; t++)
      held += tables.pending_for_engine(t, 1);
    if (held == 0)
      bench_fail("halt_drain: engine 1 holds no header that waits on a reply");
    set_run(4'b1101);
    start = cycle;
    ahb.read(STATUS, value);
    if (value[3:0] != 4'b1101 || value[5] != 1'b1 || value[9] != 1'b0)
      bench_fail($sformatf("halt_drain: STATUS %08h with engine 1 stopped and holding %0d headers", value, held));

    // a program write to the draining engine is refused and changes nothing
    patch_row = 8'(LOOKUP_SELECT_REPLY / 2);
    ahb.write(PROG_MASK, 32'h0000_0002);
    ahb.write(PROG_ADDR, 32'(patch_row));
    ahb.write(PROG_LO, 32'h0);
    ahb.write(PROG_HI, 32'h0, 1'b1);
    ahb.read_expect(PROG_ADDR, 32'(patch_row), "PROG_ADDR after a PROG_HI to a draining engine");

    // traffic goes on, and no header is placed in engine 1
    while (cycle < start + 60)
      @(negedge clk);
    engine_starts = starts[1];
    for (int i = 0; i < 40; i++)
      send(selector_header(random, 8'(random.range(0, 3)), 8'(random.range(0, 4))));
    while (source.busy())
      @(negedge clk);
    wait_cycles(100);
    ahb.read(STATUS, value);
    if (value[5] != 1'b1 || value[9] != 1'b0)
      bench_fail($sformatf("halt_drain: STATUS %08h while engine 1 still holds its headers", value));

    // the held headers finish, and only then is the engine halted
    tables.set_hold_engines(4'b0000);
    start = cycle;
    do begin
      ahb.read(STATUS, value);
      if (value[9] && value[5])
        bench_fail($sformatf("halt_drain: STATUS %08h shows engine 1 halted while it holds a header", value));
      if (cycle - start > 4000)
        bench_fail($sformatf("halt_drain: engine 1 not halted 4000 cycles after its replies (STATUS %08h)", value));
    end while (!value[9]);
    if (tables.pending_for_engine(0, 1) + tables.pending_for_engine(1, 1) + tables.pending_for_engine(2, 1)
        + tables.pending_for_engine(3, 1) != 0)
      bench_fail("halt_drain: STATUS shows engine 1 halted while its slots wait on replies");
    ahb.read(HDR_COUNT0 + 8'd4, count);
    wait_drained(20000, "halt_drain drain");
    ahb.read_expect(HDR_COUNT0 + 8'd4, count, "HDR_COUNT1 of the halted engine");
    if (starts[1] != engine_starts)
      bench_fail($sformatf("halt_drain: engine 1 started %0d headers after its run bit was cleared",
                           starts[1] - engine_starts));
    $display("halt_drain: engine 1 held %0d headers waiting on replies, halted by cycle %0d", held, cycle);

    // a new program for the halted engine, which then runs it
    load_program(PROG_FORWARDING, 4'b0010);
    set_run(4'hf);
    for (int i = 0; i < 40; i++)
      send(ethernet_header(random));
    wait_drained(20000, "halt_drain new program");
    program_index = -1;
    foreach (scoreboard.candidate_names[i])
      if (scoreboard.candidate_names[i] == "of engine 1")
        program_index = i;
    runs_of_program = program_index < 0 ? 0 : scoreboard.candidate_matches[program_index];
    if (runs_of_program == 0)
      bench_fail("halt_drain: no header ran the program loaded into the halted engine");
    $display("halt_drain: %0d headers ran the new program of engine 1", runs_of_program);
    check_counters("halt_drain");

    // eight header-load rows into engine 0 meet the data of four coincident replies
    set_run(4'b0001);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int     offset;
      int     replies;
      longint taken;
      longint first_beat;

      offset = attempt - 1;
      tables.set_hold_engines(4'b0001);
      for (int t = 0; t < 4; t++)
        send(selector_header(random, 8'(t), 8'd1));
      start = cycle;
      while (!(tables.pending_for_engine(0, 0) > 0 && tables.pending_for_engine(1, 0) > 0
               && tables.pending_for_engine(2, 0) > 0 && tables.pending_for_engine(3, 0) > 0)) begin
        @(negedge clk);
        if (cycle - start > 2000)
          bench_fail("halt_drain: engine 0 has no slot waiting on every table");
      end
      source.pause_before(0);
      send(selector_header(random, 8'(attempt), 8'd2));
      wait_cycles(8);

      // the replies are released, and the header offset cycles after them
      replies = tables.reply_log.size();
      if (offset < 0)
        source.resume();
      wait_cycles(offset < 0 ? -offset : 0);
      for (int t = 0; t < 4; t++)
        tables.release_oldest(t, 0);
      wait_cycles(offset > 0 ? offset : 0);
      if (offset >= 0)
        source.resume();
      wait_replies(replies, 4, 20);
      taken = tables.reply_log[replies].cycle;
      for (int k = 1; k < 4; k++)
        if (tables.reply_log[replies + k].cycle != taken)
          bench_fail($sformatf("halt_drain: the four replies were taken in cycles %0d and %0d, not together",
                               taken, tables.reply_log[replies + k].cycle));
      wait_cycles(10);
      first_beat = source.first_beat_cycle;
      if (first_beat - taken != longint'(offset))
        bench_fail($sformatf("halt_drain: beat 0 taken in cycle %0d, %0d cycles after the replies, expected %0d",
                             first_beat, first_beat - taken, offset));
      $display("halt_drain: replies for engine 0 taken in cycle %0d, header beat 0 in cycle %0d", taken, first_beat);
      tables.set_hold_engines(4'b0000);
      wait_drained(4000, "halt_drain header load");
    end
    set_run(4'hf);
    check_counters("halt_drain");
  endtask

  // ---------------------------------------------------------------- fabric reset
  function automatic bit [31:0] jump(input int from, input int to);
    bit [20:0] offset;

    offset = 21'((to - from) * 4);
    return {offset[20], offset[10:1], offset[11], offset[19:12], 5'd0, 7'b1101111};
  endfunction

  // Fabric reset while a program write waits in the crossing. Returns whether
  // engines 2 and 3 then run the written row, and checks they agree.
  task automatic prog_hi_under_reset(input bit [63:0] row_data, input int delay, output bit performed);
    int          id;
    longint      start;
    longint      busy_before;
    ahb_result_t result;

    ahb.write(PROG_MASK, 32'h0000_000c);
    ahb.write(PROG_ADDR, 32'(PATCH_PATCH / 2));
    ahb.write(PROG_LO, row_data[31:0]);
    id = ahb.post(1'b1, PROG_HI, row_data[63:32]);
    start = hcycle;
    while (!ahb.waiting_on(PROG_HI)) begin
      @(negedge hclk);
      if (hcycle - start > 20)
        bench_fail("fabric_reset: PROG_HI did not wait for the crossing");
    end
    wait_hclk(delay);
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.3);
    hresetn = 1'b0;
    busy_before = lane_busy_cycles;
    $display("fabric reset asserted in hclk cycle %0d, %0d cycles into the PROG_HI data phase", hcycle, delay);
    ahb.collect(id, result);
    wait_hclk(6);

    // The core runs on through the fabric reset.
    if (lane_busy_cycles == busy_before || scoreboard.outstanding() == 0)
      bench_fail($sformatf("fabric_reset: the core was idle during the fabric reset (%0d headers in the cluster, %0d cycles with a lane stage busy)",
                           scoreboard.outstanding(), lane_busy_cycles - busy_before));
    $display("fabric reset: %0d headers in the cluster, a lane stage busy in %0d core cycles", scoreboard.outstanding(),
             lane_busy_cycles - busy_before);

    // an AHB access in the first cycle after the reset ends
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.3);
    hresetn = 1'b1;
    id = ahb.post(1'b0, PROG_MASK);
    ahb.collect(id, result);
    if (result.error || result.rdata != 32'h0)
      bench_fail($sformatf("fabric_reset: first read of PROG_MASK after the reset: %s %08h",
                           okay_or_error(result.error), result.rdata));
    ahb.read_expect(PROG_ADDR, 32'h0, "PROG_ADDR after a fabric reset");
    ahb.read_expect(PROG_LO, 32'h0, "PROG_LO after a fabric reset");
    ahb.read_expect(RUN, 32'h0000_0003, "RUN after a fabric reset");

    for (int e = 0; e < 4; e++)
      pc_visited[e][PATCH_MARKED] = 1'b0;
    set_run(4'hf);
    for (int i = 0; i < 16; i++)
      send(header_random.header());
    wait_drained(30000, "fabric_reset");
    if (pc_visited[0][PATCH_MARKED] || pc_visited[1][PATCH_MARKED])
      bench_fail("fabric_reset: an engine outside PROG_MASK ran the written row");
    if (pc_visited[2][PATCH_MARKED] != pc_visited[3][PATCH_MARKED])
      bench_fail($sformatf("fabric_reset: the program write reached engine %0d only",
                           pc_visited[2][PATCH_MARKED] ? 2 : 3));
    performed = pc_visited[2][PATCH_MARKED];
  endtask

  task automatic test_fabric_reset();
    ppe_random random;
    bit [63:0] original;
    bit [63:0] alternative;
    bit        performed;
    bit [31:0] words [$];

    random = generator("fabric reset headers");

    watchdog_cycles = 60000;
    tables.set_latency(8, 64);
    load_program(PROG_PATCH, 4'hf);
    original    = {engine_image[0][PATCH_PATCH + 1], engine_image[0][PATCH_PATCH]};
    alternative = {32'h0000_0013, jump(PATCH_PATCH, PATCH_MARKED)};

    // both variants of the row are allowed until the trace shows which one ran
    program_words(PROG_PATCH, words);
    void'(scoreboard.add_candidate("patch with the jump row", words));
    scoreboard.patch_candidate(scoreboard.candidates.size() - 1, PATCH_PATCH / 2, alternative);

    for (int pass = 0; pass < 2; pass++) begin
      set_run(4'h3);
      for (int i = 0; i < 150; i++)
        send(random.header());
      wait_cycles(600);
      prog_hi_under_reset(pass == 0 ? alternative : original, pass == 0 ? 0 : 3, performed);
      if (performed)
        $display("fabric reset pass %0d: the waiting PROG_HI was performed", pass);
      else
        $display("fabric reset pass %0d: the waiting PROG_HI was dropped", pass);
    end
    check_counters("fabric_reset");
  endtask

  // ---------------------------------------------------------------- fabric reset at a core register write
  // Writes to RUN and PROG_HI cut by a fabric reset, from three masters: one
  // that shares hresetn and drops its write data as the pin falls early in
  // the data phase, and two whose own resets follow one or two edges later
  // and whose address phase is taken at the first or second edge at which
  // hresetn is low. A write is performed with the master's data or not at
  // all, and one whose address phase is taken in reset is discarded.
  localparam bit [31:0] RUN_BEFORE  = 32'h3;
  localparam bit [31:0] RUN_WRITTEN = 32'h7;
  localparam bit [3:0]  ROW_MASK    = 4'b1100;

  int reset_edges;
  int taken_in_reset [$];

  // Edges at which hresetn is low and an address phase is taken at the pins
  always @(posedge hclk) begin
    reset_edges = hresetn ? 0 : reset_edges + 1;
    if (!hresetn && ahb_hsel && ahb_htrans[1] && ahb_hready && dut_ahb_hreadyout === 1'b1)
      taken_in_reset.push_back(reset_edges);
  end

  // With lag 0 the reset falls early in the data phase of the write. With
  // lag 1 or 2 it falls so that the address phase is taken at edge `taken`
  // of the reset.
  task automatic write_in_fabric_reset(input bit [7:0] address, input bit [31:0] data, input int lag,
                                       input int taken, input int edges, input real offset);
    int          id;
    ahb_result_t result;
    longint      start;

    ahb.reset_lag   = lag;
    ahb.reset_noise = 1'b1;
    taken_in_reset.delete();

    // a new phase of hclk against clk each time
    wait_cycles(int'(hcycle % 3));
    @(negedge hclk);
    if (lag == 0) begin
      id = ahb.post(1'b1, address, data);
      start = hcycle;
      while (!(ahb.address_valid && ahb.address_phase.id == id && ahb.hready)) begin
        @(negedge hclk);
        if (hcycle - start > 20)
          bench_fail("fabric_reset_write: the write's address phase was not taken");
      end
      @(posedge hclk);
    end else if (taken == 1) begin
      id = ahb.post(1'b1, address, data);
      @(posedge hclk);
    end else begin
      @(posedge hclk);
    end
    #(HCLK_PERIOD_NS * offset);
    hresetn = 1'b0;
    if (lag != 0 && taken == 2)
      id = ahb.post(1'b1, address, data);
    repeat (edges) @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.3);
    hresetn = 1'b1;
    ahb.collect(id, result);
    ahb.reset_lag   = 1;
    ahb.reset_noise = 1'b0;

    if (lag == 0 ? taken_in_reset.size() != 0 : taken_in_reset.size() != 1 || taken_in_reset[0] != taken)
      bench_fail($sformatf("fabric_reset_write: %0d address phases taken in the reset, expected %0s",
                           taken_in_reset.size(), lag == 0 ? "none" : $sformatf("one at edge %0d", taken)));
    if (!result.aborted)
      bench_fail("fabric_reset_write: the master finished a write that the fabric reset cut");
    $display("fabric_reset_write: write of %08h to %02h, master reset %0d edges after hresetn, %0s, reset of %0d edges at %0.2f of the hclk cycle",
             data, address, lag, lag == 0 ? "reset in the data phase" : $sformatf("address phase taken at edge %0d", taken),
             edges, offset);
  endtask

  // Which row 0 each engine runs, from headers sent to it alone: 0 for the
  // old row, 1 for the written one. Any other row fails the scoreboard.
  task automatic rows_run(input bit [31:0] old_words [$], input bit [31:0] new_words [$], output int rows [4]);
    int from;

    scoreboard.clear_candidates();
    void'(scoreboard.add_candidate("with row 0 as loaded", old_words));
    void'(scoreboard.add_candidate("with row 0 written", new_words));
    for (int e = 0; e < 4; e++) begin
      set_run(4'(1 << e));
      from = scoreboard.deliveries.size();
      for (int i = 0; i < 2; i++)
        send(header_random.header());
      wait_drained(2000, $sformatf("fabric_reset_write engine %0d", e));
      rows[e] = scoreboard.deliveries[from].candidate;
      if (scoreboard.deliveries[from + 1].candidate != rows[e])
        bench_fail($sformatf("fabric_reset_write: engine %0d ran both rows", e));
    end
    halt_engines("fabric_reset_write");
    set_run(RUN_BEFORE[3:0]);
  endtask

  task automatic prog_hi_in_fabric_reset(input int lag, input int taken, input int edges, input real offset,
                                         input bit [31:0] old_words [$], input bit [31:0] new_words [$]);
    int rows [4];

    ahb.write(PROG_MASK, 32'(ROW_MASK));
    ahb.write(PROG_ADDR, 32'h0);
    ahb.write(PROG_LO, new_words[0]);
    write_in_fabric_reset(PROG_HI, new_words[1], lag, taken, edges, offset);
    rows_run(old_words, new_words, rows);
    $display("fabric_reset_write: engines 0 to 3 run row 0 %0s, %0s, %0s and %0s", rows[0] ? "written" : "as loaded",
             rows[1] ? "written" : "as loaded", rows[2] ? "written" : "as loaded", rows[3] ? "written" : "as loaded");
    if (rows[0] != 0 || rows[1] != 0)
      bench_fail("fabric_reset_write: an engine outside PROG_MASK runs the written row");
    if (rows[2] != rows[3])
      bench_fail("fabric_reset_write: the PROG_HI write reached one selected engine only");
    if (lag != 0 && rows[2] != 0)
      bench_fail("fabric_reset_write: a PROG_HI write whose address phase was taken in reset was performed");

    if (rows[2] != 0) begin
      ahb.write(PROG_MASK, 32'(ROW_MASK));
      ahb.write(PROG_ADDR, 32'h0);
      ahb.write(PROG_LO, old_words[0]);
      ahb.write(PROG_HI, old_words[1]);
    end
  endtask

  task automatic run_in_fabric_reset(input int lag, input int taken, input int edges, input real offset);
    bit [31:0] value;

    write_in_fabric_reset(RUN, RUN_WRITTEN, lag, taken, edges, offset);
    ahb.read(RUN, value);
    $display("fabric_reset_write: RUN reads %08h", value);
    if (value != RUN_BEFORE && (lag != 0 || value != RUN_WRITTEN))
      bench_fail($sformatf("fabric_reset_write: RUN reads %08h after a write of %08h cut by a fabric reset, expected %08h%0s",
                           value, RUN_WRITTEN, RUN_BEFORE, lag == 0 ? $sformatf(" or %08h", RUN_WRITTEN) : ""));
    set_run(RUN_BEFORE[3:0]);
    wait_halted(ROW_MASK, "fabric_reset_write");
  endtask

  task automatic test_fabric_reset_write();
    bit [31:0] old_words [$];
    bit [31:0] new_words [$];
    real       offsets [2] = '{0.1, 0.3};

    watchdog_cycles = cycle + 60000;
    tables.set_latency(8, 64);
    halt_engines("fabric_reset_write");
    load_program(PROG_ROW_WRITE, 4'hf);
    program_words(PROG_ROW_WRITE, old_words);
    new_words    = old_words;
    new_words[0] = 32'h0020_0093;
    set_run(RUN_BEFORE[3:0]);

    // master sharing hresetn, reset early in the data phase
    for (int edges = 4; edges <= 6; edges++)
      foreach (offsets[i]) begin
        run_in_fabric_reset(0, 0, edges, offsets[i]);
        prog_hi_in_fabric_reset(0, 0, edges, offsets[i], old_words, new_words);
      end

    // masters whose own reset comes one or two edges later
    for (int lag = 1; lag <= 2; lag++)
      for (int taken = 1; taken <= lag; taken++) begin
        run_in_fabric_reset(lag, taken, 4 + (lag + taken) % 3, offsets[taken - 1]);
        prog_hi_in_fabric_reset(lag, taken, 4 + (lag + taken) % 3, offsets[taken - 1], old_words, new_words);
      end

    halt_engines("fabric_reset_write");
    for (int e = 0; e < 4; e++)
      for (int i = 0; i < 512; i++)
        engine_image[e][i] = (i < old_words.size()) ? old_words[i] : 32'h0;
    refresh_candidates();
    check_counters("fabric_reset_write");
  endtask

  // ---------------------------------------------------------------- one table
  task automatic test_one_table();
    ppe_random random;
    bit [31:0] value;
    int        injected = 0;
    longint    start;

    random = generator("one table headers");

    watchdog_cycles = 40000;
    tables.set_latency(8, 200);
    load_program(PROG_ONE_TABLE, 4'hf);

    // every request reaches table 0 before any reply, then the replies come in random order
    tables.set_hold(1'b1);
    set_run(4'hf);

    // Gaps after every beat leave the input idle, with a changing tuser,
    // right after each slot is allocated; every sequence number must stay
    // that of its own beat 0.
    source.set_gaps(100, 2);
    for (int i = 0; i < 65; i++)
      send(random.header());
    start = cycle;
    while (source.pending() > 1 && cycle - start < 2000)
      @(negedge clk);
    wait_cycles(400);
    if (source.pending() != 1)
      bench_fail($sformatf("one_table: %0d headers wait at the input, expected 1 with every slot full",
                           source.pending()));
    ahb.read_expect(STATUS, 32'h0000_00ff, "STATUS with every slot full");
    start = cycle;
    while (tables.outstanding_current() < 64) begin
      @(negedge clk);
      if (cycle - start > 2000)
        bench_fail($sformatf("one_table: only %0d of 64 slots asked table 0", tables.outstanding_current()));
    end

    // replies from other tables for slots that wait on table 0 are dropped
    for (int row = 0; row < 64 && injected < 6; row++)
      if (tables.row_busy[row] && tables.row_table[row] == 0) begin
        tables.inject(1 + injected % 3, {tables.current_epoch(), 6'(row)}, 64'hbad0_0000_0000_0000 | 64'(row));
        injected++;
      end
    wait_cycles(40);
    tables.reschedule_pending(8, 64);
    tables.set_hold(1'b0);

    wait_drained(30000, "one_table");
    for (int e = 0; e < 4; e++) begin
      ahb.read(HDR_COUNT0 + 8'(4*e), value);
      if (value < 16)
        bench_fail($sformatf("one_table: engine %0d finished %0d headers, it held 16", e, value));
    end
    if (tables.most_outstanding[0] != 64 || tables.out_of_order == 0)
      bench_fail($sformatf("one_table: table 0 had at most %0d requests outstanding, %0d replies out of order",
                           tables.most_outstanding[0], tables.out_of_order));
    $display("one_table: %0d replies injected for slots waiting on another table", injected);
    check_counters("one_table");
    table_order_after_reset(random);
  endtask

  // A core reset between transfers, with the core registers answering again
  // at the end.
  longint reset_released;

  task automatic pulse_core_reset();
    ahb_result_t result;
    longint      start;

    @(negedge clk);
    assert_core_reset(1'b0);
    core_reset_cleanup();
    wait_cycles(8);
    release_core_reset();
    reset_released = cycle;
    start = cycle;
    do begin
      ahb.transfer(1'b0, RUN, 32'h0, 3'b010, result);
      if (cycle - start > 2000)
        bench_fail($sformatf("%s: core registers still answer ERROR 2000 cycles after the reset", test_name));
    end while (result.error);
  endtask

  // Every store arbiter's pointer is reset to engine 3, so when engines 0 to
  // 2 ask table 3 in one cycle, engine 0 is granted first. Engine 0 is the
  // last engine granted there before the reset, so a pointer that kept its
  // value would grant engine 1 first and complete engine 0's request a
  // cycle late. The model checks the grant order on the table 3 pins.
  task automatic table_order_after_reset(input ppe_random random);
    int        replies;
    longint    start;
    longint    picked [3];
    bit [3:0]  slot;
    bit [8:0]  pc;

    source.set_gaps(0, 0);
    set_run(4'h0);
    load_program(PROG_TABLE_ORDER, 4'hf);

    // engine 0 alone asks table 3
    set_run(4'b0001);
    send(selector_header(random, 8'd3, 8'h00));
    wait_drained(2000, "one_table before the reset");

    pulse_core_reset();
    set_run(4'hf);
    tables.set_hold(1'b1);
    for (int e = 0; e < 3; e++)
      send(selector_header(random, 8'(e), 8'h00));
    start = cycle;
    while (!(tables.pending_for_engine(0, 0) == 1 && tables.pending_for_engine(1, 1) == 1
             && tables.pending_for_engine(2, 2) == 1)) begin
      @(negedge clk);
      if (cycle - start > 2000)
        bench_fail("one_table: engines 0 to 2 do not each wait on tables 0 to 2 after the reset");
    end

    // one reply for each engine in one cycle
    wait_cycles(4);
    replies = tables.reply_log.size();
    for (int e = 0; e < 3; e++)
      tables.release_oldest(e, e);
    wait_replies(replies, 3, 20);
    for (int k = 1; k < 3; k++)
      if (tables.reply_log[replies + k].cycle != tables.reply_log[replies].cycle)
        bench_fail($sformatf("one_table: the three replies were taken in cycles %0d and %0d, not together",
                             tables.reply_log[replies].cycle, tables.reply_log[replies + k].cycle));
    tables.set_hold(1'b0);
    wait_cycles(20);

    // the lookups on table 3 picked in one cycle, as the trace shows two cycles later
    for (int e = 0; e < 3; e++) begin
      picked[e] = -1;
      for (longint at = tables.reply_log[replies].cycle; at < cycle && picked[e] < 0; at++)
        if (traced(e, at, slot, pc) && pc == 9'(TABLE_ORDER_SECOND))
          picked[e] = at - 2;
    end
    if (picked[0] < 0 || picked[0] != picked[1] || picked[0] != picked[2])
      bench_fail($sformatf("one_table: engines 0 to 2 picked their table 3 lookups in cycles %0d, %0d and %0d",
                           picked[0], picked[1], picked[2]));
    $display("one_table: engines 0 to 2 picked their table 3 lookups together in cycle %0d, %0d cycles after the reset",
             picked[0], picked[0] - reset_released);
    wait_drained(2000, "one_table after the reset");
    check_counters("one_table after the reset");
  endtask

  // ---------------------------------------------------------------- idle cluster
  task automatic test_idle_one();
    ppe_random random;
    int        requests;
    int        table_index;
    bit [7:0]  tag;

    random = generator("idle headers");

    watchdog_cycles = 20000;
    tables.set_latency(8, 64);
    load_program(PROG_FORWARDING, 4'hf);
    set_run(4'hf);
    ahb.read_expect(STATUS, 32'h0000_000f, "STATUS with no header");

    tables.set_hold(1'b1);
    requests = tables.request_log.size();
    send(ethernet_header(random));
    wait_request(requests, 400, table_index, tag);
    ahb.read_expect(STATUS, 32'h0000_000f | (32'h10 << tag[5:4]), "STATUS with one header waiting");
    tables.set_hold(1'b0);
    wait_drained(2000, "idle_one first header");

    wait_cycles(300);
    send(ethernet_header(random));
    wait_drained(2000, "idle_one second header");
    ahb.read_expect(STATUS, 32'h0000_000f, "STATUS when idle again");
    check_counters("idle_one");
  endtask

  // ---------------------------------------------------------------- program loading and registers
  task automatic expect_error_transfer(input bit write, input bit [7:0] address, input bit [2:0] size,
                                       input string what);
    ahb_result_t result;
    ahb.transfer(write, address, 32'hffff_ffff, size, result);
    if (!result.error)
      bench_fail($sformatf("program_load: %s answered OKAY, expected ERROR", what));
  endtask

  task automatic test_program_load();
    ppe_random   random;
    bit [31:0]   value;
    ahb_result_t result;
    int          ids [$];
    int          id;

    random = generator("program load headers");

    watchdog_cycles = 60000;
    tables.set_latency(8, 64);

    // reset values
    ahb.read_expect(RUN, 32'h0, "RUN");
    ahb.read_expect(PROG_MASK, 32'h0, "PROG_MASK");
    ahb.read_expect(PROG_ADDR, 32'h0, "PROG_ADDR");
    ahb.read_expect(PROG_LO, 32'h0, "PROG_LO");
    ahb.read_expect(PROG_HI, 32'h0, "PROG_HI");
    ahb.read_expect(STATUS, 32'h0000_0f00, "STATUS");
    ahb.read_expect(FRAME_ERR, 32'h0, "FRAME_ERR");
    for (int e = 0; e < 4; e++) begin
      ahb.read_expect(HDR_COUNT0 + 8'(4*e), 32'h0, $sformatf("HDR_COUNT%0d", e));
      ahb.read_expect(ERR_COUNT0 + 8'(4*e), 32'h0, $sformatf("ERR_COUNT%0d", e));
    end
    ahb.read_expect(8'h1c, 32'h0, "unlisted 0x1c");
    ahb.read_expect(8'h40, 32'h0, "unlisted 0x40");
    ahb.read_expect(8'hfc, 32'h0, "unlisted 0xfc");

    // writable fields
    ahb.write(PROG_MASK, 32'hffff_fff5);
    ahb.read_expect(PROG_MASK, 32'h0000_0005, "PROG_MASK bits 3:0");
    ahb.write(PROG_ADDR, 32'h0001_2345);
    ahb.read_expect(PROG_ADDR, 32'h0000_0045, "PROG_ADDR bits 7:0");
    ahb.write(PROG_LO, 32'ha5a5_5a5a);
    ahb.read_expect(PROG_LO, 32'ha5a5_5a5a, "PROG_LO");
    ahb.write(RUN, 32'hffff_fff0);
    ahb.read_expect(RUN, 32'h0, "RUN bits 3:0");
    ahb.write(8'h1c, 32'hffff_ffff);
    ahb.write(8'h80, 32'hffff_ffff);
    ahb.read_expect(8'h1c, 32'h0, "unlisted 0x1c after a write");
    ahb.read_expect(PROG_LO, 32'ha5a5_5a5a, "PROG_LO after unlisted writes");

    // read-only registers answer OKAY to a write and keep their values
    ahb.write(STATUS, 32'hffff_ffff);
    ahb.write(HDR_COUNT0, 32'hffff_ffff);
    ahb.write(FRAME_ERR, 32'hffff_ffff);
    ahb.read_expect(STATUS, 32'h0000_0f00, "STATUS after a write");
    ahb.read_expect(HDR_COUNT0, 32'h0, "HDR_COUNT0 after a write");
    ahb.read_expect(FRAME_ERR, 32'h0, "FRAME_ERR after a write");

    // ERROR cases have no effect
    expect_error_transfer(1'b1, PROG_LO, 3'b000, "byte write");
    expect_error_transfer(1'b1, PROG_LO, 3'b001, "halfword write");
    expect_error_transfer(1'b1, PROG_LO, 3'b011, "doubleword write");
    expect_error_transfer(1'b0, PROG_LO, 3'b000, "byte read");
    expect_error_transfer(1'b1, RUN, 3'b001, "halfword write to RUN");
    expect_error_transfer(1'b1, PROG_LO + 8'd1, 3'b010, "misaligned write");
    expect_error_transfer(1'b1, PROG_MASK + 8'd2, 3'b010, "misaligned write");
    expect_error_transfer(1'b1, RUN + 8'd3, 3'b010, "misaligned write to RUN");
    expect_error_transfer(1'b0, PROG_LO + 8'd3, 3'b010, "misaligned read");
    ahb.read_expect(PROG_LO, 32'ha5a5_5a5a, "PROG_LO after refused writes");
    ahb.read_expect(PROG_MASK, 32'h0000_0005, "PROG_MASK after refused writes");
    ahb.read_expect(RUN, 32'h0, "RUN after refused writes");

    // idle and busy cycles with the slave selected are not transfers
    id = ahb.post(1'b1, PROG_LO, 32'h0bad_0bad, 3'b010, 2'b00);
    ahb.collect(id, result);
    id = ahb.post(1'b1, PROG_LO, 32'h0bad_0bad, 3'b010, 2'b01);
    ahb.collect(id, result);
    ahb.read_expect(PROG_LO, 32'ha5a5_5a5a, "PROG_LO after IDLE and BUSY");
    id = ahb.post(1'b1, PROG_LO, 32'h600d_5e90, 3'b010, 2'b11);
    ahb.collect(id, result);
    ahb.read_expect(PROG_LO, 32'h600d_5e90, "PROG_LO after a SEQ write");

    // pipelined transfers, behind another slave's wait states
    ahb.pipelined = 1'b1;
    ids.push_back(ahb.post_foreign(3));
    ids.push_back(ahb.post(1'b1, PROG_LO, 32'h1111_2222));
    ids.push_back(ahb.post(1'b0, PROG_LO));
    ids.push_back(ahb.post(1'b1, PROG_ADDR, 32'h0000_0033));
    ids.push_back(ahb.post(1'b0, PROG_ADDR));
    ids.push_back(ahb.post(1'b0, RUN));
    ids.push_back(ahb.post(1'b1, PROG_LO, 32'h3333_4444));
    ids.push_back(ahb.post(1'b0, PROG_LO));
    foreach (ids[i]) begin
      ahb.collect(ids[i], result);
      if (result.error)
        bench_fail($sformatf("program_load: pipelined transfer %0d answered ERROR", i));
      if ((i == 2 && result.rdata != 32'h1111_2222) || (i == 4 && result.rdata != 32'h0000_0033)
          || (i == 5 && result.rdata != 32'h0) || (i == 7 && result.rdata != 32'h3333_4444))
        bench_fail($sformatf("program_load: pipelined read %0d returned %08h", i, result.rdata));
    end
    ahb.pipelined = 1'b0;

    // PROG_ADDR wraps at 256, with no engine selected
    ahb.write(PROG_MASK, 32'h0);
    ahb.write(PROG_ADDR, 32'h0000_00ff);
    ahb.write(PROG_HI, 32'h0);
    ahb.read_expect(PROG_ADDR, 32'h0, "PROG_ADDR after wrapping");

    // two programs, each in two engines
    load_program(PROG_WORKLOAD, 4'b0101);
    load_program(PROG_LOOKUP_SELECT, 4'b1010);

    // PROG_HI refused while a selected engine runs
    set_run(4'b0001);
    ahb.write(PROG_MASK, 32'h0000_0003);
    ahb.write(PROG_ADDR, 32'h0000_0005);
    ahb.write(PROG_LO, 32'h0000_0073);
    ahb.write(PROG_HI, 32'h0000_0073, 1'b1);
    ahb.read_expect(PROG_ADDR, 32'h0000_0005, "PROG_ADDR after a refused PROG_HI");
    ahb.write(PROG_MASK, 32'h0000_0002);
    ahb.write(PROG_LO, engine_image[1][10]);
    ahb.write(PROG_HI, engine_image[1][11]);
    ahb.read_expect(PROG_ADDR, 32'h0000_0006, "PROG_ADDR after PROG_HI to a halted engine");
    set_run(4'h0);

    // STATUS shows engines holding headers, and halted only once they drain
    tables.set_hold(1'b1);
    set_run(4'hf);
    for (int i = 0; i < 8; i++)
      send(ethernet_header(random));
    while (source.busy())
      @(negedge clk);
    wait_cycles(40);
    ahb.read_expect(STATUS, 32'h0000_00ff, "STATUS with two headers waiting in each engine");
    set_run(4'h0);
    ahb.read_expect(STATUS, 32'h0000_00f0, "STATUS with two headers in each stopped engine");
    ahb.write(PROG_MASK, 32'h0000_0004);
    ahb.write(PROG_HI, 32'h0000_0073, 1'b1);
    ahb.read_expect(PROG_ADDR, 32'h0000_0006, "PROG_ADDR after a PROG_HI to a draining engine");
    tables.set_hold(1'b0);
    wait_drained(4000, "program_load drain");
    ahb.read_expect(STATUS, 32'h0000_0f00, "STATUS with every engine drained");
    set_run(4'hf);
    ahb.read_expect(STATUS, 32'h0000_000f, "STATUS with every engine running");
    for (int i = 0; i < 56; i++)
      send(ethernet_header(random));

    // frame errors: tlast on the wrong beats, counted once a header
    send(random.header(), 4'b0010);
    send(random.header(), 4'b1010);
    send(random.header(), 4'b0000);
    send(random.header(), 4'b1111);
    wait_drained(20000, "program_load");
    ahb.read_expect(STATUS, 32'h0000_000f, "STATUS after draining");
    if (scoreboard.frame_errors != 4)
      bench_fail($sformatf("program_load: the bench counted %0d frame errors, expected 4", scoreboard.frame_errors));
    check_counters("program_load");

    // headers per program match the engines that hold it
    begin
      bit [31:0] count0;
      bit [31:0] count1;
      bit [31:0] count2;
      bit [31:0] count3;
      ahb.read(HDR_COUNT0, count0);
      ahb.read(HDR_COUNT0 + 8'd4, count1);
      ahb.read(HDR_COUNT0 + 8'd8, count2);
      ahb.read(HDR_COUNT0 + 8'd12, count3);
      if (count0 + count2 != 32'(scoreboard.candidate_matches[0])
          || count1 + count3 != 32'(scoreboard.candidate_matches[1]))
        bench_fail($sformatf("program_load: engines 0 and 2 finished %0d headers, %0d match their program; engines 1 and 3 finished %0d, %0d match",
                             count0 + count2, scoreboard.candidate_matches[0], count1 + count3,
                             scoreboard.candidate_matches[1]));
    end
  endtask

  // ---------------------------------------------------------------- collisions
  task automatic test_collisions();
    ppe_random random;

    random = generator("collision headers");

    watchdog_cycles = 60000;
    tables.set_latency(8, 64);
    load_program(PROG_COLLISIONS, 4'hf);

    // Every slot waits on a lookup. Each engine's slots are then woken two
    // cycles apart on table 1, so their next lookups fill the request buffer.
    tables.set_hold(1'b1);
    set_run(4'hf);
    for (int i = 0; i < 64; i++)
      send(selector_header(random, 8'h01, 8'd2));
    while (source.busy() || tables.outstanding_current() < 64) begin
      @(negedge clk);
      if (cycle > 20000)
        bench_fail($sformatf("collisions: only %0d of 64 slots wait on a lookup", tables.outstanding_current()));
    end
    for (int e = 0; e < 4; e++)
      for (int i = 0; i < 16; i++) begin
        tables.release_oldest(1, e);
        wait_cycles(2);
      end
    tables.set_hold(1'b0);
    wait_drained(20000, "collisions lookup burst");
    if (replays_lookup == 0)
      bench_fail("collisions: no lookup was replayed for a full request buffer");

    // stores and loads in loops meet reply writes, header loads and readouts
    for (int e = 0; e < 4; e++)
      send(selector_header(random, 8'h02, 8'd40));
    for (int e = 0; e < 4; e++)
      send(selector_header(random, 8'h01, 8'd16));
    for (int i = 0; i < 48; i++) begin
      while (source.busy())
        @(negedge clk);
      wait_cycles(random.range(10, 40));
      send(selector_header(random, 8'h00, 8'h00));
    end
    wait_drained(40000, "collisions");
    if (replays_store == 0 || replays_load == 0)
      bench_fail($sformatf("collisions: %0d stores and %0d loads were replayed, expected some of each",
                           replays_store, replays_load));
    check_counters("collisions");
  endtask

  // ---------------------------------------------------------------- instruction set
  // Selectors 1 to 14 pick hand-made illegal instructions and 15 to 54 the
  // table of opcodes one bit from a legal one.
  localparam int ILLEGAL_SELECTORS = 14 + (ISA_NO_ILLEGAL - ISA_OPCODE_TABLE) / 2;

  task automatic test_isa();
    ppe_random random;
    header_t   reference;
    bit [31:0] words [$];
    ppe_iss    interpreter;
    int        checked = 0;

    random      = generator("isa headers");
    interpreter = new();

    watchdog_cycles = 40000;
    tables.set_latency(8, 64);
    for (int i = 0; i < 128; i++)
      reference[8*i +: 8] = 8'(i);

    // the interpreter must agree with the hand-written expectations
    program_words(PROG_ISA, words);
    interpreter.load(words);
    interpreter.execute(reference);
    if (!interpreter.finished || interpreter.illegal || interpreter.program_fault != "")
      bench_fail($sformatf("isa: the interpreter did not finish the reference header cleanly (%s)",
                           interpreter.program_fault));
    for (int i = 0; i < EXPECT_COUNT; i++)
      if (EXPECT_PROGRAM[i] == PROG_ISA && header_word(interpreter.header, EXPECT_WORD[i]) != EXPECT_VALUE[i])
        bench_fail($sformatf("isa: interpreter gives word %0d = %016h, the program expects %016h",
                             EXPECT_WORD[i], header_word(interpreter.header, EXPECT_WORD[i]), EXPECT_VALUE[i]));

    load_program(PROG_ISA, 4'hf);
    set_run(4'hf);
    send(reference);
    for (int k = 1; k <= ILLEGAL_SELECTORS + 1; k++)
      send(selector_header(random, 8'(k), 8'(random.next())));
    for (int i = 0; i < 12; i++)
      send(selector_header(random, 8'h00, 8'(random.next())));
    send(reference);
    wait_drained(30000, "isa");

    foreach (scoreboard.deliveries[i]) begin
      header_t output_header = scoreboard.deliveries[i].output_header;
      bit [7:0] selector     = scoreboard.deliveries[i].input_header[7:0];
      if (scoreboard.deliveries[i].input_header == reference) begin
        for (int k = 0; k < EXPECT_COUNT; k++)
          if (EXPECT_PROGRAM[k] == PROG_ISA && header_word(output_header, EXPECT_WORD[k]) != EXPECT_VALUE[k])
            bench_fail($sformatf("isa: reference header word %0d is %016h, expected %016h", EXPECT_WORD[k],
                                 header_word(output_header, EXPECT_WORD[k]), EXPECT_VALUE[k]));
        checked++;
      end else if (selector >= 1 && selector <= ILLEGAL_SELECTORS) begin
        if (!scoreboard.deliveries[i].illegal || output_header[8*127 +: 8] != selector
            || output_header[8*126 +: 8] == 8'h55)
          bench_fail($sformatf("isa: header with illegal selector %0d did not end at its illegal instruction",
                               selector));
        checked++;
      end
    end
    if (checked != ILLEGAL_SELECTORS + 2 || scoreboard.illegal_out != ILLEGAL_SELECTORS)
      bench_fail($sformatf("isa: %0d headers checked by hand, %0d ended on an illegal instruction", checked,
                           scoreboard.illegal_out));
    check_counters("isa");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clk_period_ns = period_plusarg();
    next_sequence = 0;
    crc32c_self_check();
    reseed(test_name);
    $display("test %s, clk period %0.3f ns, hclk period %0.3f ns, pick policy %0d", test_name, clk_period_ns,
             HCLK_PERIOD_NS, PICK_POLICY);
    power_on();

    case (test_name)
      "workload":     test_workload();
      "four_tables":  test_four_tables();
      "reply_wake":   test_reply_wake();
      "backpressure": test_backpressure();
      "core_reset": begin
        test_core_reset();
        test_reply_reset();
      end
      "reply_reset":  test_reply_reset();
      "fabric_reset": begin
        test_fabric_reset();
        test_fabric_reset_write();
      end
      "fabric_reset_write": test_fabric_reset_write();
      "one_table":    test_one_table();
      "idle_one":     test_idle_one();
      "program_load": test_program_load();
      "collisions":   test_collisions();
      "isa":          test_isa();
      "reset_cuts":   test_reset_cuts();
      "halt_drain":   test_halt_drain();
      default:        bench_fail($sformatf("unknown test '%s'", test_name));
    endcase

    report_statistics();
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
