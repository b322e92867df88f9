// ============================================================================
// ppe_register_file.sv
// Register file, two copies written together
// ============================================================================

module ppe_register_file
  import ppe_pkg::*;
(
  input  logic                        clk,

  input  logic                        read_enable,
  input  logic [BANK_ROW_BITS-1:0]    read_row_a,
  input  logic [BANK_ROW_BITS-1:0]    read_row_b,
  output logic [63:0]                 read_data_a,
  output logic [63:0]                 read_data_b,

  input  logic                        write_enable,
  input  logic [BANK_ROW_BITS-1:0]    write_row,
  input  logic                        write_upper,
  input  logic [31:0]                 write_value
);

  logic [63:0] write_mask;

  assign write_mask = write_upper ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  // copy A reads rs1
  ppe_regfile_128x64 u_copy_a (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_row_a),
    .read_data    (read_data_a),
    .write_enable (write_enable),
    .write_addr   (write_row),
    .write_data   ({write_value, write_value}),
    .write_mask   (write_mask)
  );

  // copy B reads rs2
  ppe_regfile_128x64 u_copy_b (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_row_b),
    .read_data    (read_data_b),
    .write_enable (write_enable),
    .write_addr   (write_row),
    .write_data   ({write_value, write_value}),
    .write_mask   (write_mask)
  );

endmodule
