#!/usr/bin/env python3
"""Buffers, inverters and delay cells of a finished layout by cause.

Reads what scripts/buffer_causes.tcl wrote from the stage checkpoints and the
finished database, the stage logs, the SRAM hold tables and the cell
accounting report. The cells counted are those of the cell accounting (the
buffers, inverters and delay cells outside the clock tree, the port buffers
and the spares), found by the same classes. Each is given the stage whose
checkpoint first holds it and what it serves, as far as the netlist, the
checkpoints, the logs and the timing tell; where they do not tell, the class
says so. For every buffer and delay cell the removal estimate gives the hold
slack left in each mode at each corner, the setup slack, and the fanout and
capacitance of the joined net. It judges each cell alone, and does not time
the joined net's slew.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_accounting as accounting  # noqa: E402

FANOUT_LIMIT = 8
COUNTED = [kind for kind, _ in accounting.CLASSES if kind not in ("clock", "port", "spare", "physical")]

STAGES = [
    ("1_floorplan", "synthesis"),
    ("2_pins", "pins"),
    ("3_scan_swap", "scan swap"),
    ("4_pdn", "power grid"),
    ("5_place", "timing-driven global placement"),
    ("6_scan_stitch", "scan stitch"),
    ("7_detail_place", "ties, spares, planned trees, repair after the stitch"),
    ("8_cts", "clock trees"),
    ("9_cts_repair", "repair after the trees"),
    ("10_groute", "repair on the global routes"),
    ("11_droute", "detailed routing"),
    ("12_finish", "finish"),
]
STAGE_LABEL = dict(STAGES)
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
SPAN_BINS = [(150, "up to 150 um"), (400, "150 to 400 um"), (1000, "400 to 1,000 um"), (None, "over 1,000 um")]

# Pins whose polarity a reset, set, enable or scan value fixes
POLARITY_PINS = {"RESET_B", "SET_B", "GATE", "SCE", "TE", "S"}
# Inverting gates of the kit that have no form without the inverter
NO_TRUE_FORM = re.compile(r"^sg13g2_(a22oi|a221oi|o21ai)_")
INVERTING = re.compile(r"^sg13g2_(nand\d+b?|nor\d+b?|a21oi)_")
FLOP = re.compile(r"^sg13g2_s?df")
DELAY = re.compile(r"^sg13g2_dlygate")
INVERTER = re.compile(r"^sg13g2_inv_")


class Failure(Exception):
    pass


# LIBERTY: directions, input capacitance and output capacitance limits
def read_liberty(paths):
    capacitance = {}
    limit = {}
    for path in paths:
        cell = pin = None
        default_limit = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*default_max_capacitance\s*:\s*([\d.eE+-]+)", line)
                if match:
                    default_limit = float(match.group(1))
                match = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell and pin and match.group(1) == "output" and default_limit is not None:
                    limit.setdefault((cell, pin), default_limit)
                match = re.match(r"^\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", line)
                if match and cell and pin:
                    capacitance.setdefault((cell, pin), float(match.group(1)))
                match = re.match(r"^\s*max_capacitance\s*:\s*([\d.eE+-]+)\s*;", line)
                if match and cell and pin:
                    limit[(cell, pin)] = float(match.group(1))
    if not capacitance:
        raise Failure("no pin capacitance in the Liberty files given")
    return capacitance, limit


# CHECKPOINTS
def read_instances(path):
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise Failure(f"{path}:{number}: line not understood")
            names.add(fields[0])
    if not names:
        raise Failure(f"{path} lists no instance")
    return names


def read_cells(path):
    cells = {}
    place = {}
    driver = {}
    loads = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split(" | ")
            head = parts[0].split()
            if len(parts) != 3 or len(head) != 4:
                raise Failure(f"{path}:{number}: line not understood")
            name, master, x, y = head
            pins = {}
            for side, text in (("in", parts[1]), ("out", parts[2])):
                for entry in filter(None, text.split(",")):
                    pin, _, net = entry.partition("=")
                    if not net:
                        raise Failure(f"{path}:{number}: pin {entry} has no net")
                    pins[pin] = [net]
                    if side == "out":
                        driver[net] = (name, pin)
                    else:
                        loads[net].append((name, pin))
            cells[name] = {"master": master, "pins": pins}
            place[name] = (int(x) / 1000.0, int(y) / 1000.0)
    if not cells:
        raise Failure(f"{path} lists no cell")
    return cells, place, driver, loads


def read_timing(path, names):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["cell", "setup_slack", "hold_slack", "in_arrival_max", "out_arrival_max", "in_arrival_min",
                    "out_arrival_min", "out_slew", "in_cap", "out_cap"]
        if header != expected:
            raise Failure(f"{path} has no timing table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise Failure(f"{path}:{number}: line not understood")
            values = {}
            for key, text in zip(expected[1:], fields[1:]):
                if text == "none":
                    values[key] = None
                    continue
                try:
                    values[key] = float(text)
                except ValueError:
                    raise Failure(f"{path}:{number}: {key} {text} is not a number")
            table[fields[0]] = values
    missing = names - set(table)
    if missing:
        raise Failure(f"{path} has no row for {len(missing)} cells, such as {sorted(missing)[0]}")
    return table


def read_sram_hold(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["macro", "master", "pin", "hold_requirement", "slack", "delay_cells"]:
            raise Failure(f"{path} has no SRAM hold table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: line not understood")
            try:
                rows[(fields[0], fields[2])] = (float(fields[3]), float(fields[4]), int(fields[5]))
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood")
    if not rows:
        raise Failure(f"{path} lists no SRAM input")
    return rows


# STAGE LOGS
# What each repair says that it did. Only lines of these forms are read.
LOG_LINES = [
    (re.compile(r"Inserted (\d+) hold buffers"), "hold buffers inserted"),
    (re.compile(r"Inserted (\d+) buffers in \d+ nets"), "buffers inserted by electrical repair"),
    (re.compile(r"RSZ-0040\] Inserted (\d+) buffers"), "buffers inserted by setup repair"),
    (re.compile(r"Removed (\d+) buffers"), "buffers removed by setup repair"),
    (re.compile(r"repair_design delta area: ([\d.]+) um"), "placement repair area, um2"),
    (re.compile(r"constant pins behind \d+ tie cells and (\d+) buffers and inverters, which are removed"),
     "buffers and inverters removed from constant nets"),
    (re.compile(r"added (\d+), moved \d+, removed \d+ buffers behind them"), "buffers added behind tie cells"),
    (re.compile(r"(\d+) slew, capacitance and fanout violations on the global routes"),
     "electrical violations on the global routes (repair runs if not 0)"),
    (re.compile(r"Inserted (\d+) \S+ input buffers"), "input port buffers"),
    (re.compile(r"Inserted (\d+) \S+ output buffers"), "output port buffers"),
]


# The repair on the global routes runs its setup repair when the worst
# setup slack before it is under 0.02 ns: the first slack that its func log
# prints.
TRIGGER_LOG = "10_groute_func.log"
TRIGGER_LINE = re.compile(r"^worst slack max (\S+)")
TRIGGER_LABEL = "worst setup slack before the repair, ns (setup repair runs under 0.02)"


def read_logs(paths):
    rows = []
    for path in paths:
        if not os.path.exists(path):
            raise Failure(f"no stage log {path}")
        found = Counter()
        trigger = None
        with open(path) as handle:
            for line in handle:
                for pattern, label in LOG_LINES:
                    match = pattern.search(line)
                    if match:
                        found[label] += float(match.group(1))
                match = TRIGGER_LINE.match(line)
                if match and trigger is None:
                    try:
                        trigger = float(match.group(1))
                    except ValueError:
                        raise Failure(f"{path}: worst slack {match.group(1)} is not a number")
        for label, value in found.items():
            rows.append((os.path.basename(path), label, value))
        if os.path.basename(path) == TRIGGER_LOG:
            if trigger is None or not any(label.startswith("electrical violations") for label in found):
                raise Failure(f"{path} gives neither trigger of the repair on the global routes")
            rows.append((TRIGGER_LOG, TRIGGER_LABEL, trigger))
    return rows


def log_value(rows, name, label):
    return sum(value for log, what, value in rows if log == name and what == label)


# CLASSES BY CAUSE
def output_net(cell):
    for pin in ("X", "Y"):
        if pin in cell["pins"]:
            return cell["pins"][pin][0]
    return None


def input_net(cell):
    return cell["pins"].get("A", [None])[0]


def synthesis_cause(name, cells, driver, loads):
    cell = cells[name]
    master = cell["master"]
    source = driver.get(input_net(cell))
    sinks = loads.get(output_net(cell), [])
    source_master = cells[source[0]]["master"] if source else "port"
    if not source:
        return "inverter or buffer of an input port"
    if source_master.startswith("sg13g2_tie"):
        return "buffer of a constant"
    if INVERTER.match(master):
        if sinks and all(pin in POLARITY_PINS for _, pin in sinks):
            return "polarity: reset, set, enable, select or scan pin"
        if NO_TRUE_FORM.match(source_master):
            return "logic inverter behind an AOI22, AOI221 or OAI21 (no true form in the kit)"
        if INVERTING.match(source_master):
            return "logic inverter behind a NAND, NOR or AOI21 (the kit has the true form)"
        if FLOP.match(source_master):
            return "logic inverter of a register output"
        if accounting.BUFFER.match(source_master):
            return "inverter behind an inverter or buffer"
        return "logic inverter of another gate"
    tree_sinks = sinks_through(output_net(cell), cells, loads, lambda n: n in cells and
                               accounting.BUFFER.match(cells[n]["master"]) and not INVERTER.match(cells[n]["master"]))
    if len(tree_sinks) > FANOUT_LIMIT:
        return "synthesis buffer, fanout over 8"
    return "synthesis buffer, 8 or fewer sinks (wire or timing; the netlist does not tell)"


def sinks_through(net, cells, loads, passes):
    found = []
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        for name, pin in loads.get(current, []):
            if passes(name):
                nxt = output_net(cells[name])
                if nxt and nxt not in seen:
                    seen.add(nxt)
                    stack.append(nxt)
            else:
                found.append((name, pin))
    return found


def endpoint_kind(name, cells, loads, port_nets):
    """Where a hold cell's signal ends: the first register, macro or port
    behind it, through buffers, inverters and delay cells."""
    kinds = set()
    for sink, pin in sinks_through(output_net(cells[name]), cells, loads,
                                   lambda n: accounting.BUFFER.match(cells[n]["master"])):
        master = cells[sink]["master"]
        if master.startswith("RM_IHPSG13_"):
            kinds.add("SRAM input")
        elif FLOP.match(master) and pin in ("SCD", "SI"):
            kinds.add("scan data in (shift)")
        elif FLOP.match(master) and pin == "D":
            kinds.add("register")
        elif FLOP.match(master):
            kinds.add(f"register pin {pin}")
        else:
            kinds.add("logic, then a register")
    last = name
    net = output_net(cells[name])
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in port_nets:
            kinds.add("output port")
        for sink, pin in loads.get(current, []):
            if accounting.BUFFER.match(cells[sink]["master"]):
                stack.append(output_net(cells[sink]))
    if not kinds:
        return "no sink", last
    if len(kinds) > 1 and "SRAM input" in kinds:
        return "SRAM input", last
    return " and ".join(sorted(kinds)), last


def source_is_port(name, cells, driver):
    net = input_net(cells[name])
    seen = set()
    while net and net not in seen:
        seen.add(net)
        source = driver.get(net)
        if source is None:
            return True
        master = cells[source[0]]["master"]
        if not accounting.BUFFER.match(master):
            return False
        net = input_net(cells[source[0]])
    return False


def sram_pin_of(name, cells, loads):
    for sink, pin in sinks_through(output_net(cells[name]), cells, loads,
                                   lambda n: accounting.BUFFER.match(cells[n]["master"])):
        if cells[sink]["master"].startswith("RM_IHPSG13_"):
            return sink, pin
    return None


# REPAIR TREES
def repair_trees(counted_repair, cells, driver, loads, place):
    members = set(counted_repair)
    trees = {}
    for name in counted_repair:
        net = input_net(cells[name])
        seen = set()
        while net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None or source[0] not in members:
                break
            net = input_net(cells[source[0]])
        trees.setdefault(net, None)
    result = {}
    for root in trees:
        buffers = []
        sinks = []
        stack = [root]
        seen = {root}
        while stack:
            current = stack.pop()
            for sink, pin in loads.get(current, []):
                if sink in members:
                    buffers.append(sink)
                    nxt = output_net(cells[sink])
                    if nxt and nxt not in seen:
                        seen.add(nxt)
                        stack.append(nxt)
                else:
                    sinks.append(sink)
        source = driver.get(root)
        points = [place[s] for s in sinks if s in place]
        if source:
            points.append(place[source[0]])
        span = (max(p[0] for p in points) - min(p[0] for p in points)
                + max(p[1] for p in points) - min(p[1] for p in points)) if points else 0.0
        need = max(0, math.ceil((len(sinks) - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
        result[root] = {"buffers": buffers, "sinks": len(sinks), "span": span, "need": need,
                        "source": source[0] if source else "port"}
    return result


def span_bin(span):
    for bound, label in SPAN_BINS:
        if bound is None or span <= bound:
            return label
    return SPAN_BINS[-1][1]


# REPORT
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines + [""]


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder that scripts/buffer_causes.tcl wrote")
    parser.add_argument("--pnr-dir", required=True, help="folder of the stage checkpoints and logs")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sram-hold", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--accounting", required=True, help="the cell accounting report of the same netlist")
    parser.add_argument("--grade", required=True, help="grade of the timing tables, in MHz")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    try:
        missing = [s for s, _ in STAGES if not os.path.exists(os.path.join(args.dir, f"insts_{s}.txt"))]
        if missing:
            raise Failure(f"no instance list of {', '.join(missing)}")
        present = [s for s, _ in STAGES]
        stage_sets = [(s, read_instances(os.path.join(args.dir, f"insts_{s}.txt"))) for s in present]
        cells, place, driver, loads = read_cells(os.path.join(args.dir, "cells_12_finish.txt"))
        if set(cells) != stage_sets[-1][1]:
            raise Failure("the connection list and the instance list of 12_finish differ")
        capacitance, cap_limit = read_liberty(args.lib)
        on_clock_path = accounting.clock_path_cells(cells, loads)
        port_nets = {net for net in loads if net not in driver} | {
            net for net in driver if not loads.get(net)}

        counted = {}
        for name, cell in cells.items():
            kind = accounting.classify(name, cell["master"], on_clock_path)
            if kind is None:
                raise Failure(f"{name} ({cell['master']}) is in no class of the cell accounting")
            if kind in COUNTED and accounting.BUFFER.match(cell["master"]):
                counted[name] = kind

        # The same figure as the cell accounting report
        with open(args.accounting) as handle:
            match = re.search(r"the spares: (\d+) \(", handle.read())
        if not match:
            raise Failure(f"{args.accounting} gives no figure")
        if int(match.group(1)) != len(counted):
            raise Failure(f"{len(counted)} cells counted here, {match.group(1)} in {args.accounting}")

        born = {}
        for name in counted:
            for stage, names in stage_sets:
                if name in names:
                    born[name] = stage
                    break

        timing = {}
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.dir, f"timing_{mode}_{corner}.tsv")
                timing[(mode, corner)] = read_timing(path, set(counted))
        sram_hold = {}
        for entry in args.sram_hold:
            corner, _, path = entry.partition("=")
            sram_hold[corner] = read_sram_hold(path)
        if set(sram_hold) != set(CORNERS):
            raise Failure("give the SRAM hold table of the slow and the fast corner")
        logs = [os.path.join(args.pnr_dir, f"{name}.log") for name in
                ("5_place", "7_detail_place")] + [
            os.path.join(args.pnr_dir, f"{stage}_{mode}.log") for stage in ("9_cts_repair", "10_groute")
            for mode in ("func", "capture", "shift")]
        log_rows = read_logs(logs)
    except (Failure, OSError, accounting.Failure) as error:
        print(f"buffer_causes: FAIL: {error}")
        return 1

    # CAUSE OF EACH CELL
    cause = {}
    detail = {}
    repair = [n for n, k in counted.items() if k in ("repair", "remap")]
    trees = repair_trees(repair, cells, driver, loads, place)
    tree_of = {}
    for root, tree in trees.items():
        for name in tree["buffers"]:
            tree_of[name] = root
    # Within a tree, the fanout need goes to the buffers nearest the root
    # first; the cells are only counted by tree, so the order does not matter.
    tree_share = {}
    for root, tree in trees.items():
        extra = len(tree["buffers"]) - tree["need"]
        if extra <= 0:
            tree_share[root] = ("fanout", 0)
        elif tree["span"] > SPAN_BINS[0][0]:
            tree_share[root] = ("span", extra)
        else:
            tree_share[root] = ("short", extra)

    for name, kind in counted.items():
        master = cells[name]["master"]
        if kind == "synthesis_buffer":
            cause[name] = synthesis_cause(name, cells, driver, loads)
        elif kind == "tree":
            cause[name] = "planned tree of scan_en or the dac_clk reset (fanout)"
        elif kind in ("repair", "remap"):
            tree = trees[tree_of[name]]
            cause[name] = (f"repair tree of {'more than 8' if tree['sinks'] > FANOUT_LIMIT else '8 or fewer'} sinks, "
                           f"span {span_bin(tree['span'])}")
            detail[name] = f"tree {tree_of[name]}: {len(tree['buffers'])} cells, {tree['sinks']} sinks, " \
                           f"fanout need {tree['need']}, span {tree['span']:.0f} um"
        elif kind == "hold":
            end, _ = endpoint_kind(name, cells, loads, port_nets)
            start = "input port" if source_is_port(name, cells, driver) else "register or macro"
            cause[name] = f"hold: {start} to {end}"
            pin = sram_pin_of(name, cells, loads)
            if pin:
                rows = [sram_hold[c].get(pin) for c in CORNERS]
                if all(rows):
                    detail[name] = f"{pin[0]}/{pin[1]}: " + ", ".join(
                        f"{c} requirement {r[0]:.3f} slack {r[1]:.3f} delay cells {r[2]}" for c, r in zip(CORNERS, rows))
        else:
            cause[name] = f"{kind}"

    # REMOVAL ESTIMATE
    # A buffer or delay cell taken out joins its input and output nets. The
    # hold slack left is the slack through it less its own delay, in each
    # mode at each corner; the fanout and capacitance are those of the
    # joined net against the limits. Inverters are not judged one by one,
    # since taking one out inverts the signal.
    estimate = {}
    for name in counted:
        cell = cells[name]
        master = cell["master"]
        in_net = input_net(cell)
        out_net = output_net(cell)
        holds = {}
        for mode in MODES:
            for corner in CORNERS:
                row = timing[(mode, corner)][name]
                if row["hold_slack"] is None or row["out_arrival_min"] is None or row["in_arrival_min"] is None:
                    holds[(mode, corner)] = None
                else:
                    holds[(mode, corner)] = row["hold_slack"] - (row["out_arrival_min"] - row["in_arrival_min"])
        setup = [timing[(m, "slow")][name]["setup_slack"] for m in ("func", "capture")]
        setup = [s for s in setup if s is not None]
        source = driver.get(in_net)
        fanout = len(loads.get(in_net, [])) - 1 + len(loads.get(out_net, []))
        row = timing[("func", "slow")][name]
        joined_cap = None
        limit = None
        if row["in_cap"] is not None and row["out_cap"] is not None:
            joined_cap = row["in_cap"] - capacitance.get((master, "A"), 0.0) + row["out_cap"]
        if source:
            limit = cap_limit.get((cells[source[0]]["master"], source[1]))
        else:
            limit = cap_limit.get(("sg13g2_buf_4", "X"))
        timed_holds = [v for v in holds.values() if v is not None]
        worst_hold = min(timed_holds) if timed_holds else None
        if INVERTER.match(master):
            verdict = "inverter, not judged alone"
        else:
            reasons = []
            if worst_hold is not None and worst_hold < 0:
                reasons.append("hold")
            if fanout > FANOUT_LIMIT:
                reasons.append("fanout")
            if joined_cap is not None and limit is not None and joined_cap > limit:
                reasons.append("capacitance")
            if joined_cap is None:
                reasons.append("untimed net")
            verdict = "needed for " + ", ".join(reasons) if reasons else "removable by this estimate"
        estimate[name] = {"holds": holds, "worst_hold": worst_hold, "setup": min(setup) if setup else None,
                          "fanout": fanout, "cap": joined_cap, "limit": limit, "verdict": verdict,
                          "delay": (row["out_arrival_max"] - row["in_arrival_max"])
                          if row["out_arrival_max"] is not None and row["in_arrival_max"] is not None else None}

    # TABLES
    with open(args.tsv, "w") as handle:
        header = ["cell", "master", "class", "stage", "cause", "setup_slack_slow", "delay_slow"] + [
            f"hold_after_{m}_{c}" for m in MODES for c in CORNERS] + ["joined_fanout", "joined_cap", "cap_limit",
                                                                      "estimate", "detail"]
        handle.write("\t".join(header) + "\n")
        for name in sorted(counted):
            e = estimate[name]
            handle.write("\t".join([name, cells[name]["master"], counted[name], born[name], cause[name],
                                    figure(e["setup"]), figure(e["delay"])]
                                   + [figure(e["holds"][(m, c)]) for m in MODES for c in CORNERS]
                                   + [str(e["fanout"]), figure(e["cap"]), figure(e["limit"]), e["verdict"],
                                      detail.get(name, "")]) + "\n")

    total = len(counted)
    by_stage = Counter((born[n], counted[n]) for n in counted)
    by_cause = Counter((counted[n], cause[n]) for n in counted)
    removable = Counter((counted[n], cause[n]) for n in counted if estimate[n]["verdict"].startswith("removable"))
    inverters = Counter((counted[n], cause[n]) for n in counted if INVERTER.match(cells[n]["master"]))

    lines = ["Buffers, inverters and delay cells by cause", "=" * 43, "",
             f"Finished layout of ``{args.pnr_dir}``: {total} buffers, inverters and delay cells outside the "
             f"clock tree, the port buffers and the spares, the figure of the cell accounting "
             f"(``{args.accounting}``). Timing at {args.grade} MHz on the finished database with its "
             f"parasitics, each mode and corner in a session of its own.", ""]
    lines += ["By stage", "--------", "",
              "The stage is the first checkpoint that holds the cell by its name; a cell that a later repair "
              "resized keeps the stage that inserted it.", ""]
    stage_rows = []
    for stage, _ in STAGES:
        row_counts = [by_stage[(stage, k)] for k in COUNTED]
        if sum(row_counts):
            stage_rows.append([f"{stage} ({STAGE_LABEL[stage]})"] + [str(by_stage[(stage, k)]) for k in
                              ("synthesis_buffer", "repair", "hold", "tree")] + [
                str(sum(row_counts) - sum(by_stage[(stage, k)] for k in ("synthesis_buffer", "repair", "hold", "tree"))),
                str(sum(row_counts))])
    stage_rows.append(["total"] + [str(sum(1 for n in counted if counted[n] == k)) for k in
                                   ("synthesis_buffer", "repair", "hold", "tree")] +
                      [str(sum(1 for n in counted if counted[n] not in ("synthesis_buffer", "repair", "hold", "tree"))),
                       str(total)])
    lines += rst_table(["stage", "synthesis", "repair", "hold and delay", "planned trees", "other", "all"], stage_rows)

    lines += ["By cause", "--------", "",
              "Removable by the estimate: a buffer or delay cell whose removal leaves hold slack of 0 or more in "
              "every mode at both corners, and a joined net of at most 8 loads and within the driver's "
              "capacitance limit. Each cell is judged alone, and the joined net's slew is not timed. Inverters "
              "are not judged alone.", ""]
    cause_rows = []
    for (kind, what), count in sorted(by_cause.items(), key=lambda item: (COUNTED.index(item[0][0]), -item[1])):
        cause_rows.append([accounting.LABELS[kind].split(" (")[0], what, str(count), str(inverters[(kind, what)]),
                           str(removable[(kind, what)])])
    cause_rows.append(["total", "", str(total), str(sum(inverters.values())), str(sum(removable.values()))])
    lines += rst_table(["class", "cause", "cells", "inverters", "removable by the estimate"], cause_rows)

    lines += ["Repair trees", "------------", "",
              "A repair tree is a net with the repair buffers behind it, up to the first cell that is not one. "
              "Its fanout need is the fewest buffers that keep every driver at 8 loads or fewer; the rest is "
              "set by the span of the tree's cells. The names and logs do not tell whether a buffer beyond the "
              "fanout need was put in for slew, capacitance or setup.", ""]
    span_rows = []
    for _, label in SPAN_BINS:
        for big in (True, False):
            chosen = [t for t in trees.values() if span_bin(t["span"]) == label and (t["sinks"] > FANOUT_LIMIT) == big]
            if not chosen:
                continue
            cells_in = sum(len(t["buffers"]) for t in chosen)
            need = sum(t["need"] for t in chosen)
            span_rows.append([label, "more than 8" if big else "8 or fewer", str(len(chosen)), str(cells_in),
                              str(need), str(cells_in - need)])
    lines += rst_table(["span", "sinks", "trees", "cells", "fanout need", "beyond the need"], span_rows)

    lines += ["Hold cells by endpoint", "----------------------", ""]
    hold_names = [n for n in counted if counted[n] == "hold"]
    end_rows = []
    for what, count in Counter(cause[n] for n in hold_names).most_common():
        chosen = [n for n in hold_names if cause[n] == what]
        tight = Counter(min(((m, c) for m in MODES for c in CORNERS if estimate[n]["holds"][(m, c)] is not None),
                            key=lambda mc: estimate[n]["holds"][mc], default=("-", "-")) for n in chosen)
        worst = ", ".join(f"{m} {c} {k}" for (m, c), k in tight.most_common(3))
        end_rows.append([what, str(count), str(sum(1 for n in chosen if estimate[n]["verdict"].startswith("removable"))),
                         worst])
    lines += rst_table(["endpoint", "cells", "removable by the estimate", "tightest mode and corner after removal"],
                       end_rows)

    lines += ["What the stage logs say", "-----------------------", "",
              "Lines of the stage logs that tell what a repair did, summed per log.", ""]
    lines += rst_table(["log", "what", "value"], [[log, what, f"{value:g}"] for log, what, value in log_rows])

    lines += ["What was not read", "-----------------", "",
              "- The mode whose pass inserted a hold or repair cell: the passes of a stage share one checkpoint, "
              "so the stage is known and the mode only through the log counts above.",
              "- Why a repair buffer beyond the fanout need was put in (slew, capacitance, wire length or setup): "
              "the repair logs give counts, not nets.",
              "- The slew of a joined net, and the setup cost of the load that a removed buffer hands back to "
              "its driver.", ""]

    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))

    print(f"buffer_causes: {total} cells by cause")
    for row in cause_rows:
        print(f"  {row[2]:>6} {row[3]:>6} {row[4]:>6}  {row[0]}: {row[1]}")
    print(f"buffer_causes: report {args.rst}, cells {args.tsv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
