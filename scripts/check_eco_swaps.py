#!/usr/bin/env python3
# ============================================================================
# check_eco_swaps.py
# Threshold swaps of the layout ECO against its paths
# ============================================================================

import argparse
import os
import re
import sys

from select_nets import Netlist, read_cells


# ---------------------------------------------------------------- listing
def read_listing(path):
    """Names of the added cells and of the swapped ones, from the ECO's listing."""
    added = []
    swapped = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[-1] == "swapped":
                swapped.append(words[0])
            else:
                added.append(words[0])
    return added, swapped


# ---------------------------------------------------------------- cones
def eco_cone(design, added):
    """Every gate on a path through an added cell, registers and macros as bounds.

    An added register counts from its data input and to its output only, so
    that the scan enable and clock trees stay outside.
    """
    cone = set(added)
    backward = []
    forward = []
    for name in added:
        master, connections = design.instances[name]
        pins = design.cells[master][0]
        sequential = design.is_sequential(name)
        for pin, net in connections.items():
            if pins[pin][0] == "output":
                forward.append(net)
            elif not sequential or pin == "D":
                backward.append(net)

    seen = set()
    while backward:
        net = backward.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None or design.is_sequential(source[0]):
            continue
        cone.add(source[0])
        master, connections = design.instances[source[0]]
        pins = design.cells[master][0]
        backward.extend(other for pin, other in connections.items() if pins[pin][0] != "output")

    seen = set()
    while forward:
        net = forward.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if design.is_sequential(name):
                continue
            cone.add(name)
            master, connections = design.instances[name]
            pins = design.cells[master][0]
            forward.extend(other for other_pin, other in connections.items() if pins[other_pin][0] == "output")
    return cone


def input_ports(path):
    with open(path) as source:
        return set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", source.read(), re.M))


def from_port(design, ports, name):
    """Whether a gate's inputs reach an input port through gates alone."""
    nets = list(design.instances[name][1].values())
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            if net.split("[")[0] in ports:
                return True
            continue
        if source[0] == name or not design.is_sequential(source[0]):
            master, connections = design.instances[source[0]]
            pins = design.cells[master][0]
            nets.extend(other for pin, other in connections.items() if pins[pin][0] != "output")
    return False


# ---------------------------------------------------------------- check
def main():
    parser = argparse.ArgumentParser(description="Holds every threshold swap of the ECO to a path through its own cells.")
    parser.add_argument("netlist", help="netlist written after the ECO")
    parser.add_argument("listing", help="the ECO's list of added and swapped cells")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.listing):
        if not os.path.exists(path):
            print(f"FAIL  read: no file {path}")
            return 1

    library = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"
    design = Netlist(arguments.netlist, read_cells(library))
    added, swapped = read_listing(arguments.listing)
    missing = [name for name in added + swapped if name not in design.instances]
    if not added or missing:
        print(f"FAIL  read: {len(added)} added cells, {len(missing)} listed cells not in the netlist {' '.join(missing[:5])}")
        return 1

    cone = eco_cone(design, added)
    outside = [name for name in swapped if name not in cone]
    ports = input_ports(arguments.netlist)
    ported = [name for name in outside if from_port(design, ports, name)]
    print(f"{'cells added':28} {len(added):6d}")
    print(f"{'gates on paths through them':28} {len(cone) - len(added):6d}")
    print(f"{'cells swapped':28} {len(swapped):6d}")
    print(f"{'swapped on ECO paths':28} {len(swapped) - len(outside):6d}")
    print(f"{'swapped elsewhere':28} {len(outside):6d}")
    print(f"{'of these, from input ports':28} {len(ported):6d}")
    for name in outside:
        print(f"FAIL  {name} ({design.instances[name][0]}) is on no path through the ECO's cells")
    print("pass" if not outside else "FAIL")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
