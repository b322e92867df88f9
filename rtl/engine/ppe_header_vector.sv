// ============================================================================
// ppe_header_vector.sv
// Header banks, reply data, readout and port priority
// ============================================================================

module ppe_header_vector
  import ppe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        data_valid,
  input  logic [SLOT_BITS-1:0]        data_slot,
  input  logic [63:0]                 data_word,

  input  logic                        word_write,
  input  logic [SLOT_BITS-1:0]        word_slot,
  input  logic [3:0]                  word_value,

  input  logic                        load_write_valid,
  input  logic [SLOT_BITS-1:0]        load_write_slot,
  input  logic [HDR_ROW_BITS-1:0]     load_write_row,
  input  logic [127:0]                load_write_data,

  input  logic                        read_valid,
  input  logic [SLOT_BITS-1:0]        read_slot,
  input  logic [HDR_ROW_BITS-1:0]     read_row,
  output logic [127:0]                read_data,

  input  logic                        access_read_even,
  input  logic                        access_read_odd,
  input  logic                        access_write_even,
  input  logic                        access_write_odd,
  input  logic [BANK_ROW_BITS-1:0]    access_row,
  input  logic [63:0]                 access_data,
  input  logic [63:0]                 access_mask,
  output logic [63:0]                 bank_even_data,
  output logic [63:0]                 bank_odd_data,

  output logic                        reply_pending,
  output logic                        readout_pending,
  output logic                        reply_write,
  output logic [SLOT_BITS-1:0]        reply_slot
);

  logic checking;

  logic [3:0]                  word [SLOTS];
  logic [3:0]                  reply_word;

  logic                        reply1_valid;
  logic [SLOT_BITS-1:0]        reply1_slot;
  logic [63:0]                 reply1_data;
  logic                        reply2_valid;
  logic [BANK_ROW_BITS-1:0]    reply2_row;
  logic                        reply2_odd;
  logic [63:0]                 reply2_data;

  logic                        read1_valid;
  logic [BANK_ROW_BITS-1:0]    read1_row;
  logic                        read2_valid;
  logic [BANK_ROW_BITS-1:0]    read2_row;
  logic                        read3_valid;

  logic                        write_even;
  logic                        write_odd;
  logic [BANK_ROW_BITS-1:0]    write_row;
  logic [63:0]                 write_data_even;
  logic [63:0]                 write_data_odd;
  logic [63:0]                 write_mask;
  logic                        read_even;
  logic                        read_odd;
  logic [BANK_ROW_BITS-1:0]    read_bank_row;

  logic                        reply1_clk;
  logic                        reply2_clk;
  logic                        read_data_clk;

  // ==========================================================================
  // Reply words
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_word
    logic       word_clk;
    logic [3:0] slot_word;

    ppe_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((word_write && word_slot == SLOT_BITS'(s)) | reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      slot_word <= word_value;
    end

    assign word[s] = slot_word;
  end

  // ==========================================================================
  // Reply data registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      reply1_valid <= 1'b0;
      reply2_valid <= 1'b0;
    end else begin
      reply1_valid <= data_valid;
      reply2_valid <= reply1_valid;
    end
  end

  ppe_clock_gate u_reply1_gate (
    .clk         (clk),
    .enable      (data_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (reply1_clk)
  );

  always_ff @(posedge reply1_clk) begin
    reply1_slot <= data_slot;
    reply1_data <= data_word;
  end

  // The word is looked up in register 1 to keep the mux off the bank address.
  // It cannot change before the write, because the slot's next LOOKUP reaches
  // EX at least two cycles after it.
  always_comb begin
    reply_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (reply1_slot == SLOT_BITS'(s)) begin
        reply_word = word[s];
      end
    end
  end

  ppe_clock_gate u_reply2_gate (
    .clk         (clk),
    .enable      (reply1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (reply2_clk)
  );

  always_ff @(posedge reply2_clk) begin
    reply2_row  <= {reply1_slot, reply_word[3:1]};
    reply2_odd  <= reply_word[0];
    reply2_data <= reply1_data;
  end

  assign reply_pending = reply1_valid;
  assign reply_write   = reply2_valid;
  assign reply_slot    = reply2_row[BANK_ROW_BITS-1:HDR_ROW_BITS];

  // ==========================================================================
  // Readout registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
    end else begin
      read1_valid <= read_valid;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_row <= {read_slot, read_row};
    read2_row <= read1_row;
  end

  assign readout_pending = read1_valid;

  ppe_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= {bank_odd_data, bank_even_data};
  end

  // ==========================================================================
  // Write port: reply, then header load, then store
  // ==========================================================================

  always_comb begin
    write_even      = access_write_even;
    write_odd       = access_write_odd;
    write_row       = access_row;
    write_data_even = access_data;
    write_data_odd  = access_data;
    write_mask      = access_mask;
    if (load_write_valid) begin
      write_even      = 1'b1;
      write_odd       = 1'b1;
      write_row       = {load_write_slot, load_write_row};
      write_data_even = load_write_data[63:0];
      write_data_odd  = load_write_data[127:64];
      write_mask      = '1;
    end
    if (reply2_valid) begin
      write_even      = !reply2_odd;
      write_odd       = reply2_odd;
      write_row       = reply2_row;
      write_data_even = reply2_data;
      write_data_odd  = reply2_data;
      write_mask      = '1;
    end
  end

  // ==========================================================================
  // Read port: readout, then load or key read
  // ==========================================================================

  assign read_even     = read2_valid || access_read_even;
  assign read_odd      = read2_valid || access_read_odd;
  assign read_bank_row = read2_valid ? read2_row : access_row;

  // ==========================================================================
  // Banks
  // ==========================================================================

  ppe_regfile_128x64 u_bank_even (
    .clk          (clk),
    .read_enable  (read_even),
    .read_addr    (read_bank_row),
    .read_data    (bank_even_data),
    .write_enable (write_even),
    .write_addr   (write_row),
    .write_data   (write_data_even),
    .write_mask   (write_mask)
  );

  ppe_regfile_128x64 u_bank_odd (
    .clk          (clk),
    .read_enable  (read_odd),
    .read_addr    (read_bank_row),
    .read_data    (bank_odd_data),
    .write_enable (write_odd),
    .write_addr   (write_row),
    .write_data   (write_data_odd),
    .write_mask   (write_mask)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_write_port_free : assert property (@(posedge clk) disable iff (!checking)
    (access_write_even || access_write_odd) |-> !reply2_valid && !load_write_valid);

  a_read_port_free : assert property (@(posedge clk) disable iff (!checking)
    (access_read_even || access_read_odd) |-> !read2_valid);

  a_reply_load_apart : assert property (@(posedge clk) disable iff (!checking)
    !(reply2_valid && load_write_valid));

  ppe_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

endmodule
