#!/usr/bin/env python3
# ============================================================================
# check_partition_power.py
# Partitions' own power before the cluster's IR analysis
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="report.json of each partition's whole run")
args = parser.parse_args()

# The top's IR analysis loads each partition with the power of that
# partition's own whole run, and reads no load at all where that run is
# missing, so the cluster's run must not start without one.
failed = 0
for path in args.reports:
    try:
        with open(path) as report_file:
            report = json.load(report_file)
        name = report["name"]
        power = float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  {path}: no partition power ({error.__class__.__name__}: {error})")
        failed += 1
        continue
    if power > 0.0:
        print(f"pass  {name}: {power:.2f} mW from {path}")
    else:
        print(f"FAIL  {name}: power {power} mW in {path}")
        failed += 1

print(f"{len(args.reports) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
