// ============================================================================
// ppe_ahb_slave.sv
// AHB-Lite slave, fabric registers and fabric side of the crossing
// ============================================================================

module ppe_ahb_slave
  import ppe_pkg::*;
(
  input  logic                        hclk,
  input  logic                        rst,
  input  logic                        rst_early,
  input  logic                        scan_en,

  // AHB-Lite
  input  logic                        ahb_hsel,
  input  logic [7:0]                  ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_ready,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // crossing to the core side
  output logic                        request,
  output logic [7:0]                  request_address,
  output logic                        request_write,
  output logic [31:0]                 request_write_data,
  output logic [31:0]                 request_prog_low,
  output logic [PROG_ROW_BITS-1:0]    request_prog_row,
  output logic [ENGINES-1:0]          request_prog_mask,
  input  logic                        acknowledge,
  input  logic [31:0]                 response_data,
  input  logic                        response_error,
  input  logic                        core_ready
);

  logic checking;

  typedef enum logic [2:0] {
    PHASE_READY,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_CORE_START,
    PHASE_CORE_WAIT,
    PHASE_WRITE_FIRST,
    PHASE_WRITE_SECOND,
    PHASE_WRITE_THIRD
  } phase_t;

  // ---------------------------------------------------------------- synchronizers
  logic acknowledge_sync;
  logic core_ready_sync;

  ppe_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ppe_sync u_core_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // ---------------------------------------------------------------- state
  phase_t                    phase;
  phase_t                    phase_next;
  logic                      ready_q;
  logic                      response_q;
  logic [31:0]               read_data_q;
  logic                      request_q;

  logic [7:0]                transfer_address;
  logic                      transfer_write;
  logic                      write_pending;

  logic [ENGINES-1:0]        prog_mask;
  logic [PROG_ROW_BITS-1:0]  prog_addr;
  logic [31:0]               prog_low;


  // ---------------------------------------------------------------- address phase decode
  logic accept;
  logic address_bad;
  logic address_core;
  logic address_fabric;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready & ready_q;

  assign address_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  assign address_core = (ahb_haddr == REG_RUN)
                      | (ahb_haddr == REG_PROG_HI)
                      | (ahb_haddr == REG_STATUS)
                      | (ahb_haddr == REG_FRAME_ERR)
                      | (ahb_haddr[7:4] == REG_HDR_COUNT[7:4])
                      | (ahb_haddr[7:4] == REG_ERR_COUNT[7:4]);

  assign address_fabric = (ahb_haddr == REG_PROG_MASK)
                        | (ahb_haddr == REG_PROG_ADDR)
                        | (ahb_haddr == REG_PROG_LO);

  // ---------------------------------------------------------------- transfer sequence
  logic raise;
  logic capture;
  logic answer;
  logic prog_done;

  // A fabric reset can drop the request before its acknowledge returns. The
  // core answers within two hclk cycles, so the acknowledge is already seen
  // here when the first transfer after the reset would raise a new request.
  //
  // A write is raised three edges after its data is captured, when rst_early
  // holds hresetn as seen at the capture edge and rst as seen at the address
  // edge. A write whose master may have dropped it in reset never crosses.
  assign raise     = (phase == PHASE_CORE_START) & core_ready_sync & ~acknowledge_sync & ~rst_early;
  assign capture   = (phase == PHASE_WRITE_FIRST) | (raise & ~transfer_write);
  assign answer    = (phase == PHASE_CORE_WAIT) & acknowledge_sync;
  assign prog_done = answer & ~response_error & transfer_write & (transfer_address == REG_PROG_HI);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_READY,
      PHASE_ERROR_SECOND: begin
        if (!accept)
          phase_next = PHASE_READY;
        else if (address_bad)
          phase_next = PHASE_ERROR_FIRST;
        else if (!address_core)
          phase_next = PHASE_READY;
        else if (!core_ready_sync)
          phase_next = PHASE_ERROR_FIRST;
        else
          phase_next = ahb_hwrite ? PHASE_WRITE_FIRST : PHASE_CORE_START;
      end
      PHASE_ERROR_FIRST:
        phase_next = PHASE_ERROR_SECOND;
      PHASE_WRITE_FIRST:
        phase_next = core_ready_sync ? PHASE_WRITE_SECOND : PHASE_ERROR_FIRST;
      PHASE_WRITE_SECOND:
        phase_next = core_ready_sync ? PHASE_WRITE_THIRD : PHASE_ERROR_FIRST;
      PHASE_WRITE_THIRD:
        phase_next = core_ready_sync ? PHASE_CORE_START : PHASE_ERROR_FIRST;
      PHASE_CORE_START: begin
        if (!core_ready_sync)
          phase_next = PHASE_ERROR_FIRST;
        else if (raise)
          phase_next = PHASE_CORE_WAIT;
      end
      PHASE_CORE_WAIT: begin
        if (acknowledge_sync)
          phase_next = response_error ? PHASE_ERROR_FIRST : PHASE_READY;
        else if (!core_ready_sync)
          phase_next = PHASE_ERROR_FIRST;
      end
      default:
        phase_next = PHASE_READY;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      phase      <= PHASE_READY;
      response_q <= 1'b0;
    end else begin
      phase      <= phase_next;
      response_q <= (phase_next == PHASE_ERROR_FIRST) | (phase_next == PHASE_ERROR_SECOND);
    end
  end

  // The slave is ready in the first cycle out of reset, so the reset-state
  // value is loaded while the first pipeline flop has already released.
  always_ff @(posedge hclk) begin
    if (rst_early)
      ready_q <= 1'b0;
    else if (rst)
      ready_q <= 1'b1;
    else
      ready_q <= (phase_next == PHASE_READY) | (phase_next == PHASE_ERROR_SECOND);
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      transfer_address <= ahb_haddr;
      transfer_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst)
      write_pending <= 1'b0;
    else
      write_pending <= accept & ahb_hwrite & ~address_bad & address_fabric;
  end

  // ---------------------------------------------------------------- fabric registers
  always_ff @(posedge hclk) begin
    if (rst) begin
      prog_mask <= '0;
      prog_addr <= '0;
      prog_low  <= '0;
    end else begin
      if (write_pending && (transfer_address == REG_PROG_MASK))
        prog_mask <= ahb_hwdata[ENGINES-1:0];
      if (write_pending && (transfer_address == REG_PROG_LO))
        prog_low <= ahb_hwdata;
      if (write_pending && (transfer_address == REG_PROG_ADDR))
        prog_addr <= ahb_hwdata[PROG_ROW_BITS-1:0];
      else if (prog_done)
        prog_addr <= request_prog_row + 1'b1;
    end
  end

  // ---------------------------------------------------------------- read data
  // A read right behind a write to the same register sees the write data,
  // which is on the bus in the read's address phase.
  logic [ENGINES-1:0]        mask_view;
  logic [PROG_ROW_BITS-1:0]  addr_view;
  logic [31:0]               low_view;
  logic [31:0]               fabric_value;

  always_comb begin
    mask_view = prog_mask;
    addr_view = prog_addr;
    low_view  = prog_low;
    if (write_pending && (transfer_address == REG_PROG_MASK))
      mask_view = ahb_hwdata[ENGINES-1:0];
    if (write_pending && (transfer_address == REG_PROG_ADDR))
      addr_view = ahb_hwdata[PROG_ROW_BITS-1:0];
    if (write_pending && (transfer_address == REG_PROG_LO))
      low_view = ahb_hwdata;

    fabric_value = '0;
    if (ahb_haddr == REG_PROG_MASK)
      fabric_value = 32'(mask_view);
    if (ahb_haddr == REG_PROG_ADDR)
      fabric_value = 32'(addr_view);
    if (ahb_haddr == REG_PROG_LO)
      fabric_value = low_view;
  end

  always_ff @(posedge hclk) begin
    if (answer && !response_error && !transfer_write)
      read_data_q <= response_data;
    else if (accept && !ahb_hwrite && !address_bad && !address_core)
      read_data_q <= fabric_value;
    else
      read_data_q <= '0;
  end

  // ---------------------------------------------------------------- crossing request
  always_ff @(posedge hclk) begin
    if (rst)
      request_q <= 1'b0;
    else if (raise)
      request_q <= 1'b1;
    else if (phase_next != PHASE_CORE_WAIT)
      request_q <= 1'b0;
  end

  logic request_clk;

  ppe_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_data <= ahb_hwdata;
    request_prog_low   <= prog_low;
    request_prog_row   <= prog_addr;
    request_prog_mask  <= prog_mask;
  end

  assign request         = request_q;
  assign request_address = transfer_address;
  assign request_write   = transfer_write;

  // ---------------------------------------------------------------- outputs
  assign ahb_ready  = ready_q;
  assign ahb_hrdata = read_data_q;
  assign ahb_hresp  = response_q;

  // ---------------------------------------------------------------- assertions
  request_stable_until_acknowledged : assert property (@(posedge hclk) disable iff (!checking)
    request_q && !acknowledge_sync && core_ready_sync |=> request_q);

  error_takes_two_cycles : assert property (@(posedge hclk) disable iff (!checking)
    response_q && !ready_q |=> response_q && ready_q);

  ppe_check_enable u_check_enable (
    .clk      (hclk),
    .reset    (rst),
    .checking (checking)
  );

endmodule
