#!/usr/bin/env python3
# ============================================================================
# select_nets.py
# Select-loop nets of a routed engine netlist for its ECO
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys

SLOTS = 16
LANES = 4
SELECT = "u_issue_select."
PATTERNS = 4096


# ---------------------------------------------------------------- cells
def read_cells(library_folder):
    """{cell: ({pin: (direction, function)}, sequential)} from the SS Liberty files."""
    cells = {}
    for path in sorted(glob.glob(f"{library_folder}/asap7sc7p5t_*_[RL]VT_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 3000]
                head = head.split("timing")[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)', head)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[match.group(1)] = (pins, sequential)
    return cells


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, path, cells):
        with open(path) as source:
            text = source.read()
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign") or master not in cells:
                continue
            pins = cells[master][0]
            connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            name = name.lstrip("\\")
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if pins.get(pin, (None,))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_sequential(self, name):
        return self.cells[self.instances[name][0]][1]

    def gates_in_order(self):
        """Combinational instances, each after the gates that drive it."""
        gates = [name for name in self.instances if not self.is_sequential(name)]
        waiting = {}
        users = {}
        for name in gates:
            master, connections = self.instances[name]
            pins = self.cells[master][0]
            waiting[name] = 0
            for pin, net in connections.items():
                source = self.driver.get(net)
                if pins[pin][0] != "output" and source and not self.is_sequential(source[0]):
                    waiting[name] += 1
                    users.setdefault(source[0], []).append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            raise ValueError("the netlist has a combinational loop")
        return order

    def simulate(self, seed):
        """Random words on every register output and port, and each net's value."""
        mask = (1 << PATTERNS) - 1
        generator = random.Random(seed)
        values = {}
        for net in set(self.loads) | set(self.driver):
            source = self.driver.get(net)
            if source is None or self.is_sequential(source[0]):
                values[net] = generator.getrandbits(PATTERNS)
        values["1'b0"] = 0
        values["1'b1"] = mask
        compiled = {}
        for name in self.gates_in_order():
            master, connections = self.instances[name]
            pins = self.cells[master][0]
            inputs = {pin: values.get(net, 0) for pin, net in connections.items() if pins[pin][0] != "output"}
            for pin, net in connections.items():
                direction, function = pins[pin]
                if direction == "output" and function:
                    if function not in compiled:
                        python = function.replace("!", "~").replace("*", "&").replace("+", "|")
                        compiled[function] = compile(python, function, "eval")
                    values[net] = eval(compiled[function], {}, inputs) & mask
        return values

    def register(self, stem):
        """Output net of the register whose instance name starts with the stem."""
        for name, (master, connections) in self.instances.items():
            if name.startswith(stem + "$") and "QN" in connections:
                return connections["QN"]
        raise KeyError(f"no register {stem}")


# ---------------------------------------------------------------- search
def main():
    parser = argparse.ArgumentParser(description="Finds the nets that the select-loop ECO connects to.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    library = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"
    design = Netlist(arguments.netlist, read_cells(library))
    values = design.simulate(1)
    mask = (1 << PATTERNS) - 1

    # Register values are the complements of their QN nets.
    def state(stem):
        return ~values[design.register(SELECT + stem)] & mask

    occupied = [state(f"occupied[{slot}]") for slot in range(SLOTS)]
    inflight = [state(f"inflight[{slot}]") for slot in range(SLOTS)]
    waiting = [state(f"waiting[{slot}]") for slot in range(SLOTS)]
    wake_valid = [state(f"wake_valid_q[{lane}]") for lane in range(LANES)]
    wake_slot = [state(f"wake_slot_q[{bit}]") for bit in range(LANES * 4)]
    reset = ~values[design.register("reset")] & mask

    def decode(bits, value):
        word = mask
        for index, bit in enumerate(bits):
            word &= bit if (value >> index) & 1 else ~bit & mask
        return word

    woken = []
    for slot in range(SLOTS):
        word = 0
        for lane in range(LANES):
            word |= wake_valid[lane] & decode(wake_slot[lane * 4:lane * 4 + 4], slot)
        woken.append(word)
    ready = [occupied[slot] & ~inflight[slot] & (~waiting[slot] | woken[slot]) & mask for slot in range(SLOTS)]

    nets_of = {}
    for net, word in values.items():
        if net.startswith("1'b"):
            continue
        nets_of.setdefault(word, []).append((net, "+"))
        nets_of.setdefault(~word & mask, []).append((net, "-"))

    def nets(word):
        return sorted(nets_of.get(word, []))

    def one(word, polarity, what):
        found = [net for net, sign in nets(word) if sign == polarity]
        if not found:
            sys.exit(f"select_nets: no net carries {what}")
        return found[0]

    faults = []
    lines = [
        "# Nets of the base engine netlist that the select-loop ECO connects to,",
        f"# written by scripts/select_nets.py from {arguments.netlist}.",
        "",
    ]

    # A slot's ready nets that no other ready net of the slot drives. Their
    # loads are the search's, and move to the candidate nets.
    lines.append("set ready_roots {")
    for slot in range(SLOTS):
        matches = dict(nets(ready[slot]))
        roots = []
        for net, polarity in matches.items():
            source = design.driver.get(net)
            if source is None:
                continue
            master, connections = design.instances[source[0]]
            if not any(other in matches for pin, other in connections.items() if pin != source[1]):
                roots.append(f"{{{net} {polarity}}}")
        if not roots:
            faults.append(f"slot {slot} has no ready net")
        lines.append(f"  {slot} {{{' '.join(roots)}}}")
    lines.append("}")

    # Each lane's slot is decoded in halves: bits 1:0 with the lane's valid,
    # bits 3:2 without it. Synthesis kept most of these terms.
    lines.append("set low_valid {")
    for lane in range(LANES):
        for value in range(4):
            term = wake_valid[lane] & decode(wake_slot[lane * 4:lane * 4 + 2], value)
            lines.append(f"  {{{lane} {value}}} {one(term, '+', f'lane {lane} low {value}')}")
    lines.append("}")
    lines.append("set high {")
    for lane in range(LANES):
        for value in range(4):
            found = [net for net, sign in nets(decode(wake_slot[lane * 4 + 2:lane * 4 + 4], value)) if sign == "+"]
            if found:
                lines.append(f"  {{{lane} {value}}} {found[0]}")
    lines.append("}")
    # A slot bit in its true form, where some net carries it, and in the
    # register's own inverted form.
    lines.append("set slot_bits {")
    for bit in range(LANES * 4):
        true = [net for net, sign in nets(wake_slot[bit]) if sign == "+"]
        inverted = one(wake_slot[bit], "-", f"wake slot bit {bit} inverted")
        lines.append(f"  {bit} {{{{{' '.join(true[:1])}}} {inverted}}}")
    lines.append("}")
    # Occupied in its register's inverted form, in flight in its true form.
    lines.append("set slot_state {")
    for slot in range(SLOTS):
        lines.append(f"  {slot} {{{one(occupied[slot], '-', f'occupied {slot}')} {one(inflight[slot], '+', f'inflight {slot}')}}}")
    lines.append("}")
    lines.append(f"set reset_high_nets {{{' '.join(net for net, sign in nets(reset) if sign == '+')}}}")
    lines.append(f"set reset_low_nets {{{' '.join(net for net, sign in nets(reset) if sign == '-')}}}")

    if faults:
        sys.exit("select_nets: " + "; ".join(faults))
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
