// ============================================================================
// ppe_memory_stage.sv
// Header access, load alignment and register writeback
// ============================================================================

module ppe_memory_stage
  import ppe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        ma_valid,
  input  logic [SLOT_BITS-1:0]        ma_slot,
  input  logic                        ma_load,
  input  logic                        ma_store,
  input  logic                        ma_lookup,
  input  logic                        ma_write_dest,
  input  logic [3:0]                  ma_dest,
  input  logic [2:0]                  ma_funct3,
  input  logic [6:0]                  ma_address,
  input  logic [TABLE_BITS-1:0]       ma_table,
  input  logic [2:0]                  ma_pair,
  input  logic [31:0]                 ma_result,
  input  logic [31:0]                 ma_store_data,

  output logic                        access_read_even,
  output logic                        access_read_odd,
  output logic                        access_write_even,
  output logic                        access_write_odd,
  output logic [BANK_ROW_BITS-1:0]    access_row,
  output logic [63:0]                 access_data,
  output logic [63:0]                 access_mask,
  input  logic [63:0]                 bank_even_data,
  input  logic [63:0]                 bank_odd_data,

  output logic                        md_lookup,
  output logic [SLOT_BITS-1:0]        md_slot,
  output logic [TABLE_BITS-1:0]       md_table,

  output logic                        wb_write,
  output logic [BANK_ROW_BITS-1:0]    wb_row,
  output logic                        wb_upper,
  output logic [31:0]                 wb_value
);

  logic [7:0]               byte_enable;
  logic                     md_valid;
  logic                     md_load;
  logic                     md_is_lookup;
  logic                     md_write_dest;
  logic [3:0]               md_dest;
  logic [2:0]               md_funct3;
  logic [3:0]               md_address;
  logic [31:0]              md_result;
  logic [63:0]              load_word;
  logic [7:0]               load_byte;
  logic [15:0]              load_half;
  logic [31:0]              load_value;
  logic                     md_clk;
  logic                     wb_clk;

  // ==========================================================================
  // MA stage: bank address, store data and byte mask
  // ==========================================================================

  assign access_read_even  = ma_valid && (ma_lookup || (ma_load && !ma_address[3]));
  assign access_read_odd   = ma_valid && (ma_lookup || (ma_load && ma_address[3]));
  assign access_write_even = ma_valid && ma_store && !ma_address[3];
  assign access_write_odd  = ma_valid && ma_store && ma_address[3];
  assign access_row        = {ma_slot, ma_lookup ? ma_pair : ma_address[6:4]};

  always_comb begin
    case (ma_funct3[1:0])
      2'b00: begin
        access_data = {8{ma_store_data[7:0]}};
        byte_enable = 8'b0000_0001 << ma_address[2:0];
      end
      2'b01: begin
        access_data = {4{ma_store_data[15:0]}};
        byte_enable = 8'b0000_0011 << {ma_address[2:1], 1'b0};
      end
      default: begin
        access_data = {2{ma_store_data}};
        byte_enable = 8'b0000_1111 << {ma_address[2], 2'b00};
      end
    endcase
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      access_mask[8*b +: 8] = {8{byte_enable[b]}};
    end
  end

  // ==========================================================================
  // MD stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      md_valid <= 1'b0;
    end else begin
      md_valid <= ma_valid;
    end
  end

  ppe_clock_gate u_md_gate (
    .clk         (clk),
    .enable      (ma_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (md_clk)
  );

  always_ff @(posedge md_clk) begin
    md_slot       <= ma_slot;
    md_load       <= ma_load;
    md_is_lookup  <= ma_lookup;
    md_write_dest <= ma_write_dest;
    md_dest       <= ma_dest;
    md_funct3     <= ma_funct3;
    md_address    <= ma_address[3:0];
    md_table      <= ma_table;
    md_result     <= ma_result;
  end

  assign md_lookup = md_valid && md_is_lookup;

  // ==========================================================================
  // Load alignment
  // ==========================================================================

  assign load_word = md_address[3] ? bank_odd_data : bank_even_data;
  assign load_byte = load_word[{md_address[2:0], 3'b000} +: 8];
  assign load_half = load_word[{md_address[2:1], 4'b0000} +: 16];

  always_comb begin
    case (md_funct3[1:0])
      2'b00:   load_value = {{24{load_byte[7] && !md_funct3[2]}}, load_byte};
      2'b01:   load_value = {{16{load_half[15] && !md_funct3[2]}}, load_half};
      default: load_value = md_address[2] ? load_word[63:32] : load_word[31:0];
    endcase
  end

  // ==========================================================================
  // WB stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_write <= 1'b0;
    end else begin
      wb_write <= md_valid && md_write_dest;
    end
  end

  ppe_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (md_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_row   <= {md_slot, md_dest[3:1]};
    wb_upper <= md_dest[0];
    wb_value <= md_load ? load_value : md_result;
  end

endmodule
