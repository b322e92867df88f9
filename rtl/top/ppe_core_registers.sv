// ============================================================================
// ppe_core_registers.sv
// Core side of the crossing, run bits, counters, program writes
// ============================================================================

module ppe_core_registers
  import ppe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // crossing from the fabric side
  input  logic                        request,
  input  logic [7:0]                  request_address,
  input  logic                        request_write,
  input  logic [31:0]                 request_write_data,
  input  logic [31:0]                 request_prog_low,
  input  logic [PROG_ROW_BITS-1:0]    request_prog_row,
  input  logic [ENGINES-1:0]          request_prog_mask,
  output logic                        acknowledge,
  output logic [31:0]                 response_data,
  output logic                        response_error,
  output logic                        core_ready,

  // engine control
  output logic [ENGINES-1:0]          run,
  output logic [ENGINES-1:0]          run_next,
  output logic [ENGINES-1:0]          prog_valid,
  output logic [PROG_ROW_BITS-1:0]    prog_row,
  output logic [63:0]                 prog_data,

  // counted events and status
  input  logic [ENGINES-1:0]          finish_valid,
  input  logic [ENGINES-1:0]          finish_illegal,
  input  logic                        frame_error,
  input  logic [ENGINES-1:0]          engine_busy
);

  logic checking;

  logic [ENGINES-1:0] run_q;
  logic [ENGINES-1:0] halted;

  // ---------------------------------------------------------------- request handshake
  logic request_sync;
  logic request_seen;
  logic acknowledge_q;
  logic core_ready_q;
  logic [2:0] settle;
  logic take;

  ppe_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The request counts as seen through reset, so a request left high from
  // before a core reset is not performed. None is taken while core-ready is
  // low, so an acknowledge never crosses ahead of a low core-ready.
  assign take = request_sync & ~request_seen & core_ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen  <= 1'b1;
      acknowledge_q <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (take)
        acknowledge_q <= 1'b1;
      else if (!request_sync)
        acknowledge_q <= 1'b0;
    end
  end

  // Core-ready rises only once the request has been seen low after a reset,
  // so a fabric side still waiting on a request from before a short reset
  // sees it low and ends that transfer. It also waits three cycles, which
  // keeps it low for five clk cycles at least, longer than an hclk cycle, so
  // a write held on the fabric side before its request sees a short reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle       <= '0;
      core_ready_q <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      if (settle[2] && !request_sync)
        core_ready_q <= 1'b1;
    end
  end

  assign acknowledge = acknowledge_q;
  assign core_ready  = core_ready_q;

  // ---------------------------------------------------------------- decode
  // The fabric payload is held while the request is high and is used only in
  // the cycle that takes the synchronized request.
  logic                    select_run;
  logic                    select_prog_high;
  logic                    select_status;
  logic                    select_frame_error;
  logic                    select_header_count;
  logic                    select_error_count;
  logic [ENGINE_BITS-1:0]  select_engine;
  logic                    write_run;
  logic                    prog_conflict;
  logic                    prog_write;
  logic                    write_error;

  assign select_run          = request_address == REG_RUN;
  assign select_prog_high    = request_address == REG_PROG_HI;
  assign select_status       = request_address == REG_STATUS;
  assign select_frame_error  = request_address == REG_FRAME_ERR;
  assign select_header_count = request_address[7:4] == REG_HDR_COUNT[7:4];
  assign select_error_count  = request_address[7:4] == REG_ERR_COUNT[7:4];
  assign select_engine       = request_address[3:2];

  assign write_run     = take & request_write & select_run;
  assign prog_conflict = |(request_prog_mask & ~halted);
  assign write_error   = request_write & select_prog_high & prog_conflict;
  assign prog_write    = take & request_write & select_prog_high & ~prog_conflict;

  // ---------------------------------------------------------------- counters
  logic [31:0] header_count [ENGINES];
  logic [15:0] error_count  [ENGINES];
  logic [15:0] frame_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        header_count[e] <= '0;
        error_count[e]  <= '0;
      end
    end else begin
      if (frame_error)
        frame_count <= frame_count + 16'd1;
      for (int e = 0; e < ENGINES; e++) begin
        if (finish_valid[e])
          header_count[e] <= header_count[e] + 32'd1;
        if (finish_illegal[e])
          error_count[e] <= error_count[e] + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------- read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_run)
      read_value = 32'(run_q);
    if (select_status)
      read_value = 32'({halted, engine_busy, run_q});
    if (select_frame_error)
      read_value = 32'(frame_count);
    if (select_header_count)
      read_value = header_count[select_engine];
    if (select_error_count)
      read_value = 32'(error_count[select_engine]);
  end

  logic        response_clk;
  logic [31:0] response_data_q;
  logic        response_error_q;

  // No reset in the enable: the response must survive a core reset that
  // follows its acknowledge, because the fabric side may still read it.
  ppe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q  <= request_write ? 32'd0 : read_value;
    response_error_q <= write_error;
  end

  assign response_data  = response_data_q;
  assign response_error = response_error_q;

  // ---------------------------------------------------------------- run bits and halt
  assign run_next = write_run ? request_write_data[ENGINES-1:0] : run_q;

  always_ff @(posedge clk) begin
    if (rst)
      run_q <= '0;
    else
      run_q <= run_next;
  end

  assign run    = run_q;
  assign halted = ~run_q & ~engine_busy;

  // ---------------------------------------------------------------- program port
  logic                      prog_clk;
  logic [ENGINES-1:0]        prog_valid_q;
  logic [PROG_ROW_BITS-1:0]  prog_row_q;
  logic [63:0]               prog_data_q;

  always_ff @(posedge clk) begin
    if (rst)
      prog_valid_q <= '0;
    else
      prog_valid_q <= request_prog_mask & {ENGINES{prog_write}};
  end

  ppe_clock_gate u_prog_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (prog_clk)
  );

  always_ff @(posedge prog_clk) begin
    prog_row_q  <= request_prog_row;
    prog_data_q <= {request_write_data, request_prog_low};
  end

  assign prog_valid = prog_valid_q;
  assign prog_row   = prog_row_q;
  assign prog_data  = prog_data_q;

  // ---------------------------------------------------------------- assertions
  program_only_halted : assert property (@(posedge clk) disable iff (!checking)
    (prog_valid_q & ~halted) == '0);

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (rst),
    .checking (checking)
  );

endmodule
