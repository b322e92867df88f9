// ============================================================================
// ppe_tb_pkg.sv
// Bench types, hash, reply function and program interpreter
// ============================================================================

`timescale 1ns/1ps

package ppe_tb_pkg;

  typedef bit [1023:0] header_t;
  typedef bit [127:0]  key_t;

  localparam int HEADER_BEATS = 4;
  localparam int MAX_STEPS    = 20000;

  typedef struct {
    int        id;
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [7:0]  address;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        foreign_waits;
  } ahb_transfer_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    longint    address_cycle;
    longint    end_cycle;
  } ahb_result_t;

  // ---------------------------------------------------------------- failure
  int failures = 0;

  // Only the first failure is reported. The run then ends with its time step.
  function automatic void bench_fail(string message);
    if (failures++ != 0)
      return;
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ---------------------------------------------------------------- CRC-32C
  // Reflected Castagnoli polynomial, key bits 7:0 first.
  function automatic bit [31:0] crc32c_bytes(input bit [7:0] bytes [], input int count);
    bit [31:0] crc = 32'hffff_ffff;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'h0, bytes[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82f6_3b78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] crc32c(input key_t key);
    bit [7:0] bytes [] = new[16];
    for (int i = 0; i < 16; i++)
      bytes[i] = key[8*i +: 8];
    return crc32c_bytes(bytes, 16);
  endfunction

  function automatic void crc32c_self_check();
    bit [7:0] counting [] = new[16];
    bit [7:0] digits [] = new[9];
    key_t key;
    for (int i = 0; i < 16; i++) begin
      counting[i] = 8'(i);
      key[8*i +: 8] = 8'(i);
    end
    for (int i = 0; i < 9; i++)
      digits[i] = 8'(8'h31 + i);
    if (crc32c_bytes(counting, 16) !== 32'hd9c9_08eb || crc32c(key) !== 32'hd9c9_08eb)
      bench_fail($sformatf("CRC-32C of bytes 0x00 to 0x0f is %08h, expected d9c908eb",
                           crc32c_bytes(counting, 16)));
    if (crc32c_bytes(digits, 9) !== 32'he306_9283)
      bench_fail($sformatf("CRC-32C of \"123456789\" is %08h, expected e3069283",
                           crc32c_bytes(digits, 9)));
  endfunction

  // ---------------------------------------------------------------- lookup replies
  // Reply data is a fixed function of table and key, so a reply that lands in
  // the wrong slot or the wrong word shows in the output header.
  function automatic bit [63:0] reply_data(input int table_index, input key_t key);
    bit [31:0] salt = 32'h9e37_79b9 * (table_index + 1);
    bit [31:0] high = crc32c(key ^ {4{salt}});
    bit [31:0] low  = key[31:0] ^ key[95:64] ^ {4{8'(8'h10 * table_index + 8'h0a)}};
    return {high, low};
  endfunction

  // The high half of a paired key follows from its low half.
  function automatic bit [63:0] key_mate(input bit [63:0] low);
    return {low[31:0] ^ 32'ha5c3_96e1, low[63:32] ^ 32'h3c5a_0ff1};
  endfunction

  // ---------------------------------------------------------------- random numbers
  class ppe_random;
    bit [63:0] state;

    function new(input bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    // xorshift64*
    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(next() % 100) < percent;
    endfunction

    function header_t header();
      header_t value;
      for (int i = 0; i < 32; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic bit [63:0] seed_of(input string text);
    bit [63:0] hash = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < text.len(); i++) begin
      hash ^= 64'(text[i]);
      hash *= 64'h0000_0100_0000_01b3;
    end
    return hash;
  endfunction

  // ---------------------------------------------------------------- header helpers
  function automatic bit [63:0] header_word(input header_t header, input int word);
    return header[64*word +: 64];
  endfunction

  function automatic string header_difference(input header_t actual, input header_t expected);
    string text = "";
    for (int w = 0; w < 16; w++)
      if (actual[64*w +: 64] != expected[64*w +: 64])
        text = {text, $sformatf("\n    word %2d: got %016h expected %016h", w,
                                actual[64*w +: 64], expected[64*w +: 64])};
    return text;
  endfunction

  // ---------------------------------------------------------------- program interpreter
  // Runs one header through a program as a single slot sees it. A lookup
  // takes its reply from reply_data at once, which is what the slot sees
  // because it waits until the reply is written.
  class ppe_iss;
    bit [31:0] memory [512];
    bit [31:0] registers [16];
    bit        written [16];
    string     program_fault;

    header_t   header;
    bit [8:0]  pc;
    bit        illegal;
    bit        finished;
    int        steps;
    int        lookups;
    bit        lookup_pending;
    int        lookup_table;
    int        lookup_word;
    key_t      lookup_key;

    function void load(input bit [31:0] words [$]);
      foreach (memory[i])
        memory[i] = 32'h0;
      foreach (words[i])
        memory[i] = words[i];
    endfunction

    function void write_row(input int row, input bit [63:0] data);
      memory[2*row]     = data[31:0];
      memory[2*row + 1] = data[63:32];
    endfunction

    function bit [31:0] read_register(input bit [3:0] index, input bit [8:0] pc);
      if (index == 0)
        return 32'h0;
      if (!written[index] && program_fault == "")
        program_fault = $sformatf("x%0d read before it is written, at index %0d", index, pc);
      return registers[index];
    endfunction

    function void write_register(input bit [3:0] index, input bit [31:0] value);
      if (index == 0)
        return;
      registers[index] = value;
      written[index]   = 1'b1;
    endfunction

    function bit [31:0] load_header(input bit [31:0] address, input bit [2:0] funct3);
      bit [6:0] byte_address = address[6:0];
      bit [31:0] value;
      case (funct3)
        3'b000:  value = {{24{header[8*byte_address + 7]}}, header[8*byte_address +: 8]};
        3'b100:  value = {24'h0, header[8*byte_address +: 8]};
        3'b001: begin
          byte_address[0] = 1'b0;
          value = {{16{header[8*byte_address + 15]}}, header[8*byte_address +: 16]};
        end
        3'b101: begin
          byte_address[0] = 1'b0;
          value = {16'h0, header[8*byte_address +: 16]};
        end
        default: begin
          byte_address[1:0] = 2'b00;
          value = header[8*byte_address +: 32];
        end
      endcase
      return value;
    endfunction

    function void store_header(input bit [31:0] address, input bit [2:0] funct3, input bit [31:0] data);
      bit [6:0] byte_address = address[6:0];
      case (funct3)
        3'b000:  header[8*byte_address +: 8] = data[7:0];
        3'b001: begin
          byte_address[0] = 1'b0;
          header[8*byte_address +: 16] = data[15:0];
        end
        default: begin
          byte_address[1:0] = 2'b00;
          header[8*byte_address +: 32] = data;
        end
      endcase
    endfunction

    function void start(input header_t input_header);
      header         = input_header;
      pc             = 9'd0;
      illegal        = 1'b0;
      finished       = 1'b0;
      lookups        = 0;
      steps          = 0;
      lookup_pending = 1'b0;
      program_fault  = "";
      foreach (written[i])
        written[i] = 1'b0;
    endfunction

    // Runs one instruction. A lookup leaves lookup_pending set until
    // reply() writes its data.
    function void step();
      bit [31:0] instruction = memory[pc];
      bit [6:0]  opcode = instruction[6:0];
      bit [2:0]  funct3 = instruction[14:12];
      bit [4:0]  rd     = instruction[11:7];
      bit [4:0]  rs1    = instruction[19:15];
      bit [4:0]  rs2    = instruction[24:20];
      bit [31:0] imm_i  = {{20{instruction[31]}}, instruction[31:20]};
      bit [31:0] imm_s  = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
      bit [31:0] imm_b  = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25],
                           instruction[11:8], 1'b0};
      bit [31:0] imm_u  = {instruction[31:12], 12'h0};
      bit [31:0] imm_j  = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20],
                           instruction[30:21], 1'b0};
      bit [31:0] pc_byte = {21'h0, pc, 2'b00};
      bit [31:0] link    = {21'h0, 9'(pc + 9'd1), 2'b00};
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] result;
      bit [31:0] target;
      bit        uses_rd  = 1'b0;
      bit        uses_rs1 = 1'b0;
      bit        uses_rs2 = 1'b0;
      bit        bad      = 1'b0;

      steps++;

      // register fields by format, and encodings outside the set
      case (opcode)
        7'b0110111, 7'b0010111, 7'b1101111, 7'b0001111: ;
        7'b1100111: begin uses_rd = 1'b1; uses_rs1 = 1'b1; end
        7'b1100011: begin uses_rs1 = 1'b1; uses_rs2 = 1'b1; bad = (funct3 == 3'b010 || funct3 == 3'b011); end
        7'b0000011: begin uses_rd = 1'b1; uses_rs1 = 1'b1; bad = (funct3 == 3'b011 || funct3[2:1] == 2'b11); end
        7'b0100011: begin uses_rs1 = 1'b1; uses_rs2 = 1'b1; bad = (funct3 > 3'b010); end
        7'b0010011: begin uses_rd = 1'b1; uses_rs1 = 1'b1; end
        7'b0110011: begin uses_rd = 1'b1; uses_rs1 = 1'b1; uses_rs2 = 1'b1; end
        7'b0001011: bad = (funct3 > 3'b001);
        default:    bad = 1'b1;
      endcase
      if ((uses_rd && rd[4]) || (uses_rs1 && rs1[4]) || (uses_rs2 && rs2[4]))
        bad = 1'b1;
      if (bad) begin
        illegal  = 1'b1;
        finished = 1'b1;
        return;
      end

      a = uses_rs1 ? read_register(rs1[3:0], pc) : 32'h0;
      b = uses_rs2 ? read_register(rs2[3:0], pc) : 32'h0;

      case (opcode)
        7'b0110111: begin
          write_register(rd[3:0], imm_u);
          pc = pc + 9'd1;
        end
        7'b0010111: begin
          write_register(rd[3:0], pc_byte + imm_u);
          pc = pc + 9'd1;
        end
        7'b1101111: begin
          target = pc_byte + imm_j;
          write_register(rd[3:0], link);
          pc = target[10:2];
        end
        7'b1100111: begin
          target = a + imm_i;
          write_register(rd[3:0], link);
          pc = target[10:2];
        end
        7'b1100011: begin
          bit taken;
          case (funct3)
            3'b000:  taken = (a == b);
            3'b001:  taken = (a != b);
            3'b100:  taken = ($signed(a) < $signed(b));
            3'b101:  taken = ($signed(a) >= $signed(b));
            3'b110:  taken = (a < b);
            default: taken = (a >= b);
          endcase
          target = pc_byte + imm_b;
          pc = taken ? target[10:2] : pc + 9'd1;
        end
        7'b0000011: begin
          write_register(rd[3:0], load_header(a + imm_i, funct3));
          pc = pc + 9'd1;
        end
        7'b0100011: begin
          store_header(a + imm_s, funct3, b);
          pc = pc + 9'd1;
        end
        7'b0010011, 7'b0110011: begin
          bit [31:0] operand = (opcode == 7'b0010011) ? imm_i : b;
          bit [4:0]  shift   = (opcode == 7'b0010011) ? instruction[24:20] : b[4:0];
          case (funct3)
            3'b000:  result = (opcode == 7'b0110011 && instruction[30]) ? a - operand : a + operand;
            3'b001:  result = a << shift;
            3'b010:  result = {31'h0, $signed(a) < $signed(operand)};
            3'b011:  result = {31'h0, a < operand};
            3'b100:  result = a ^ operand;
            3'b101:  result = instruction[30] ? 32'($signed(a) >>> shift) : a >> shift;
            3'b110:  result = a | operand;
            default: result = a & operand;
          endcase
          write_register(rd[3:0], result);
          pc = pc + 9'd1;
        end
        7'b0001111: pc = pc + 9'd1;
        default: begin
          if (funct3 == 3'b001) begin
            finished = 1'b1;
            return;
          end
          lookup_table   = int'(instruction[21:20]);
          lookup_word    = int'(instruction[10:7]);
          lookup_key     = {header[64*(2*int'(instruction[24:22]) + 1) +: 64],
                            header[64*(2*int'(instruction[24:22])) +: 64]};
          lookup_pending = 1'b1;
          lookups++;
          pc = pc + 9'd1;
        end
      endcase
    endfunction

    function void reply(input bit [63:0] data);
      header[64*lookup_word +: 64] = data;
      lookup_pending = 1'b0;
    endfunction

    function void execute(input header_t input_header);
      start(input_header);
      while (!finished && steps < MAX_STEPS) begin
        step();
        if (lookup_pending)
          reply(reply_data(lookup_table, lookup_key));
      end
    endfunction
  endclass

endpackage
