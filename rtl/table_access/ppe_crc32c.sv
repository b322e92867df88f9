// ============================================================================
// ppe_crc32c.sv
// CRC-32C of a 128-bit key in one XOR stage
// ============================================================================

module ppe_crc32c (
  input  logic [127:0] data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLY_REFLECTED = 32'h82F63B78;

  // ---------------------------------------------------------------- matrix
  // Key bit i enters the serial CRC i-th, so column i of the matrix is the
  // contribution of that bit, and the initial value and final inversion fold
  // into one constant.
  function automatic logic [31:0][127:0] crc_matrix();
    logic [31:0][127:0] state;
    logic [127:0]       feedback;
    state = '0;
    for (int index = 0; index < 128; index++) begin
      feedback        = state[0];
      feedback[index] = !feedback[index];
      for (int position = 0; position < 31; position++)
        state[position] = state[position + 1] ^ (POLY_REFLECTED[position] ? feedback : 128'b0);
      state[31] = POLY_REFLECTED[31] ? feedback : 128'b0;
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_offset();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < 128; index++)
      state = state[0] ? ((state >> 1) ^ POLY_REFLECTED) : (state >> 1);
    return ~state;
  endfunction

  localparam logic [31:0][127:0] MATRIX = crc_matrix();
  localparam logic [31:0]        OFFSET = crc_offset();

  // ---------------------------------------------------------------- XOR network
  always_comb begin
    for (int position = 0; position < 32; position++)
      crc[position] = ^(data & MATRIX[position]) ^ OFFSET[position];
  end

endmodule
