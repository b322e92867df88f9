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
CLUSTER = {
    "ratio": 1.5, "channel": 12.0, "band": 24.0, "port_rows": 7.0, "top_layer": 7, "crossing": "M7",
    "sides": [("hdr_in_*", "west"), ("hdr_out_*", "south"), ("clk", "south"), ("rst_n", "south"), ("ahb_*", "north"),
              ("scan_*", "north"), ("trace_*", "north"), ("hclk", "north"), ("hresetn", "north"), ("tbl_*", "notch")],
    "chains": {"clk": 7, "hclk": 1},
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
    points = [(float(x) / unit, float(y) / unit) for x, y in
              re.findall(r"\( (\S+) (\S+) \)", re.search(r"^DIEAREA (.*?);", text, re.M)[1])]
    die = [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]
    design = {"unit": unit, "die": die, "outline": points, "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "regions": {}, "groups": {}, "blockages": [], "rows": [], "vias": []}
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append([x / unit, y / unit, (x + count * step) / unit, y / unit])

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
        for net in re.finditer(r"^\s*- (\S+)(.*?);", section[1], re.M | re.S):
            for x, y, via in re.findall(r"\( (\d+) (\d+) \) (via\S+)", net[2]):
                design["vias"].append((net[1], float(x) / unit, float(y) / unit, via))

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
    layers = [int(top) for name in ("signal_layers", "clock_layers") for top in re.findall(r"-M(\d+)$", settings.get(name, [""])[0])]
    uses = re.findall(r"set_routing_layers\s+-signal\s+\$signal_layers\s+-clock\s+\$clock_layers", flow_text)
    checks.expect("settings/routing_layers", len(layers) == 2 and max(layers) <= TOP_LAYER and bool(uses),
                  f"signal and clock routing up to M{max(layers) if layers else '?'}, set in {len(uses)} stages")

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


def check_cluster(design, sizes, settings, flow_text, segments, checks):
    """The L, its notch, the partitions' places and channels, pin edges, layers and supply joins."""
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    half_x, half_y = left + width / 2, bottom + height / 2
    near = 0.6

    # Outline: a 3:2 rectangle less its northeast quarter
    corners = [(left, bottom), (right, bottom), (right, half_y), (half_x, half_y), (half_x, top), (left, top)]
    found = all(any(abs(x - cx) < near and abs(y - cy) < near for x, y in design["outline"]) for cx, cy in corners)
    checks.expect("outline/shape", len(design["outline"]) == 6 and found,
                  f"{len(design['outline'])} corners {design['outline']}, wanted the L {corners}")
    checks.expect("outline/ratio", abs(width / height - CLUSTER["ratio"]) < 0.01, f"{width:.2f} by {height:.2f} um, {width / height:.3f}")

    def in_notch(box):
        return box[2] > half_x + near and box[3] > half_y + near and box[0] < right and box[1] < top

    placed = {name: box_of(one, sizes) for name, one in design["components"].items() if one["x"] is not None and one["master"] in sizes}
    intruders = [name for name, box in placed.items() if in_notch([max(box[0], half_x), max(box[1], half_y), box[2], box[3]])
                 and box[2] > half_x + near and box[3] > half_y + near]
    checks.expect("outline/notch_cells", not intruders, f"{len(intruders)} cells in the notch" + (f", such as {intruders[0]}" if intruders else ""))
    rows = [row for row in design["rows"] if row[2] > half_x + near and row[1] >= half_y - 1e-3]
    checks.expect("outline/notch_rows", not rows, f"{len(rows)} rows in the notch")

    # Partitions: engines two by two in the west half, the table access in
    # the southeast quarter against the notch floor, all in R0
    partitions = {name: one for name, one in design["components"].items() if one["master"].startswith("ppe_")}
    boxes = {name: box_of(one, sizes) for name, one in partitions.items()}
    for name, one in sorted(partitions.items()):
        checks.expect(f"partitions/{name}/orientation", one["orient"] == "N" and one["status"] in ("FIXED", "FIRM"),
                      f"{one['orient']}, {one['status']}")
    engines = sorted(name for name, one in partitions.items() if one["master"] == "ppe_engine")
    tables = [name for name, one in partitions.items() if one["master"] == "ppe_table_access"]
    columns = sorted({round(boxes[name][0], 2) for name in engines})
    levels = sorted({round(boxes[name][1], 2) for name in engines})
    checks.expect("partitions/engines", len(engines) == 4 and len(columns) == 2 and len(levels) == 2
                  and all(boxes[name][2] <= half_x + 1e-3 for name in engines),
                  f"{len(engines)} engines in columns at {columns} and rows at {levels}, west half ends at {half_x:.2f}")
    # The port rows under the north edge and the notch floor are equally
    # high, so that every partition stands lower by the same height.
    table = boxes[tables[0]] if len(tables) == 1 else None
    north_gap = top - max(boxes[name][3] for name in engines) if engines else None
    notch_gap = half_y - table[3] if table else None
    checks.expect("partitions/table_access", table is not None and north_gap is not None and table[0] >= half_x - 1e-3
                  and 0 <= notch_gap <= CLUSTER["port_rows"] and abs(notch_gap - north_gap) < 1e-3,
                  f"{[round(value, 2) for value in table]}, {notch_gap:.2f} um under the notch floor at {half_y:.2f}, "
                  f"the upper engines {north_gap:.2f} um under the north edge" if table and north_gap is not None
                  else f"{len(tables)} table access instances")

    # Channels: facing partitions stand at most 12 um apart
    for name, box in sorted(boxes.items()):
        for other, other_box in sorted(boxes.items()):
            if other == name:
                continue
            across = min(box[3], other_box[3]) - max(box[1], other_box[1])
            along = min(box[2], other_box[2]) - max(box[0], other_box[0])
            gap = other_box[0] - box[2] if across > 0 and other_box[0] >= box[2] - 1e-3 else (
                other_box[1] - box[3] if along > 0 and other_box[1] >= box[3] - 1e-3 else None)
            if gap is None:
                continue
            between = [third for third, third_box in boxes.items() if third not in (name, other) and (
                (across > 0 and third_box[0] >= box[2] - 1e-3 and third_box[2] <= other_box[0] + 1e-3
                 and min(third_box[3], box[3]) - max(third_box[1], box[1]) > 0) or
                (along > 0 and third_box[1] >= box[3] - 1e-3 and third_box[3] <= other_box[1] + 1e-3
                 and min(third_box[2], box[2]) - max(third_box[0], box[0]) > 0))]
            if not between:
                checks.expect(f"channels/{name}/{other}", -1e-3 <= gap <= CLUSTER["channel"], f"{gap:.2f} um, at most {CLUSTER['channel']:.0f}")

    # Band: no partition within the band along the south edge
    lowest = min(box[1] for box in boxes.values()) - bottom
    checks.expect("band", lowest >= CLUSTER["band"], f"the lowest partition stands {lowest:.2f} um above the south edge")

    # Pins: edge and layer
    top_layer = CLUSTER["top_layer"]
    for name, pin in sorted(design["pins"].items()):
        side = next((side for pattern, side in CLUSTER["sides"] if re.fullmatch(pattern.replace("*", ".*").replace("[", r"\["), name)), None)
        x, y = pin["x"], pin["y"]
        at = {"west": abs(x - left) < near, "south": abs(y - bottom) < near, "north": abs(y - top) < near,
              "notch": (abs(y - half_y) < near and x >= half_x - near) or (abs(x - half_x) < near and y >= half_y - near)}.get(side, False)
        layer_ok = pin["layer"] is not None and 2 <= int(pin["layer"][1:]) <= top_layer
        checks.expect(f"pins/{name}", at and layer_ok, f"{pin['layer']} at ({x:.2f}, {y:.2f}), wanted {side}")

    # Layers: routing up to M7, and over a partition only on M7
    layers = [int(top) for name in ("signal_layers", "clock_layers") for top in re.findall(r"-M(\d+)$", settings.get(name, [""])[0])]
    uses = re.findall(r"set_routing_layers\s+-signal\s+\$signal_layers\s+-clock\s+\$clock_layers", flow_text)
    checks.expect("settings/routing_layers", len(layers) == 2 and max(layers) == top_layer and bool(uses),
                  f"signal and clock routing up to M{max(layers) if layers else '?'}, set in {len(uses)} stages")
    high = sorted(layer for layer in design["special_layers"] if int(layer[1:]) > top_layer)
    checks.expect("layers/supply", not high, f"supply wires and pins up to M{top_layer}" if not high else f"on {' '.join(high)}")
    if segments is None:
        checks.expect("layers/crossing", False, "no global route segments given")
    else:
        crossing = [(layer, x0, y0, x1, y1) for layer, x0, y0, x1, y1 in segments for box in boxes.values()
                    if all(box[0] + 1.0 < x < box[2] - 1.0 and box[1] + 1.0 < y < box[3] - 1.0 for x, y in ((x0, y0), (x1, y1)))
                    and (layer != CLUSTER["crossing"] or x0 != x1)]
        checks.expect("layers/crossing", not crossing, f"{len(crossing)} wires cross a partition other than north to south on "
                      f"{CLUSTER['crossing']}" + (f", such as {crossing[0]}" if crossing else ""))

    # Supply: each partition's M6 pins joined from M7 on both nets
    for name, box in sorted(boxes.items()):
        nets = {net for net, x, y, via in design["vias"] if via.startswith("via6") and box[0] <= x <= box[2] and box[1] <= y <= box[3]}
        checks.expect(f"supply/{name}", nets >= {"VDD", "VSS"}, f"M6 to M7 vias on {' '.join(sorted(nets)) or 'no net'}")


def check_cluster_chains(design, partition_lengths, checks):
    """Eight chains from scan_in to scan_out through partitions and top flip-flops, each in one clock domain."""
    components = design["components"]
    drivers, loads = {}, {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            owner = owner.replace("\\", "")
            pin = pin.replace("\\", "")
            if owner == "PIN":
                driving = design["pins"][pin]["direction"] == "INPUT"
            elif components.get(owner, {}).get("master", "").startswith("ppe_"):
                driving = pin == "scan_out"
            else:
                driving = pin in OUTPUT_PINS
            if driving:
                drivers[net] = (owner, pin)
            else:
                loads[(owner, pin)] = net

    def source(net, through_gates=False):
        """The driver of a net, looking back through buffers, pairs of inverters and, for clocks, clock gates."""
        inverted = False
        for _ in range(64):
            owner, pin = drivers.get(net, (None, None))
            master = components.get(owner, {}).get("master", "") if owner not in ("PIN", None) else ""
            if master.startswith(("BUF", "HB", "INV")) and pin == "Y":
                inverted ^= master.startswith("INV")
                net = loads.get((owner, "A"))
                continue
            if through_gates and master.startswith("ICG") and pin == "GCLK":
                net = loads.get((owner, "CLK"))
                continue
            return (owner, pin) if not inverted else (None, None)
        return None, None

    flops = {name for name, one in components.items() if one["master"].startswith("SDFH")}
    plain = sorted(name for name, one in components.items() if re.match(r"DFFHQ", one["master"]))
    checks.expect("scan/plain_flops", not plain, f"{len(plain)} flip-flops have no scan twin" + (f", such as {plain[0]}" if plain else ""))
    scan_enable = [name for name in flops if source(loads.get((name, "SE")))[0:2] != ("PIN", "scan_en")]
    checks.expect("scan/enable", not scan_enable, f"{len(scan_enable)} scan flip-flops take SE from elsewhere than scan_en")
    domain = {name: source(loads.get((name, "CLK")), True)[1] for name in flops}

    following = {}
    for name in flops:
        following[source(loads.get((name, "SI")))] = (name, "QN")
    for name, one in components.items():
        if one["master"] in partition_lengths:
            following[source(loads.get((name, "scan_in")))] = (name, "scan_out")

    chained = set()
    chains = sorted(int(pin[len("scan_in["):-1]) for pin in design["pins"] if pin.startswith("scan_in["))
    wanted = [domain for domain, count in CLUSTER["chains"].items() for _ in range(count)]
    checks.expect("scan/chains", len(chains) == len(wanted), f"{len(chains)} chains, {len(wanted)} wanted")
    for chain in chains:
        at, length, clocks, seen = ("PIN", f"scan_in[{chain}]"), 0, set(), set()
        while at in following and following[at] not in seen:
            owner, pin = following[at]
            seen.add((owner, pin))
            if pin == "scan_out":
                length += partition_lengths[components[owner]["master"]]
                clocks.add(source(loads.get((owner, "clk")), True)[1])
            else:
                length += 1
                chained.add(owner)
                clocks.add(domain[owner])
            at = (owner, pin)
        end = source(loads.get(("PIN", f"scan_out[{chain}]")))
        expected = wanted[chain] if chain < len(wanted) else None
        checks.expect(f"scan/chain/{chain}", end == at and clocks == {expected},
                      f"scan_in[{chain}] to scan_out[{chain}] through {length} flip-flops on {' '.join(sorted(map(str, clocks)))}"
                      + ("" if end == at else ", chain broken"))
        checks.expect(f"scan/length/{chain}", length <= LONGEST_CHAIN, f"{length} flip-flops, at most {LONGEST_CHAIN}")
    checks.expect("scan/every_flop", chained == flops, f"{len(chained)} of {len(flops)} top scan flip-flops on a chain")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS) + ["ppe_cluster"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the level's flow settings (default flow/LEVEL.tcl)")
    parser.add_argument("--flow", default="flow", help="folder of the stage scripts")
    parser.add_argument("--build", default="build/flow", help="build folder of the partitions, for the cluster")
    parser.add_argument("--segments", help="the cluster's global route segments")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fake*.lef")))
    partitions = sorted(TARGETS)
    if arguments.level == "ppe_cluster":
        lef_files += [os.path.join(arguments.build, name, "views_slow", f"{name}.lef") for name in partitions]
    missing = [path for path in lef_files + [arguments.def_file] if not os.path.exists(path)]
    if not lef_files or missing:
        sys.exit(f"FAIL: missing {' '.join(missing) or 'LEF in ' + platform}")
    sizes = read_sizes(lef_files)
    settings = read_settings(arguments.settings or f"flow/{arguments.level}.tcl")
    flow_text = "".join(open(path).read() for path in glob.glob(os.path.join(arguments.flow, "*.tcl")))
    design = read_def(arguments.def_file)
    checks = Checks()

    if arguments.level == "ppe_cluster":
        lengths = {}
        for name in partitions:
            report = os.path.join(arguments.build, name, "stitch", "chain.txt")
            if not os.path.exists(report):
                sys.exit(f"FAIL: missing {report}")
            lengths[name] = int(re.search(r"length (\d+)", open(report).readline())[1])
        segments = None
        if arguments.segments:
            segments = []
            for line in open(arguments.segments):
                words = line.split()
                if len(words) == 6 and words[2] == words[5] and words[:2] != words[3:5]:
                    x0, y0, x1, y1 = (float(value) / design["unit"] for value in words[:2] + words[3:5])
                    segments.append((words[2], x0, y0, x1, y1))
        check_cluster(design, sizes, settings, flow_text, segments, checks)
        check_cluster_chains(design, lengths, checks)
    else:
        rows = design["rows"]
        design["core"] = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
                          max(row[3] for row in rows) + sizes["TAPCELL_ASAP7_75t_R"][1]]
        # Rows are cut beside macros, so the core spans macros too.
        for one in design["components"].values():
            if one["master"].startswith("fake"):
                box = box_of(one, sizes)
                design["core"] = [min(design["core"][0], box[0]), min(design["core"][1], box[1]),
                                  max(design["core"][2], box[2]), max(design["core"][3], box[3])]
        check_level(arguments.level, design, sizes, settings, flow_text, checks)
        check_chain(design, checks)

    for line in checks.passes if arguments.verbose else []:
        print(f"pass  {line}")
    for line in checks.failures:
        print(f"FAIL  {line}")
    print(f"floorplan checks: {len(checks.passes)} met, {len(checks.failures)} missed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
