#!/usr/bin/env python3
# ============================================================================
# scan_cells.py
# Zero-delay cell models for the scan shift simulation
# ============================================================================

import argparse
import re
import sys

# The kit's models take their sampled inputs through the delayed copies that
# timing checks drive. Without the specify blocks those copies would float,
# so each is assigned from its pin. Register and latch outputs get 20 ps, so
# that every flip-flop samples before its neighbour's output moves, whatever
# the depth of the clock tree before each in a zero-delay simulation. The
# LVT cells share the RVT cells' function and get copies under their names.
OUTPUT_DELAY = "0.02"


def rewrite(text):
    modules = []
    for match in re.finditer(r"module (\w+)\s*(\(.*?\))?\s*;(.*?)endmodule", text, re.S):
        name, ports, body = match.groups()
        ports = ports or ""
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+?)\b(?!__)", body)) - {"bar"})
        delayed = [pin for pin in delayed if re.search(rf"\binput\b[^;]*\b{pin}\b", body)]
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        if re.search(r"altos_(dff|latch)", body) and not name.startswith("ICG"):
            body = re.sub(r"\bbuf \((Q\w*),", rf"buf #{OUTPUT_DELAY} (\1,", body)
        modules.append(f"module {name} {ports};{body}{assigns}endmodule\n")
    return modules


def main():
    parser = argparse.ArgumentParser(description="Writes zero-delay RVT and LVT cell models from the kit's RVT models.")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    primitives = []
    modules = []
    for path in arguments.models:
        text = open(path).read()
        primitives += re.findall(r"`ifdef _udp_def_\w+\n.*?`endif", text, re.S)
        modules += rewrite(re.sub(r"`ifdef _udp_def_\w+\n.*?`endif", "", text, flags=re.S))
    if not modules:
        sys.exit("no cell models read")

    with open(arguments.output, "w") as out:
        out.write("// Written by scripts/scan_cells.py from the kit's RVT models.\n`timescale 1ns/10ps\n")
        for primitive in primitives:
            out.write(primitive + "\n")
        for module in modules:
            out.write(module)
            if "_ASAP7_75t_R" in module:
                out.write(module.replace("_ASAP7_75t_R", "_ASAP7_75t_L"))
    print(f"{len(modules)} cells, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
