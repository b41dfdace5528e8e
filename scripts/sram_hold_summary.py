#!/usr/bin/env python3

import argparse
import re
import sys


def read_rows(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["macro", "master", "pin", "hold_requirement", "slack", "delay_cells"]:
            raise SystemExit(f"sram_hold_summary: {path} has no table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"sram_hold_summary: {path}:{number}: line not understood")
            macro, master, pin, requirement, slack, cells = fields
            try:
                rows.append((macro, master, pin, float(requirement), float(slack), int(cells)))
            except ValueError:
                raise SystemExit(f"sram_hold_summary: {path}:{number}: line not understood")
    if not rows:
        raise SystemExit(f"sram_hold_summary: {path} lists no SRAM input")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Sum up hold at the SRAM inputs by macro and pin group.")
    parser.add_argument("--table", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Hold at the SRAM inputs", "=======================", ""]
    misses = 0
    for entry in args.table:
        corner, _, path = entry.partition("=")
        groups = {}
        for macro, master, pin, requirement, slack, cells in read_rows(path):
            group = groups.setdefault((macro, master, re.sub(r"\[\d+\]$", "", pin)), [])
            group.append((requirement, slack, cells))
        lines += [f"{corner} corner", "-" * (len(corner) + 7), "",
                  f"{'macro':38}  {'pins':12}  {'n':>3}  {'hold ns':>13}  {'worst slack':>11}  {'delay cells':>11}",
                  ""]
        for (macro, master, pin), values in sorted(groups.items()):
            requirements = [value[0] for value in values]
            worst = min(value[1] for value in values)
            cells = [value[2] for value in values]
            misses += worst < 0
            lines.append(f"{macro:38}  {pin:12}  {len(values):3d}  {min(requirements):6.3f}-{max(requirements):6.3f}  "
                         f"{worst:+11.3f}  {max(cells):4d} max {sum(cells):4d}")
        lines.append("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"sram_hold_summary: {misses} pin groups with negative hold slack")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
