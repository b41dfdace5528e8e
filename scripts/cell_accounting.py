#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

BUFFER_BOUND = 7800
LEVEL_BOUND = 6
CLOCK_PORTS = ("dac_clk", "adc_clk", "hclk", "scan_clk")
SCAN_ENABLE = "scan_en"
DAC_RESET = "dac_rst_n"
DAC_SYNCHRONIZER = re.compile(r"u_dac_rst_sync\.stage2\b")

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
MUX = re.compile(r"^sg13g2_mux2")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# CLASSES
# In the order they are tried. A name decides before a cell type, because
# the repairs resize the cells that they insert, such as a port buffer that
# became a delay cell.
CLASSES = [
    ("physical", "physical cells (fill, decap, tap, antenna)"),
    ("spare", "spare cells and their ties (spare_*)"),
    ("macro", "SRAM macros"),
    ("tie", "tie cells"),
    ("clock", "clock tree cells (clkbuf_*, trunks, SRAM clock delays, buffers, inverters and muxes on clock paths)"),
    ("port", "port buffers (input*, output*, *_port*)"),
    ("hold", "hold and delay cells (hold*, other sg13g2_dlygate*)"),
    ("tree", "planned distributions of scan_en and the dac_clk reset (scan_en_tree_*, dac_reset_tree_*)"),
    ("repair", "layout repair buffers (rebuffer*, fanout*, load_slew*, split*, wire*, max_cap*, max_length*, clone*)"),
    ("remap", "logic rebuilt by the layout repair (remap*)"),
    ("scan", "scan output gates (scan_out_gate_*)"),
    ("eco", "ECO patch cells (eco*_cell*)"),
    ("synthesis_buffer", "synthesis buffers and inverters"),
    ("synthesis_logic", "function logic from synthesis"),
]
LABELS = dict(CLASSES)

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clkinv|cts_|scan_clk_trunk_|sram_clock_delay_)")
PORT_NAME = re.compile(r"^(input\d+|output\d+)$|_port")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length|clone)\d+$")
REMAP_NAME = re.compile(r"^remap\d+$")
TREE_NAME = re.compile(r"^(scan_en|dac_reset)_tree_\d+_\d+$")
SCAN_NAME = re.compile(r"^scan_out_gate_\d+$")
ECO_NAME = re.compile(r"^eco\d+_cell\d+$")
# Synthesis numbers its own cells (_123_), names registers after their
# signal with a $ suffix, and keeps the RTL's instance names (u_*).
SYNTHESIS_NAME = re.compile(r"(^|\.)_\d+_$|\$|(^|\.)u_\w+$|(^|\.)clockgate\$?_?\d*$")


class Failure(Exception):
    pass


# LIBERTY
def read_directions(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell and pin:
                    cells[cell].setdefault(pin, match.group(1))
    if not cells:
        raise Failure("no cells in the Liberty files given")
    return cells


# NETLIST
def net_names(value):
    value = value.strip()
    if value.startswith("{"):
        value = value.strip("{} \n")
    names = []
    for item in value.split(","):
        item = item.strip()
        if item:
            names.append(item.lstrip("\\").strip())
    return names


def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: expected one flat module, found {len(modules)}")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(.*?);", text, re.S | re.M):
        for name in match.group(1).split(","):
            inputs.add(re.sub(r"\[.*?\]\s*", "", name).strip().lstrip("\\"))
    cells = {}
    driver = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\").strip()
        if master not in directions:
            raise Failure(f"{path}: cell {master} of {name} is in no Liberty file given")
        pins = {}
        for pin, value in CONNECTION.findall(body):
            nets = net_names(value)
            pins[pin] = nets
            direction = directions[master].get(pin) or directions[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise Failure(f"{path}: {name} ({master}) has a pin {pin} that Liberty does not give")
            for index, net in enumerate(nets):
                if re.match(r"^\d+'[bh]", net):
                    continue
                if direction == "output":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"))
        cells[name] = {"master": master, "pins": pins}
    if not cells:
        raise Failure(f"{path}: no cell instances found")
    for port in inputs:
        driver.setdefault(port, ("PORT", port))
    return cells, driver, loads


def output_nets(cell):
    return [net for pin, nets in cell["pins"].items() if pin in ("X", "Y", "GCLK") for net in nets]


# CLOCK PATHS
# Buffers, inverters and muxes between a clock port and the clock pins of
# registers and SRAMs belong to the tree, through the clock gates too.
def clock_path_cells(cells, loads):
    found = set()
    queue = deque(port for port in CLOCK_PORTS)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            cell = cells[name]
            master = cell["master"]
            passes = (BUFFER.match(master) and pin == "A") or (MUX.match(master) and pin in ("A0", "A1")) \
                or (CLOCK_GATE.match(master) and pin == "CLK")
            if not passes:
                continue
            if not CLOCK_GATE.match(master):
                found.add(name)
            for output in output_nets(cell):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return found


def classify(name, master, on_clock_path):
    leaf = name.rsplit(".", 1)[-1]
    if PHYSICAL.match(master):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("RM_IHPSG13_"):
        return "macro"
    if re.match(r"^sg13g2_tie(lo|hi)$", master):
        return "tie"
    if CLOCK_NAME.match(leaf) or (name in on_clock_path and (BUFFER.match(master) or MUX.match(master))):
        return "clock"
    if PORT_NAME.search(leaf):
        return "port"
    if HOLD_NAME.match(leaf):
        return "hold"
    if TREE_NAME.match(leaf):
        return "tree"
    if REPAIR_NAME.match(leaf):
        return "repair"
    if REMAP_NAME.match(leaf):
        return "remap"
    if SCAN_NAME.match(leaf):
        return "scan"
    if ECO_NAME.match(leaf):
        return "eco"
    if SYNTHESIS_NAME.search(name):
        return "synthesis_buffer" if BUFFER.match(master) else "synthesis_logic"
    if master.startswith("sg13g2_dlygate"):
        return "hold"
    return None


# LEVELS
# Buffer and inverter stages from a source net to the farthest sink that is
# no buffer. A buffer on a net of the clock tree counts like any other.
def levels_from(net, cells, loads):
    deepest = 0
    sinks = 0
    queue = deque([(net, 0)])
    seen = {net}
    while queue:
        current, depth = queue.popleft()
        for name, pin in loads.get(current, []):
            cell = cells[name]
            if BUFFER.match(cell["master"]) and pin == "A":
                for output in output_nets(cell):
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, depth + 1))
            else:
                sinks += 1
                deepest = max(deepest, depth)
    if sinks == 0:
        raise Failure(f"no sinks behind net {net}")
    return deepest, sinks


def source_through_buffers(net, cells, driver):
    seen = set()
    while net not in seen:
        seen.add(net)
        source = driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "PORT" or not BUFFER.match(cells[name]["master"]):
            return source
        net = cells[name]["pins"]["A"][0]
    return None


# The reset test mux selects the pin in test mode and the synchronizer's
# second stage otherwise.
def dac_reset_net(cells, driver):
    found = []
    for name, cell in cells.items():
        if not MUX.match(cell["master"]):
            continue
        sources = set()
        for pin in ("A0", "A1"):
            source = source_through_buffers(cell["pins"].get(pin, [""])[0], cells, driver)
            if source is None:
                continue
            if source[0] == "PORT":
                sources.add(source[1])
            elif DAC_SYNCHRONIZER.search(source[0]):
                sources.add("synchronizer")
        if sources == {DAC_RESET, "synchronizer"}:
            found.append((name, cell["pins"]["X"][0]))
    if len(found) != 1:
        raise Failure(f"expected one reset test mux between {DAC_RESET} and its synchronizer, found {len(found)}")
    return found[0]


# SPARE CELLS
# A spare gate is used when its output pin is on a net of the DEF's NETS
# section. Routing points are numbers, so only connections match a spare's
# name there.
SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_(\w+)$")
DEF_CONNECTION = re.compile(r"\(\s*(spare_\d+_\d+_\w+)\s+(\w+)\s*\)")


def read_spares(path, directions):
    masters = {}
    connected = set()
    sections = set()
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", text)
                if match:
                    section = match.group(1)
                    sections.add(section)
                continue
            if text.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"^-\s+(spare_\S+)\s+(\S+)", text)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif "spare_" in text:
                connected.update(DEF_CONNECTION.findall(text))
    missing = {"COMPONENTS", "NETS"} - sections
    if missing:
        raise Failure(f"{path}: no {' or '.join(sorted(missing))} section")

    clusters = defaultdict(dict)
    types = []
    ties = 0
    for name, master in masters.items():
        match = SPARE_NAME.match(name)
        if match is None:
            raise Failure(f"{path}: spare {name} is in no cluster")
        cluster, suffix = match.groups()
        if suffix.startswith("tie_"):
            ties += 1
            continue
        if master not in directions:
            raise Failure(f"{path}: cell {master} of {name} is in no Liberty file given")
        outputs = [pin for pin, direction in directions[master].items() if direction == "output"]
        if not outputs:
            raise Failure(f"{path}: {name} ({master}) has no output pin")
        kind = re.sub(r"_\d+$", "", suffix)
        if kind not in types:
            types.append(kind)
        clusters[cluster][suffix] = (kind, any((name, pin) in connected for pin in outputs))
    if not clusters:
        raise Failure(f"{path}: no spare gates")
    return clusters, types, ties


def spare_rows(clusters, types):
    rows = []
    left_total = Counter()
    used_total = Counter()
    for cluster in sorted(clusters, key=lambda name: [int(part) for part in name.split("_")[1:]]):
        gates = clusters[cluster]
        used = sorted(suffix for suffix, (kind, is_used) in gates.items() if is_used)
        left = Counter(kind for kind, is_used in gates.values() if not is_used)
        left_total.update(left)
        used_total.update(kind for kind, is_used in gates.values() if is_used)
        rows.append([cluster, ", ".join(used) or "-"] + [str(left[kind]) for kind in types]
                    + [str(sum(left.values()))])
    rows.append(["total used", str(sum(used_total.values()))] + [str(used_total[kind]) for kind in types]
                + [str(sum(used_total.values()))])
    rows.append(["total left", "-"] + [str(left_total[kind]) for kind in types] + [str(sum(left_total.values()))])
    return rows, sum(used_total.values()), sum(left_total.values())


# REPORT
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a final netlist by class.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file for pin directions")
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the spare cells used and left by cluster")
    parser.add_argument("--max", type=int, nargs="?", const=BUFFER_BOUND,
                        help=f"fail when the buffers, inverters and delay cells pass this bound ({BUFFER_BOUND})")
    parser.add_argument("--max-levels", type=int, nargs="?", const=LEVEL_BOUND,
                        help=f"fail when a distribution has more buffer stages ({LEVEL_BOUND})")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lib)
        cells, driver, loads = read_netlist(args.netlist, directions)
        on_clock_path = clock_path_cells(cells, loads)

        by_class = Counter()
        buffers_by_class = Counter()
        unknown = []
        for name, cell in cells.items():
            kind = classify(name, cell["master"], on_clock_path)
            if kind is None:
                unknown.append(f"{name} ({cell['master']})")
                continue
            by_class[kind] += 1
            if BUFFER.match(cell["master"]):
                buffers_by_class[kind] += 1
        if unknown:
            raise Failure(f"{len(unknown)} cell{'s' if len(unknown) != 1 else ''} in no class, such as " + ", ".join(unknown[:5]))

        counted = [kind for kind, _ in CLASSES if kind not in ("clock", "port", "spare", "physical")]
        figure = sum(buffers_by_class[kind] for kind in counted)
        from_synthesis = buffers_by_class["synthesis_buffer"]

        scan_levels = levels_from(SCAN_ENABLE, cells, loads)
        mux, reset_net = dac_reset_net(cells, driver)
        reset_levels = levels_from(reset_net, cells, loads)
        if args.def_file:
            clusters, spare_types, spare_ties = read_spares(args.def_file, directions)
            spare_table, spares_used, spares_left = spare_rows(clusters, spare_types)
    except (Failure, OSError) as error:
        print(f"cell_accounting: FAIL: {error}")
        return 1

    rows = [[LABELS[kind], str(by_class[kind]), str(buffers_by_class[kind])] for kind, _ in CLASSES]
    rows.append(["total", str(sum(by_class.values())), str(sum(buffers_by_class.values()))])
    level_rows = [
        [f"{SCAN_ENABLE} from its port", str(scan_levels[0]), str(scan_levels[1]), str(LEVEL_BOUND)],
        [f"dac_clk domain reset from the test mux {mux}", str(reset_levels[0]), str(reset_levels[1]), str(LEVEL_BOUND)],
    ]

    print(f"cell accounting of {args.netlist}")
    for row in rows:
        print(f"  {row[1]:>7} {row[2]:>7}  {row[0]}")
    print(f"figure: {figure} buffers, inverters and delay cells outside the clock tree, port buffers and spares "
          f"({from_synthesis} from synthesis, {figure - from_synthesis} from the layout), bound {BUFFER_BOUND}")
    for row in level_rows:
        print(f"levels: {row[1]} buffer stages to the farthest of {row[2]} sinks, {row[0]}, bound {LEVEL_BOUND}")
    if args.def_file:
        spare_header = ["cluster", "used"] + [f"{kind} left" for kind in spare_types] + ["left"]
        print(f"spare cells of {args.def_file}")
        print("  " + " ".join(f"{value:>10}" for value in ["cluster", "used"] + spare_types + ["left"]))
        for row in spare_table:
            print("  " + " ".join(f"{value:>10}" for value in row))
        print(f"spares: {len(clusters)} clusters, {spares_used + spares_left} spare gates and {spare_ties} ties, "
              f"{spares_used} used, {spares_left} left")

    if args.rst:
        lines = ["Cell accounting", "===============", "", f"Netlist ``{args.netlist}``.", ""]
        lines += rst_table(["class", "cells", "buffers, inverters, delay cells"], rows)
        lines += ["", f"Buffers, inverters and delay cells outside the clock tree, the port buffers and the "
                      f"spares: {figure} ({from_synthesis} from synthesis, {figure - from_synthesis} from the "
                      f"layout), bound {BUFFER_BOUND}.", ""]
        lines += rst_table(["distribution", "buffer stages", "sinks", "bound"], level_rows)
        if args.def_file:
            lines += ["", "Spare cells", "-----------", "",
                      f"DEF ``{args.def_file}``: {len(clusters)} clusters, {spares_used} spare gates used and "
                      f"{spares_left} left. A gate is used when its output is on a net.", ""]
            lines += rst_table(spare_header, spare_table)
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    failed = False
    if args.max is not None and figure > args.max:
        print(f"cell_accounting: FAIL: {figure} buffers, inverters and delay cells pass the bound of {args.max}")
        failed = True
    if args.max_levels is not None:
        for row in level_rows:
            if int(row[1]) > args.max_levels:
                print(f"cell_accounting: FAIL: {row[0]} has {row[1]} buffer stages, bound {args.max_levels}")
                failed = True
    if args.max is None and args.max_levels is None:
        print("cell_accounting: bounds not checked")
    elif not failed:
        print("cell_accounting: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
