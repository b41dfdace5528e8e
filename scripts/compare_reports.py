#!/usr/bin/env python3
"""Worst setup and hold slack per mode and corner of two sign-off reports, as a table."""

import argparse
import json
import sys

MODES = ("func", "capture", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))


def worst(report, check, mode, corner):
    figures = report["checks"]["slack"]["figures"]
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        raise SystemExit(f"compare_reports: {key} is missing from a report")
    return figures[key]["value"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = json.load(open(arguments.before))
    after = json.load(open(arguments.after))
    rows = []
    for mode in MODES:
        for label, corner in CORNERS:
            cells = [mode, label]
            for check in ("setup", "hold"):
                old, new = worst(before, check, mode, corner), worst(after, check, mode, corner)
                cells += [f"{old:+.3f}", f"{new:+.3f}"]
            rows.append(cells)
    header = ["mode", "corner", "WNS before", "WNS after", "hold before", "hold after"]
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("   * - " + "\n     - ".join(row))
    print("\nSlack in ns; TNS is 0 wherever WNS is not negative.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
