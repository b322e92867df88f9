#!/usr/bin/env python3
# ============================================================================
# compare_flat.py
# Flat cluster slack against the top's own sign-off slack
# ============================================================================

import argparse
import json
import os
import sys

RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def main():
    parser = argparse.ArgumentParser(description="Holds the flat timing runs to zero slack and sets them beside sign-off's.")
    parser.add_argument("folder", help="folder of the flat runs' results")
    parser.add_argument("report", help="report.json of the cluster's whole sign-off run")
    arguments = parser.parse_args()

    figures = {}
    if os.path.exists(arguments.report):
        figures = json.load(open(arguments.report)).get("figures", {})
    else:
        print(f"FAIL  read: no sign-off report {arguments.report}")

    failed = 0 if figures else 1
    print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'TNS ps':>9} {'hold ps':>9} {'top setup':>10} {'top hold':>9}  result")
    for mode, corner in RUNS:
        path = os.path.join(arguments.folder, f"{mode}.{corner}.txt")
        try:
            words = open(path).read().split()
            setup, tns, hold = (float(value) for value in words[2:5])
        except (OSError, ValueError):
            print(f"FAIL  {mode}/{corner}: no result in {path}")
            failed += 1
            continue
        name = CORNER_NAMES[corner]
        top_setup = figures.get(f"setup_slack_{mode}_{name}_ns")
        top_hold = figures.get(f"hold_slack_{mode}_{name}_ns")
        shown = [f"{1000 * value:10.1f}" if value is not None else f"{'-':>10}" for value in (top_setup, top_hold)]
        passed = setup >= 0 and hold >= 0
        failed += not passed
        print(f"{mode:6} {corner:6} {setup:9.1f} {tns:9.1f} {hold:9.1f} {shown[0]} {shown[1]}  {'pass' if passed else 'FAIL'}")
    print(f"{len(RUNS) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
