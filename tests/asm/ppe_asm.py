#!/usr/bin/env python3
# ============================================================================
# ppe_asm.py
# Assembler for engine test programs, writes the bench package
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
DEFAULT_SOURCES = "tests/cases/*.s"
DEFAULT_OUTPUT = "tb/ppe_programs_pkg.sv"
PROGRAM_WORDS = 512

REGISTER_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14, "a5": 15,
}

OPCODE = {
    "lui": 0b0110111, "auipc": 0b0010111, "jal": 0b1101111, "jalr": 0b1100111,
    "branch": 0b1100011, "load": 0b0000011, "store": 0b0100011, "op_imm": 0b0010011,
    "op": 0b0110011, "fence": 0b0001111, "custom0": 0b0001011,
}

BRANCH_FUNCT3 = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOAD_FUNCT3 = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORE_FUNCT3 = {"sb": 0, "sh": 1, "sw": 2}
IMM_FUNCT3 = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMM = {"slli": (1, 0), "srli": (5, 0), "srai": (5, 0x20)}
REG_OPS = {
    "add": (0, 0), "sub": (0, 0x20), "sll": (1, 0), "slt": (2, 0), "sltu": (3, 0),
    "xor": (4, 0), "srl": (5, 0), "sra": (5, 0x20), "or": (6, 0), "and": (7, 0),
}


class AsmError(Exception):
    pass


def parse_int(text):
    text = text.strip().replace("_", "")
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError(f"bad number '{text}'")


def register(text):
    text = text.strip().lower()
    if text in REGISTER_NAMES:
        return REGISTER_NAMES[text]
    match = re.fullmatch(r"x(\d+)", text)
    if match and int(match.group(1)) < 16:
        return int(match.group(1))
    raise AsmError(f"bad register '{text}' (RV32E has x0 to x15)")


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise AsmError(f"{what} {value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def memory_operand(text):
    match = re.fullmatch(r"\s*([^()]*)\(\s*(\w+)\s*\)\s*", text)
    if not match:
        raise AsmError(f"bad memory operand '{text}'")
    offset = parse_int(match.group(1)) if match.group(1).strip() else 0
    return offset, register(match.group(2))


# ---------------------------------------------------------------- encoders
def r_type(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def i_type(imm, rs1, funct3, rd, opcode):
    return (check_signed(imm, 12, "immediate") << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(imm, rs2, rs1, funct3, opcode):
    imm = check_signed(imm, 12, "offset")
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def b_type(offset, rs2, rs1, funct3):
    imm = check_signed(offset, 13, "branch offset")
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | OPCODE["branch"]


def u_type(imm20, rd, opcode):
    if not 0 <= imm20 < (1 << 20):
        raise AsmError(f"upper immediate {imm20:#x} does not fit 20 bits")
    return (imm20 << 12) | (rd << 7) | opcode


def j_type(offset, rd):
    imm = check_signed(offset, 21, "jump offset")
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | OPCODE["jal"]


def split_constant(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


# ---------------------------------------------------------------- program
class Program:
    def __init__(self, path):
        self.path = path
        self.name = path.stem
        self.words = []
        self.labels = {}
        self.expects = []

    def fail(self, number, message):
        raise AsmError(f"{self.path}:{number}: {message}")


def statement_size(mnemonic, operands):
    if mnemonic == "li":
        value = parse_int(operands[1])
        if -2048 <= value < 2048:
            return 1
        return 1 if split_constant(value)[1] == 0 else 2
    if mnemonic == ".row":
        return None
    return 1


def split_line(line):
    line = line.split("#", 1)[0].strip()
    labels = []
    while True:
        match = re.match(r"([A-Za-z_]\w*):(.*)", line)
        if not match:
            break
        labels.append(match.group(1))
        line = match.group(2).strip()
    if not line:
        return labels, None, []
    parts = line.split(None, 1)
    mnemonic = parts[0].lower()
    if len(parts) == 1:
        return labels, mnemonic, []
    separator = r"[,\s]+" if mnemonic.startswith(".") else r","
    operands = [item.strip() for item in re.split(separator, parts[1].strip())]
    return labels, mnemonic, operands


def assemble(path):
    program = Program(path)
    statements = []
    index = 0

    # first pass: label positions
    for number, line in enumerate(path.read_text().splitlines(), 1):
        try:
            labels, mnemonic, operands = split_line(line)
            if mnemonic == ".row" and index % 2:
                statements.append((number, index, "nop", []))
                index += 1
            for label in labels:
                if label in program.labels:
                    program.fail(number, f"label '{label}' defined twice")
                program.labels[label] = index
            if mnemonic is None or mnemonic == ".row":
                continue
            if mnemonic == ".expect":
                program.expects.append((parse_int(operands[0]), parse_int(operands[1])))
                continue
            statements.append((number, index, mnemonic, operands))
            index += statement_size(mnemonic, operands)
        except AsmError as error:
            program.fail(number, str(error))

    if index > PROGRAM_WORDS:
        raise AsmError(f"{path}: {index} instructions, the program memory holds {PROGRAM_WORDS}")

    # second pass: encodings
    for number, index, mnemonic, operands in statements:
        try:
            encoded = encode(program, index, mnemonic, operands)
        except (AsmError, IndexError) as error:
            program.fail(number, f"{mnemonic} {', '.join(operands)}: {error}")
        if len(program.words) != index:
            program.fail(number, "internal size mismatch")
        program.words.extend(encoded)
    return program


def target_offset(program, index, text):
    text = text.strip()
    if text in program.labels:
        return (program.labels[text] - index) * 4
    return parse_int(text)


def encode(program, index, mnemonic, ops):
    if mnemonic == ".word":
        return [parse_int(ops[0]) & 0xFFFFFFFF]
    if mnemonic == "nop":
        return [i_type(0, 0, 0, 0, OPCODE["op_imm"])]
    if mnemonic == "li":
        rd = register(ops[0])
        value = parse_int(ops[1])
        if -2048 <= value < 2048:
            return [i_type(value, 0, 0, rd, OPCODE["op_imm"])]
        high, low = split_constant(value)
        words = [u_type(high, rd, OPCODE["lui"])]
        if low:
            words.append(i_type(low, rd, 0, rd, OPCODE["op_imm"]))
        return words
    if mnemonic == "mv":
        return [i_type(0, register(ops[1]), 0, register(ops[0]), OPCODE["op_imm"])]
    if mnemonic == "j":
        return [j_type(target_offset(program, index, ops[0]), 0)]
    if mnemonic in ("lui", "auipc"):
        return [u_type(parse_int(ops[1]), register(ops[0]), OPCODE[mnemonic])]
    if mnemonic == "jal":
        if len(ops) == 1:
            return [j_type(target_offset(program, index, ops[0]), 1)]
        return [j_type(target_offset(program, index, ops[1]), register(ops[0]))]
    if mnemonic == "jalr":
        if len(ops) == 2:
            offset, rs1 = memory_operand(ops[1])
        else:
            rs1, offset = register(ops[1]), parse_int(ops[2])
        return [i_type(offset, rs1, 0, register(ops[0]), OPCODE["jalr"])]
    if mnemonic in BRANCH_FUNCT3:
        offset = target_offset(program, index, ops[2])
        return [b_type(offset, register(ops[1]), register(ops[0]), BRANCH_FUNCT3[mnemonic])]
    if mnemonic in LOAD_FUNCT3:
        offset, rs1 = memory_operand(ops[1])
        return [i_type(offset, rs1, LOAD_FUNCT3[mnemonic], register(ops[0]), OPCODE["load"])]
    if mnemonic in STORE_FUNCT3:
        offset, rs1 = memory_operand(ops[1])
        return [s_type(offset, register(ops[0]), rs1, STORE_FUNCT3[mnemonic], OPCODE["store"])]
    if mnemonic in IMM_FUNCT3:
        return [i_type(parse_int(ops[2]), register(ops[1]), IMM_FUNCT3[mnemonic], register(ops[0]),
                       OPCODE["op_imm"])]
    if mnemonic in SHIFT_IMM:
        funct3, funct7 = SHIFT_IMM[mnemonic]
        shamt = parse_int(ops[2])
        if not 0 <= shamt < 32:
            raise AsmError(f"shift amount {shamt} out of range")
        return [r_type(funct7, shamt, register(ops[1]), funct3, register(ops[0]), OPCODE["op_imm"])]
    if mnemonic in REG_OPS:
        funct3, funct7 = REG_OPS[mnemonic]
        return [r_type(funct7, register(ops[2]), register(ops[1]), funct3, register(ops[0]), OPCODE["op"])]
    if mnemonic == "fence":
        return [0x0FF0000F]
    if mnemonic == "lookup":
        word, table, pair = (parse_int(item) for item in ops)
        if not (0 <= word < 16 and 0 <= table < 4 and 0 <= pair < 8):
            raise AsmError("lookup takes word 0-15, table 0-3, pair 0-7")
        return [(pair << 22) | (table << 20) | (word << 7) | OPCODE["custom0"]]
    if mnemonic == "done":
        return [(1 << 12) | OPCODE["custom0"]]
    raise AsmError(f"unknown mnemonic '{mnemonic}'")


# ---------------------------------------------------------------- package
def identifier(text):
    return re.sub(r"\W", "_", text).upper()


def render(programs, command):
    lines = [
        "// " + "=" * 76,
        "// ppe_programs_pkg.sv",
        f"// Generated by {command}",
        "// " + "=" * 76,
        "",
        "package ppe_programs_pkg;",
        "",
    ]

    image = []
    starts = []
    for program in programs:
        starts.append(len(image))
        image.extend(program.words)

    lines.append("  // ---------------------------------------------------------------- program numbers")
    width = max(len(identifier(program.name)) for program in programs) + 5
    for number, program in enumerate(programs):
        lines.append(f"  localparam int {('PROG_' + identifier(program.name)).ljust(width)} = {number};")
    lines.append(f"  localparam int {'PROGRAM_COUNT'.ljust(width)} = {len(programs)};")
    lines.append(f"  localparam int {'IMAGE_WORDS'.ljust(width)} = {len(image)};")
    lines.append("")

    lines.append("  localparam int PROGRAM_START [PROGRAM_COUNT] = '{"
                 + ", ".join(str(start) for start in starts) + "};")
    lines.append("  localparam int PROGRAM_LENGTH [PROGRAM_COUNT] = '{"
                 + ", ".join(str(len(program.words)) for program in programs) + "};")
    lines.append("")

    lines.append("  // ---------------------------------------------------------------- labels")
    label_lines = []
    for program in programs:
        for label, position in program.labels.items():
            label_lines.append((f"{identifier(program.name)}_{identifier(label)}", position))
    width = max(len(name) for name, _ in label_lines)
    for name, position in label_lines:
        lines.append(f"  localparam int {name.ljust(width)} = {position};")
    lines.append("")

    lines.append("  // ---------------------------------------------------------------- instruction image")
    lines.append("  localparam logic [31:0] IMAGE [IMAGE_WORDS] = '{")
    for position, word in enumerate(image):
        lines.append(f"    32'h{word:08x}" + ("," if position + 1 < len(image) else ""))
    lines.append("  };")
    lines.append("")

    expects = [(number, word, value) for number, program in enumerate(programs)
               for word, value in program.expects]
    lines.append("  // ---------------------------------------------------------------- expected words")
    lines.append(f"  localparam int EXPECT_COUNT = {len(expects)};")
    if expects:
        lines.append("  localparam int EXPECT_PROGRAM [EXPECT_COUNT] = '{"
                     + ", ".join(str(number) for number, _, _ in expects) + "};")
        lines.append("  localparam int EXPECT_WORD [EXPECT_COUNT] = '{"
                     + ", ".join(str(word) for _, word, _ in expects) + "};")
        lines.append("  localparam logic [63:0] EXPECT_VALUE [EXPECT_COUNT] = '{")
        for position, (_, _, value) in enumerate(expects):
            comma = "," if position + 1 < len(expects) else ""
            lines.append(f"    64'h{value & (2**64 - 1):016x}{comma}")
        lines.append("  };")
    lines.append("")

    lines.append("  function automatic string program_name(int number);")
    lines.append("    case (number)")
    for number, program in enumerate(programs):
        lines.append(f"      {number}: return \"{program.name}\";")
    lines.append("      default: return \"unknown\";")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Assemble the engine test programs.")
    parser.add_argument("sources", nargs="*", help=f"program files (default {DEFAULT_SOURCES})")
    parser.add_argument("-o", "--output", default=DEFAULT_OUTPUT, help="package to write")
    parser.add_argument("--check", action="store_true", help="fail if the package is not up to date")
    parser.add_argument("--list", action="store_true", help="print each program's words")
    args = parser.parse_args()

    sources = [pathlib.Path(name) for name in args.sources] or sorted(ROOT.glob(DEFAULT_SOURCES))
    if not sources:
        print("ppe_asm: no program files", file=sys.stderr)
        return 1
    try:
        programs = [assemble(path) for path in sorted(sources, key=lambda item: item.name)]
    except AsmError as error:
        print(f"ppe_asm: {error}", file=sys.stderr)
        return 1

    if args.list:
        for program in programs:
            print(f"{program.name}: {len(program.words)} words")
            for position, word in enumerate(program.words):
                print(f"  {position:3d}  {word:08x}")

    text = render(programs, "python3 tests/asm/ppe_asm.py")
    output = pathlib.Path(args.output)
    if not output.is_absolute():
        output = ROOT / output
    if args.check:
        if not output.exists() or output.read_text() != text:
            print(f"ppe_asm: {output} is not up to date", file=sys.stderr)
            return 1
        return 0
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
