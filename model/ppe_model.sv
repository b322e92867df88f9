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
  logic core_pipe_1;
  logic core_pipe_2;
  logic fabric_sync_1;
  logic fabric_sync_2;
  logic fabric_pipe_1;
  logic fabric_pipe_2;

  // The synchronizer output is the pin gate of its domain.
  always_ff @(posedge clk) begin
    core_sync_1 <= rst_n;
    core_sync_2 <= core_sync_1;
  end

  // Partitions take the first pipeline stage and register it once more.
  always_ff @(posedge clk) begin
    core_pipe_1 <= !core_sync_2;
    core_pipe_2 <= core_pipe_1;
  end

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
  // Table access
  // ==========================================================================

  ppe_model_table_access u_table_access (
    .clk            (clk),
    .rst            (core_pipe_1),
    .rst_n_sync     (core_sync_2),
    .eng_req_valid  (req_valid),
    .eng_req_half   (req_half),
    .eng_req_table  (req_table),
    .eng_req_slot   (req_slot),
    .eng_req_key    (req_key),
    .eng_req_credit (req_credit),
    .eng_wake_valid (wake_valid),
    .eng_wake_slot  (wake_slot),
    .eng_data_valid (data_valid),
    .eng_data_slot  (data_slot),
    .eng_data_word  (data_word),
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
    .rst_gate_n       (core_sync_2),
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
    .rst_gate_n         (core_sync_2),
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
