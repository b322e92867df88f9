// ============================================================================
// ppe_cluster.sv
// Packet-processing cluster top level
// ============================================================================

module ppe_cluster (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // header input
  input  logic [255:0]  hdr_in_tdata,
  input  logic          hdr_in_tvalid,
  output logic          hdr_in_tready,
  input  logic          hdr_in_tlast,
  input  logic [8:0]    hdr_in_tuser,

  // header output
  output logic [255:0]  hdr_out_tdata,
  output logic          hdr_out_tvalid,
  input  logic          hdr_out_tready,
  output logic          hdr_out_tlast,
  output logic [8:0]    hdr_out_tuser,

  // table requests
  output logic [3:0]    tbl_req_valid,
  input  logic [3:0]    tbl_req_ready,
  output logic [255:0]  tbl_req_key,
  output logic [127:0]  tbl_req_hash,
  output logic [31:0]   tbl_req_tag,
  output logic [3:0]    tbl_req_last,

  // table replies
  input  logic [3:0]    tbl_rsp_valid,
  output logic [3:0]    tbl_rsp_ready,
  input  logic [255:0]  tbl_rsp_data,
  input  logic [31:0]   tbl_rsp_tag,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // scan and trace
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_en,
  input  logic          scan_mode,
  output logic [3:0]    trace_valid,
  output logic [15:0]   trace_slot,
  output logic [35:0]   trace_pc
);

  // ---------------------------------------------------------------- resets
  logic core_synced_n;
  logic core_reset_early;
  logic fabric_sync_n;
  logic fabric_reset_early;
  logic fabric_reset;

  ppe_reset_control u_reset_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_mode          (scan_mode),
    .core_synced_n      (core_synced_n),
    .core_reset_early   (core_reset_early),
    .fabric_sync_n      (fabric_sync_n),
    .fabric_reset_early (fabric_reset_early),
    .fabric_reset       (fabric_reset)
  );

  // Second stage of the core reset, one flip-flop beside each unit
  logic dispatcher_reset;
  logic assembler_reset;
  logic registers_reset;
  logic trace_reset;

  ppe_reset_stage u_reset_dispatcher (.clk(clk), .reset_in(core_reset_early), .reset(dispatcher_reset));
  ppe_reset_stage u_reset_assembler  (.clk(clk), .reset_in(core_reset_early), .reset(assembler_reset));
  ppe_reset_stage u_reset_registers  (.clk(clk), .reset_in(core_reset_early), .reset(registers_reset));
  ppe_reset_stage u_reset_trace      (.clk(clk), .reset_in(core_reset_early), .reset(trace_reset));

  // Pin gates, one copy beside each group of handshake pins
  logic hdr_in_gate_n;
  logic hdr_out_gate_n;
  logic table_gate_n;

  ppe_pin_gate u_gate_hdr_in (
    .clk       (clk),
    .sync_n    (core_synced_n),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .gate_n    (hdr_in_gate_n)
  );

  ppe_pin_gate u_gate_hdr_out (
    .clk       (clk),
    .sync_n    (core_synced_n),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .gate_n    (hdr_out_gate_n)
  );

  ppe_pin_gate u_gate_table (
    .clk       (clk),
    .sync_n    (core_synced_n),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .gate_n    (table_gate_n)
  );

  // ---------------------------------------------------------------- engine ports
  logic [3:0]    run;
  logic [3:0]    run_next;
  logic [3:0]    prog_valid;
  logic [7:0]    prog_row;
  logic [63:0]   prog_data;
  logic [3:0]    load_valid;
  logic [15:0]   load_slot;
  logic [11:0]   load_row;
  logic [511:0]  load_data;
  logic [3:0]    load_credit;
  logic [3:0]    read_valid;
  logic [15:0]   read_slot;
  logic [11:0]   read_row;
  logic [511:0]  read_data;
  logic [3:0]    done_valid;
  logic [15:0]   done_slot;
  logic [3:0]    done_illegal;
  logic [3:0]    engine_trace_valid;
  logic [15:0]   engine_trace_slot;
  logic [35:0]   engine_trace_pc;

  // ---------------------------------------------------------------- engine to table access
  logic [3:0]    eng_req_valid;
  logic [3:0]    eng_req_half;
  logic [7:0]    eng_req_table;
  logic [15:0]   eng_req_slot;
  logic [255:0]  eng_req_key;
  logic [3:0]    eng_req_credit;
  logic [15:0]   eng_wake_valid;
  logic [63:0]   eng_wake_slot;
  logic [3:0]    eng_data_valid;
  logic [15:0]   eng_data_slot;
  logic [255:0]  eng_data_word;

  logic [3:0]    access_req_valid;
  logic [3:0]    access_req_half;
  logic [7:0]    access_req_table;
  logic [15:0]   access_req_slot;
  logic [255:0]  access_req_key;
  logic [3:0]    access_req_credit;
  logic [15:0]   access_wake_valid;
  logic [63:0]   access_wake_slot;
  logic [3:0]    access_data_valid;
  logic [15:0]   access_data_slot;
  logic [255:0]  access_data_word;

  // ---------------------------------------------------------------- top links
  logic [3:0]    release_valid;
  logic [15:0]   release_slot;
  logic          seq_write;
  logic [5:0]    seq_slot;
  logic [7:0]    seq_number;
  logic [3:0]    engine_busy;
  logic          frame_error;
  logic [3:0]    finish_valid;
  logic [3:0]    finish_illegal;
  logic          hdr_in_ready;
  logic          hdr_out_valid;
  logic          ahb_ready;

  // ---------------------------------------------------------------- crossing
  logic          request;
  logic [7:0]    request_address;
  logic          request_write;
  logic [31:0]   request_write_data;
  logic [31:0]   request_prog_low;
  logic [7:0]    request_prog_row;
  logic [3:0]    request_prog_mask;
  logic          acknowledge;
  logic [31:0]   response_data;
  logic          response_error;
  logic          core_ready;

  // ---------------------------------------------------------------- dispatcher
  ppe_dispatcher u_dispatcher (
    .clk           (clk),
    .rst           (dispatcher_reset),
    .scan_en       (scan_en),
    .run           (run),
    .run_next      (run_next),
    .hdr_in_tdata  (hdr_in_tdata),
    .hdr_in_tvalid (hdr_in_tvalid),
    .hdr_in_tlast  (hdr_in_tlast),
    .hdr_in_tuser  (hdr_in_tuser),
    .hdr_in_ready  (hdr_in_ready),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_row      (load_row),
    .load_data     (load_data),
    .load_credit   (load_credit),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .seq_write     (seq_write),
    .seq_slot      (seq_slot),
    .seq_number    (seq_number),
    .engine_busy   (engine_busy),
    .frame_error   (frame_error)
  );

  // ---------------------------------------------------------------- output assembler
  ppe_output_assembler u_output_assembler (
    .clk            (clk),
    .rst            (assembler_reset),
    .scan_en        (scan_en),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .done_illegal   (done_illegal),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_row       (read_row),
    .read_data      (read_data),
    .seq_write      (seq_write),
    .seq_slot       (seq_slot),
    .seq_number     (seq_number),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .finish_valid   (finish_valid),
    .finish_illegal (finish_illegal),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_tready (hdr_out_tready),
    .hdr_out_tlast  (hdr_out_tlast),
    .hdr_out_tuser  (hdr_out_tuser)
  );

  // ---------------------------------------------------------------- AHB-Lite slave
  ppe_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .rst                (fabric_reset),
    .rst_early          (fabric_reset_early),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_ready          (ahb_ready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .request_prog_low   (request_prog_low),
    .request_prog_row   (request_prog_row),
    .request_prog_mask  (request_prog_mask),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_ready         (core_ready)
  );

  // ---------------------------------------------------------------- core registers
  ppe_core_registers u_core_registers (
    .clk                (clk),
    .rst                (registers_reset),
    .scan_en            (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .request_prog_low   (request_prog_low),
    .request_prog_row   (request_prog_row),
    .request_prog_mask  (request_prog_mask),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_ready         (core_ready),
    .run                (run),
    .run_next           (run_next),
    .prog_valid         (prog_valid),
    .prog_row           (prog_row),
    .prog_data          (prog_data),
    .finish_valid       (finish_valid),
    .finish_illegal     (finish_illegal),
    .frame_error        (frame_error),
    .engine_busy        (engine_busy)
  );

  // ---------------------------------------------------------------- trace
  ppe_trace_register u_trace_register (
    .clk          (clk),
    .rst          (trace_reset),
    .engine_valid (engine_trace_valid),
    .engine_slot  (engine_trace_slot),
    .engine_pc    (engine_trace_pc),
    .trace_valid  (trace_valid),
    .trace_slot   (trace_slot),
    .trace_pc     (trace_pc)
  );

  // ---------------------------------------------------------------- engines
  ppe_engine u_engine0 (
    .clk          (clk),
    .rst          (core_reset_early),
    .scan_en      (scan_en),
    .scan_in      (1'b0),
    .scan_out     (),
    .prog_valid   (prog_valid[0]),
    .prog_row     (prog_row),
    .prog_data    (prog_data),
    .load_valid   (load_valid[0]),
    .load_slot    (load_slot[3:0]),
    .load_row     (load_row[2:0]),
    .load_data    (load_data[127:0]),
    .load_credit  (load_credit[0]),
    .read_valid   (read_valid[0]),
    .read_slot    (read_slot[3:0]),
    .read_row     (read_row[2:0]),
    .read_data    (read_data[127:0]),
    .done_valid   (done_valid[0]),
    .done_slot    (done_slot[3:0]),
    .done_illegal (done_illegal[0]),
    .req_valid    (eng_req_valid[0]),
    .req_half     (eng_req_half[0]),
    .req_table    (eng_req_table[1:0]),
    .req_slot     (eng_req_slot[3:0]),
    .req_key      (eng_req_key[63:0]),
    .req_credit   (eng_req_credit[0]),
    .wake_valid   (eng_wake_valid[3:0]),
    .wake_slot    (eng_wake_slot[15:0]),
    .data_valid   (eng_data_valid[0]),
    .data_slot    (eng_data_slot[3:0]),
    .data_word    (eng_data_word[63:0]),
    .trace_valid  (engine_trace_valid[0]),
    .trace_slot   (engine_trace_slot[3:0]),
    .trace_pc     (engine_trace_pc[8:0])
  );

  ppe_engine u_engine1 (
    .clk          (clk),
    .rst          (core_reset_early),
    .scan_en      (scan_en),
    .scan_in      (1'b0),
    .scan_out     (),
    .prog_valid   (prog_valid[1]),
    .prog_row     (prog_row),
    .prog_data    (prog_data),
    .load_valid   (load_valid[1]),
    .load_slot    (load_slot[7:4]),
    .load_row     (load_row[5:3]),
    .load_data    (load_data[255:128]),
    .load_credit  (load_credit[1]),
    .read_valid   (read_valid[1]),
    .read_slot    (read_slot[7:4]),
    .read_row     (read_row[5:3]),
    .read_data    (read_data[255:128]),
    .done_valid   (done_valid[1]),
    .done_slot    (done_slot[7:4]),
    .done_illegal (done_illegal[1]),
    .req_valid    (eng_req_valid[1]),
    .req_half     (eng_req_half[1]),
    .req_table    (eng_req_table[3:2]),
    .req_slot     (eng_req_slot[7:4]),
    .req_key      (eng_req_key[127:64]),
    .req_credit   (eng_req_credit[1]),
    .wake_valid   (eng_wake_valid[7:4]),
    .wake_slot    (eng_wake_slot[31:16]),
    .data_valid   (eng_data_valid[1]),
    .data_slot    (eng_data_slot[7:4]),
    .data_word    (eng_data_word[127:64]),
    .trace_valid  (engine_trace_valid[1]),
    .trace_slot   (engine_trace_slot[7:4]),
    .trace_pc     (engine_trace_pc[17:9])
  );

  ppe_engine u_engine2 (
    .clk          (clk),
    .rst          (core_reset_early),
    .scan_en      (scan_en),
    .scan_in      (1'b0),
    .scan_out     (),
    .prog_valid   (prog_valid[2]),
    .prog_row     (prog_row),
    .prog_data    (prog_data),
    .load_valid   (load_valid[2]),
    .load_slot    (load_slot[11:8]),
    .load_row     (load_row[8:6]),
    .load_data    (load_data[383:256]),
    .load_credit  (load_credit[2]),
    .read_valid   (read_valid[2]),
    .read_slot    (read_slot[11:8]),
    .read_row     (read_row[8:6]),
    .read_data    (read_data[383:256]),
    .done_valid   (done_valid[2]),
    .done_slot    (done_slot[11:8]),
    .done_illegal (done_illegal[2]),
    .req_valid    (eng_req_valid[2]),
    .req_half     (eng_req_half[2]),
    .req_table    (eng_req_table[5:4]),
    .req_slot     (eng_req_slot[11:8]),
    .req_key      (eng_req_key[191:128]),
    .req_credit   (eng_req_credit[2]),
    .wake_valid   (eng_wake_valid[11:8]),
    .wake_slot    (eng_wake_slot[47:32]),
    .data_valid   (eng_data_valid[2]),
    .data_slot    (eng_data_slot[11:8]),
    .data_word    (eng_data_word[191:128]),
    .trace_valid  (engine_trace_valid[2]),
    .trace_slot   (engine_trace_slot[11:8]),
    .trace_pc     (engine_trace_pc[26:18])
  );

  ppe_engine u_engine3 (
    .clk          (clk),
    .rst          (core_reset_early),
    .scan_en      (scan_en),
    .scan_in      (1'b0),
    .scan_out     (),
    .prog_valid   (prog_valid[3]),
    .prog_row     (prog_row),
    .prog_data    (prog_data),
    .load_valid   (load_valid[3]),
    .load_slot    (load_slot[15:12]),
    .load_row     (load_row[11:9]),
    .load_data    (load_data[511:384]),
    .load_credit  (load_credit[3]),
    .read_valid   (read_valid[3]),
    .read_slot    (read_slot[15:12]),
    .read_row     (read_row[11:9]),
    .read_data    (read_data[511:384]),
    .done_valid   (done_valid[3]),
    .done_slot    (done_slot[15:12]),
    .done_illegal (done_illegal[3]),
    .req_valid    (eng_req_valid[3]),
    .req_half     (eng_req_half[3]),
    .req_table    (eng_req_table[7:6]),
    .req_slot     (eng_req_slot[15:12]),
    .req_key      (eng_req_key[255:192]),
    .req_credit   (eng_req_credit[3]),
    .wake_valid   (eng_wake_valid[15:12]),
    .wake_slot    (eng_wake_slot[63:48]),
    .data_valid   (eng_data_valid[3]),
    .data_slot    (eng_data_slot[15:12]),
    .data_word    (eng_data_word[255:192]),
    .trace_valid  (engine_trace_valid[3]),
    .trace_slot   (engine_trace_slot[15:12]),
    .trace_pc     (engine_trace_pc[35:27])
  );

  // ---------------------------------------------------------------- lane stages
  ppe_lane_stage u_lane_stage0 (
    .clk               (clk),
    .rst_early         (core_reset_early),
    .scan_en           (scan_en),
    .engine_req_valid  (eng_req_valid[0]),
    .engine_req_half   (eng_req_half[0]),
    .engine_req_table  (eng_req_table[1:0]),
    .engine_req_slot   (eng_req_slot[3:0]),
    .engine_req_key    (eng_req_key[63:0]),
    .engine_req_credit (eng_req_credit[0]),
    .table_req_valid   (access_req_valid[0]),
    .table_req_half    (access_req_half[0]),
    .table_req_table   (access_req_table[1:0]),
    .table_req_slot    (access_req_slot[3:0]),
    .table_req_key     (access_req_key[63:0]),
    .table_req_credit  (access_req_credit[0]),
    .table_wake_valid  (access_wake_valid[3:0]),
    .table_wake_slot   (access_wake_slot[15:0]),
    .table_data_valid  (access_data_valid[0]),
    .table_data_slot   (access_data_slot[3:0]),
    .table_data_word   (access_data_word[63:0]),
    .engine_wake_valid (eng_wake_valid[3:0]),
    .engine_wake_slot  (eng_wake_slot[15:0]),
    .engine_data_valid (eng_data_valid[0]),
    .engine_data_slot  (eng_data_slot[3:0]),
    .engine_data_word  (eng_data_word[63:0])
  );

  ppe_lane_stage u_lane_stage1 (
    .clk               (clk),
    .rst_early         (core_reset_early),
    .scan_en           (scan_en),
    .engine_req_valid  (eng_req_valid[1]),
    .engine_req_half   (eng_req_half[1]),
    .engine_req_table  (eng_req_table[3:2]),
    .engine_req_slot   (eng_req_slot[7:4]),
    .engine_req_key    (eng_req_key[127:64]),
    .engine_req_credit (eng_req_credit[1]),
    .table_req_valid   (access_req_valid[1]),
    .table_req_half    (access_req_half[1]),
    .table_req_table   (access_req_table[3:2]),
    .table_req_slot    (access_req_slot[7:4]),
    .table_req_key     (access_req_key[127:64]),
    .table_req_credit  (access_req_credit[1]),
    .table_wake_valid  (access_wake_valid[7:4]),
    .table_wake_slot   (access_wake_slot[31:16]),
    .table_data_valid  (access_data_valid[1]),
    .table_data_slot   (access_data_slot[7:4]),
    .table_data_word   (access_data_word[127:64]),
    .engine_wake_valid (eng_wake_valid[7:4]),
    .engine_wake_slot  (eng_wake_slot[31:16]),
    .engine_data_valid (eng_data_valid[1]),
    .engine_data_slot  (eng_data_slot[7:4]),
    .engine_data_word  (eng_data_word[127:64])
  );

  ppe_lane_stage u_lane_stage2 (
    .clk               (clk),
    .rst_early         (core_reset_early),
    .scan_en           (scan_en),
    .engine_req_valid  (eng_req_valid[2]),
    .engine_req_half   (eng_req_half[2]),
    .engine_req_table  (eng_req_table[5:4]),
    .engine_req_slot   (eng_req_slot[11:8]),
    .engine_req_key    (eng_req_key[191:128]),
    .engine_req_credit (eng_req_credit[2]),
    .table_req_valid   (access_req_valid[2]),
    .table_req_half    (access_req_half[2]),
    .table_req_table   (access_req_table[5:4]),
    .table_req_slot    (access_req_slot[11:8]),
    .table_req_key     (access_req_key[191:128]),
    .table_req_credit  (access_req_credit[2]),
    .table_wake_valid  (access_wake_valid[11:8]),
    .table_wake_slot   (access_wake_slot[47:32]),
    .table_data_valid  (access_data_valid[2]),
    .table_data_slot   (access_data_slot[11:8]),
    .table_data_word   (access_data_word[191:128]),
    .engine_wake_valid (eng_wake_valid[11:8]),
    .engine_wake_slot  (eng_wake_slot[47:32]),
    .engine_data_valid (eng_data_valid[2]),
    .engine_data_slot  (eng_data_slot[11:8]),
    .engine_data_word  (eng_data_word[191:128])
  );

  ppe_lane_stage u_lane_stage3 (
    .clk               (clk),
    .rst_early         (core_reset_early),
    .scan_en           (scan_en),
    .engine_req_valid  (eng_req_valid[3]),
    .engine_req_half   (eng_req_half[3]),
    .engine_req_table  (eng_req_table[7:6]),
    .engine_req_slot   (eng_req_slot[15:12]),
    .engine_req_key    (eng_req_key[255:192]),
    .engine_req_credit (eng_req_credit[3]),
    .table_req_valid   (access_req_valid[3]),
    .table_req_half    (access_req_half[3]),
    .table_req_table   (access_req_table[7:6]),
    .table_req_slot    (access_req_slot[15:12]),
    .table_req_key     (access_req_key[255:192]),
    .table_req_credit  (access_req_credit[3]),
    .table_wake_valid  (access_wake_valid[15:12]),
    .table_wake_slot   (access_wake_slot[63:48]),
    .table_data_valid  (access_data_valid[3]),
    .table_data_slot   (access_data_slot[15:12]),
    .table_data_word   (access_data_word[255:192]),
    .engine_wake_valid (eng_wake_valid[15:12]),
    .engine_wake_slot  (eng_wake_slot[63:48]),
    .engine_data_valid (eng_data_valid[3]),
    .engine_data_slot  (eng_data_slot[15:12]),
    .engine_data_word  (eng_data_word[255:192])
  );

  // ---------------------------------------------------------------- table access
  ppe_table_access u_table_access (
    .clk            (clk),
    .rst            (core_reset_early),
    .rst_n_sync     (table_gate_n),
    .scan_en        (scan_en),
    .scan_in        (1'b0),
    .scan_out       (),
    .eng_req_valid  (access_req_valid),
    .eng_req_half   (access_req_half),
    .eng_req_table  (access_req_table),
    .eng_req_slot   (access_req_slot),
    .eng_req_key    (access_req_key),
    .eng_req_credit (access_req_credit),
    .eng_wake_valid (access_wake_valid),
    .eng_wake_slot  (access_wake_slot),
    .eng_data_valid (access_data_valid),
    .eng_data_slot  (access_data_slot),
    .eng_data_word  (access_data_word),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_ready  (tbl_req_ready),
    .tbl_req_key    (tbl_req_key),
    .tbl_req_hash   (tbl_req_hash),
    .tbl_req_tag    (tbl_req_tag),
    .tbl_req_last   (tbl_req_last),
    .tbl_rsp_valid  (tbl_rsp_valid),
    .tbl_rsp_ready  (tbl_rsp_ready),
    .tbl_rsp_data   (tbl_rsp_data),
    .tbl_rsp_tag    (tbl_rsp_tag)
  );

  // ---------------------------------------------------------------- pin handshakes
  // The gates close the pins a cycle before the pipelined reset reaches the
  // handshake registers, so nothing is taken or offered while the logic
  // behind the pins has yet to see the reset.
  assign hdr_in_tready  = hdr_in_ready & hdr_in_gate_n;
  assign hdr_out_tvalid = hdr_out_valid & hdr_out_gate_n;
  assign ahb_hreadyout  = ahb_ready & fabric_sync_n;

  // ---------------------------------------------------------------- scan
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
