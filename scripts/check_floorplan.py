#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed partition against its floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ---------------------------------------------------------------- targets
# The specification's figures for each partition. Utilization is the cells'
# area over the core less the macros, at detailed placement, and may run at
# most a few points over the target. Pins go on M3 and M5, no layer above M6
# carries a wire or pin, and no chain passes 3,000 flip-flops.
TARGETS = {
    "ppe_engine": {"utilization": 0.52, "sides": {"*": "bottom"}},
    "ppe_table_access": {"utilization": 0.54, "sides": {"tbl_*": "top", "*": "bottom"}},
}
PIN_LAYERS = {"M3", "M5"}
TOP_LAYER = 6
LONGEST_CHAIN = 3000
UTILIZATION_HEADROOM = 0.03
CLOSED_GAP = 0.5
NARROWEST_CHANNEL = 6.0
TAP_CELLS = ("TAPCELL",)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# ---------------------------------------------------------------- reading
def read_sizes(lef_files):
    """{master: (width, height)} in um from the LEF macros."""
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    """{name: value} of the level's 'set NAME VALUE' lines, braces joined."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        settings[match[1]] = match[2].strip("{}").split()
    return settings


def read_def(path):
    """The parts of a DEF that the checks need, in um."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"unit": unit, "die": die, "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "regions": {}, "groups": {}, "blockages": []}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", match[3])
        design["components"][match[1].replace("\\", "")] = {
            "master": match[2], "status": place[1] if place else None,
            "x": float(place[2]) / unit if place else None, "y": float(place[3]) / unit if place else None,
            "orient": place[4] if place else None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        if "+ SPECIAL" in match[3]:
            design["special_layers"] |= set(re.findall(r"LAYER (\w+)", match[3]))
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", match[3])
        layer = re.search(r"LAYER (\w+)", match[3])
        direction = re.search(r"DIRECTION (\w+)", match[3])
        design["pins"][match[1].replace("\\", "")] = {"direction": direction[1] if direction else None,
            "x": float(place[1]) / unit if place else None, "y": float(place[2]) / unit if place else None,
            "layer": layer[1] if layer else None}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section[1]))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        design["nets"][match[1]] = re.findall(r"\( (\S+) (\S+) \)", match[2])

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section[1] if section else "", re.M):
        design["regions"][match[1]] = [float(value) / unit for value in match.groups()[1:]]
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section[1] if section else "", re.M | re.S):
        words = match[2].split()
        design["groups"][match[1]] = words[:words.index("+")] if "+" in words else words
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"PLACEMENT \+ PARTIAL (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section[1] if section else ""):
        design["blockages"].append([float(match[1])] + [float(value) / unit for value in match.groups()[1:]])
    return design


# ---------------------------------------------------------------- geometry
def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(one, other):
    width = min(one[2], other[2]) - max(one[0], other[0])
    height = min(one[3], other[3]) - max(one[1], other[1])
    return max(0.0, width) * max(0.0, height)


# ---------------------------------------------------------------- checks
class Checks:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, name, passed, detail):
        (self.passes if passed else self.failures).append(f"{name}: {detail}")


def check_level(level, design, sizes, settings, flow_text, checks):
    target = TARGETS[level]
    components = design["components"]
    macros = {name: one for name, one in components.items() if one["master"].startswith("fake")}
    cells = {name: one for name, one in components.items() if name not in macros}
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Settings held to the specification
    checks.expect("settings/utilization", float(settings["utilization"][0]) == target["utilization"],
                  f"flow target {settings['utilization'][0]}, specification {target['utilization']}")
    checks.expect("settings/pin_layers", set(settings["pin_layers"]) == PIN_LAYERS,
                  f"pins on {' '.join(settings['pin_layers'])}")
    layers = [int(top) for top in re.findall(r"set_routing_layers\s+-signal\s+M\d+-M(\d+)", flow_text)]
    checks.expect("settings/routing_layers", bool(layers) and max(layers) <= TOP_LAYER,
                  f"signal routing up to M{max(layers) if layers else '?'}")

    # Utilization: the target, with room left for the clock tree
    cell_area = sum(sizes[one["master"]][0] * sizes[one["master"]][1] for one in cells.values())
    macro_area = sum(sizes[one["master"]][0] * sizes[one["master"]][1] for one in macros.values())
    utilization = cell_area / (core_area - macro_area)
    checks.expect("utilization", target["utilization"] <= utilization <= target["utilization"] + UTILIZATION_HEADROOM,
                  f"{100 * utilization:.1f}% of the core less the macros (target {100 * target['utilization']:.0f}%)")

    # Macros: inside the core, fixed, and with their pin side (west in N, east
    # in FN) facing a channel or the open core rather than a neighbour or the
    # core's side
    boxes = {name: box_of(one, sizes) for name, one in macros.items()}
    for name, one in sorted(macros.items()):
        box = boxes[name]
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        checks.expect(f"macros/{name}/inside", inside and one["status"] in ("FIXED", "FIRM"), f"{box} in core {core}, {one['status']}")
        beside = [other for other in boxes.values() if other is not box and min(box[3], other[3]) - max(box[1], other[1]) > 0]
        west = min([box[0] - core[0]] + [box[0] - other[2] for other in beside if other[2] <= box[0] + 1e-3])
        east = min([core[2] - box[2]] + [other[0] - box[2] for other in beside if other[0] >= box[2] - 1e-3])
        facing = {"N": west, "FN": east}.get(one["orient"])
        checks.expect(f"macros/{name}/orientation", facing is not None and facing >= NARROWEST_CHANNEL,
                      f"{one['orient']}, pins face {facing if facing is None else round(facing, 2)} um of open core")

    # Keep-outs: no cell but taps inside a macro's halo
    halo_x, halo_y = float(settings["macro_halo_x"][0]), float(settings["macro_halo_y"][0])
    for name, one in sorted(macros.items()):
        box = box_of(one, sizes)
        keep_out = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        intruders = [cell for cell, other in cells.items() if other["x"] is not None and not other["master"].startswith(TAP_CELLS)
                     and overlap(keep_out, box_of(other, sizes)) > 1e-6]
        checks.expect(f"keep_out/{name}", not intruders, f"{len(intruders)} cells in the halo" + (f", such as {intruders[0]}" if intruders else ""))

    # Channels: each gap between macros, or between a macro and the core's
    # side, is closed or wide enough for the pins' escapes and a strip of rows
    for name, box in sorted(boxes.items()):
        gaps = [("west", box[0] - core[0]), ("east", core[2] - box[2])]
        for other, other_box in boxes.items():
            if other != name and min(box[3], other_box[3]) - max(box[1], other_box[1]) > 0 and other_box[0] >= box[2]:
                gaps.append((other, other_box[0] - box[2]))
            if other != name and min(box[2], other_box[2]) - max(box[0], other_box[0]) > 0 and other_box[1] >= box[3]:
                gaps.append((other, other_box[1] - box[3]))
        narrow = [f"{side} {gap:.2f} um" for side, gap in gaps if CLOSED_GAP < gap < NARROWEST_CHANNEL]
        checks.expect(f"channels/{name}", not narrow, "narrow channels: " + ", ".join(narrow) if narrow else "closed or open")

    # Pins: side and layer
    die = design["die"]
    for name, pin in sorted(design["pins"].items()):
        side = next(side for pattern, side in target["sides"].items() if re.fullmatch(pattern.replace("*", ".*"), name))
        at = {"bottom": abs(pin["y"] - die[1]) < 1.0, "top": abs(pin["y"] - die[3]) < 1.0}[side]
        checks.expect(f"pins/{name}", at and pin["layer"] in PIN_LAYERS, f"{pin['layer']} at ({pin['x']:.2f}, {pin['y']:.2f}), wanted {side}")
    high = sorted(layer for layer in design["special_layers"] if int(layer[1:]) > TOP_LAYER)
    checks.expect("layers/supply", not high, "supply wires and pins up to M6" if not high else f"on {' '.join(high)}")

    # Select group and its spare room
    for group, members in design["groups"].items():
        region = design["regions"].get(group.replace("_group", "_region"))
        outside = [name for name in members if name in components and region and not (
            region[0] - 1e-3 <= components[name]["x"] <= region[2] and region[1] - 1e-3 <= components[name]["y"] <= region[3])]
        checks.expect(f"groups/{group}", region is not None and not outside, f"{len(members)} cells, {len(outside)} outside the box")
    for density, *box in design["blockages"]:
        area = sum(overlap(box, box_of(one, sizes)) for one in cells.values() if one["x"] is not None)
        used = 100 * area / ((box[2] - box[0]) * (box[3] - box[1]))
        checks.expect(f"spare/{box}", used <= density + 1.0, f"{used:.0f}% used, at most {density:.0f}%")


def check_chain(design, checks):
    """One chain from scan_in to scan_out through every scan flip-flop, its enable on scan_en."""
    components = design["components"]
    drivers, loads = {}, {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            owner = owner.replace("\\", "")
            if owner == "PIN":
                driving = design["pins"][pin]["direction"] == "INPUT"
            else:
                driving = pin in OUTPUT_PINS
            if driving:
                drivers[net] = (owner, pin)
            else:
                loads[(owner, pin)] = net

    def source(net):
        """The driver of a net, looking back through buffers and pairs of inverters."""
        inverted = False
        for _ in range(64):
            owner, pin = drivers.get(net, (None, None))
            master = components.get(owner, {}).get("master", "") if owner not in ("PIN", None) else ""
            if master.startswith(("BUF", "HB", "INV")) and pin == "Y":
                inverted ^= master.startswith("INV")
                net = loads.get((owner, "A"))
                continue
            return (owner, pin) if not inverted else (None, None)
        return None, None

    flops = {name.replace("\\", "") for name, one in components.items() if one["master"].startswith("SDFH")}
    plain = sorted(name for name, one in components.items() if re.match(r"DFF[HL]Q", one["master"]))
    checks.expect("scan/plain_flops", not plain, f"{len(plain)} flip-flops have no scan twin" + (f", such as {plain[0]}" if plain else ""))
    scan_enable = [name for name in flops if source(loads.get((name, "SE")))[0:2] != ("PIN", "scan_en")]
    checks.expect("scan/enable", not scan_enable, f"{len(scan_enable)} scan flip-flops take SE from elsewhere than scan_en")

    following = {}
    for name in flops:
        owner, pin = source(loads.get((name, "SI")))
        following[(owner, pin)] = name
    chain, at, seen = [], ("PIN", "scan_in"), set()
    while at in following and following[at] not in seen:
        name = following[at]
        chain.append(name)
        seen.add(name)
        at = (name, "QN")
    end = source(loads.get(("PIN", "scan_out")))
    checks.expect("scan/chain", end == at and len(chain) == len(flops),
                  f"scan_in to scan_out through {len(chain)} of {len(flops)} scan flip-flops" + ("" if end == at else ", chain broken"))
    checks.expect("scan/length", len(chain) <= LONGEST_CHAIN, f"{len(chain)} flip-flops, at most {LONGEST_CHAIN}")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Checks a placed partition against its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the level's flow settings (default flow/LEVEL.tcl)")
    parser.add_argument("--flow", default="flow", help="folder of the stage scripts")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fake*.lef")))
    if not lef_files:
        sys.exit(f"FAIL: no LEF found in {platform}")
    sizes = read_sizes(lef_files)
    settings = read_settings(arguments.settings or f"flow/{arguments.level}.tcl")
    flow_text = "".join(open(path).read() for path in glob.glob(os.path.join(arguments.flow, "*.tcl")))
    design = read_def(arguments.def_file)

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", open(arguments.def_file).read(), re.M)
    unit = design["unit"]
    design["core"] = [min(int(x) for x, _, _, _ in rows) / unit, min(int(y) for _, y, _, _ in rows) / unit,
                      max(int(x) + int(count) * int(step) for x, _, count, step in rows) / unit,
                      max(int(y) for _, y, _, _ in rows) / unit + sizes["TAPCELL_ASAP7_75t_R"][1]]
    # Rows are cut beside macros, so the core spans macros too.
    for one in design["components"].values():
        if one["master"].startswith("fake"):
            box = box_of(one, sizes)
            design["core"] = [min(design["core"][0], box[0]), min(design["core"][1], box[1]),
                              max(design["core"][2], box[2]), max(design["core"][3], box[3])]

    checks = Checks()
    check_level(arguments.level, design, sizes, settings, flow_text, checks)
    check_chain(design, checks)
    for line in checks.passes if arguments.verbose else []:
        print(f"pass  {line}")
    for line in checks.failures:
        print(f"FAIL  {line}")
    print(f"{len(checks.passes)} passed, {len(checks.failures)} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
