// ============================================================================
// ppe_model_workload_tb.sv
// Sustained workload throughput bench for the reference model
// ============================================================================

module ppe_model_workload_tb
  import ppe_pkg::*;
  import ppe_model_pkg::*;
#(
  parameter int PICK_POLICY = 0,
  parameter bit FOUR_TABLES = 1'b0
);

  localparam int  FIRST_MEASURED   = 6000;
  localparam int  LAST_MEASURED    = 12000;
  localparam int  MEASURED_HEADERS = LAST_MEASURED - FIRST_MEASURED;
  localparam int  CYCLE_LIMIT      = 12 * LAST_MEASURED;
  localparam int  LATENCIES [9]    = '{8, 16, 24, 30, 32, 40, 48, 56, 64};
  localparam real HEADER_LIMIT     = 6.0;
  localparam int  REPLY_DEPTH      = 64;

  // ==========================================================================
  // Workload program
  // ==========================================================================

  localparam logic [31:0] PROGRAM [14] = '{
    32'h00002083,   // lw   x1, 0(x0)
    32'h00C02103,   // lw   x2, 12(x0)
    32'h002081B3,   // add  x3, x1, x2
    32'h00302823,   // sw   x3, 16(x0)
    32'h0040020B,   // LOOKUP table=0 pair=1 word=4
    32'h02002203,   // lw   x4, 32(x0)
    32'h02402283,   // lw   x5, 36(x0)
    32'h00524333,   // xor  x6, x4, x5
    32'h02602423,   // sw   x6, 40(x0)
    32'h0090030B,   // LOOKUP table=1 pair=2 word=6
    32'h03002383,   // lw   x7, 48(x0)
    32'h00138393,   // addi x7, x7, 1
    32'h02702C23,   // sw   x7, 56(x0)
    32'h0000100B    // DONE
  };

  // One lookup to each table, each key holding the reply before it.
  localparam logic [31:0] FOUR_TABLE_PROGRAM [12] = '{
    32'h00002083,   // lw   x1, 0(x0)
    32'h00C02103,   // lw   x2, 12(x0)
    32'h002081B3,   // add  x3, x1, x2
    32'h00302823,   // sw   x3, 16(x0)
    32'h0040020B,   // LOOKUP table=0 pair=1 word=4
    32'h0090030B,   // LOOKUP table=1 pair=2 word=6
    32'h00E0040B,   // LOOKUP table=2 pair=3 word=8
    32'h0130050B,   // LOOKUP table=3 pair=4 word=10
    32'h05002383,   // lw   x7, 80(x0)
    32'h00138393,   // addi x7, x7, 1
    32'h04702C23,   // sw   x7, 88(x0)
    32'h0000100B    // DONE
  };

  localparam int PROGRAM_ROWS = FOUR_TABLES ? 6 : 7;

  function automatic logic [31:0] instruction(input int index);
    return FOUR_TABLES ? FOUR_TABLE_PROGRAM[index] : PROGRAM[index];
  endfunction

  // ==========================================================================
  // Model and pins
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;

  logic [255:0] hdr_in_tdata;
  logic         hdr_in_tvalid;
  logic         hdr_in_tready;
  logic         hdr_in_tlast;
  logic [8:0]   hdr_in_tuser;
  logic [255:0] hdr_out_tdata;
  logic         hdr_out_tvalid;
  logic         hdr_out_tlast;
  logic [8:0]   hdr_out_tuser;

  logic [3:0]   tbl_req_valid;
  logic [255:0] tbl_req_key;
  logic [127:0] tbl_req_hash;
  logic [31:0]  tbl_req_tag;
  logic [3:0]   tbl_req_last;
  logic [3:0]   tbl_rsp_valid;
  logic [3:0]   tbl_rsp_ready;
  logic [255:0] tbl_rsp_data;
  logic [31:0]  tbl_rsp_tag;

  logic         ahb_hsel   = 1'b0;
  logic [7:0]   ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [3:0]   trace_valid;
  logic [15:0]  trace_slot;
  logic [35:0]  trace_pc;

  ppe_model #(
    .PICK_POLICY (PICK_POLICY)
  ) u_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (hdr_in_tready),
    .hdr_in_tlast   (hdr_in_tlast),
    .hdr_in_tuser   (hdr_in_tuser),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (1'b1),
    .hdr_out_tlast  (hdr_out_tlast),
    .hdr_out_tuser  (hdr_out_tuser),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_ready  (4'b1111),
    .tbl_req_key    (tbl_req_key),
    .tbl_req_hash   (tbl_req_hash),
    .tbl_req_tag    (tbl_req_tag),
    .tbl_req_last   (tbl_req_last),
    .tbl_rsp_valid  (tbl_rsp_valid),
    .tbl_rsp_ready  (tbl_rsp_ready),
    .tbl_rsp_data   (tbl_rsp_data),
    .tbl_rsp_tag    (tbl_rsp_tag),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .trace_valid    (trace_valid),
    .trace_slot     (trace_slot),
    .trace_pc       (trace_pc)
  );

  // ---------------------------------------------------------------- clocks
  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end

  always #2000 hclk = !hclk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Each latency gets its own stream, started on an empty cluster.
  int latency;
  int segment_start = 0;

  // ==========================================================================
  // Headers and their expected results
  // ==========================================================================

  function automatic logic [1023:0] header_contents(input int index);
    for (int w = 0; w < 16; w++) begin
      header_contents[64*w +: 32]      = 32'(index) * 32'h9E3779B9 + 32'(w) * 32'h85EBCA6B;
      header_contents[64*w + 32 +: 32] = (32'(index) ^ 32'h5BD1E995) * 32'(2*w + 1);
    end
  endfunction

  function automatic logic [63:0] lookup_reply(input logic [127:0] key, input int table_index);
    return {key[95:64] ^ 32'(table_index + 1) * 32'h27D4EB2F, key[31:0] + key[127:96]};
  endfunction

  function automatic logic [1023:0] header_result(input logic [1023:0] header);
    logic [31:0] x1, x2, x4, x5, x7;
    header_result = header;
    x1 = header[0 +: 32];
    x2 = header[96 +: 32];
    header_result[128 +: 32] = x1 + x2;
    header_result[256 +: 64] = lookup_reply(header_result[128 +: 128], 0);
    if (FOUR_TABLES) begin
      for (int t = 1; t < TABLES; t++)
        header_result[256 + 128*t +: 64] = lookup_reply(header_result[128 + 128*t +: 128], t);
      x7 = header_result[640 +: 32];
      header_result[704 +: 32] = x7 + 32'd1;
      return header_result;
    end
    x4 = header_result[256 +: 32];
    x5 = header_result[288 +: 32];
    header_result[320 +: 32] = x4 ^ x5;
    header_result[384 +: 64] = lookup_reply(header_result[256 +: 128], 1);
    x7 = header_result[384 +: 32];
    header_result[448 +: 32] = x7 + 32'd1;
  endfunction

  // ---------------------------------------------------------------- input stream
  logic            streaming = 1'b0;
  int              in_header = 0;
  logic [1:0]      in_beat   = '0;
  logic [1023:0]   sent_headers [256];

  always_comb begin
    hdr_in_tvalid = streaming || in_beat != 2'd0;
    hdr_in_tdata  = header_contents(in_header)[256*in_beat +: 256];
    hdr_in_tlast  = in_beat == 2'd3;
    hdr_in_tuser  = {in_beat == 2'd0, 8'(in_header)};
  end

  always @(posedge clk)
    if (hdr_in_tvalid && hdr_in_tready) begin
      if (in_beat == 2'd3)
        in_header <= in_header + 1;
      if (in_beat == 2'd0)
        sent_headers[8'(in_header)] <= header_contents(in_header);
      in_beat <= in_beat + 2'd1;
    end

  // ==========================================================================
  // Lookup engines
  // ==========================================================================

  for (genvar t = 0; t < TABLES; t++) begin : g_lookup
    logic [63:0]  key_low;
    int           due  [REPLY_DEPTH];
    logic [7:0]   tag  [REPLY_DEPTH];
    logic [63:0]  data [REPLY_DEPTH];
    int           head = 0;
    int           tail = 0;

    assign tbl_rsp_valid[t]          = head != tail && due[head % REPLY_DEPTH] <= cycle;
    assign tbl_rsp_tag[8*t +: 8]     = tag[head % REPLY_DEPTH];
    assign tbl_rsp_data[64*t +: 64]  = data[head % REPLY_DEPTH];

    always @(posedge clk) begin
      if (tbl_req_valid[t]) begin
        if (!tbl_req_last[t]) begin
          key_low <= tbl_req_key[64*t +: 64];
        end else begin
          if (tbl_req_hash[32*t +: 32] != crc32c_key({tbl_req_key[64*t +: 64], key_low}))
            $fatal(1, "table %0d: hash %08h does not match its key", t, tbl_req_hash[32*t +: 32]);
          if (tail - head == REPLY_DEPTH)
            $fatal(1, "table %0d: more than %0d replies outstanding", t, REPLY_DEPTH);
          due[tail % REPLY_DEPTH]  <= cycle + latency;
          tag[tail % REPLY_DEPTH]  <= tbl_req_tag[8*t +: 8];
          data[tail % REPLY_DEPTH] <= lookup_reply({tbl_req_key[64*t +: 64], key_low}, t);
          tail <= tail + 1;
        end
      end
      if (tbl_rsp_valid[t] && tbl_rsp_ready[t])
        head <= head + 1;
    end
  end

  // ==========================================================================
  // Output stream and figure
  // ==========================================================================

  int            out_headers = 0;
  logic [1:0]    out_beat    = '0;
  logic [1023:0] out_header;
  int            first_measured_cycle;
  int            last_measured_cycle;

  always @(posedge clk)
    if (hdr_out_tvalid) begin
      logic [1023:0] received;
      received = out_header;
      received[256*out_beat +: 256] = hdr_out_tdata;
      out_header <= received;
      out_beat   <= out_beat + 2'd1;
      if (hdr_out_tlast != (out_beat == 2'd3))
        $fatal(1, "output header %0d: tlast on beat %0d", out_headers, out_beat);
      if (hdr_out_tuser[8] != (out_beat == 2'd0))
        $fatal(1, "output header %0d: first-beat flag on beat %0d", out_headers, out_beat);
      if (out_beat == 2'd0 && out_headers == segment_start + FIRST_MEASURED)
        first_measured_cycle <= cycle;
      if (out_beat == 2'd0 && out_headers == segment_start + LAST_MEASURED)
        last_measured_cycle <= cycle;
      if (out_beat == 2'd3) begin
        if (received != header_result(sent_headers[hdr_out_tuser[7:0]]))
          $fatal(1, "output header %0d (sequence %0d): contents differ from the program's result",
                 out_headers, hdr_out_tuser[7:0]);
        out_headers <= out_headers + 1;
      end
    end

  // ==========================================================================
  // Limit counters
  // ==========================================================================

  // These read model internals over the measured headers, to show which unit
  // holds the figure back when it misses.
  logic measuring      = 1'b0;
  logic clear_counters = 1'b0;
  int   measured_cycles    = 0;
  int   queue_sum          = 0;
  int   queue_empty        = 0;
  int   gives              = 0;
  int   gives_same_engine  = 0;
  logic [1:0] given_engine = '0;
  int   no_free_slot       = 0;
  int   held_for_engine    = 0;
  int   output_idle        = 0;
  int   issued    [ENGINES] = '{default: 0};
  int   replayed  [ENGINES] = '{default: 0};
  int   queued;

  always_comb begin
    queued = 0;
    for (int e = 0; e < ENGINES; e++)
      queued += int'(u_model.u_assembler.queue_count[e]);
  end

  always @(posedge clk) begin
    measuring <= out_headers >= segment_start + FIRST_MEASURED && out_headers < segment_start + LAST_MEASURED;
    if (clear_counters) begin
      measured_cycles   <= 0;
      queue_sum         <= 0;
      queue_empty       <= 0;
      gives             <= 0;
      gives_same_engine <= 0;
      no_free_slot      <= 0;
      held_for_engine   <= 0;
      output_idle       <= 0;
    end else if (measuring) begin
      measured_cycles <= measured_cycles + 1;
      queue_sum       <= queue_sum + queued;
      queue_empty     <= queue_empty + int'(queued == 0);
      if (u_model.u_assembler.give) begin
        gives             <= gives + 1;
        gives_same_engine <= gives_same_engine + int'(u_model.u_assembler.head[5:4] == given_engine);
      end
      if (u_model.u_dispatcher.in_beat == 2'd0 && !hdr_in_tready)
        no_free_slot <= no_free_slot + int'(u_model.u_dispatcher.eligible == '0);
      if (queued != 0
          && u_model.u_assembler.channel_next[u_model.u_assembler.give_channel] == 4'd8 && !u_model.u_assembler.give)
        held_for_engine <= held_for_engine + 1;
      output_idle <= output_idle + int'(!hdr_out_tvalid);
    end
    if (u_model.u_assembler.give)
      given_engine <= u_model.u_assembler.head[5:4];
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_counters
    always @(posedge clk)
      if (clear_counters) begin
        issued[e]   <= 0;
        replayed[e] <= 0;
      end else if (measuring) begin
        issued[e]   <= issued[e] + int'(u_model.g_engine[e].u_engine.ex_valid);
        replayed[e] <= replayed[e] + int'(u_model.g_engine[e].u_engine.ex_replay);
      end
  end

  task automatic report_limits();
    $display("measured cycles %0d: done queues mean %.2f, all empty %0d, input held for a free slot %0d, output idle %0d",
             measured_cycles, real'(queue_sum) / real'(measured_cycles), queue_empty, no_free_slot, output_idle);
    $display("readout: %0d headers given, %0d from the engine of the header before, held for an engine being read %0d",
             gives, gives_same_engine, held_for_engine);
    for (int e = 0; e < ENGINES; e++)
      $display("engine %0d: instructions in EX %0d (%.2f a cycle), replayed %0d", e, issued[e],
               real'(issued[e]) / real'(measured_cycles), replayed[e]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b1, address, wdata, rdata, error);
    if (error)
      $fatal(1, "AHB-Lite write to %02h answered ERROR", address);
  endtask

  task automatic ahb_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b0, address, '0, rdata, error);
    if (error || rdata !== expected)
      $fatal(1, "AHB-Lite read of %02h gave %08h (error %0d), expected %08h", address, rdata, error, expected);
  endtask

  real   cycles_per_header;
  real   worst = 0.0;
  string missed = "";
  int    start_cycle;

  initial begin
    // ---------------------------------------------------------------- hash check values
    begin
      logic [127:0] counting;
      logic [31:0]  crc;
      for (int i = 0; i < 16; i++)
        counting[8*i +: 8] = 8'(i);
      if (crc32c_key(counting) != 32'hD9C908EB)
        $fatal(1, "CRC-32C of bytes 00 to 0F is %08h", crc32c_key(counting));
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 9; i++)
        crc = crc32c_byte(crc, 8'h31 + 8'(i));
      if (~crc != 32'hE3069283)
        $fatal(1, "CRC-32C of 123456789 is %08h", ~crc);
    end

    // ---------------------------------------------------------------- reset
    repeat (10) @(posedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    // ---------------------------------------------------------------- program load
    ahb_write(REG_PROG_MASK, 32'hF);
    ahb_write(REG_PROG_ADDR, 32'h0);
    for (int row = 0; row < PROGRAM_ROWS; row++) begin
      ahb_write(REG_PROG_LO, instruction(2*row));
      ahb_write(REG_PROG_HI, instruction(2*row + 1));
    end
    ahb_expect(REG_PROG_ADDR, 32'(PROGRAM_ROWS));
    ahb_write(REG_RUN, 32'hF);
    ahb_expect(REG_RUN, 32'hF);

    // ---------------------------------------------------------------- workload
    // Input stays offered until the last measured header has left, then the
    // cluster drains before the next latency.
    foreach (LATENCIES[i]) begin
      @(negedge clk);
      latency        = LATENCIES[i];
      segment_start  = out_headers;
      start_cycle    = cycle;
      clear_counters = 1'b1;
      @(negedge clk);
      clear_counters = 1'b0;
      streaming      = 1'b1;
      while (out_headers <= segment_start + LAST_MEASURED) begin
        @(negedge clk);
        if (cycle - start_cycle > CYCLE_LIMIT)
          $fatal(1, "latency %0d: only %0d headers left the model in %0d cycles", latency,
                 out_headers - segment_start, CYCLE_LIMIT);
      end
      streaming = 1'b0;
      while (in_beat != 2'd0 || out_headers != in_header) begin
        @(negedge clk);
        if (cycle - start_cycle > 2 * CYCLE_LIMIT)
          $fatal(1, "latency %0d: the model did not drain", latency);
      end

      cycles_per_header = real'(last_measured_cycle - first_measured_cycle) / real'(MEASURED_HEADERS);
      $display("latency %0d, pick policy %0d, %s program, headers in %0d, headers out %0d",
               latency, PICK_POLICY, FOUR_TABLES ? "four-table" : "workload", in_header - segment_start,
               out_headers - segment_start);
      report_limits();
      $display("FIGURE cycles_per_header_l%0d %.2f", latency, cycles_per_header);
      if (cycles_per_header > worst)
        worst = cycles_per_header;
      if (cycles_per_header > HEADER_LIMIT)
        missed = {missed, $sformatf(" %.2f at latency %0d", cycles_per_header, latency)};
    end
    $display("FIGURE cycles_per_header %.2f", worst);

    // The four-table program has no limit of its own. Its figure is compared
    // between commits, so only its results are checked here.
    if (!FOUR_TABLES && missed != "")
      $fatal(1, "FAIL cycles_per_header above %.1f:%s", HEADER_LIMIT, missed);
    $display("PASS");
    $finish;
  end

endmodule
