#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
AREA_CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
AREA_VALUE = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# Kinds
REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|tiehi|tielo)_?")
MACRO = re.compile(r"^RM_IHPSG13_")


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = AREA_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA_VALUE.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(instance):
    name = instance.lstrip("\\")
    if "." not in name:
        return "(top)"
    return name.split(".", 1)[0]


def count(netlist, known_cells):
    units = defaultdict(lambda: defaultdict(int))
    modules = 0
    with open(netlist) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if stripped.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, instance = match.groups()
            if known_cells and cell not in known_cells:
                raise SystemExit(f"{netlist}:{number}: cell {cell} is in no Liberty file given")
            units[unit_of(instance)][cell] += 1
    if modules != 1:
        raise SystemExit(f"{netlist}: expected one flat module, found {modules}")
    if not units:
        raise SystemExit(f"{netlist}: no cell instances found")
    return units


def summarize(units, areas):
    rows = []
    for unit in sorted(units):
        cells = units[unit]
        row = {"unit": unit, "cells": 0, "logic": 0, "registers": 0, "clock_gates": 0, "macros": 0, "area": 0.0}
        for cell, number in cells.items():
            row["cells"] += number
            row["area"] += number * areas.get(cell, 0.0)
            if MACRO.match(cell):
                row["macros"] += number
            elif REGISTER.match(cell):
                row["registers"] += number
            elif CLOCK_GATE.match(cell):
                row["clock_gates"] += number
            if not BUFFER.match(cell) and not MACRO.match(cell):
                row["logic"] += number
        rows.append(row)
    total = {"unit": "total"}
    for key in ("cells", "logic", "registers", "clock_gates", "macros", "area"):
        total[key] = sum(row[key] for row in rows)
    return rows, total


def text_table(rows, total):
    header = f"{'unit':<16} {'cells':>8} {'logic':>8} {'registers':>10} {'gates':>6} {'macros':>7} {'area_um2':>12}"
    lines = [header, "-" * len(header)]
    for row in rows + [total]:
        lines.append(f"{row['unit']:<16} {row['cells']:>8} {row['logic']:>8} {row['registers']:>10} "
                     f"{row['clock_gates']:>6} {row['macros']:>7} {row['area']:>12.1f}")
    return "\n".join(lines)


def rst_table(rows, total):
    lines = [
        ".. list-table:: Cells by unit after synthesis (logic excludes buffers, inverters and ties)",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - cells",
        "     - logic",
        "     - registers",
        "     - clock gates",
        "     - macros",
        "     - area (um2)",
    ]
    for row in rows + [total]:
        lines.append(f"   * - {row['unit']}")
        for key in ("cells", "logic", "registers", "clock_gates", "macros"):
            lines.append(f"     - {row[key]:,}")
        lines.append(f"     - {row['area']:,.0f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by top-level unit.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    parser.add_argument("--rst", help="also write the table as reStructuredText")
    arguments = parser.parse_args()

    areas = read_areas(arguments.lib)
    if arguments.lib and not areas:
        raise SystemExit("no cell areas found in the Liberty files given")
    units = count(arguments.netlist, set(areas) if areas else None)
    rows, total = summarize(units, areas)
    print(text_table(rows, total))
    if arguments.rst:
        with open(arguments.rst, "w") as output:
            output.write(rst_table(rows, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
