#!/usr/bin/env python3
# ============================================================================
# check_clock.py
# Clock skew and insertion delay of a routed level
# ============================================================================

import argparse
import sys

# ---------------------------------------------------------------- limits
# A port register may stand 30 ps from the mean arrival on either side, as
# the port budgets assume, so the registers of a clock spread over at most
# 60 ps. A partition's insertion delay is bounded so that the top can start
# it early by that much without a long trunk. The top's own registers come
# after a partition's pin by the partition's mean latency, about 250 ps,
# and the trunk to the farthest partition across the L takes about as much.
SKEW_PS = 60.0
INSERTION_PS = {"ppe_engine": 300.0, "ppe_table_access": 300.0, "ppe_cluster": 550.0}


def read_latencies(path):
    """{(clock, corner): [(kind, early, late, pin)]} from the stage's clock report."""
    found = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:5] != ["clock", "corner", "kind", "early_ps", "late_ps"]:
            raise ValueError(f"{path}: not a clock report")
        for number, line in enumerate(report, 2):
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: unread line")
            clock, corner, kind, early, late, pin = words
            found.setdefault((clock, corner), []).append((kind, float(early), float(late), pin))
    if not found:
        raise ValueError(f"{path}: no clock pin")
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks skew and insertion delay of a level's clock trees.")
    parser.add_argument("level", choices=sorted(INSERTION_PS))
    parser.add_argument("report", help="clock.txt of the level's final stage")
    arguments = parser.parse_args()

    try:
        latencies = read_latencies(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL  read: {error}")
        return 1

    failures = 0
    print(f"{'clock':8} {'corner':6} {'registers':>9} {'min ps':>8} {'max ps':>8} {'skew ps':>8}  result")
    for (clock, corner), pins in sorted(latencies.items()):
        registers = [(early + late) / 2 for kind, early, late, pin in pins if kind == "register"]
        if not registers:
            print(f"FAIL  {clock}/{corner}: no register")
            failures += 1
            continue
        skew = max(registers) - min(registers)
        insertion = max(late for kind, early, late, pin in pins if kind == "register")
        faults = []
        if skew > SKEW_PS:
            faults.append(f"skew over {SKEW_PS:.0f} ps")
        if insertion > INSERTION_PS[arguments.level]:
            faults.append(f"insertion over {INSERTION_PS[arguments.level]:.0f} ps")
        failures += bool(faults)
        print(f"{clock:8} {corner:6} {len(registers):9d} {min(registers):8.1f} {insertion:8.1f} {skew:8.1f}  "
              + ("FAIL " + ", ".join(faults) if faults else "pass"))
    print(f"{len(latencies) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
