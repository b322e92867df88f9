// ============================================================================
// ppe_model_table_access.sv
// Reference model of the table access partition
// ============================================================================

module ppe_model_table_access
  import ppe_pkg::*;
  import ppe_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_sync,

  input  logic [3:0]   eng_req_valid,
  input  logic [3:0]   eng_req_half,
  input  logic [7:0]   eng_req_table,
  input  logic [15:0]  eng_req_slot,
  input  logic [255:0] eng_req_key,
  output logic [3:0]   eng_req_credit,
  output logic [15:0]  eng_wake_valid,
  output logic [63:0]  eng_wake_slot,
  output logic [3:0]   eng_data_valid,
  output logic [15:0]  eng_data_slot,
  output logic [255:0] eng_data_word,

  output logic [3:0]   tbl_req_valid,
  input  logic [3:0]   tbl_req_ready,
  output logic [255:0] tbl_req_key,
  output logic [127:0] tbl_req_hash,
  output logic [31:0]  tbl_req_tag,
  output logic [3:0]   tbl_req_last,
  input  logic [3:0]   tbl_rsp_valid,
  output logic [3:0]   tbl_rsp_ready,
  input  logic [255:0] tbl_rsp_data,
  input  logic [31:0]  tbl_rsp_tag
);

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_HASH,
    ISSUE_SEND0,
    ISSUE_SEND1
  } issue_state_t;

  // ==========================================================================
  // State
  // ==========================================================================

  logic              rst_q;
  logic              rst_last;

  // The hardware epoch powers up unknown and is never reset. It starts at 0
  // here so that the tags of the first requests are defined.
  logic [1:0]        epoch = '0;

  // ---------------------------------------------------------------- request registers
  logic              half_valid   [ENGINES][2];
  logic              half_written [ENGINES][2];
  logic [1:0]        half_table   [ENGINES][2];
  logic [3:0]        half_slot    [ENGINES][2];
  logic [63:0]       half_key     [ENGINES][2];
  logic [1:0]        grant_last   [TABLES][2];

  // ---------------------------------------------------------------- request stores and masks
  logic [63:0]       request_store [TABLES][2][64];
  logic [63:0]       store_data    [TABLES][2];
  logic [63:0]       pending [TABLES];
  logic [63:0]       waiting [TABLES];

  // ---------------------------------------------------------------- issue
  issue_state_t      issue_state [TABLES];
  logic [5:0]        issue_last  [TABLES];

  // ---------------------------------------------------------------- replies
  logic              reply_valid [TABLES];
  logic              reply_fresh [TABLES];
  logic [63:0]       reply_data  [TABLES];
  logic [7:0]        reply_tag   [TABLES];
  logic [1:0]        data_last   [ENGINES];

  // ==========================================================================
  // Request arbiters
  // ==========================================================================

  logic [3:0]        grant_valid  [TABLES][2];
  logic [1:0]        grant_engine [TABLES][2];
  logic              granted      [ENGINES][2];
  logic              complete     [ENGINES];
  logic [1:0]        complete_table [ENGINES];
  logic [5:0]        complete_row   [ENGINES];

  always_comb begin
    for (int t = 0; t < TABLES; t++)
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < ENGINES; e++)
          grant_valid[t][h][e] = half_valid[e][h] && half_table[e][h] == 2'(t);
        grant_engine[t][h] = first_after_4(grant_valid[t][h], grant_last[t][h]);
      end

    for (int e = 0; e < ENGINES; e++) begin
      for (int h = 0; h < 2; h++)
        granted[e][h] = grant_valid[half_table[e][h]][h] != '0
                        && grant_engine[half_table[e][h]][h] == 2'(e)
                        && half_valid[e][h];
      complete[e]       = (granted[e][0] || granted[e][1])
                          && (granted[e][0] || half_written[e][0])
                          && (granted[e][1] || half_written[e][1]);
      complete_table[e] = granted[e][0] ? half_table[e][0] : half_table[e][1];
      complete_row[e]   = {2'(e), granted[e][0] ? half_slot[e][0] : half_slot[e][1]};
    end
  end

  // ==========================================================================
  // Reply check and data lanes
  // ==========================================================================

  logic [TABLES-1:0] reply_pass;
  logic [TABLES-1:0] reply_eligible;
  logic [TABLES-1:0] reply_granted;
  logic [TABLES-1:0] data_request [ENGINES];
  logic [1:0]        data_table   [ENGINES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      reply_pass[t]     = reply_valid[t] && reply_fresh[t]
                          && reply_tag[t][7:6] == epoch && waiting[t][reply_tag[t][5:0]];
      reply_eligible[t] = reply_valid[t] && (!reply_fresh[t] || reply_pass[t]);
    end

    reply_granted = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int t = 0; t < TABLES; t++)
        data_request[e][t] = reply_eligible[t] && reply_tag[t][5:4] == 2'(e);
      data_table[e] = first_after_4(data_request[e], data_last[e]);
      if (data_request[e] != '0)
        reply_granted[data_table[e]] = 1'b1;
    end
  end

  // ==========================================================================
  // Pending and waiting masks
  // ==========================================================================

  logic [5:0]        issue_row     [TABLES];
  logic [63:0]       pending_set   [TABLES];
  logic [63:0]       pending_clear [TABLES];
  logic [63:0]       waiting_clear [TABLES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      issue_row[t]     = first_after_64(pending[t], issue_last[t]);
      pending_set[t]   = '0;
      pending_clear[t] = '0;
      waiting_clear[t] = '0;
      for (int e = 0; e < ENGINES; e++)
        if (complete[e] && complete_table[e] == 2'(t))
          pending_set[t][complete_row[e]] = 1'b1;
      if (issue_state[t] == ISSUE_IDLE && pending[t] != '0)
        pending_clear[t][issue_row[t]] = 1'b1;
      if (reply_pass[t])
        waiting_clear[t][reply_tag[t][5:0]] = 1'b1;
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  // The logic sees the pins ungated; only the pins are gated by the reset.
  logic [3:0]        request_offered;
  logic [3:0]        reply_open;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      request_offered[t] = issue_state[t] == ISSUE_SEND0 || issue_state[t] == ISSUE_SEND1;
      reply_open[t]      = !rst_q && !reply_valid[t];
      tbl_req_valid[t]   = rst_n_sync && request_offered[t];
      tbl_rsp_ready[t]   = rst_n_sync && reply_open[t];
    end
  end

  // ==========================================================================
  // Sequential
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_q    <= rst;
    rst_last <= rst_q;
    if (!rst_q && rst_last)
      epoch <= epoch + 2'd1;

    // ---------------------------------------------------------------- datapath registers
    for (int e = 0; e < ENGINES; e++)
      if (eng_req_valid[e]) begin
        half_table[e][eng_req_half[e]] <= eng_req_table[2*e +: 2];
        half_slot[e][eng_req_half[e]]  <= eng_req_slot[4*e +: 4];
        half_key[e][eng_req_half[e]]   <= eng_req_key[64*e +: 64];
      end

    for (int t = 0; t < TABLES; t++)
      for (int h = 0; h < 2; h++)
        if (grant_valid[t][h] != '0)
          request_store[t][h][{grant_engine[t][h], half_slot[grant_engine[t][h]][h]}]
            <= half_key[grant_engine[t][h]][h];

    for (int t = 0; t < TABLES; t++) begin
      if (issue_state[t] == ISSUE_IDLE && pending[t] != '0) begin
        store_data[t][0] <= request_store[t][0][issue_row[t]];
        store_data[t][1] <= request_store[t][1][issue_row[t]];
      end
      if (issue_state[t] == ISSUE_HASH) begin
        tbl_req_key[64*t +: 64]  <= store_data[t][0];
        tbl_req_hash[32*t +: 32] <= crc32c_key({store_data[t][1], store_data[t][0]});
        tbl_req_tag[8*t +: 8]    <= {epoch, issue_last[t]};
        tbl_req_last[t]          <= 1'b0;
      end
      if (issue_state[t] == ISSUE_SEND0 && request_offered[t] && tbl_req_ready[t]) begin
        tbl_req_key[64*t +: 64] <= store_data[t][1];
        tbl_req_last[t]         <= 1'b1;
      end

      if (tbl_rsp_valid[t] && reply_open[t]) begin
        reply_data[t] <= tbl_rsp_data[64*t +: 64];
        reply_tag[t]  <= tbl_rsp_tag[8*t +: 8];
      end
    end

    for (int e = 0; e < ENGINES; e++) begin
      for (int t = 0; t < TABLES; t++)
        eng_wake_slot[16*e + 4*t +: 4] <= reply_tag[t][3:0];
      eng_data_slot[4*e +: 4]   <= reply_tag[data_table[e]][3:0];
      eng_data_word[64*e +: 64] <= reply_data[data_table[e]];
    end

    // ---------------------------------------------------------------- control registers
    if (rst_q) begin
      for (int e = 0; e < ENGINES; e++) begin
        half_valid[e][0]   <= 1'b0;
        half_valid[e][1]   <= 1'b0;
        half_written[e][0] <= 1'b0;
        half_written[e][1] <= 1'b0;
        data_last[e]       <= 2'd3;
      end
      for (int t = 0; t < TABLES; t++) begin
        grant_last[t][0] <= 2'd3;
        grant_last[t][1] <= 2'd3;
        pending[t]       <= '0;
        waiting[t]       <= '0;
        issue_state[t]   <= ISSUE_IDLE;
        issue_last[t]    <= 6'd63;
        reply_valid[t]   <= 1'b0;
        reply_fresh[t]   <= 1'b0;
      end
      eng_req_credit <= '0;
      eng_wake_valid <= '0;
      eng_data_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int h = 0; h < 2; h++) begin
          if (eng_req_valid[e] && eng_req_half[e] == 1'(h))
            half_valid[e][h] <= 1'b1;
          else if (granted[e][h])
            half_valid[e][h] <= 1'b0;
          half_written[e][h] <= complete[e] ? 1'b0 : half_written[e][h] || granted[e][h];
        end
        eng_req_credit[e] <= complete[e];
        if (data_request[e] != '0)
          data_last[e] <= data_table[e];
        eng_data_valid[e] <= data_request[e] != '0;
        for (int t = 0; t < TABLES; t++)
          eng_wake_valid[4*e + t] <= reply_pass[t] && reply_tag[t][5:4] == 2'(e);
      end

      for (int t = 0; t < TABLES; t++) begin
        for (int h = 0; h < 2; h++)
          if (grant_valid[t][h] != '0)
            grant_last[t][h] <= grant_engine[t][h];

        case (issue_state[t])
          ISSUE_IDLE:
            if (pending[t] != '0) begin
              issue_last[t]  <= issue_row[t];
              issue_state[t] <= ISSUE_HASH;
            end
          ISSUE_HASH:
            issue_state[t] <= ISSUE_SEND0;
          ISSUE_SEND0:
            if (request_offered[t] && tbl_req_ready[t])
              issue_state[t] <= ISSUE_SEND1;
          default:
            if (request_offered[t] && tbl_req_ready[t])
              issue_state[t] <= ISSUE_IDLE;
        endcase
        pending[t] <= (pending[t] & ~pending_clear[t]) | pending_set[t];
        waiting[t] <= (waiting[t] & ~waiting_clear[t]) | pending_set[t];

        if (tbl_rsp_valid[t] && reply_open[t]) begin
          reply_valid[t] <= 1'b1;
          reply_fresh[t] <= 1'b1;
        end else begin
          if ((reply_fresh[t] && !reply_pass[t]) || reply_granted[t])
            reply_valid[t] <= 1'b0;
          reply_fresh[t] <= 1'b0;
        end
      end
    end
  end

endmodule
