// ============================================================================
// ppe_table_access.sv
// Table access partition: request stores, issue, replies
// ============================================================================

module ppe_table_access
  import ppe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              rst_n_sync,
  input  logic                              scan_en,
  input  logic                              scan_in,
  output logic                              scan_out,
  input  logic [ENGINES-1:0]                eng_req_valid,
  input  logic [ENGINES-1:0]                eng_req_half,
  input  logic [ENGINES*TABLE_BITS-1:0]     eng_req_table,
  input  logic [ENGINES*SLOT_BITS-1:0]      eng_req_slot,
  input  logic [ENGINES*64-1:0]             eng_req_key,
  output logic [ENGINES-1:0]                eng_req_credit,
  output logic [ENGINES*TABLES-1:0]         eng_wake_valid,
  output logic [ENGINES*TABLES*SLOT_BITS-1:0] eng_wake_slot,
  output logic [ENGINES-1:0]                eng_data_valid,
  output logic [ENGINES*SLOT_BITS-1:0]      eng_data_slot,
  output logic [ENGINES*64-1:0]             eng_data_word,
  output logic [TABLES-1:0]                 tbl_req_valid,
  input  logic [TABLES-1:0]                 tbl_req_ready,
  output logic [TABLES*64-1:0]              tbl_req_key,
  output logic [TABLES*32-1:0]              tbl_req_hash,
  output logic [TABLES*TAG_BITS-1:0]        tbl_req_tag,
  output logic [TABLES-1:0]                 tbl_req_last,
  input  logic [TABLES-1:0]                 tbl_rsp_valid,
  output logic [TABLES-1:0]                 tbl_rsp_ready,
  input  logic [TABLES*64-1:0]              tbl_rsp_data,
  input  logic [TABLES*TAG_BITS-1:0]        tbl_rsp_tag
);

  logic checking;

  localparam int ROWS = ENGINES * SLOTS;

  logic                                        reset;
  logic                                        reset_last;
  logic [EPOCH_BITS-1:0]                       epoch;

  logic [ENGINES-1:0][1:0]                     request_valid;
  logic [ENGINES-1:0][1:0][TABLE_BITS-1:0]     request_table;
  logic [ENGINES-1:0][1:0][SLOT_BITS-1:0]      request_slot;
  logic [ENGINES-1:0][1:0][63:0]               request_key;
  logic [ENGINES-1:0][TABLES-1:0][SLOTS-1:0]   complete_slots;
  logic [ENGINES-1:0][1:0]                     granted;

  logic [TABLES-1:0][1:0][ENGINES-1:0]         store_grant;
  logic [TABLES-1:0][1:0]                      store_write;
  logic [TABLES-1:0][1:0][ROW_BITS-1:0]        store_row;
  logic [TABLES-1:0][1:0][63:0]                store_key;
  logic [TABLES-1:0][ROWS-1:0]                 row_set;

  logic [TABLES-1:0]                           issue_valid;
  logic [TABLES-1:0]                           response_ready;
  logic [TABLES-1:0][ENGINES-1:0]              wake_valid;
  logic [TABLES-1:0][SLOT_BITS-1:0]            wake_slot;
  logic [TABLES-1:0]                           offer;
  logic [TABLES-1:0][ENGINE_BITS-1:0]          offer_engine;
  logic [TABLES-1:0][SLOT_BITS-1:0]            offer_slot;
  logic [TABLES-1:0][63:0]                     offer_data;
  logic [ENGINES-1:0][TABLES-1:0]              data_grant;
  logic [TABLES-1:0]                           reply_granted;

  // ---------------------------------------------------------------- reset and epoch
  always_ff @(posedge clk) begin
    reset      <= rst;
    reset_last <= reset;
  end

  // The epoch has no reset, because it must tell requests made before a
  // reset from those made after it.
  always_ff @(posedge clk) begin
    if (reset_last && !reset)
      epoch <= epoch + 1'b1;
  end

  // ---------------------------------------------------------------- request registers
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    ppe_request_register u_request (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .port_valid     (eng_req_valid[engine]),
      .port_half      (eng_req_half[engine]),
      .port_table     (eng_req_table[engine*TABLE_BITS +: TABLE_BITS]),
      .port_slot      (eng_req_slot[engine*SLOT_BITS +: SLOT_BITS]),
      .port_key       (eng_req_key[engine*64 +: 64]),
      .granted        (granted[engine]),
      .valid          (request_valid[engine]),
      .table_index    (request_table[engine]),
      .slot           (request_slot[engine]),
      .key            (request_key[engine]),
      .complete_slots (complete_slots[engine]),
      .credit         (eng_req_credit[engine])
    );
  end

  // ---------------------------------------------------------------- store arbiters
  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_arbiter
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [ENGINES-1:0]                 valid;
      logic [ENGINES-1:0][TABLE_BITS-1:0] destination;
      logic [ENGINES-1:0][SLOT_BITS-1:0]  slot;
      logic [ENGINES-1:0][63:0]           key;

      always_comb begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          valid[engine]       = request_valid[engine][half];
          destination[engine] = request_table[engine][half];
          slot[engine]        = request_slot[engine][half];
          key[engine]         = request_key[engine][half];
        end
      end

      ppe_request_arbiter #(
        .TABLE_INDEX (table_index)
      ) u_arbiter (
        .clk          (clk),
        .reset        (reset),
        .valid        (valid),
        .table_index  (destination),
        .slot         (slot),
        .key          (key),
        .grant        (store_grant[table_index][half]),
        .write_enable (store_write[table_index][half]),
        .write_row    (store_row[table_index][half]),
        .write_key    (store_key[table_index][half])
      );
    end
  end

  always_comb begin
    granted = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      for (int table_index = 0; table_index < TABLES; table_index++)
        for (int half = 0; half < 2; half++)
          granted[engine][half] = granted[engine][half] | store_grant[table_index][half][engine];
  end

  // Rows by engine and slot
  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++)
      for (int engine = 0; engine < ENGINES; engine++)
        row_set[table_index][engine*SLOTS +: SLOTS] = complete_slots[engine][table_index];
  end

  // ---------------------------------------------------------------- tables
  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    ppe_table_issue u_issue (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .epoch         (epoch),
      .write_enable  (store_write[table_index]),
      .write_row     (store_row[table_index]),
      .write_key     (store_key[table_index]),
      .pending_set   (row_set[table_index]),
      .request_ready (tbl_req_ready[table_index]),
      .request_valid (issue_valid[table_index]),
      .request_key   (tbl_req_key[table_index*64 +: 64]),
      .request_hash  (tbl_req_hash[table_index*32 +: 32]),
      .request_tag   (tbl_req_tag[table_index*TAG_BITS +: TAG_BITS]),
      .request_last  (tbl_req_last[table_index])
    );

    ppe_reply_port u_reply (
      .clk            (clk),
      .reset          (reset),
      .reset_next     (rst),
      .scan_en        (scan_en),
      .epoch          (epoch),
      .waiting_set    (row_set[table_index]),
      .response_valid (tbl_rsp_valid[table_index]),
      .response_data  (tbl_rsp_data[table_index*64 +: 64]),
      .response_tag   (tbl_rsp_tag[table_index*TAG_BITS +: TAG_BITS]),
      .response_ready (response_ready[table_index]),
      .wake_valid     (wake_valid[table_index]),
      .wake_slot      (wake_slot[table_index]),
      .offer          (offer[table_index]),
      .offer_engine   (offer_engine[table_index]),
      .offer_slot     (offer_slot[table_index]),
      .offer_data     (offer_data[table_index]),
      .granted        (reply_granted[table_index])
    );
  end

  // The synchronizer output gates the pin handshakes only.
  assign tbl_req_valid = issue_valid & {TABLES{rst_n_sync}};
  assign tbl_rsp_ready = response_ready & {TABLES{rst_n_sync}};

  // ---------------------------------------------------------------- wake lanes
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        eng_wake_valid[engine*TABLES + table_index]                           = wake_valid[table_index][engine];
        eng_wake_slot[(engine*TABLES + table_index)*SLOT_BITS +: SLOT_BITS] = wake_slot[table_index];
      end
    end
  end

  // ---------------------------------------------------------------- data lanes
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_lane
    ppe_data_lane #(
      .ENGINE_INDEX (engine)
    ) u_data_lane (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .offer        (offer),
      .offer_engine (offer_engine),
      .offer_slot   (offer_slot),
      .offer_data   (offer_data),
      .grant        (data_grant[engine]),
      .data_valid   (eng_data_valid[engine]),
      .data_slot    (eng_data_slot[engine*SLOT_BITS +: SLOT_BITS]),
      .data_word    (eng_data_word[engine*64 +: 64])
    );
  end

  always_comb begin
    reply_granted = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      reply_granted = reply_granted | data_grant[engine];
  end

  // ---------------------------------------------------------------- scan
  assign scan_out = 1'b0;

  // ---------------------------------------------------------------- checks
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_check
    one_data_grant_per_engine : assert property (
      @(posedge clk) disable iff (!checking)
      $onehot0(data_grant[engine])
    );
  end

  // A lookup engine restarts on every beat 0, so a request cut by a reset
  // must not go on with its beat 1 afterwards.
  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_pin_check
    logic offered;
    logic opened;

    always_ff @(posedge clk) begin
      if (reset) begin
        offered <= 1'b0;
        opened  <= 1'b0;
      end else begin
        if (tbl_req_valid[table_index])
          offered <= 1'b1;
        if (tbl_req_valid[table_index] && tbl_req_ready[table_index])
          opened <= !tbl_req_last[table_index];
      end
    end

    first_offer_is_beat_0 : assert property (
      @(posedge clk) disable iff (!checking)
      tbl_req_valid[table_index] && !offered |-> !tbl_req_last[table_index]
    );

    beat_1_after_beat_0 : assert property (
      @(posedge clk) disable iff (!checking)
      tbl_req_valid[table_index] && tbl_req_last[table_index] |-> opened
    );
  end

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
