#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (SINGLE_PORT_512X16, SINGLE_PORT_512X32, SINGLE_PORT_512X64, TWO_PORT_512X32, Design,
                             Failure, design_plan, kit_lefs, read_def, read_lef)

# READ BUDGETS
# Wire time left to a read at the slow corner, at the worst end of each
# master's budget at the grade that the layout is built at, and the read delay
# per um of distance from the output pin to its flop, fitted to the read paths
# of a placed layout (Budgets). The 124.8 MHz figures apply the same budget to
# the 8.0128 ns period and to each master's own clock to output. The fit was
# made on reads within FIT_UM of their pins, so no limit reaches past that
# distance (Derivative ilama_dpd_ref64, SRAM reads).
WIRE_NS = {
    "131.04": {SINGLE_PORT_512X32: 0.31, TWO_PORT_512X32: 0.12},
    "124.8": {SINGLE_PORT_512X32: 0.69, SINGLE_PORT_512X64: 0.64, SINGLE_PORT_512X16: 0.82, TWO_PORT_512X32: 0.50},
}
NS_PER_UM = 0.00135
READ_PORT = {SINGLE_PORT_512X32: "A", SINGLE_PORT_512X64: "A", SINGLE_PORT_512X16: "A", TWO_PORT_512X32: "B"}
TYPE_NAME = {SINGLE_PORT_512X32: "single-port", SINGLE_PORT_512X64: "wide single-port",
             SINGLE_PORT_512X16: "narrow single-port", TWO_PORT_512X32: "two-port"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv)_")
FLOP = re.compile(r"sg13g2_s?df")
FIT_UM = 600.0


def read_limit(wire_ns):
    return min(wire_ns / NS_PER_UM, FIT_UM)


def plain(name):
    return name.replace("\\", "")


# Centre of each pin's first port, in the master's own frame
def read_pin_centres(paths):
    centres = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                port = re.search(r"\bPORT\b(.*?)\bEND\b", pin.group(2), re.S)
                rects = re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", port.group(1)) if port else []
                if not rects:
                    continue
                values = [[float(v) for v in rect] for rect in rects]
                pins[pin.group(1)] = ((min(r[0] for r in values) + max(r[2] for r in values)) / 2,
                                      (min(r[1] for r in values) + max(r[3] for r in values)) / 2)
            centres[name] = pins
    return centres


# A point of a master placed with its origin at x, y in one of the eight
# orientations of DEF
def placed(component, master, point):
    width, height = master["width"], master["height"]
    px, py = point
    x, y = component["x"], component["y"]
    offsets = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }
    if component["orient"] not in offsets:
        raise Failure(f"unknown orientation {component['orient']}")
    dx, dy = offsets[component["orient"]]
    return x + dx, y + dy


def output_pin(masters, master):
    outputs = [pin for pin, (direction, use) in masters[master]["pins"].items()
               if direction == "OUTPUT" and use == "SIGNAL"]
    if len(outputs) != 1:
        raise Failure(f"{master} has {len(outputs)} outputs")
    return outputs[0]


# Follows one output through buffers and inverters to the first flops. Any
# other cell or a port on the way is a finding.
def first_flops(design, masters, net):
    flops, findings = [], []
    front = [(net, 0)]
    seen = set()
    while front:
        current, stages = front.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.layout["nets"].get(current, []):
            if inst == "PIN":
                findings.append(f"port {pin}")
        for inst, pin in design.loads.get(current, []):
            master = design.master_of(inst)
            if PASS_THROUGH.match(master):
                front.append((design.pin_net.get((inst, output_pin(masters, master))), stages + 1))
            elif FLOP.match(master) and "CLK" in masters[master]["pins"]:
                flops.append((inst, pin, stages))
            else:
                findings.append(f"{master} {plain(inst)}/{pin}")
    return flops, findings


def read_timing(path):
    rows = {}
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t")[:5] != ["macro", "master", "pin", "endpoint", "slack"]:
        raise Failure(f"{path}: no header of read paths")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            raise Failure(f"{path}: unparsed line: {line}")
        try:
            rows[(fields[0], fields[2])] = (fields[3], float(fields[4]))
        except ValueError:
            raise Failure(f"{path}: unparsed line: {line}")
    return rows


# Least squares of slack on distance with one intercept per macro type
def fit(points):
    types = sorted({kind for kind, _, _ in points})
    size = 1 + len(types)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for kind, distance, slack in points:
        row = [distance] + [1.0 if kind == other else 0.0 for other in types]
        for i in range(size):
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * slack
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        if abs(matrix[column][column]) < 1e-12:
            raise Failure("read slack fit is singular")
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
    solution = [matrix[i][size] / matrix[i][i] for i in range(size)]
    return -solution[0], dict(zip(types, solution[1:]))


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Check the distance of each SRAM read flop from its output pin.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--timing", help="read paths at placement, with their slack, from read_flop_timing.tcl")
    parser.add_argument("--report", required=True, help="report to write (reStructuredText)")
    parser.add_argument("--reads", help="table of every read to write, tab-separated")
    parser.add_argument("--design", default=os.environ.get("DESIGN"), help="design whose memory table applies")
    parser.add_argument("--grade", default=os.environ.get("LAYOUT_GRADE"), help="grade of the layout in MHz")
    args = parser.parse_args()

    failures = []
    findings = []
    reads = []
    summary = []
    memories = []
    limits = {}
    wire = {}
    fit_line = None
    timing = None
    try:
        plan = design_plan(args.design)
        counts = {}
        for _, _, memory, _, _ in plan["banks"]:
            counts[memory] = counts.get(memory, 0) + 1
        memories = list(counts)
        if not args.grade:
            raise Failure("no grade, give --grade or LAYOUT_GRADE")
        grade = f"{float(args.grade):g}"
        wire = WIRE_NS.get(grade, {})
        missing = [memory for memory in memories if memory not in wire]
        if missing:
            raise Failure(f"no read budget at {grade} MHz for {', '.join(missing)}")
        limits = {memory: read_limit(wire[memory]) for memory in memories}

        lefs = args.lef or kit_lefs()
        masters = read_lef(lefs)
        centres = read_pin_centres(lefs)
        layout = read_def(args.def_file)
        design = Design(layout, masters)
        timing = read_timing(args.timing) if args.timing else None

        macros = {master: sorted(name for name, component in layout["components"].items()
                                 if component["master"] == master) for master in memories}
        for master, count in counts.items():
            if len(macros[master]) != count:
                failures.append(f"{len(macros[master])} {master}, {count} expected")

        for master in memories:
            port = READ_PORT[master]
            for macro in macros[master]:
                component = layout["components"][macro]
                if not component["placed"]:
                    raise Failure(f"{plain(macro)} is not placed")
                macro_reads = []
                for pin in sorted(masters[master]["pins"], key=lambda p: [int(t) if t.isdigit() else t
                                                                          for t in re.split(r"(\d+)", p)]):
                    if "_DOUT[" not in pin:
                        continue
                    net = design.pin_net.get((macro, pin))
                    if net is None or not (design.loads.get(net) or len(layout["nets"].get(net, [])) > 1):
                        continue
                    if not pin.startswith(port + "_"):
                        findings.append(f"{plain(macro)}/{pin} is used, but port {port} is the read port")
                        continue
                    flops, problems = first_flops(design, masters, net)
                    findings += [f"{plain(macro)}/{pin} reaches {problem} before a flop" for problem in problems]
                    if not flops and not problems:
                        findings.append(f"{plain(macro)}/{pin} reaches no flop")
                    start = placed(component, masters[master], centres[master][pin])
                    for flop, flop_pin, stages in flops:
                        flop_component = layout["components"][flop]
                        flop_master = flop_component["master"]
                        if not flop_component["placed"]:
                            raise Failure(f"{plain(flop)} is not placed")
                        end = placed(flop_component, masters[flop_master], centres[flop_master][flop_pin])
                        distance = abs(start[0] - end[0]) + abs(start[1] - end[1])
                        slack = None
                        if timing is not None:
                            path = timing.get((plain(macro), pin))
                            if path is None:
                                failures.append(f"{plain(macro)}/{pin}: no read path in {args.timing}")
                            elif path[0] != f"{plain(flop)}/{flop_pin}":
                                failures.append(f"{plain(macro)}/{pin}: read path ends at {path[0]}, not at "
                                                f"{plain(flop)}/{flop_pin}")
                            else:
                                slack = path[1]
                        macro_reads.append((macro, master, pin, flop, flop_pin, stages, distance, slack))
                if not macro_reads:
                    failures.append(f"{plain(macro)} has no read flops on port {port}")
                    continue
                reads += macro_reads
                worst = max(macro_reads, key=lambda read: read[6])
                over = [read for read in macro_reads if read[6] > limits[master]]
                slacks = [read[7] for read in macro_reads if read[7] is not None]
                summary.append((plain(macro), TYPE_NAME[master], str(len(macro_reads)), f"{worst[6]:.1f}",
                                f"{limits[master]:.0f}", str(len(over)),
                                f"{min(slacks):.3f}" if timing is not None and slacks else "-",
                                "pass" if not over else "FAIL", f"{plain(worst[3])}/{worst[4]}"))

        if timing is not None:
            points = [(master, read[6], read[7]) for read in reads
                      for master in [read[1]] if read[7] is not None and read[6] <= FIT_UM]
            if len({kind for kind, _, _ in points}) == len(memories) and len(points) > 2 * len(memories):
                slope, intercepts = fit(points)
                fit_line = (f"Fit of read slack on distance over {len(points)} reads within {FIT_UM:.0f} um: "
                            f"{slope * 1000:.2f} ps per um (used {NS_PER_UM * 1000:.2f}), slack at zero distance "
                            + ", ".join(f"{TYPE_NAME[kind]} {value:.3f} ns" for kind, value in sorted(intercepts.items()))
                            + ".")
            else:
                fit_line = (f"Too few reads within {FIT_UM:.0f} um of {'both' if len(memories) == 2 else 'all'} "
                            "macro types for a fit.")
    except Exception as error:
        failures.append(f"check stopped: {type(error).__name__}: {error}")

    over = sorted((read for read in reads if read[6] > limits[read[1]]), key=lambda read: (read[0], -read[6]))
    for read in over:
        print(f"FAIL  {plain(read[0])}/{read[2]} -> {plain(read[3])}/{read[4]} {read[6]:.1f} um "
              f"(limit {limits[read[1]]:.0f} um)")
    for finding in findings:
        print(f"FAIL  {finding}")
    for failure in failures:
        print(f"FAIL  {failure}")

    headers = ("macro", "type", "reads", "worst um", "limit um", "over", "worst slack ns", "result", "farthest flop")
    lines = ["SRAM read flops", "===============", "",
             f"Layout {args.def_file}. The distance runs from the centre of each used read output pin to the "
             "data pin of the first flop behind it, through any buffers and inverters, and is Manhattan."]
    if limits:
        terms = [f"{limits[memory]:.0f} um for {TYPE_NAME[memory]} reads ({wire[memory]:.2f} ns)" for memory in memories]
        terms[0] = terms[0].replace(" ns)", " ns of wire)")
        listed = ", ".join(terms[:-1]) + " and " + terms[-1] if len(terms) > 1 else terms[0]
        lines[-1] += f" At {NS_PER_UM * 1000:.2f} ps per um the limit is {listed}."
        capped = [TYPE_NAME[memory] for memory in memories if wire[memory] / NS_PER_UM > FIT_UM]
        if capped:
            lines[-1] += (f" The {' and '.join(capped)} limit is held to {FIT_UM:.0f} um, the range of reads that"
                          " the fit was made on.")
    lines.append("")
    if timing is not None:
        lines += [f"Worst slack is the setup slack of the read paths in {args.timing}.", ""]
        if fit_line:
            lines += [fit_line, ""]
    lines += table(headers, summary) + [""]
    if over:
        lines += ["Reads over the limit", "--------------------", ""]
        lines += table(("output", "flop", "stages", "distance um", "limit um", "slack ns"),
                       [(f"{plain(read[0])}/{read[2]}", f"{plain(read[3])}/{read[4]}", str(read[5]),
                         f"{read[6]:.1f}", f"{limits[read[1]]:.0f}",
                         f"{read[7]:.3f}" if read[7] is not None else "-") for read in over]) + [""]
    if findings or failures:
        lines += ["Findings", "--------", ""] + [f"- {item}" for item in findings + failures] + [""]
    misses = len(over) + len(findings) + len(failures)
    lines.append(f"{len(reads)} reads, {misses} {'miss' if misses == 1 else 'misses'}." if misses
                 else f"{len(reads)} reads, all within the limit.")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")

    if args.reads:
        rows = ["\t".join(("macro", "pin", "flop", "flop_pin", "stages", "distance_um", "limit_um", "pin_x", "pin_y",
                           "flop_pin_x", "flop_pin_y"))]
        for macro, master, pin, flop, flop_pin, stages, distance, _ in reads:
            start = placed(layout["components"][macro], masters[master], centres[master][pin])
            flop_component = layout["components"][flop]
            end = placed(flop_component, masters[flop_component["master"]],
                         centres[flop_component["master"]][flop_pin])
            rows.append("\t".join((plain(macro), pin, plain(flop), flop_pin, str(stages), f"{distance:.3f}",
                                   f"{limits[master]:.3f}", f"{start[0]:.3f}", f"{start[1]:.3f}",
                                   f"{end[0]:.3f}", f"{end[1]:.3f}")))
        Path(args.reads).write_text("\n".join(rows) + "\n")

    print("\n".join(table(headers, summary)))
    if fit_line:
        print(fit_line)
    print(f"read flops: {len(reads)} reads, {len(over)} over the limit, {len(findings) + len(failures)} other misses, "
          f"report {args.report}")
    return 1 if misses or not reads else 0


if __name__ == "__main__":
    sys.exit(main())
