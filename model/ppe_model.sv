// ============================================================================
// ppe_model.sv
// Cycle-exact reference model of the cluster
// ============================================================================

module ppe_model
  import ppe_pkg::*;
#(
  parameter int PICK_POLICY = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [255:0] hdr_in_tdata,
  input  logic         hdr_in_tvalid,
  output logic         hdr_in_tready,
  input  logic         hdr_in_tlast,
  input  logic [8:0]   hdr_in_tuser,

  output logic [255:0] hdr_out_tdata,
  output logic         hdr_out_tvalid,
  input  logic         hdr_out_tready,
  output logic         hdr_out_tlast,
  output logic [8:0]   hdr_out_tuser,

  output logic [3:0]   tbl_req_valid,
  input  logic [3:0]   tbl_req_ready,
  output logic [255:0] tbl_req_key,
  output logic [127:0] tbl_req_hash,
  output logic [31:0]  tbl_req_tag,
  output logic [3:0]   tbl_req_last,

  input  logic [3:0]   tbl_rsp_valid,
  output logic [3:0]   tbl_rsp_ready,
  input  logic [255:0] tbl_rsp_data,
  input  logic [31:0]  tbl_rsp_tag,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic [3:0]   trace_valid,
  output logic [15:0]  trace_slot,
  output logic [35:0]  trace_pc
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_1;
  logic core_sync_2;
  logic core_gate;
  logic core_pipe_1;
  logic core_pipe_2;
  logic fabric_sync_1;
  logic fabric_sync_2;
  logic fabric_pipe_1;
  logic fabric_pipe_2;

  always_ff @(posedge clk) begin
    core_sync_1 <= rst_n;
    core_sync_2 <= core_sync_1;
  end

  // The core pin gate is a register of the synchronizer output. The top has
  // one copy for each group of handshake pins, all equal outside scan mode.
  always_ff @(posedge clk)
    core_gate <= core_sync_2;

  // Partitions take the first pipeline stage and register it once more. The
  // top's units and lane stages each have their own second stage, all equal
  // to core_pipe_2.
  always_ff @(posedge clk) begin
    core_pipe_1 <= !core_sync_2;
    core_pipe_2 <= core_pipe_1;
  end

  // The fabric synchronizer output is the pin gate of its domain.
  always_ff @(posedge hclk) begin
    fabric_sync_1 <= hresetn;
    fabric_sync_2 <= fabric_sync_1;
  end

  always_ff @(posedge hclk) begin
    fabric_pipe_1 <= !fabric_sync_2;
    fabric_pipe_2 <= fabric_pipe_1;
  end

  // ==========================================================================
  // Partition boundary nets
  // ==========================================================================

  logic [3:0]   run;
  logic [3:0]   prog_valid;
  logic [7:0]   prog_row;
  logic [63:0]  prog_data;

  logic [3:0]   load_valid;
  logic [15:0]  load_slot;
  logic [11:0]  load_row;
  logic [511:0] load_data;
  logic [3:0]   load_credit;

  logic [3:0]   read_valid;
  logic [15:0]  read_slot;
  logic [11:0]  read_row;
  logic [511:0] read_data;

  logic [3:0]   done_valid;
  logic [15:0]  done_slot;
  logic [3:0]   done_illegal;

  logic [3:0]   req_valid;
  logic [3:0]   req_half;
  logic [7:0]   req_table;
  logic [15:0]  req_slot;
  logic [255:0] req_key;
  logic [3:0]   req_credit;

  logic [15:0]  wake_valid;
  logic [63:0]  wake_slot;
  logic [3:0]   data_valid;
  logic [15:0]  data_slot;
  logic [255:0] data_word;

  logic [3:0]   eng_req_valid;
  logic [3:0]   eng_req_half;
  logic [7:0]   eng_req_table;
  logic [15:0]  eng_req_slot;
  logic [255:0] eng_req_key;
  logic [3:0]   eng_req_credit;

  logic [15:0]  eng_wake_valid;
  logic [63:0]  eng_wake_slot;
  logic [3:0]   eng_data_valid;
  logic [15:0]  eng_data_slot;
  logic [255:0] eng_data_word;

  logic [3:0]   engine_trace_valid;
  logic [15:0]  engine_trace_slot;
  logic [35:0]  engine_trace_pc;

  logic [63:0]  free;
  logic [63:0]  allocated;
  logic [511:0] sequence_numbers;
  logic         frame_error;
  logic [3:0]   done_event;
  logic [3:0]   done_event_illegal;

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ppe_model_engine #(
      .PICK_POLICY (PICK_POLICY)
    ) u_engine (
      .clk          (clk),
      .rst          (core_pipe_1),
      .prog_valid   (prog_valid[e]),
      .prog_row     (prog_row),
      .prog_data    (prog_data),
      .load_valid   (load_valid[e]),
      .load_slot    (load_slot[4*e +: 4]),
      .load_row     (load_row[3*e +: 3]),
      .load_data    (load_data[128*e +: 128]),
      .load_credit  (load_credit[e]),
      .read_valid   (read_valid[e]),
      .read_slot    (read_slot[4*e +: 4]),
      .read_row     (read_row[3*e +: 3]),
      .read_data    (read_data[128*e +: 128]),
      .done_valid   (done_valid[e]),
      .done_slot    (done_slot[4*e +: 4]),
      .done_illegal (done_illegal[e]),
      .req_valid    (req_valid[e]),
      .req_half     (req_half[e]),
      .req_table    (req_table[2*e +: 2]),
      .req_slot     (req_slot[4*e +: 4]),
      .req_key      (req_key[64*e +: 64]),
      .req_credit   (req_credit[e]),
      .wake_valid   (wake_valid[4*e +: 4]),
      .wake_slot    (wake_slot[16*e +: 16]),
      .data_valid   (data_valid[e]),
      .data_slot    (data_slot[4*e +: 4]),
      .data_word    (data_word[64*e +: 64]),
      .trace_valid  (engine_trace_valid[e]),
      .trace_slot   (engine_trace_slot[4*e +: 4]),
      .trace_pc     (engine_trace_pc[9*e +: 9])
    );
  end

  // ==========================================================================
  // Lane stages
  // ==========================================================================

  for (genvar e = 0; e < ENGINES; e++) begin : g_lane_stage
    logic        pending;
    logic        sending_high;
    logic        table_credit;
    logic        engine_credit;
    logic [1:0]  request_table;
    logic [3:0]  request_slot;
    logic [63:0] key_low;
    logic [63:0] key_high;
    logic        send_low;
    logic        low_in;
    logic        high_in;

    logic [3:0]  lane_wake_valid;
    logic [15:0] lane_wake_slot;
    logic        lane_data_valid;
    logic [3:0]  lane_data_slot;
    logic [63:0] lane_data_word;

    // ---------------------------------------------------------------- request buffer
    assign low_in   = req_valid[e] && !req_half[e];
    assign high_in  = req_valid[e] && req_half[e];
    assign send_low = pending && table_credit && !sending_high;

    always_ff @(posedge clk) begin
      if (low_in) begin
        request_table <= req_table[2*e +: 2];
        request_slot  <= req_slot[4*e +: 4];
        key_low       <= req_key[64*e +: 64];
      end
      if (high_in)
        key_high <= req_key[64*e +: 64];

      if (core_pipe_2) begin
        pending       <= 1'b0;
        sending_high  <= 1'b0;
        table_credit  <= 1'b1;
        engine_credit <= 1'b0;
      end else begin
        pending       <= low_in || (pending && !send_low);
        sending_high  <= send_low;
        table_credit  <= eng_req_credit[e] || (table_credit && !send_low);
        engine_credit <= sending_high;
      end
    end

    assign eng_req_valid[e]        = send_low || sending_high;
    assign eng_req_half[e]         = sending_high;
    assign eng_req_table[2*e +: 2] = request_table;
    assign eng_req_slot[4*e +: 4]  = request_slot;
    assign eng_req_key[64*e +: 64] = sending_high ? key_high : key_low;
    assign req_credit[e]           = engine_credit;

    // ---------------------------------------------------------------- wake and data lanes
    always_ff @(posedge clk) begin
      lane_wake_slot <= eng_wake_slot[16*e +: 16];
      lane_data_slot <= eng_data_slot[4*e +: 4];
      lane_data_word <= eng_data_word[64*e +: 64];
      if (core_pipe_2) begin
        lane_wake_valid <= '0;
        lane_data_valid <= 1'b0;
      end else begin
        lane_wake_valid <= eng_wake_valid[4*e +: 4];
        lane_data_valid <= eng_data_valid[e];
      end
    end

    assign wake_valid[4*e +: 4]  = lane_wake_valid;
    assign wake_slot[16*e +: 16] = lane_wake_slot;
    assign data_valid[e]         = lane_data_valid;
    assign data_slot[4*e +: 4]   = lane_data_slot;
    assign data_word[64*e +: 64] = lane_data_word;

    // ---------------------------------------------------------------- checks
    // One credit circulates on each side of the stage, so a second request or
    // a second table credit means that a credit loop is broken.
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (core_pipe_2)
        checks_armed <= 1'b1;
      if (checks_armed && !core_pipe_2) begin
        if (low_in && (pending || sending_high))
          $error("ppe_model: lane stage %0d took a request while it held one", e);
        if (eng_req_credit[e] && table_credit)
          $error("ppe_model: lane stage %0d got a table access credit while it held one", e);
      end
    end
  end

  // ==========================================================================
  // Table access
  // ==========================================================================

  ppe_model_table_access u_table_access (
    .clk            (clk),
    .rst            (core_pipe_1),
    .rst_n_sync     (core_gate),
    .eng_req_valid  (eng_req_valid),
    .eng_req_half   (eng_req_half),
    .eng_req_table  (eng_req_table),
    .eng_req_slot   (eng_req_slot),
    .eng_req_key    (eng_req_key),
    .eng_req_credit (eng_req_credit),
    .eng_wake_valid (eng_wake_valid),
    .eng_wake_slot  (eng_wake_slot),
    .eng_data_valid (eng_data_valid),
    .eng_data_slot  (eng_data_slot),
    .eng_data_word  (eng_data_word),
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

  // ==========================================================================
  // Top logic
  // ==========================================================================

  ppe_model_dispatcher u_dispatcher (
    .clk              (clk),
    .rst              (core_pipe_2),
    .rst_gate_n       (core_gate),
    .run              (run),
    .hdr_in_tdata     (hdr_in_tdata),
    .hdr_in_tvalid    (hdr_in_tvalid),
    .hdr_in_tready    (hdr_in_tready),
    .hdr_in_tlast     (hdr_in_tlast),
    .hdr_in_tuser     (hdr_in_tuser),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_row         (load_row),
    .load_data        (load_data),
    .load_credit      (load_credit),
    .free             (free),
    .allocated        (allocated),
    .sequence_numbers (sequence_numbers),
    .frame_error      (frame_error)
  );

  ppe_model_assembler u_assembler (
    .clk                (clk),
    .rst                (core_pipe_2),
    .rst_gate_n         (core_gate),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_illegal       (done_illegal),
    .done_event         (done_event),
    .done_event_illegal (done_event_illegal),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_row           (read_row),
    .read_data          (read_data),
    .free               (free),
    .sequence_numbers   (sequence_numbers),
    .hdr_out_tdata      (hdr_out_tdata),
    .hdr_out_tvalid     (hdr_out_tvalid),
    .hdr_out_tready     (hdr_out_tready),
    .hdr_out_tlast      (hdr_out_tlast),
    .hdr_out_tuser      (hdr_out_tuser)
  );

  ppe_model_host u_host (
    .clk                (clk),
    .rst                (core_pipe_2),
    .hclk               (hclk),
    .hrst               (fabric_pipe_2),
    .hrst_early         (fabric_pipe_1),
    .hrst_gate_n        (fabric_sync_2),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .run                (run),
    .prog_valid         (prog_valid),
    .prog_row           (prog_row),
    .prog_data          (prog_data),
    .done_event         (done_event),
    .done_event_illegal (done_event_illegal),
    .frame_error        (frame_error),
    .allocated          (allocated)
  );

  // ---------------------------------------------------------------- trace registers
  always_ff @(posedge clk) begin
    trace_slot <= engine_trace_slot;
    trace_pc   <= engine_trace_pc;
    if (core_pipe_2)
      trace_valid <= '0;
    else
      trace_valid <= engine_trace_valid;
  end

endmodule
