// ============================================================================
// ppe_model_host.sv
// Reference model of the AHB-Lite slave, crossing and registers
// ============================================================================

module ppe_model_host
  import ppe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hclk,
  input  logic         hrst,
  input  logic         hrst_early,
  input  logic         hrst_gate_n,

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

  output logic [3:0]   run,
  output logic [3:0]   prog_valid,
  output logic [7:0]   prog_row,
  output logic [63:0]  prog_data,

  input  logic [3:0]   done_event,
  input  logic [3:0]   done_event_illegal,
  input  logic         frame_error,
  input  logic [63:0]  allocated
);

  typedef enum logic [3:0] {
    HOST_IDLE,
    HOST_FABRIC,
    HOST_WRITE_1,
    HOST_WRITE_2,
    HOST_WRITE_3,
    HOST_CORE_WAIT,
    HOST_CORE_REQUEST,
    HOST_CORE_DONE,
    HOST_ERROR_1,
    HOST_ERROR_2
  } host_state_t;

  function automatic logic core_register(input logic [7:0] address);
    return address == REG_RUN || address == REG_PROG_HI || address == REG_STATUS
           || address == REG_FRAME_ERR || address[7:4] == REG_HDR_COUNT[7:4]
           || address[7:4] == REG_ERR_COUNT[7:4];
  endfunction

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  host_state_t       state;
  logic [7:0]        address_q;
  logic              write_q;
  logic [3:0]        prog_mask;
  logic [7:0]        prog_addr;
  logic [31:0]       prog_lo;

  // ---------------------------------------------------------------- crossing request
  logic              request;
  logic [7:0]        request_address;
  logic              request_write;
  logic [31:0]       request_wdata;
  logic [3:0]        request_mask;
  logic [7:0]        request_row;
  logic [31:0]       request_lo;
  logic [31:0]       response_rdata;

  // ---------------------------------------------------------------- synchronizers into hclk
  logic              acknowledge_sync_1;
  logic              acknowledge_sync_2;
  logic              core_ready_sync_1;
  logic              core_ready_sync_2;

  // ---------------------------------------------------------------- core side
  logic              request_sync_1;
  logic              request_sync_2;
  logic              request_seen;
  logic              core_ready;
  logic [2:0]        settle;
  logic              acknowledge;
  logic [31:0]       core_rdata;
  logic              core_error;
  logic [15:0]       frame_errors;
  logic [31:0]       header_count [ENGINES];
  logic [15:0]       error_count  [ENGINES];

  logic              address_phase;
  logic              address_bad;
  logic              act;
  logic [31:0]       fabric_rdata;
  logic [31:0]       core_read_value;
  logic [3:0]        holding;
  logic [3:0]        halted;
  logic              core_write_error;

  always_comb begin
    address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && !hrst;
    address_bad   = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00;

    case (address_q)
      REG_PROG_MASK: fabric_rdata = {28'b0, prog_mask};
      REG_PROG_ADDR: fabric_rdata = {24'b0, prog_addr};
      REG_PROG_LO:   fabric_rdata = prog_lo;
      default:       fabric_rdata = '0;
    endcase

    ahb_hreadyout = hrst_gate_n && !hrst
                    && (state == HOST_IDLE || state == HOST_FABRIC || state == HOST_CORE_DONE || state == HOST_ERROR_2);
    ahb_hresp     = state == HOST_ERROR_1 || state == HOST_ERROR_2;
    if (state == HOST_FABRIC && !write_q)
      ahb_hrdata = fabric_rdata;
    else if (state == HOST_CORE_DONE && !write_q)
      ahb_hrdata = response_rdata;
    else
      ahb_hrdata = '0;
  end

  always_ff @(posedge hclk) begin
    acknowledge_sync_1 <= acknowledge;
    acknowledge_sync_2 <= acknowledge_sync_1;
    core_ready_sync_1  <= core_ready;
    core_ready_sync_2  <= core_ready_sync_1;

    if (address_phase) begin
      address_q <= ahb_haddr;
      write_q   <= ahb_hwrite;
    end
    // A write's data is taken at the first edge of its data phase. Its request
    // rises three edges later, and only if hresetn was high at that edge and
    // at the address edge.
    if (state == HOST_CORE_WAIT && core_ready_sync_2 && !acknowledge_sync_2 && !hrst_early) begin
      request_address <= address_q;
      request_write   <= write_q;
    end
    if (state == HOST_WRITE_1
        || (state == HOST_CORE_WAIT && !write_q && core_ready_sync_2 && !acknowledge_sync_2 && !hrst_early)) begin
      request_wdata <= ahb_hwdata;
      request_mask  <= prog_mask;
      request_row   <= prog_addr;
      request_lo    <= prog_lo;
    end
    if (state == HOST_CORE_REQUEST && acknowledge_sync_2)
      response_rdata <= core_rdata;

    if (hrst) begin
      state     <= HOST_IDLE;
      request   <= 1'b0;
      prog_mask <= '0;
      prog_addr <= '0;
      prog_lo   <= '0;
    end else begin
      if (state == HOST_FABRIC && write_q)
        case (address_q)
          REG_PROG_MASK: prog_mask <= ahb_hwdata[3:0];
          REG_PROG_ADDR: prog_addr <= ahb_hwdata[7:0];
          REG_PROG_LO:   prog_lo   <= ahb_hwdata;
          default: ;
        endcase

      case (state)
        HOST_WRITE_1:
          state <= core_ready_sync_2 ? HOST_WRITE_2 : HOST_ERROR_1;
        HOST_WRITE_2:
          state <= core_ready_sync_2 ? HOST_WRITE_3 : HOST_ERROR_1;
        HOST_WRITE_3:
          state <= core_ready_sync_2 ? HOST_CORE_WAIT : HOST_ERROR_1;
        HOST_CORE_WAIT:
          if (!core_ready_sync_2) begin
            state <= HOST_ERROR_1;
          end else if (!acknowledge_sync_2 && !hrst_early) begin
            request <= 1'b1;
            state   <= HOST_CORE_REQUEST;
          end
        HOST_CORE_REQUEST:
          if (acknowledge_sync_2) begin
            request <= 1'b0;
            if (core_error) begin
              state <= HOST_ERROR_1;
            end else begin
              state <= HOST_CORE_DONE;
              if (request_write && request_address == REG_PROG_HI)
                prog_addr <= prog_addr + 8'd1;
            end
          end else if (!core_ready_sync_2) begin
            request <= 1'b0;
            state   <= HOST_ERROR_1;
          end
        HOST_ERROR_1:
          state <= HOST_ERROR_2;
        default:
          if (!address_phase)
            state <= HOST_IDLE;
          else if (address_bad || (core_register(ahb_haddr) && !core_ready_sync_2))
            state <= HOST_ERROR_1;
          else if (core_register(ahb_haddr))
            state <= ahb_hwrite ? HOST_WRITE_1 : HOST_CORE_WAIT;
          else
            state <= HOST_FABRIC;
      endcase
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  always_comb begin
    act = request_sync_2 && !request_seen && core_ready && !rst;

    for (int e = 0; e < ENGINES; e++)
      holding[e] = allocated[16*e +: 16] != '0;
    halted = ~run & ~holding;

    case (request_address)
      REG_RUN:       core_read_value = {28'b0, run};
      REG_STATUS:    core_read_value = {20'b0, halted, holding, run};
      REG_FRAME_ERR: core_read_value = {16'b0, frame_errors};
      default:
        if (request_address[7:4] == REG_HDR_COUNT[7:4])
          core_read_value = header_count[request_address[3:2]];
        else if (request_address[7:4] == REG_ERR_COUNT[7:4])
          core_read_value = {16'b0, error_count[request_address[3:2]]};
        else
          core_read_value = '0;
    endcase

    core_write_error = request_write && request_address == REG_PROG_HI && (request_mask & ~halted) != '0;
  end

  always_ff @(posedge clk) begin
    request_sync_1 <= request;
    request_sync_2 <= request_sync_1;

    if (act) begin
      core_rdata <= request_write ? '0 : core_read_value;
      core_error <= core_write_error;
      prog_row   <= request_row;
      prog_data  <= {request_wdata, request_lo};
    end

    // Core-ready rises once the request is seen low after a reset, and not
    // before the fourth cycle, so a transfer left waiting by a short reset,
    // or held before its request, still ends with ERROR.
    if (rst) begin
      settle     <= '0;
      core_ready <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      if (settle[2] && !request_sync_2)
        core_ready <= 1'b1;
    end

    // A request still high when the reset ends counts as seen, so it is not performed.
    if (rst) begin
      request_seen <= 1'b1;
      acknowledge  <= 1'b0;
      run          <= '0;
      prog_valid   <= '0;
      frame_errors <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        header_count[e] <= '0;
        error_count[e]  <= '0;
      end
    end else begin
      request_seen <= request_sync_2;
      if (act)
        acknowledge <= 1'b1;
      else if (!request_sync_2)
        acknowledge <= 1'b0;

      if (act && request_write && request_address == REG_RUN)
        run <= request_wdata[3:0];
      prog_valid <= (act && request_write && request_address == REG_PROG_HI && !core_write_error)
                    ? request_mask : '0;

      frame_errors <= frame_errors + 16'(frame_error);
      for (int e = 0; e < ENGINES; e++) begin
        header_count[e] <= header_count[e] + 32'(done_event[e]);
        error_count[e]  <= error_count[e] + 16'(done_event_illegal[e]);
      end
    end
  end

endmodule
