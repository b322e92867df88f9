#!/usr/bin/env python3
# ============================================================================
# check_routed.py
# Threshold share, utilization and channels of a routed level
# ============================================================================

import argparse
import glob
import os
import sys

from check_floorplan import Checks, box_of, overlap, read_def, read_sizes

# ---------------------------------------------------------------- limits
# SLVT cells are at most 32% of the cells, fillers and taps left out. A
# partition's utilization at the routed stage keeps its target as a floor,
# and may grow by what the clock tree and hold repair add, up to 70%, above
# which detailed routing of these rows was not tried. Channels between
# partitions are at most 12 um, and a gap beside a macro is closed or at
# least 6 um.
SLVT_SHARE = 0.32
TARGETS = {"ppe_engine": 0.52, "ppe_table_access": 0.54}
CEILING = 0.70
PARTITION_CHANNEL = 12.0
CLOSED_GAP = 0.5
NARROWEST_CHANNEL = 6.0
SPACERS = ("FILLER", "TAPCELL", "DECAP")


def gaps_between(boxes):
    """(one, other, gap) for each pair of boxes that face each other across x or y with nothing between."""
    found = []
    for one, box in sorted(boxes.items()):
        for other, other_box in sorted(boxes.items()):
            if other == one:
                continue
            if min(box[3], other_box[3]) - max(box[1], other_box[1]) > 0 and other_box[0] >= box[2] - 1e-3:
                between = [box[2], max(box[1], other_box[1]), other_box[0], min(box[3], other_box[3])]
                if not any(overlap(between, third) > 1e-6 for name, third in boxes.items() if name not in (one, other)):
                    found.append((one, other, other_box[0] - box[2]))
            if min(box[2], other_box[2]) - max(box[0], other_box[0]) > 0 and other_box[1] >= box[3] - 1e-3:
                between = [max(box[0], other_box[0]), box[3], min(box[2], other_box[2]), other_box[1]]
                if not any(overlap(between, third) > 1e-6 for name, third in boxes.items() if name not in (one, other)):
                    found.append((one, other, other_box[1] - box[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks a routed level's threshold share, utilization and channels.")
    parser.add_argument("level", choices=sorted(TARGETS) + ["ppe_cluster"])
    parser.add_argument("def_file")
    parser.add_argument("--build", default="build/flow", help="build folder of the partitions, for the cluster")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fake*.lef")))
    if arguments.level == "ppe_cluster":
        lef_files += [os.path.join(arguments.build, name, "views_slow", f"{name}.lef") for name in sorted(TARGETS)]
    missing = [path for path in lef_files + [arguments.def_file] if not os.path.exists(path)]
    if not lef_files or missing:
        print(f"FAIL  read: missing {' '.join(missing) or 'LEF in ' + platform}")
        return 1
    sizes = read_sizes(lef_files)
    design = read_def(arguments.def_file)
    checks = Checks()

    components = design["components"]
    unknown = sorted({one["master"] for one in components.values() if one["master"] not in sizes})
    checks.expect("read/masters", not unknown, "every master has a size" if not unknown else f"no size for {' '.join(unknown[:5])}")
    blocks = {name: one for name, one in components.items() if one["master"].startswith(("fake", "ppe_"))}
    cells = {name: one for name, one in components.items() if name not in blocks and not one["master"].startswith(SPACERS)}
    checks.expect("read/cells", bool(cells), f"{len(cells)} cells")

    # Threshold share
    slvt = sum(1 for one in cells.values() if one["master"].endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    checks.expect("slvt", share <= SLVT_SHARE, f"{slvt} of {len(cells)} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%)")

    # Utilization of a partition: cells and taps over the core less the macros
    boxes = {name: box_of(one, sizes) for name, one in blocks.items() if one["x"] is not None}
    if arguments.level in TARGETS:
        rows = design["rows"]
        row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
        core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows) + row_height]
        for box in boxes.values():
            core = [min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3])]
        taps = [one for one in components.values() if one["master"].startswith("TAPCELL")]
        cell_area = sum(sizes[one["master"]][0] * sizes[one["master"]][1] for one in list(cells.values()) + taps if one["master"] in sizes)
        macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
        utilization = cell_area / ((core[2] - core[0]) * (core[3] - core[1]) - macro_area)
        target = TARGETS[arguments.level]
        checks.expect("utilization", target <= utilization <= CEILING,
                      f"{100 * utilization:.1f}% of the core less the macros (target {100 * target:.0f}%, at most {100 * CEILING:.0f}%)")

        # Channels beside macros
        for one, other, gap in gaps_between({**boxes, **{f"core_{side}": box for side, box in (
                ("west", [core[0] - 1, core[1], core[0], core[3]]), ("east", [core[2], core[1], core[2] + 1, core[3]]))}}):
            checks.expect(f"channels/{one}/{other}", gap <= CLOSED_GAP or gap >= NARROWEST_CHANNEL, f"{gap:.2f} um")
    else:
        for one, other, gap in gaps_between(boxes):
            checks.expect(f"channels/{one}/{other}", gap <= PARTITION_CHANNEL, f"{gap:.2f} um (at most {PARTITION_CHANNEL:.0f} um)")

    for line in checks.failures:
        print(f"FAIL  {line}")
    for line in checks.passes:
        print(f"pass  {line}")
    print(f"{len(checks.passes)} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
