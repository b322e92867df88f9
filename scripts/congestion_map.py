#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Routing demand over track capacity from the global route
# ============================================================================

import argparse
import collections
import math
import os
import re
import struct
import sys
import zlib

import numpy

# ---------------------------------------------------------------- colours
# Demand over capacity from 0 to 100% runs from dark blue through green to
# yellow, and red marks gcells over capacity.
SCALE = [(0.0, (16, 24, 64)), (0.4, (32, 96, 160)), (0.6, (48, 160, 96)), (0.8, (224, 208, 48)), (1.0, (240, 96, 32))]
OVER = (255, 0, 0)
OUTLINE = (255, 255, 255)


# ---------------------------------------------------------------- reading
def read_layers(tech_lef):
    """{layer: (direction, pitch in um)} of the routing layers."""
    layers, name = {}, None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            layers.setdefault(name, {})["direction"] = words[1]
        elif name and words[:1] == ["PITCH"]:
            layers.setdefault(name, {})["pitch"] = float(words[1])
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return {layer: (one["direction"], one["pitch"]) for layer, one in layers.items()
            if "direction" in one and "pitch" in one and re.fullmatch(r"M\d", layer)}


def read_sizes(lef_files):
    """{macro: (width, height)} in um."""
    sizes, name = {}, None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die polygon, blocks and supply stripes of a DEF, in um."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [(float(x) / unit, float(y) / unit) for x, y in
           re.findall(r"\( (\d+) (\d+) \)", re.search(r"^DIEAREA (.*?);", text, re.M)[1])]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    blocks = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", section, re.M):
        if match[2] in sizes:
            width, height = sizes[match[2]]
            if match[5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(match[3]) / unit, float(match[4]) / unit
            blocks.append((match[1], x, y, x + width, y + height))
    stripes = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for match in re.finditer(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", section[1] if section else ""):
        layer, width = match[1], float(match[2]) / unit
        x0, y0 = float(match[3]) / unit, float(match[4]) / unit
        x1 = x0 if match[5] == "*" else float(match[5]) / unit
        y1 = y0 if match[6] == "*" else float(match[6]) / unit
        stripes.append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return unit, die, blocks, stripes


def read_segments(path, unit):
    """Wire segments of the global route, each as (layer, x0, y0, x1, y1) in um
    between gcell centres, leaving out vias, and the gcell size, which is the
    commonest step between two centres."""
    segments, steps = [], collections.Counter()
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[2] == words[5] and words[:2] != words[3:5]:
            x0, y0, x1, y1 = (int(value) for value in words[:2] + words[3:5])
            steps[abs(x1 - x0) + abs(y1 - y0)] += 1
            segments.append((words[2], min(x0, x1) / unit, min(y0, y1) / unit, max(x0, x1) / unit, max(y0, y1) / unit))
    return segments, (steps.most_common(1)[0][0] / unit if steps else 0.0)


# ---------------------------------------------------------------- picture
def write_png(path, pixels):
    """An RGB PNG of an array of rows, top row first."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(value):
    if value > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low) if high > low else 0.0
            return tuple(round(a + (b - a) * max(0.0, share)) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def inside(polygon, x, y):
    """Whether a point lies in a polygon, by crossings."""
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Draws routing demand over track capacity for each gcell.")
    parser.add_argument("segments", help="the router's global route segments")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--blocks", nargs="*", default=[], help="LEF of the blocks placed in the design")
    parser.add_argument("--blocked", default="M1 M2 M3 M4 M5 M6", help="layers that the blocks close")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7", help="routing layers")
    parser.add_argument("--pixels", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--summary", help="file for the figures")
    arguments = parser.parse_args()

    for path in [arguments.segments, arguments.def_file, arguments.tech] + arguments.blocks:
        if not os.path.exists(path):
            sys.exit(f"FAIL: {path} is missing")
    layers = {layer: one for layer, one in read_layers(arguments.tech).items() if layer in arguments.layers.split()}
    unit, die, blocks, stripes = read_def(arguments.def_file, read_sizes(arguments.blocks))
    segments, gcell = read_segments(arguments.segments, unit)
    if not segments or not layers or gcell <= 0:
        sys.exit("FAIL: no route segments or no routing layers read")
    columns = int(max(x for x, _ in die) // gcell) + 1
    rows = int(max(y for _, y in die) // gcell) + 1

    # Demand: the wires that cross the edge between a gcell and its
    # neighbour along the layer's direction, kept at the gcell before it
    demand = {layer: numpy.zeros((rows, columns)) for layer in layers}
    for layer, x0, y0, x1, y1 in segments:
        if layer not in layers:
            continue
        if y0 == y1:
            row = int(y0 // gcell)
            demand[layer][row, int(x0 // gcell):int(x1 // gcell)] += 1
        else:
            column = int(x0 // gcell)
            demand[layer][int(y0 // gcell):int(y1 // gcell), column] += 1

    # Capacity: the layer's tracks through a gcell, less its supply stripes,
    # and none on the layers that a block closes
    capacity = {layer: numpy.full((rows, columns), gcell / pitch) for layer, (direction, pitch) in layers.items()}
    for layer, width, x0, y0, x1, y1 in stripes:
        if layer not in layers:
            continue
        direction, pitch = layers[layer]
        if direction == "VERTICAL":
            low, high, start, end = x0 - width / 2, x0 + width / 2, y0, y1
        else:
            low, high, start, end = y0 - width / 2, y0 + width / 2, x0, x1
        for index in range(int(low // gcell), int(high // gcell) + 1):
            lost = math.ceil(max(0.0, min(high, (index + 1) * gcell) - max(low, index * gcell)) / pitch)
            span = slice(int(start // gcell), int(end // gcell) + 1)
            area = capacity[layer][span, index] if direction == "VERTICAL" else capacity[layer][index, span]
            area -= numpy.minimum(area, lost)
    # The gcells on a block's edge hold the wires to its pins and stay open.
    for name, x0, y0, x1, y1 in blocks:
        for layer in arguments.blocked.split():
            if layer in layers:
                capacity[layer][int(y0 // gcell) + 1:int(y1 // gcell), int(x0 // gcell) + 1:int(x1 // gcell)] = 0.0

    # Each gcell shows its fullest layer.
    usage = numpy.zeros((rows, columns))
    over = 0
    for layer in layers:
        with numpy.errstate(divide="ignore", invalid="ignore"):
            share = numpy.where(capacity[layer] > 0, demand[layer] / numpy.maximum(capacity[layer], 1e-9),
                                numpy.where(demand[layer] > 0, 2.0, 0.0))
        usage = numpy.maximum(usage, share)
        over += int((demand[layer] > numpy.floor(capacity[layer])).sum())

    scale = arguments.pixels
    pixels = numpy.zeros((rows * scale, columns * scale, 3))
    for row in range(rows):
        for column in range(columns):
            if inside(die, (column + 0.5) * gcell, (row + 0.5) * gcell):
                pixels[(rows - 1 - row) * scale:(rows - row) * scale, column * scale:(column + 1) * scale] = colour(usage[row, column])
    for name, x0, y0, x1, y1 in blocks:
        left, right = int(x0 / gcell * scale), min(int(x1 / gcell * scale), columns * scale - 1)
        top, bottom = max((rows - int(y1 / gcell)) * scale, 0), min((rows - int(y0 / gcell)) * scale, rows * scale - 1)
        pixels[top:bottom, left] = OUTLINE
        pixels[top:bottom, right] = OUTLINE
        pixels[top, left:right] = OUTLINE
        pixels[bottom, left:right] = OUTLINE
    write_png(arguments.png, pixels)

    worst = numpy.unravel_index(numpy.argmax(usage), usage.shape)
    figures = [
        f"gcell_um            {gcell:.3f}",
        f"segments            {len(segments)}",
        f"usage_max           {usage.max():.2f}",
        f"gcells_over_80      {int((usage > 0.8).sum())}",
        f"gcells_over_100     {int((usage > 1.0).sum())}",
        f"edges_over_tracks   {over}",
        f"worst_gcell_um      {(worst[1] + 0.5) * gcell:.1f} {(worst[0] + 0.5) * gcell:.1f}",
    ]
    print("\n".join(figures))
    if arguments.summary:
        open(arguments.summary, "w").write("\n".join(figures) + "\n")


if __name__ == "__main__":
    main()
