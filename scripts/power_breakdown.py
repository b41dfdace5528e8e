#!/usr/bin/env python3
"""Break the sign-off power of a run down by class, unit, register group and SRAM."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


# CLASSES
# Cells that the layout adds carry the flow's own prefixes at the top level;
# the synthesized cells keep their unit's path.
SRAM = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_s?dfr")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|tap)")
DELAY = re.compile(r"^sg13g2_dlygate")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|scan_clk_trunk_|sram_clock_delay_|(dac|adc|hclk|scan)_clk_port|hclk_port)")
PORT_NAME = re.compile(r"^(input|output)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length|remap|clone)\d+$|^(scan_en|dac_reset)_tree_\d+_\d+$")
CLASSES = ["SRAM", "flip-flops", "clock tree", "clock gates", "combinational", "layout buffers",
           "hold cells", "port buffers", "tie cells", "spare cells", "physical cells"]


def cell_class(name, cell):
    top_level = "." not in name
    if top_level and name.startswith("spare_"):
        return "spare cells"
    if SRAM.match(cell):
        return "SRAM"
    if FLOP.match(cell):
        return "flip-flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if TIE.match(cell):
        return "tie cells"
    if PHYSICAL.match(cell):
        return "physical cells"
    if top_level and CLOCK_TREE_NAME.match(name):
        return "clock tree"
    if top_level and PORT_NAME.match(name):
        return "port buffers"
    if top_level and (HOLD_NAME.match(name) or DELAY.match(cell)):
        return "hold cells"
    if top_level and REPAIR_NAME.match(name):
        return "layout buffers"
    if top_level and not name.startswith("_") and not name.startswith("scan_out_gate_"):
        raise Unreadable(f"cell {name} ({cell}) is in no class")
    return "combinational"


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    if parts[0] == "u_tx" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# Bit indices and the synthesis suffix go; the rest names the register.
def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


# INPUTS
def read_instances(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise Unreadable(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Unreadable(f"{path}:{number}: a power that is not a number") from None
        rows.append({"name": fields[0], "cell": fields[1], "internal": internal, "switching": switching,
                     "leakage": leakage, "total": total})
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line)
        if not match:
            if line.strip():
                raise Unreadable(f"{path}:{number}: unparsed line")
            continue
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        name = match.group(2).lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = {"cell": match.group(1), "pins": pins}
    if not cells:
        raise Unreadable(f"{path}: no cell instances")
    return cells


# A flop is gated when a clock gate stands between it and the root, through
# the tree's buffers and inverters. The clock controllers' own gates sit at
# the root of every flop of their domain and do not count.
CONTROLLER = re.compile(r"^u_(dac|adc)_occ\.")

def behind_gate(name, netlist, drivers):
    net = netlist.get(name, {}).get("pins", {}).get("CLK")
    for _ in range(64):
        driver = netlist.get(drivers.get(net, ""))
        if driver is None:
            return False
        if CLOCK_GATE.match(driver["cell"]):
            return not CONTROLLER.match(drivers.get(net, ""))
        if not re.match(r"^sg13g2_(buf|inv)_", driver["cell"]):
            return False
        net = driver["pins"].get("A")
    return False


# REPORT
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[index]).ljust(widths[index]) for index in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[index]).ljust(widths[index]) for index in range(len(header))))
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="layout/final.v of the same run")
    parser.add_argument("--clock-rate", type=float, default=2.496e8,
                        help="transitions per second of a register clocked every dac_clk cycle")
    parser.add_argument("--holding-toggles", type=float, default=0.02,
                        help="output transitions per clock cycle under which a register group holds its value")
    parser.add_argument("--min-bits", type=int, default=4, help="smallest group worth a clock gate")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        netlist = read_netlist(arguments.netlist)
        for row in rows:
            row["class"] = cell_class(row["name"], row["cell"])
    except (Unreadable, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    total = sum(row["total"] for row in rows)
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        by_class[row["class"]][0] += 1
        by_class[row["class"]][1] += row["total"]
        if row["class"] != "physical cells":
            by_unit[unit_of(row["name"])][0] += 1
            by_unit[unit_of(row["name"])][1] += row["total"]
            if row["class"] == "flip-flops":
                by_unit[unit_of(row["name"])][2] += row["total"]

    # Clock leaf power is shared out over the leaf's sinks, so that a register
    # group carries the part of the tree that gating at its root would stop.
    drivers = {}
    for name, entry in netlist.items():
        for pin, net in entry["pins"].items():
            if pin in ("X", "Y", "GCLK"):
                drivers[net] = name
    power_of = {row["name"]: row for row in rows}
    leaf_sinks = defaultdict(list)
    for name, entry in netlist.items():
        if FLOP.match(entry["cell"]) and "CLK" in entry["pins"]:
            driver = drivers.get(entry["pins"]["CLK"])
            if driver is not None:
                leaf_sinks[driver].append(name)
    tree_share = defaultdict(float)
    for driver, sinks in leaf_sinks.items():
        row = power_of.get(driver)
        if row is not None and row["class"] == "clock tree":
            for sink in sinks:
                tree_share[sink] += row["total"] / len(sinks)

    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "internal": 0.0, "clock": 0.0, "toggles": 0.0,
                                  "tree": 0.0, "gated": 0})
    missing = []
    for row in rows:
        if row["class"] != "flip-flops":
            continue
        group = groups[group_of(row["name"])]
        clock = activity.get(f"{row['name']}.CLK")
        output = activity.get(f"{row['name']}.Q")
        if clock is None or output is None:
            missing.append(row["name"])
            continue
        group["flops"] += 1
        group["power"] += row["total"]
        group["internal"] += row["internal"]
        group["clock"] += clock
        group["toggles"] += output
        group["tree"] += tree_share.get(row["name"], 0.0)
        if behind_gate(row["name"], netlist, drivers):
            group["gated"] += 1
    if missing:
        print(f"power_breakdown: {len(missing)} flops have no clock or output activity, first {missing[0]}",
              file=sys.stderr)
        return 1

    holding = []
    for name, group in groups.items():
        clock_per_flop = group["clock"] / group["flops"]
        cycles = clock_per_flop / 2.0
        toggles_per_cycle = group["toggles"] / group["flops"] / cycles if cycles else 0.0
        if clock_per_flop >= 0.01 * arguments.clock_rate and toggles_per_cycle < arguments.holding_toggles:
            holding.append((name, group, toggles_per_cycle, clock_per_flop / arguments.clock_rate))
    holding.sort(key=lambda item: -item[1]["power"])

    out = [f"Power of the workload run: {milliwatts(total)} mW over {len(rows)} instances.\n\n",
           "By class\n--------\n\n",
           table(["class", "cells", "mW", "share"],
                 [[name, by_class[name][0], milliwatts(by_class[name][1]), f"{100 * by_class[name][1] / total:.1f}%"]
                  for name in CLASSES if name in by_class]),
           "\nBy unit\n-------\n\n",
           table(["unit", "cells", "mW", "flip-flops mW"],
                 [[name, value[0], milliwatts(value[1]), milliwatts(value[2])]
                  for name, value in sorted(by_unit.items(), key=lambda item: -item[1][1])]),
           "\nBy SRAM\n-------\n\n",
           table(["instance", "cell", "mW"],
                 [[row["name"], row["cell"], milliwatts(row["total"])]
                  for row in sorted(rows, key=lambda row: -row["total"]) if row["class"] == "SRAM"]),
           "\nRegister groups that hold on most clock edges\n"
           "---------------------------------------------\n\n",
           f"Fewer than {arguments.holding_toggles} output transitions per clock edge that the group receives. "
           f"'clocked' is the share of dac_clk cycles ({arguments.clock_rate:.4g} transitions/s) that reach the "
           "group, and 'behind a gate' counts the flops with a clock gate of their unit between them and the "
           "root. The saving assumes the group's internal power and its share of the clock leaves stop while "
           "the group holds.\n\n"]
    holding_rows = []
    saving_flops = saving_tree = 0.0
    small = [0, 0, 0.0, 0.0, 0.0]
    for name, group, toggles, clocked in holding:
        flops_saving = group["internal"] * (1.0 - min(1.0, toggles))
        tree_saving = group["tree"] * (1.0 - min(1.0, toggles))
        if group["flops"] < arguments.min_bits:
            small = [small[0] + 1, small[1] + group["flops"], small[2] + group["power"], small[3] + group["tree"],
                     small[4] + flops_saving + tree_saving]
            continue
        saving_flops += flops_saving
        saving_tree += tree_saving
        holding_rows.append([name, group["flops"], group["gated"], f"{clocked:.2f}", f"{toggles:.4f}",
                             milliwatts(group["power"]),
                             milliwatts(group["tree"]), milliwatts(flops_saving + tree_saving)])
    holding_rows.append([f"{small[0]} groups under {arguments.min_bits} flops", small[1], "", "", "",
                         milliwatts(small[2]), milliwatts(small[3]), milliwatts(small[4])])
    out.append(table(["register group", "flops", "behind a gate", "clocked", "toggles/cycle", "flops mW",
                      "leaf share mW",
                      "saving mW"], holding_rows))
    out.append(f"\n{len(holding_rows) - 1} groups of at least {arguments.min_bits} flops, "
               f"{sum(row[1] for row in holding_rows[:-1])} flops: {milliwatts(saving_flops)} mW in the flops "
               f"and {milliwatts(saving_tree)} mW of leaf share. Groups under {arguments.min_bits} flops are "
               "not worth a gate of their own.\n")
    Path(arguments.report).write_text("".join(out))
    print("".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
