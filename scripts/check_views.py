#!/usr/bin/env python3

import argparse
import bisect
import hashlib
import re
import sys
from pathlib import Path

CHAINS = 32
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
INTERFACES = {
    "func": ["dac", "adc", "chip", "ahb"],
    "capture": ["dac", "adc", "chip", "ahb"],
    "shift": ["dac", "adc", "chip", "ahb", "scan"],
}
# timing type, whether the group has an sdf_cond, table kind. The model
# writes its early delays in the groups with an sdf_cond.
ARC_GROUPS = {
    "setup": ("setup_rising", None, "constraint"),
    "hold": ("hold_rising", None, "constraint"),
    "late": ("rising_edge", False, "cell"),
    "early": ("rising_edge", True, "cell"),
}
ARC_LABELS = {"setup": "setup", "hold": "hold", "late": "clock-to-output late", "early": "clock-to-output early"}


class Unreadable(Exception):
    pass


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        if not passed:
            self.failures.append(message)
            print(f"FAIL {message}")
        return passed


def rst_table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule]) + "\n"


def write_report(path, title, sections):
    text = f"{title}\n{'=' * len(title)}\n\n" + "\n".join(sections)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def finish(findings, expect_reject, passed_line):
    if expect_reject is None:
        if findings.failures:
            count = len(findings.failures)
            print(f"views: {count} finding{'s' if count != 1 else ''}")
            return 1
        print(passed_line)
        return 0
    named = [failure for failure in findings.failures if expect_reject in failure]
    if named:
        print(f"views: the changed input was rejected, {len(named)} of {len(findings.failures)} findings "
              f"name '{expect_reject}'")
        return 0
    print(f"views: no finding names '{expect_reject}', so the changed input was not rejected")
    return 1


def read_text(path):
    if not Path(path).is_file():
        raise Unreadable(f"missing input {path}")
    return Path(path).read_text()


# LEF
def lef_statements(text):
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line.rstrip(";").split()))
    return statements


def read_lef(path):
    text = read_text(path)
    macro = None
    pins = {}
    obstructions = {}
    block = []
    layer = None
    pin = None
    for number, words in lef_statements(text):
        keyword = words[0]
        where = f"{path}:{number}"
        if block[-1:] == ["SKIP"]:
            if keyword == "END":
                block.pop()
            continue
        if not block and keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            block.append("SKIP")
        elif keyword == "MACRO":
            if macro is not None:
                raise Unreadable(f"{where}: a second MACRO")
            macro = {"name": words[1], "size": None}
            block.append("MACRO")
        elif keyword == "END":
            if not block:
                if words[1:] != ["LIBRARY"]:
                    raise Unreadable(f"{where}: END without a block")
                continue
            block.pop()
            layer = None
        elif not block:
            continue
        elif block[-1] == "MACRO":
            if keyword == "SIZE":
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif keyword == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                block.append("PIN")
            elif keyword == "OBS":
                block.append("OBS")
            elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                raise Unreadable(f"{where}: unparsed line in the macro: {' '.join(words)}")
        elif block[-1] == "PIN":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                block.append("PORT")
            elif keyword not in ("SHAPE",) and not keyword.startswith("ANTENNA"):
                raise Unreadable(f"{where}: unparsed line in a pin: {' '.join(words)}")
        elif block[-1] in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
                if block[-1] == "OBS":
                    obstructions.setdefault(layer, [])
            elif keyword == "RECT" and layer is not None:
                rect = rect_of(words[1:5], where)
                if block[-1] == "OBS":
                    obstructions[layer].append(rect)
                else:
                    pin["shapes"].append((layer, rect))
            elif keyword != "CLASS":
                raise Unreadable(f"{where}: unparsed line in a port or obstruction: {' '.join(words)}")
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro, pins, obstructions


def to_dbu(value):
    return round(float(value) * 1000)


def rect_of(values, where):
    try:
        x1, y1, x2, y2 = (to_dbu(value) for value in values)
    except ValueError:
        raise Unreadable(f"{where}: RECT with non-numeric corners") from None
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_tech_layers(path):
    layers = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:1] == ["TYPE"]:
            layers[name] = words[1].rstrip(";")
        elif name and words == ["END", name]:
            name = None
    if not layers:
        raise Unreadable(f"{path}: no layers")
    return layers


# DEF
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FE": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x),
}


def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    if units.group(1) != "1000":
        raise Unreadable(f"{path}: {units.group(1)} units a micron, 1000 expected")
    die = tuple(int(value) for value in die.groups())

    count, section = def_section(text, "PINS", path)
    pins = {}
    for statement in section.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed pin statement: {' '.join(words[:6])}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pins[words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise Unreadable(f"{path}: pin {words[1]}: unparsed word {word}")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                index += 2
            elif keyword == "LAYER":
                rest = words[index + 3:index + 11]
                if len(rest) != 8 or [rest[0], rest[3], rest[4], rest[7]] != ["(", ")", "(", ")"]:
                    raise Unreadable(f"{path}: pin {words[1]}: only a LAYER with two corners is read")
                pending.append((words[index + 2], [int(rest[1]), int(rest[2]), int(rest[5]), int(rest[6])]))
                index += 11
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orient not in ORIENT:
                    raise Unreadable(f"{path}: pin {words[1]}: orientation {orient}")
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)]
                    xs = [cx + x for cx, _ in corners]
                    ys = [cy + y for _, cy in corners]
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                pending = []
                index += 7
            else:
                raise Unreadable(f"{path}: pin {words[1]}: unparsed keyword {keyword}")
        if pending:
            raise Unreadable(f"{path}: pin {words[1]} has shapes without a placement")
    if len(pins) != count:
        raise Unreadable(f"{path}: PINS announces {count} pins, {len(pins)} read")

    wiring = set()
    for name in ("SPECIALNETS", "NETS"):
        _, section = def_section(text, name, path)
        wiring.update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW|RECT|POLYGON) (\w+)", section))
    return die, pins, wiring


def pin_edge(rect, width, height):
    x1, y1, x2, y2 = rect
    edges = [edge for edge, touches in (("west", x1 <= 0), ("east", x2 >= width),
                                        ("south", y1 <= 0), ("north", y2 >= height)) if touches]
    if len(edges) == 1:
        return edges[0]
    return "inside" if not edges else "+".join(edges)


def covered_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def check_lef(arguments):
    findings = Findings()
    macro, lef_pins, obstructions = read_lef(arguments.lef)
    (llx, lly, urx, ury), def_pins, wiring = read_def(arguments.def_file)
    tech = read_tech_layers(arguments.tech_lef)
    width, height = urx - llx, ury - lly

    findings.check(macro["size"] == (width, height),
                   f"LEF SIZE {macro['size'][0] / 1000} BY {macro['size'][1] / 1000}, "
                   f"DEF die {width / 1000} BY {height / 1000}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        findings.check(False, f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        findings.check(False, f"pin {name} of the LEF is not a DEF port")

    counts = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        placed, abstract = def_pins[name], lef_pins[name]
        findings.check(placed["direction"] == abstract["direction"],
                       f"pin {name} direction {abstract['direction']} in the LEF, {placed['direction']} in the DEF")
        findings.check(placed["use"] == abstract["use"],
                       f"pin {name} use {abstract['use']} in the LEF, {placed['use']} in the DEF")
        def_shapes = sorted((layer, tuple(value - offset for value, offset in zip(rect, (llx, lly, llx, lly))))
                            for layer, rect in placed["shapes"])
        lef_shapes = sorted(abstract["shapes"])
        def_layers = sorted({layer for layer, _ in def_shapes})
        lef_layers = sorted({layer for layer, _ in lef_shapes})
        findings.check(def_layers == lef_layers,
                       f"pin {name} on {' '.join(lef_layers) or 'no layer'} in the LEF, "
                       f"{' '.join(def_layers)} in the DEF")
        if name in SUPPLY_USE:
            continue
        def_edges = sorted({pin_edge(rect, width, height) for _, rect in def_shapes})
        lef_edges = sorted({pin_edge(rect, width, height) for _, rect in lef_shapes})
        on_edge = len(def_edges) == 1 and def_edges[0] in ("north", "south", "east", "west")
        findings.check(def_edges == lef_edges and on_edge,
                       f"pin {name} on the {' '.join(lef_edges) or 'no'} edge in the LEF, "
                       f"{' '.join(def_edges)} in the DEF")
        findings.check(def_shapes == lef_shapes, f"pin {name} shapes differ between the LEF and the DEF")
        for edge in lef_edges:
            for layer in lef_layers:
                counts.setdefault((edge, layer), [0, 0])[1] += 1
        for edge in def_edges:
            for layer in def_layers:
                counts.setdefault((edge, layer), [0, 0])[0] += 1

    supply_rows = []
    for name, use in SUPPLY_USE.items():
        abstract = lef_pins.get(name)
        findings.check(abstract is not None and abstract["use"] == use, f"supply pin {name} with USE {use} in the LEF")
        if abstract and name in def_pins:
            placed = sorted((layer, tuple(value - offset for value, offset in zip(rect, (llx, lly, llx, lly))))
                            for layer, rect in def_pins[name]["shapes"])
            findings.check(placed == sorted(abstract["shapes"]),
                           f"supply pin {name} shapes differ between the LEF and the DEF")
            layers = " ".join(sorted({layer for layer, _ in abstract["shapes"]}))
            supply_rows.append([name, abstract["use"], layers, len(abstract["shapes"]), len(placed)])

    routing = [layer for layer, kind in tech.items() if kind == "ROUTING"]
    used = [layer for layer in routing if layer in wiring]
    findings.check(bool(used), "no routing layer found in the DEF's wiring")
    for layer in used:
        findings.check(layer in obstructions,
                       f"routing layer {layer} carries wiring in the DEF but has no LEF obstruction")
    for layer in obstructions:
        findings.check(layer in tech, f"LEF obstruction on {layer}, which the technology does not define")
    unknown = sorted(wiring - set(tech))
    findings.check(not unknown, f"DEF wiring on layers outside the technology: {' '.join(unknown)}")

    die_area = width * height
    obstruction_rows = []
    for layer in routing + sorted(set(obstructions) - set(routing)):
        rects = obstructions.get(layer, [])
        share = f"{100.0 * covered_area(rects) / die_area:.1f} %" if rects else "-"
        obstruction_rows.append([layer, "yes" if layer in wiring else "no", len(rects), share])

    edge_rows = [[edge, layer, def_count, lef_count]
                 for (edge, layer), (def_count, lef_count) in sorted(counts.items())]
    edge_rows.append(["all", "", sum(row[2] for row in edge_rows), sum(row[3] for row in edge_rows)])
    sections = [
        f"Read back {arguments.lef} against {arguments.def_file} and the technology LEF {arguments.tech_lef}.\n",
        f"LEF size {macro['size'][0] / 1000} x {macro['size'][1] / 1000} um, "
        f"DEF die {width / 1000} x {height / 1000} um, "
        f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins.\n",
        "Signal pins by edge and layer\n-----------------------------\n\n"
        + rst_table(["edge", "layer", "DEF", "LEF"], edge_rows),
        "Supply pins\n-----------\n\n" + rst_table(["pin", "use", "layer", "LEF shapes", "DEF shapes"], supply_rows),
        "Obstructions\n------------\n\n"
        + rst_table(["layer", "DEF wiring", "rectangles", "die covered"], obstruction_rows),
        "Findings\n--------\n\n" + ("".join(f"- {failure}\n" for failure in findings.failures) or "None.\n"),
    ]
    write_report(arguments.report, "LEF read-back", sections)
    print(rst_table(["edge", "layer", "DEF", "LEF"], edge_rows), end="")
    return finish(findings, arguments.expect_reject,
                  f"views: LEF matches the DEF in {len(def_pins)} pins, size and obstructions on {' '.join(used)}")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []
        self.spans = {}

    def first(self, name, default=None):
        return self.attributes.get(name, [default])[0]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: cannot read the text at offset {position}: {text[position:position + 30]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, match.start(), match.end()))
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = read_text(path)
    tokens = liberty_tokens(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(position, wanted):
        if position >= len(tokens) or tokens[position][0] != wanted:
            found = tokens[position][0] if position < len(tokens) else "the end"
            near = tokens[min(position, len(tokens) - 1)][1]
            raise Unreadable(f"{path}: '{wanted}' expected, '{found}' found near offset {near}")

    while index < len(tokens):
        token = tokens[index][0]
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced '}}' at offset {tokens[index][1]}")
            stack.pop()
            index += 1
            continue
        name = token
        if index + 1 >= len(tokens):
            raise Unreadable(f"{path}: the file ends after '{name}'")
        following = tokens[index + 1][0]
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] != ";":
                end += 1
            expect(end, ";")
            value = " ".join(unquote(tokens[position][0]) for position in range(index + 2, end))
            stack[-1].attributes.setdefault(name, []).append(value)
            index = end + 1
        elif following == "(":
            end = index + 2
            args, spans = [], []
            while end < len(tokens) and tokens[end][0] != ")":
                if tokens[end][0] != ",":
                    args.append(unquote(tokens[end][0]))
                    spans.append((tokens[end][1], tokens[end][2]))
                end += 1
            expect(end, ")")
            if end + 1 < len(tokens) and tokens[end + 1][0] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                stack[-1].spans.setdefault(name, []).append(spans)
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1][0] == ";" else end + 1
        else:
            raise Unreadable(f"{path}: unparsed statement '{name} {following}' at offset {tokens[index][1]}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0], text


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Model:
    def __init__(self, path):
        self.path = path
        self.library, self.text = read_liberty(path)
        self.name = self.library.args[0]
        self.templates = {group.args[0]: group for group in self.library.children("lu_table_template")}
        cells = self.library.children("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, one expected")
        self.pins = {}
        for group in cells[0].groups:
            members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
            for pin in members:
                self.pins[pin.args[0]] = pin

    def arcs(self, pin, clock, arc):
        timing_type, early, _ = ARC_GROUPS[arc]
        found = []
        for timing in self.pins[pin].children("timing"):
            if timing.first("related_pin") != clock or timing.first("timing_type") != timing_type:
                continue
            if early is not None and ("sdf_cond" in timing.attributes) != early:
                continue
            found.append(timing)
        return found

    def lookup(self, table, coordinates):
        template = self.templates.get(table.args[0]) if table.args and table.args[0] != "scalar" else None
        rows = [numbers(row) for row in table.first("values", [])]
        if template is None:
            if table.args and table.args[0] != "scalar":
                raise Unreadable(f"{self.path}: template {table.args[0]} not defined")
            return rows[0][0], "entry"
        variables = [template.first(f"variable_{axis}") for axis in (1, 2) if template.first(f"variable_{axis}")]
        indices = []
        for axis in range(1, len(variables) + 1):
            index = table.first(f"index_{axis}") or template.first(f"index_{axis}")
            indices.append(numbers(index[0]))
        if len(variables) == 1:
            rows = [[value for row in rows for value in row]]
            shape_ok = len(rows[0]) == len(indices[0])
        else:
            shape_ok = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
        if not shape_ok:
            raise Unreadable(f"{self.path}: a {table.kind} table does not fit its indices")
        points = []
        for variable in variables:
            if variable not in coordinates:
                raise Unreadable(f"{self.path}: table variable {variable} has no value from the STA")
            points.append(coordinates[variable])
        how = "entry"
        weights = []
        for axis, point in zip(indices, points):
            if point in axis:
                weights.append([(axis.index(point), 1.0)])
                continue
            upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
            low, high = axis[upper - 1], axis[upper]
            fraction = (point - low) / (high - low)
            how = "interpolated" if 0.0 <= fraction <= 1.0 and how != "extrapolated" else "extrapolated"
            weights.append([(upper - 1, 1.0 - fraction), (upper, fraction)])
        if len(variables) == 1:
            value = sum(rows[0][position] * weight for position, weight in weights[0])
        else:
            value = sum(rows[row][column] * row_weight * column_weight
                        for row, row_weight in weights[0] for column, column_weight in weights[1])
        return value, how


def read_sta(path):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    wanted = ["mode", "corner", "interface", "port", "clock", "arc", "transition",
              "port_slew", "clock_slew", "load", "sta", "pin"]
    if header != wanted:
        raise Unreadable(f"{path}: header {header}, {wanted} expected")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(wanted):
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(wanted, fields))
        try:
            for name in ("port_slew", "clock_slew", "load", "sta"):
                row[name] = float(row[name])
        except ValueError:
            raise Unreadable(f"{path}:{number}: non-numeric figure: {line}") from None
        if row["arc"] not in ARC_GROUPS or row["transition"] not in ("rise", "fall"):
            raise Unreadable(f"{path}:{number}: unknown arc {row['arc']} {row['transition']}")
        rows.append(row)
    if not rows:
        raise Unreadable(f"{path}: no timed arcs")
    return rows


def compare_liberty(arguments):
    if not arguments.lib or len(arguments.lib) != len(arguments.sta):
        raise Unreadable("every --lib needs its --sta, and one pair at least")
    findings = Findings()
    tolerance = arguments.tolerance_ps / 1000.0
    table = []
    worst = 0.0
    for lib_path, sta_path in zip(arguments.lib, arguments.sta):
        model = Model(lib_path)
        rows = read_sta(sta_path)
        sessions = {(row["mode"], row["corner"]) for row in rows}
        if len(sessions) != 1:
            raise Unreadable(f"{sta_path}: rows of {len(sessions)} sessions")
        mode, corner = sessions.pop()
        findings.check(model.name == f"ilama_dpd_{mode}_{corner}",
                       f"{lib_path} holds library {model.name}, the STA ran {mode} at {corner}")
        seen = {row["interface"] for row in rows}
        for interface in INTERFACES.get(mode, []):
            findings.check(interface in seen, f"{mode} {corner}: no {interface} arc was timed")
        for row in rows:
            label = f"{mode} {corner} {row['port']} {ARC_LABELS[row['arc']]} {row['transition']} on {row['clock']}"
            if row["port"] not in model.pins:
                findings.check(False, f"{label}: the port is not in {lib_path}")
                continue
            arcs = model.arcs(row["port"], row["clock"], row["arc"])
            if len(arcs) != 1:
                findings.check(False, f"{label}: {len(arcs)} matching timing groups in {lib_path}")
                continue
            kind = ARC_GROUPS[row["arc"]][2]
            name = f"{row['transition']}_constraint" if kind == "constraint" else f"cell_{row['transition']}"
            tables = arcs[0].children(name)
            if len(tables) != 1:
                findings.check(False, f"{label}: no {name} table")
                continue
            coordinates = {
                "related_pin_transition": row["clock_slew"],
                "constrained_pin_transition": row["port_slew"],
                "input_net_transition": row["clock_slew"],
                "total_output_net_capacitance": row["load"],
            }
            value, how = model.lookup(tables[0], coordinates)
            difference = row["sta"] - value
            difference_ps = round(1000 * difference, 1) + 0.0
            worst = max(worst, abs(difference))
            within = findings.check(abs(difference) <= tolerance,
                                    f"{label}: Liberty {value:.4f} ns, STA {row['sta']:.4f} ns, "
                                    f"{1000 * difference:+.1f} ps beyond {arguments.tolerance_ps:g} ps")
            if kind == "cell":
                where = f"{row['clock_slew']:g} ns, {row['load']:.4f} pF"
            else:
                where = f"{row['clock_slew']:g} ns, {row['port_slew']:g} ns"
            table.append([mode, corner, row["interface"], row["port"], row["clock"],
                          f"{ARC_LABELS[row['arc']]} {row['transition']}", f"{value:.4f}", f"{row['sta']:.4f}",
                          f"{difference_ps:+.1f}", f"{how} at {where}", "pass" if within else "FAIL"])
    sections = [
        "Liberty values against the STA of the same path in a session of the one corner, "
        f"with the tolerance {arguments.tolerance_ps:g} ps. Values in ns, differences (STA minus Liberty) in ps.\n",
        f"Largest difference {1000 * worst:.1f} ps over {len(table)} arcs.\n",
        rst_table(["mode", "corner", "interface", "pin", "clock", "arc", "Liberty", "STA", "diff ps", "lookup",
                   "result"], table),
        "Findings\n--------\n\n" + ("".join(f"- {failure}\n" for failure in findings.failures) or "None.\n"),
    ]
    write_report(arguments.report, "Liberty read-back", sections)
    return finish(findings, arguments.expect_reject,
                  f"views: {len(table)} Liberty arcs within {arguments.tolerance_ps:g} ps of the STA, "
                  f"largest {1000 * worst:.1f} ps")


# TIMING VIEWS OF TWO GRADES
# Each timing session logs the grade it read the constraints at. A set written
# at one grade stands for another only if every attribute of every group is
# the same in both. Text must match exactly. Numbers may differ by the given
# tolerance, because a computed figure such as the minimum period is rounded
# in its last printed digit (10 fs) after sums that differ with the period.
GRADE_LINE = re.compile(r"^views: grade (\S+), dac_clk period (\S+) ns$", re.M)
SHOWN_DIFFERENCES = 10


def session_grade(path):
    found = GRADE_LINE.findall(read_text(path))
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} grade lines, one expected")
    return found[0]


def group_label(group):
    if group.kind == "timing":
        early = " early" if "sdf_cond" in group.attributes else ""
        return f"timing {group.first('timing_type', 'combinational')}{early} on {group.first('related_pin', '-')}"
    if group.kind in ("library", "cell", "bus", "pin"):
        return f"{group.kind} {group.args[0] if group.args else '-'}"
    return f"{group.kind}({', '.join(group.args)})"


def liberty_entries(group, context, entries, counts):
    if group.kind == "timing":
        counts["timing"] += 1
    for name, values in group.attributes.items():
        for index, value in enumerate(values):
            entries[(context, name if not index else f"{name} #{index + 1}")] = \
                tuple(value) if isinstance(value, list) else value
    seen = {}
    for child in group.groups:
        label = group_label(child)
        seen[label] = seen.get(label, 0) + 1
        if seen[label] > 1:
            label = f"{label} #{seen[label]}"
        liberty_entries(child, f"{context}, {label}", entries, counts)
    return entries


NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def numbers_of(value):
    parts = []
    for item in (value if isinstance(value, tuple) else (value,)):
        for text in str(item).strip('"').split(","):
            text = text.strip()
            if not NUMBER.match(text):
                return None
            parts.append(float(text))
    return parts


def same_value(first, second, tolerance):
    if first == second:
        return True, 0.0
    a, b = numbers_of(first), numbers_of(second)
    if a is None or b is None or len(a) != len(b):
        return False, None
    largest = max(abs(x - y) for x, y in zip(a, b))
    return largest <= tolerance, largest


def compare_grades(arguments):
    sizes = {len(arguments.lib), len(arguments.log), len(arguments.other_lib), len(arguments.other_log)}
    if not arguments.lib or len(sizes) != 1:
        raise Unreadable("every --lib needs its --log, --other-lib and --other-log, and one view at least")
    findings = Findings()
    rows = []
    total_groups = total_attributes = 0
    largest_difference = 0.0
    for lib, log, other_lib, other_log in zip(arguments.lib, arguments.log, arguments.other_lib, arguments.other_log):
        grade, period = session_grade(log)
        other_grade, other_period = session_grade(other_log)
        before = len(findings.failures)
        findings.check(grade != other_grade and period != other_period,
                       f"{other_lib}: written at the same grade as {lib} ({grade} MHz, {period} ns)")
        first, second = Model(lib), Model(other_lib)
        findings.check(first.name == second.name, f"{other_lib} holds library {second.name}, {lib} {first.name}")
        counts, other_counts = {"timing": 0}, {"timing": 0}
        entries = liberty_entries(first.library, "library", {}, counts)
        other = liberty_entries(second.library, "library", {}, other_counts)
        tolerance = arguments.tolerance_ps / 1000.0
        differing = []
        for key in sorted(entries.keys() & other.keys()):
            same, difference = same_value(entries[key], other[key], tolerance)
            if not same:
                differing.append(key)
            elif difference:
                largest_difference = max(largest_difference, difference)
        unpaired = sorted(entries.keys() ^ other.keys())
        for context, name in (differing + unpaired)[:SHOWN_DIFFERENCES]:
            where = "differs" if (context, name) in entries and (context, name) in other else "is in one set only"
            findings.check(False, f"{context}: {name} {where} between {grade} and {other_grade} MHz")
        if len(differing) + len(unpaired) > SHOWN_DIFFERENCES:
            findings.check(False, f"{first.name}: {len(differing)} attributes differ and {len(unpaired)} are in one "
                                  f"set only between {grade} and {other_grade} MHz")
        same_bytes = Path(lib).read_bytes() == Path(other_lib).read_bytes()
        total_groups += counts["timing"]
        total_attributes += len(entries)
        rows.append([first.name, f"{grade} MHz, {period} ns", f"{other_grade} MHz, {other_period} ns",
                     counts["timing"], len(entries), len(differing) + len(unpaired), "yes" if same_bytes else "no",
                     "pass" if len(findings.failures) == before else "FAIL"])
    header = ["view", "kept set", "other set", "timing groups", "attributes", "differences", "same bytes", "result"]
    sections = [
        f"Timing views written at two grades, compared attribute by attribute, text exactly and numbers within "
        f"{arguments.tolerance_ps:g} ps. A table's values are one attribute. The largest difference of a number "
        f"within the tolerance is {1000 * largest_difference:.3f} ps.\n",
        rst_table(header, rows),
        "Findings\n--------\n\n" + ("".join(f"- {failure}\n" for failure in findings.failures) or "None.\n"),
    ]
    write_report(arguments.report, "Timing views of two grades", sections)
    print(rst_table(header, rows), end="")
    return finish(findings, arguments.expect_reject,
                  f"views: {len(rows)} timing views the same at both grades within {arguments.tolerance_ps:g} ps, "
                  f"{total_groups} timing groups and {total_attributes} attributes, "
                  f"largest difference {1000 * largest_difference:.3f} ps")


# SCAN CHAINS
def read_chain_file(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        name = fields[3].replace("\\[", "[").replace("\\]", "]")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], name))
    for entries in chains.values():
        entries.sort()
    return chains


def read_cell_pins(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:1] == ["DIRECTION"]:
                directions[(master, pin)] = words[1].rstrip(";")
            elif master and words == ["END", master]:
                master = None
            elif pin and words == ["END", pin]:
                pin = None
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, directions):
        text = read_text(path)
        module = re.search(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not module:
            raise Unreadable(f"{path}: no module")
        self.ports = {}
        self.masters = {}
        self.pins = {}
        self.driver = {}
        body = module.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = net_name(name)
                    bits = range(int(low), int(high) + 1) if high is not None else [None]
                    for bit in bits:
                        port = name if bit is None else f"{name}[{bit}]"
                        self.ports[port] = kind
                        if kind == "input":
                            self.driver[port] = ("PORT", port)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
            master, name, connections = instance.groups()
            name = net_name(name)
            self.masters[name] = master
            for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    # A macro bus takes a concatenation, most significant bit first.
                    members = [net_name(member) for member in net.strip("{}").split(",")]
                    bits = sorted((int(bit) for (cell, bus_pin) in directions if cell == master
                                   for bit in re.findall(rf"^{pin}\[(\d+)\]$", bus_pin)), reverse=True)
                    if len(bits) != len(members):
                        raise Unreadable(f"{path}: {name} connects {len(members)} bits to {pin}, "
                                         f"the LEF has {len(bits)}")
                    bit_nets = [(f"{pin}[{bit}]", member) for bit, member in zip(bits, members)]
                else:
                    bit_nets = [(pin, net_name(net))]
                for bit_pin, bit_net in bit_nets:
                    if bit_net and not re.match(r"\d+'", bit_net):
                        self.connect(path, name, master, bit_pin, bit_net, directions)

    def connect(self, path, name, master, pin, net, directions):
        self.pins[(name, pin)] = net
        direction = directions.get((master, pin))
        if direction is None:
            raise Unreadable(f"{path}: pin {pin} of {master} ({name}) has no direction in the cell LEF")
        if direction == "OUTPUT":
            if net in self.driver:
                raise Unreadable(f"{path}: net {net} has two drivers")
            self.driver[net] = (name, pin)

    def source(self, net):
        # Back through buffers, delay cells and inverters, which the repair
        # steps insert on scan nets. An odd count of inverters gives None.
        inversions = 0
        for _ in range(100):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT":
                break
            master = self.masters[driver[0]]
            if not re.match(r"sg13g2_(buf|dlygate|inv)", master):
                break
            inversions += master.startswith("sg13g2_inv")
            net = self.pins.get((driver[0], "A"))
        return driver if inversions % 2 == 0 else None

    def clock_ports(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = set()
        driver = self.driver.get(net)
        if driver is None:
            raise Unreadable(f"clock net {net} has no driver")
        if driver[0] == "PORT":
            ports = {driver[1]}
        else:
            name = driver[0]
            master = self.masters[name]
            if re.match(r"sg13g2_mux2", master):
                inputs = ["A0", "A1"]
            elif re.match(r"sg13g2_(s?lgcp)", master):
                inputs = ["CLK"]
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                inputs = ["A"]
            else:
                raise Unreadable(f"clock net {net} is driven by {master} ({name}), which the trace does not cross")
            ports = set()
            for pin in inputs:
                ports |= self.clock_ports(self.pins[(name, pin)], memo)
        memo[net] = ports
        return ports


def read_shift_results(directory):
    command = read_text(Path(directory) / "scan_shift.cmd")
    log = read_text(Path(directory) / "scan_shift.log")
    lengths = {int(chain): int(length) for chain, length in re.findall(r"\+chain(\d+)=(\d+)", command)}
    netlists = [word for word in command.split() if word.endswith(".v") and "/verilog/" not in word
                and not word.endswith("_tb.sv")]
    results = {}
    for line in log.splitlines():
        match = re.match(r"SCAN CHAIN (\d+) length (\d+) compared (\d+) wrong (\d+)$", line)
        if match:
            chain, length, compared, wrong = map(int, match.groups())
            results[chain] = (length, compared, wrong)
    passed = any(re.match(rf"SCAN PASS: {CHAINS} chains", line) for line in log.splitlines())
    return lengths, netlists, results, passed


# A spare flop stays out of the chains. It counts as one only where it is
# named spare_*, tie cells drive its clock and scan enable and its output
# drives nothing, so a functional flop that lost its chain is still found.
def tied_spare(netlist, name):
    if not name.startswith("spare_"):
        return False
    for pin in ("CLK", "SCE"):
        driver = netlist.driver.get(netlist.pins.get((name, pin)))
        if driver is None or driver[0] == "PORT" or not netlist.masters.get(driver[0], "").startswith("sg13g2_tie"):
            return False
    output = netlist.pins.get((name, "Q"))
    return output is None or not any(net == output for (other, pin), net in netlist.pins.items()
                                     if (other, pin) != (name, "Q"))


SPARE_LINE = re.compile(r"^# outside the chains: (\S+)$")


def chain_file_spares(path):
    return [match.group(1) for match in map(SPARE_LINE.match, read_text(path).splitlines()) if match]


def list_spares(arguments):
    netlist = Netlist(arguments.netlist, read_cell_pins(arguments.cell_lef))
    spares = sorted(name for (name, pin) in netlist.pins if pin == "SCD" and tied_spare(netlist, name))
    lines = ["# Spare flops, tied off for metal-only changes, are outside every chain.\n"]
    lines += [f"# outside the chains: {name}\n" for name in spares]
    with open(arguments.chains, "a") as handle:
        handle.write("".join(lines))
    print(f"views: {len(spares)} spare flops named outside the chains in {arguments.chains}")
    return 0


def check_chains(arguments):
    findings = Findings()
    chains = read_chain_file(arguments.chains)
    directions = read_cell_pins(arguments.cell_lef)
    netlist = Netlist(arguments.netlist, directions)
    lengths, simulated, results, shift_passed = read_shift_results(arguments.shift_dir)

    findings.check(sorted(chains) == list(range(CHAINS)),
                   f"chain file holds chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
    scan_flops = {name for (name, pin) in netlist.pins if pin == "SCD"}
    listed = [entry[2] for entries in chains.values() for entry in entries]
    findings.check(len(listed) == len(set(listed)), f"{len(listed) - len(set(listed))} flops listed twice")
    missing = sorted(set(listed) - set(netlist.masters))
    findings.check(not missing, f"{len(missing)} listed flops are not in the netlist, such as {missing[:3]}")
    spares = {name for name in scan_flops if tied_spare(netlist, name)}
    left_out = sorted(scan_flops - set(listed) - spares)
    findings.check(not left_out, f"{len(left_out)} scan flops of the netlist are in no chain, such as {left_out[:3]}")
    listed_spares = sorted(spares & set(listed))
    findings.check(not listed_spares, f"{len(listed_spares)} spare flops are listed in a chain, such as {listed_spares[:3]}")
    outside = set(chain_file_spares(arguments.chains))
    findings.check(outside == spares, f"the chain file names {len(outside)} spare flops outside the chains, "
                                      f"the netlist has {len(spares)} tied off")

    # The shift simulation must have run on this netlist.
    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    same = [path for path in simulated
            if Path(path).is_file() and hashlib.sha256(Path(path).read_bytes()).hexdigest() == digest]
    findings.check(len(simulated) == 1 and same,
                   f"the shift simulation ran on {' '.join(simulated) or 'no netlist'}, "
                   f"not on the content of {arguments.netlist}")
    findings.check(shift_passed,
                   f"the shift simulation log in {arguments.shift_dir} has no 'SCAN PASS: {CHAINS} chains'")

    clock_memo = {}
    rows = []
    domains = {}
    for chain in range(CHAINS):
        entries = chains.get(chain, [])
        label = f"chain {chain}"
        if not entries:
            findings.check(False, f"{label}: not in the chain file")
            rows.append([chain, "-", 0, "-", "-", "-", "-", "FAIL"])
            continue
        before = len(findings.failures)
        positions = [entry[0] for entry in entries]
        findings.check(positions == list(range(len(entries))), f"{label}: positions with gaps or repeats")
        names = [entry[2] for entry in entries]
        listed_domains = {entry[1] for entry in entries}
        findings.check(len(listed_domains) == 1, f"{label}: domains {' '.join(sorted(listed_domains))} in one chain")

        # Order in the netlist, from scan_in through every scan input to the output gate
        previous = ("PORT", f"scan_in[{chain}]")
        for position, name in enumerate(names):
            if name not in netlist.masters:
                break
            source = netlist.source(netlist.pins.get((name, "SCD"), ""))
            expected = previous if previous[0] == "PORT" else (previous[0], "Q")
            findings.check(source == expected,
                           f"{label} position {position}: {name} takes its scan input from {source}, "
                           f"expected {expected}")
            previous = (name, "Q")
        gate = netlist.source(f"scan_out[{chain}]")
        gate_ok = gate is not None and gate[0] != "PORT" and re.match(r"sg13g2_and2", netlist.masters[gate[0]])
        if findings.check(gate_ok, f"{label}: scan_out[{chain}] is driven by {gate}, not by an AND gate"):
            ends = {netlist.source(netlist.pins.get((gate[0], pin), "")) for pin in ("A", "B")}
            findings.check((names[-1], "Q") in ends,
                           f"{label}: the output gate does not take the last flop {names[-1]}")
            findings.check(("PORT", "scan_en") in ends, f"{label}: the output gate is not enabled by scan_en")

        # Domain of every flop from its clock pin
        traced = set()
        for name in names:
            if (name, "CLK") not in netlist.pins:
                continue
            ports = netlist.clock_ports(netlist.pins[(name, "CLK")], clock_memo)
            functional = ports - {"scan_clk"}
            single = "scan_clk" in ports and len(functional) == 1
            traced.add(next(iter(functional)) if single else f"?{'+'.join(sorted(ports))}")
        domain = next(iter(listed_domains))
        findings.check(traced == {domain},
                       f"{label}: listed as {domain}, clock pins trace to {' '.join(sorted(traced))}")

        findings.check(lengths.get(chain) == len(names),
                       f"{label}: {len(names)} flops listed, the shift simulation ran {lengths.get(chain)}")
        result = results.get(chain)
        findings.check(result is not None and result[0] == len(names) and result[2] == 0,
                       f"{label}: shift simulation result {result}")
        domains.setdefault(domain, []).append(len(names))
        rows.append([chain, domain, len(names), names[0], names[-1],
                     lengths.get(chain, "-"), f"{result[2]} wrong of {result[1]}" if result else "-",
                     "pass" if len(findings.failures) == before else "FAIL"])

    domain_rows = [[domain, len(sizes), sum(sizes), min(sizes), max(sizes)]
                   for domain, sizes in sorted(domains.items())]
    sizes = [size for values in domains.values() for size in values]
    sections = [
        f"Read back {arguments.chains} against {arguments.netlist} "
        f"and the shift simulation in {arguments.shift_dir}.\n",
        f"{len(sizes)} chains, {sum(sizes)} flops, {min(sizes, default=0)} to {max(sizes, default=0)} flops a chain. "
        f"The shift simulation ran on {' '.join(simulated) or 'no netlist'}"
        f"{', the same content' if same else ', another content'}.\n",
        "Domains\n-------\n\n" + rst_table(["domain", "chains", "flops", "shortest", "longest"], domain_rows),
        "Chains\n------\n\n" + rst_table(["chain", "domain", "length", "first flop", "last flop",
                                          "simulated length", "shift", "result"], rows),
        "Findings\n--------\n\n" + ("".join(f"- {failure}\n" for failure in findings.failures) or "None.\n"),
    ]
    write_report(arguments.report, "Scan chain read-back", sections)
    print(rst_table(["domain", "chains", "flops", "shortest", "longest"], domain_rows), end="")
    return finish(findings, arguments.expect_reject,
                  f"views: {len(sizes)} chains of {sum(sizes)} flops match the netlist and the shift simulation")


# CHANGED COPIES FOR THE BAD CASES
def move_pin(arguments):
    lines = read_text(arguments.source).splitlines(keepends=True)
    macro, pins, _ = read_lef(arguments.source)
    width, height = macro["size"]
    if arguments.pin not in pins:
        raise Unreadable(f"{arguments.source}: no pin {arguments.pin}")
    inside = False
    changed = 0
    output = []
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif inside and words[:2] == ["END", arguments.pin]:
            inside = False
        if inside and arguments.drop:
            changed += 1
            continue
        if inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (to_dbu(value) for value in words[1:5])
            edge = pin_edge((x1, y1, x2, y2), width, height)
            if edge in ("east", "west"):
                x1, x2 = width - x2, width - x1
            else:
                y1, y2 = height - y2, height - y1
            line = line[:line.index("RECT")] + f"RECT  {x1 / 1000:g} {y1 / 1000:g} {x2 / 1000:g} {y2 / 1000:g} ;\n"
            changed += 1
        elif not inside and arguments.drop and words[:2] == ["END", arguments.pin]:
            changed += 1
            continue
        output.append(line)
    if not changed:
        raise Unreadable(f"{arguments.source}: pin {arguments.pin} left unchanged")
    Path(arguments.target).write_text("".join(output))
    print(f"views: {arguments.target} is {arguments.source} with pin {arguments.pin} "
          f"{'deleted' if arguments.drop else 'moved to the opposite edge'}")
    return 0


def scale_arc(arguments):
    model = Model(arguments.source)
    if arguments.pin not in model.pins:
        raise Unreadable(f"{arguments.source}: no pin {arguments.pin}")
    arcs = model.arcs(arguments.pin, arguments.clock, "late")
    if len(arcs) != 1:
        raise Unreadable(f"{arguments.source}: {len(arcs)} late clock-to-output arcs of {arguments.pin} "
                         f"on {arguments.clock}")
    edits = []
    for table in arcs[0].groups:
        if table.kind in ("cell_rise", "cell_fall"):
            for spans in table.spans.get("values", []):
                for start, end in spans:
                    values = numbers(model.text[start + 1:end - 1])
                    scaled = ",".join(f"{value * arguments.factor:.5f}" for value in values)
                    edits.append((start, end, f'"{scaled}"'))
    if not edits:
        raise Unreadable(f"{arguments.source}: no delay table for {arguments.pin}")
    text = model.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(arguments.target).write_text(text)
    print(f"views: {arguments.target} is {arguments.source} with the late clock-to-output of {arguments.pin} "
          f"times {arguments.factor:g}")
    return 0


def swap_flops(arguments):
    lines = read_text(arguments.source).splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.split()[:1] == [str(arguments.chain)]]
    if len(rows) < arguments.position + 2:
        raise Unreadable(f"{arguments.source}: chain {arguments.chain} is too short "
                         f"to swap position {arguments.position}")
    first, second = rows[arguments.position], rows[arguments.position + 1]
    first_fields, second_fields = lines[first].split(), lines[second].split()
    lines[first] = " ".join(first_fields[:3] + second_fields[3:]) + "\n"
    lines[second] = " ".join(second_fields[:3] + first_fields[3:]) + "\n"
    Path(arguments.target).write_text("".join(lines))
    print(f"views: {arguments.target} is {arguments.source} with positions {arguments.position} and "
          f"{arguments.position + 1} of chain {arguments.chain} swapped")
    return 0


# PINS OF TWO RELEASES
# A committed pin list keeps an earlier release's pins once its layout is no
# longer built on main. Its lines: MACRO name width height (in database units
# of 1 nm), PIN name direction use, SHAPE layer x1 y1 x2 y2.
PIN_LIST_HEADER = ("# Generated by scripts/check_views.py pin-list from the LEF abstract named below;\n"
                   "# do not edit. Units: 1 nm.\n")


def write_pin_list(arguments):
    macro, pins, _ = read_lef(arguments.lef)
    lines = [PIN_LIST_HEADER, f"# source: {arguments.source}\n",
             f"MACRO {macro['name']} {macro['size'][0]} {macro['size'][1]}\n"]
    for name in sorted(pins):
        pin = pins[name]
        if pin["direction"] is None or not pin["shapes"]:
            raise Unreadable(f"{arguments.lef}: pin {name} has no direction or no shape")
        lines.append(f"PIN {name} {pin['direction']} {pin['use']}\n")
        for layer, rect in sorted(pin["shapes"]):
            lines.append(f"SHAPE {layer} {rect[0]} {rect[1]} {rect[2]} {rect[3]}\n")
    Path(arguments.out).write_text("".join(lines))
    print(f"views: {len(pins)} pins of {macro['name']} written to {arguments.out}")
    return 0


def read_pin_list(path):
    macro, pins, pin = None, {}, None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "MACRO" and len(words) == 4 and macro is None:
            macro = {"name": words[1], "size": (int(words[2]), int(words[3]))}
        elif words[0] == "PIN" and len(words) == 4 and macro is not None:
            if words[1] in pins:
                raise Unreadable(f"{where}: pin {words[1]} listed twice")
            pin = pins[words[1]] = {"direction": words[2], "use": words[3], "shapes": []}
        elif words[0] == "SHAPE" and len(words) == 6 and pin is not None:
            try:
                pin["shapes"].append((words[1], tuple(int(value) for value in words[2:6])))
            except ValueError:
                raise Unreadable(f"{where}: SHAPE with non-integer corners") from None
        else:
            raise Unreadable(f"{where}: unparsed line: {line}")
    if macro is None or not pins:
        raise Unreadable(f"{path}: no MACRO line or no pins")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
    return macro, pins


def same_pins(arguments):
    if arguments.reference.endswith(".lef"):
        reference, reference_pins, _ = read_lef(arguments.reference)
    else:
        reference, reference_pins = read_pin_list(arguments.reference)
    candidate, candidate_pins, _ = read_lef(arguments.lef)
    if arguments.signals:
        candidate_pins = {name: pin for name, pin in candidate_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
        reference_pins = {name: pin for name, pin in reference_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    findings = Findings()
    findings.check(candidate["name"] == reference["name"],
                   f"macro {candidate['name']} against {reference['name']}")
    findings.check(candidate["size"] == reference["size"],
                   f"size {candidate['size']} against {reference['size']}")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        findings.check(False, f"pin {name} of the reference is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        findings.check(False, f"pin {name} is not in the reference")
    rows = []
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        old, new = reference_pins[name], candidate_pins[name]
        same = (old["direction"], old["use"], sorted(old["shapes"])) == (new["direction"], new["use"], sorted(new["shapes"]))
        findings.check(same, f"pin {name} differs from the reference in direction, use or shapes")
        rows.append((name, len(new["shapes"]), "same" if same else "differs"))
    write_report(arguments.report, "Pins against the reference release",
                 [f"{len(candidate_pins)} {'signal ' if arguments.signals else ''}pins of {arguments.lef} against "
                  f"{len(reference_pins)} of {arguments.reference}.\n", rst_table(["pin", "shapes", "result"], rows)])
    return finish(findings, arguments.expect_reject,
                  f"views: {len(candidate_pins)} pins equal to the reference's in direction, use and shapes")


def main():
    parser = argparse.ArgumentParser(description="Read the block's hand-off views back against the layout.")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="LEF abstract against the final DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--report", required=True)
    lef.set_defaults(run=check_lef)

    liberty = commands.add_parser("liberty", help="Liberty arcs against the STA of each mode and corner")
    liberty.add_argument("--lib", action="append", default=[], help="timing view, paired in order with --sta")
    liberty.add_argument("--sta", action="append", default=[], help="arcs timed by the layout session")
    liberty.add_argument("--tolerance-ps", type=float, required=True)
    liberty.add_argument("--report", required=True)
    liberty.set_defaults(run=compare_liberty)

    chains = commands.add_parser("chains", help="scan chain order against the netlist and the shift simulation")
    chains.add_argument("--chains", required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--cell-lef", action="append", required=True)
    chains.add_argument("--shift-dir", required=True, help="work folder of the shift simulation")
    chains.add_argument("--report", required=True)
    chains.set_defaults(run=check_chains)

    grades = commands.add_parser("same-arcs", help="timing views written at two grades, attribute by attribute")
    grades.add_argument("--lib", action="append", default=[], help="view of the kept set")
    grades.add_argument("--log", action="append", default=[], help="log of the session that wrote --lib")
    grades.add_argument("--other-lib", action="append", default=[], help="the same view at the other grade")
    grades.add_argument("--other-log", action="append", default=[])
    grades.add_argument("--tolerance-ps", type=float, required=True, help="largest difference of a number")
    grades.add_argument("--report", required=True)
    grades.set_defaults(run=compare_grades)

    pins = commands.add_parser("same-pins", help="pins of a LEF abstract against an earlier release's")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--reference", required=True)
    pins.add_argument("--report", required=True)
    pins.add_argument("--signals", action="store_true", help="signal and clock pins only, for a list without supply pins")
    pins.set_defaults(run=same_pins)

    spares = commands.add_parser("spares", help="name the tied-off spare flops outside the chains in a chain file")
    spares.add_argument("--netlist", required=True)
    spares.add_argument("--cell-lef", action="append", required=True)
    spares.add_argument("--chains", required=True, help="chain file, appended to")
    spares.set_defaults(run=list_spares)

    pin_list = commands.add_parser("pin-list", help="write the pins of a LEF abstract as a committed pin list")
    pin_list.add_argument("--lef", required=True)
    pin_list.add_argument("--source", required=True, help="what the LEF is, for the list's header")
    pin_list.add_argument("--out", required=True)
    pin_list.set_defaults(run=write_pin_list)

    for command in (lef, liberty, grades, chains, pins):
        command.add_argument("--expect-reject", metavar="TEXT",
                             help="pass only if a finding names TEXT, for a changed input")

    moved = commands.add_parser("move-pin", help="copy of a LEF with one pin moved to the opposite edge or deleted")
    moved.add_argument("source")
    moved.add_argument("target")
    moved.add_argument("--pin", required=True)
    moved.add_argument("--drop", action="store_true")
    moved.set_defaults(run=move_pin)

    scaled = commands.add_parser("scale-arc", help="copy of a Liberty view with one arc's delays scaled")
    scaled.add_argument("source")
    scaled.add_argument("target")
    scaled.add_argument("--pin", required=True)
    scaled.add_argument("--clock", required=True)
    scaled.add_argument("--factor", type=float, required=True)
    scaled.set_defaults(run=scale_arc)

    swapped = commands.add_parser("swap-flops", help="copy of a chain file with two neighbours swapped")
    swapped.add_argument("source")
    swapped.add_argument("target")
    swapped.add_argument("--chain", type=int, required=True)
    swapped.add_argument("--position", type=int, required=True)
    swapped.set_defaults(run=swap_flops)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except Unreadable as problem:
        print(f"views: cannot read back: {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
