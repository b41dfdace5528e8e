#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
CHANNEL_UM = 40.0
EDGE_UM = 1.0
CONTROLLER_UM = 100.0
CAPTURE_CHANNEL_UM = (60.0, 100.0)
CHAIN_COUNT = 32
CHAIN_LIMIT = 300
SIGNAL_LAYERS = ("Metal1", "Metal5")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SYNCHRONIZER = re.compile(r"\bstage[12]\b")

# MEMORY TABLES
SINGLE_PORT_512X32 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SINGLE_PORT_512X64 = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SINGLE_PORT_512X16 = "RM_IHPSG13_1P_512x16_c2_bm_bist"
TWO_PORT_512X32 = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ROLES = ("template", "reference", "capture")
TEMPLATE_ROW = [(f"T{index}", "template", SINGLE_PORT_512X32, "N", "N") for index in range(4)]
CAPTURE_STACK = [("C0", "capture", TWO_PORT_512X32, "N", "E"), ("C1", "capture", TWO_PORT_512X32, "FS", "E")]

# Each bank has a role, a master, an orientation and the core edges it is
# flush with. A stack pair names the lower bank first.
DESIGNS = {
    "ilama_dpd": {
        "banks": TEMPLATE_ROW + [(f"R{index}", "reference", SINGLE_PORT_512X32, "FS", "S") for index in range(3)]
                 + CAPTURE_STACK,
        "stacks": [("C1", "C0")],
        "chip_between": ("T1", "T2"),
        "dac_between": None,
    },
    "ilama_dpd_ref64": {
        "banks": TEMPLATE_ROW + [("R0", "reference", SINGLE_PORT_512X64, "FS", "SW"),
                                 ("R1", "reference", SINGLE_PORT_512X16, "FS", "SE")] + CAPTURE_STACK,
        "stacks": [("R1", "C1"), ("C1", "C0")],
        "chip_between": ("T1", "T2"),
        "dac_between": ("R0", "R1"),
    },
}
BANK_PATHS = (
    ("T", "template", re.compile(r"u_tx\.g_bank\\?\[(\d+)\\?\]")),
    ("R", "reference", re.compile(r"u_ref_buf\.u_r(\d)")),
    ("C", "capture", re.compile(r"u_c(\d)\b")),
)
COUNT_WORDS = {8: "eight", 9: "nine"}
EDGE_WORDS = {"N": "north", "S": "south", "E": "east", "W": "west",
              "SW": "south-west corner", "SE": "south-east corner"}
EDGE_SIDES = {"N": (3, "top"), "S": (1, "bottom"), "E": (2, "right"), "W": (0, "left")}
ORIENT_WORDS = {"N": "unrotated", "FS": "mirrored"}
PIN_WORDS = {"N": "pins south", "FS": "pins north"}

AHB_PORTS = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
             "hreadyout", "hrdata", "hresp", "hclk", "hresetn"]
PORT_SIDES = [
    ("N", ["chip_valid", "chip_ready", "chip_data", "chip_set", "chip_pre", "chip_last"] + AHB_PORTS),
    ("S", ["dac_data", "dac_clk", "scan_clk"]),
    ("E", ["adc_data", "adc_clk"]),
    ("W", ["test_mode", "scan_en", "scan_in", "scan_out", "dac_rst_n", "adc_rst_n"]),
]


class Failure(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            cls = re.search(r"CLASS (\w+)", body)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": cls.group(1) if cls else "CORE",
                "pins": pins,
            }
    return masters


# The cells' LEF and that of each master in SRAM_MASTERS
def kit_lefs():
    memories = os.environ.get("SRAM_MASTERS", "").split()
    if not memories:
        raise Failure("SRAM_MASTERS names no SRAM master")
    platform = os.environ.get("PLATFORM_DIR", "")
    sram = os.environ.get("SRAM_DIR", "")
    return ([os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
            + [os.path.join(sram, "lef", memory + ".lef") for memory in memories])


def design_plan(name):
    if name not in DESIGNS:
        raise Failure(f"no memory table for design {name}, only for {', '.join(DESIGNS)}")
    return DESIGNS[name]


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * int(step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "direction": direction.group(1) if direction else None,
        }
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, terms in layout["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    port = layout["pins"].get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                master = masters.get(layout["components"].get(inst, {}).get("master"))
                if master is None:
                    raise Failure(f"net {net}: instance {inst} has no LEF master")
                direction = master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.memo = {}

    def master_of(self, inst):
        return self.layout["components"][inst]["master"]

    def inputs_of(self, inst):
        pins = self.masters[self.master_of(inst)]["pins"]
        return [pin for pin, (direction, use) in pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")
                and (inst, pin) in self.pin_net]

    # Returns the clock port behind a net and whether a scan mux lies between.
    def clock_source(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = (None, False)
        result = (None, False)
        driver = self.driver.get(net)
        if driver and driver[0] == "PIN":
            result = (driver[1], False)
        elif driver:
            inst = driver[0]
            master = self.master_of(inst)
            inputs = self.inputs_of(inst)
            if "A0" in inputs and "A1" in inputs:
                first = self.clock_source(self.pin_net[(inst, "A0")])
                second = self.clock_source(self.pin_net[(inst, "A1")])
                if first[0] == "scan_clk":
                    result = (second[0], True)
                elif second[0] == "scan_clk":
                    result = (first[0], True)
            elif "CLK" in inputs and "gcp" in master:
                result = self.clock_source(self.pin_net[(inst, "CLK")])
            elif len(inputs) == 1 and "CLK" not in inputs:
                result = self.clock_source(self.pin_net[(inst, inputs[0])])
        self.memo[net] = result
        return result

    # Follows a data net back through buffers and inverters to a flop output
    # or a port. An odd number of inverters on the way gives None.
    def data_source(self, net):
        seen = set()
        inversions = 0
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                break
            master = self.master_of(inst)
            if re.match(r"sg13g2_(buf|dlygate|inv)", master):
                inversions += master.startswith("sg13g2_inv")
                net = self.pin_net.get((inst, "A"))
                continue
            break
        else:
            return None
        return driver if inversions % 2 == 0 else None

    def tied(self, inst, pin, masters=("sg13g2_tielo", "sg13g2_tiehi")):
        net = self.pin_net.get((inst, pin))
        driver = self.driver.get(net) if net else None
        return driver is not None and driver[0] != "PIN" and self.master_of(driver[0]) in masters

    # A spare flop is added after the stitch and stays outside every chain:
    # its clock is tied low, so it cannot shift, and its scan enable is tied.
    # The name alone is not enough, so a functional flop called spare_* is
    # still held to the chains.
    def spare_flop(self, inst):
        output = self.pin_net.get((inst, "Q"))
        return (inst.startswith("spare_") and self.tied(inst, "CLK", ("sg13g2_tielo",))
                and self.tied(inst, "SCE") and not self.loads.get(output))


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, label, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {label}{'  ' + detail if detail else ''}")
        if not passed:
            self.misses += 1

    def note(self, text):
        print(f"NOTE  {text}")


def macro_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(report, layout, masters):
    rows = layout["rows"]
    if not rows:
        raise Failure("the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + masters["sg13g2_inv_1"]["height"])
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    report.check("outline 3:2, long edges north and south",
                 width > height and abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")

    cell_area = 0.0
    macro_area = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"{name}: no LEF for {component['master']}")
        if re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    report.check(f"utilization {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} points",
                 abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2)")
    return core


def find_banks(layout, masters):
    banks = {}
    problems = []
    for name, component in layout["components"].items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        bank = next(((prefix + match.group(1), role) for prefix, role, path in BANK_PATHS
                     for match in [path.match(name)] if match), None)
        if bank is None:
            problems.append(f"{name} is on no bank's path")
        elif bank in banks:
            problems.append(f"{bank[0]} twice, {banks[bank]} and {name}")
        else:
            banks[bank] = name
    return banks, problems


def check_macros(report, layout, masters, core, halo, plan):
    table = {bank: (role, master, orient, edge) for bank, role, master, orient, edge in plan["banks"]}
    found, problems = find_banks(layout, masters)
    banks = {bank: name for (bank, _), name in found.items()}
    problems += [f"{bank} missing" for bank in table if bank not in banks]
    problems += [f"{bank} {banks[bank]} is not in the table" for bank in banks if bank not in table]
    complete = not problems
    problems += [f"{bank} {banks[bank]} is {layout['components'][banks[bank]]['master']}, not {table[bank][1]}"
                 for bank in table if bank in banks and layout["components"][banks[bank]]["master"] != table[bank][1]]
    expected = tuple(sum(role == entry[0] for entry in table.values()) for role in ROLES)
    counts = tuple(sum(role == other for _, other in found) for role in ROLES)
    label = f"{COUNT_WORDS.get(len(table), len(table))} SRAMs: " + ", ".join(
        f"{count} {role}" for count, role in zip(expected, ROLES))
    report.check(label, not problems, "; ".join([f"found {counts}"] + problems))
    if not complete:
        raise Failure("SRAMs differ from the table, no further macro checks")

    boxes = {}
    for name in banks.values():
        component = layout["components"][name]
        if not component["placed"]:
            raise Failure(f"{name} is not placed")
        boxes[name] = macro_box(component, masters[component["master"]])
    close = lambda a, b: abs(a - b) < 0.01
    orient = lambda bank: layout["components"][banks[bank]]["orient"]
    bank_box = lambda bank: boxes[banks[bank]]

    # ROWS ON THE NORTH AND SOUTH EDGES
    for role in ("template", "reference"):
        row = [bank for bank in table if table[bank][0] == role]
        for bank in row:
            _, _, wanted, edge = table[bank]
            sides = [EDGE_SIDES[side] for side in edge]
            flush = all(close(bank_box(bank)[index], core[index]) for index, _ in sides)
            report.check(f"{bank} {EDGE_WORDS[edge]}, {ORIENT_WORDS[wanted]}, {PIN_WORDS[wanted]}",
                         orient(bank) == wanted and flush,
                         f"{banks[bank]} {orient(bank)} "
                         + " ".join(f"{word} {bank_box(bank)[index]:.2f}" for index, word in sides))
        if role == "template":
            xs = [bank_box(bank)[0] for bank in row]
            report.check(f"{row[0]} to {row[-1]} from west to east", xs == sorted(xs))

    # STACKS AND THE CAPTURE CHANNEL
    for lower, upper in plan["stacks"]:
        report.check(f"{upper} {ORIENT_WORDS[table[upper][2]]} above {lower} {ORIENT_WORDS[table[lower][2]]}",
                     orient(upper) == table[upper][2] and orient(lower) == table[lower][2]
                     and bank_box(upper)[1] > bank_box(lower)[3],
                     f"{orient(upper)} / {orient(lower)}")
    capture = [bank for bank in table if table[bank][0] == "capture"]
    edge = table[capture[0]][3]
    index = EDGE_SIDES[edge][0]
    report.check(f"capture banks flush with the {EDGE_WORDS[edge]} core edge",
                 all(table[bank][3] == edge and close(bank_box(bank)[index], core[index]) for bank in capture))
    upper, lower = capture
    gap = bank_box(upper)[1] - bank_box(lower)[3]
    report.check(f"capture channel {CAPTURE_CHANNEL_UM[0]:.0f} to {CAPTURE_CHANNEL_UM[1]:.0f} um",
                 CAPTURE_CHANNEL_UM[0] <= gap <= CAPTURE_CHANNEL_UM[1], f"{gap:.2f} um")

    narrow = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            dx = max(a[0] - b[2], b[0] - a[2])
            dy = max(a[1] - b[3], b[1] - a[3])
            if max(dx, dy) < CHANNEL_UM - 0.01:
                narrow.append(f"{first}/{second} {max(dx, dy):.2f}")
        box = boxes[first]
        for side, distance in (("W", box[0] - core[0]), ("S", box[1] - core[1]),
                               ("E", core[2] - box[2]), ("N", core[3] - box[3])):
            if not (close(distance, 0.0) or distance >= CHANNEL_UM - 0.01):
                narrow.append(f"{first}/{side} edge {distance:.2f}")
    report.check(f"channels of {CHANNEL_UM:.0f} um or flush", not narrow, "; ".join(narrow[:5]))

    intruders = []
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or not component["placed"]:
            continue
        x, y = component["x"], component["y"]
        right, top = x + master["width"], y + master["height"]
        for macro, box in boxes.items():
            if x < box[2] + halo and right > box[0] - halo and y < box[3] + halo and top > box[1] - halo:
                intruders.append(f"{name} at {macro}")
    report.check(f"no cell within the {halo:g} um keep-out", not intruders,
                 f"{len(intruders)}: " + "; ".join(intruders[:3]) if intruders else "")

    unplaced = [name for name, c in layout["components"].items() if not c["placed"]]
    report.check("every instance placed", not unplaced, "; ".join(unplaced[:3]))
    return {bank: boxes[name] for bank, name in banks.items()}


def check_pins(report, layout, plan, boxes):
    die = layout["die"]
    side_of = {}
    for side, bases in PORT_SIDES:
        for base in bases:
            side_of[base] = side
    wrong = []
    unknown = []
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        distance, side = min((pin["x"] - die[0], "W"), (die[2] - pin["x"], "E"),
                             (pin["y"] - die[1], "S"), (die[3] - pin["y"], "N"))
        if distance > EDGE_UM:
            side = "inside"
        expected = side_of.get(base_name(name))
        if expected is None:
            unknown.append(name)
        elif side != expected:
            wrong.append(f"{name} {side} not {expected}")
    report.check("every port on its edge", not wrong and not unknown,
                 "; ".join((wrong + [f"{u} unlisted" for u in unknown])[:5]))

    pins = layout["pins"]
    middle = (die[0] + die[2]) / 2
    dac_x = [p["x"] for n, p in pins.items() if base_name(n) == "dac_data" and p["x"] is not None]
    clocks = [pins[n]["x"] for n in ("dac_clk", "scan_clk") if n in pins and pins[n]["x"] is not None]
    report.check("dac_clk and scan_clk among the DAC pins at the south centre",
                 len(clocks) == 2 and dac_x and all(min(dac_x) < x < max(dac_x) for x in clocks)
                 and all(abs(x - middle) < 0.1 * (die[2] - die[0]) for x in clocks),
                 " ".join(f"{x:.1f}" for x in clocks))
    if plan["dac_between"]:
        west, east = plan["dac_between"]
        report.check(f"DAC pins between {west} and {east}",
                     dac_x and boxes[west][2] < min(dac_x) and max(dac_x) < boxes[east][0],
                     f"{min(dac_x):.1f} to {max(dac_x):.1f}" if dac_x else "no DAC pins")
    west, east = plan["chip_between"]
    chip = [p["x"] for n, p in pins.items() if n.startswith("chip_") and p["x"] is not None]
    report.check(f"chip port between {west} and {east}",
                 chip and boxes[west][2] < min(chip) and max(chip) < boxes[east][0])
    ahb = [p["x"] for n, p in pins.items() if base_name(n) in AHB_PORTS and p["x"] is not None]
    report.check("AHB, hclk and hresetn in the north-east", ahb and min(ahb) > middle)
    adc = [p["y"] for n, p in pins.items() if base_name(n) in ("adc_data", "adc_clk") and p["y"] is not None]
    report.check("ADC bus and adc_clk in the capture channel",
                 adc and boxes["C1"][3] < min(adc) and max(adc) < boxes["C0"][1])
    high = [n for n, p in pins.items()
            if p["layer"] not in LAYER_ORDER[LAYER_ORDER.index(SIGNAL_LAYERS[0]):LAYER_ORDER.index(SIGNAL_LAYERS[1]) + 1]]
    report.check("signal ports on Metal1 to Metal5", not high, "; ".join(high[:5]))


def check_chains(report, design, order_file):
    layout = design.layout
    scan_flops = [n for n, c in layout["components"].items() if c["master"].startswith("sg13g2_sdf")]
    plain_flops = [n for n, c in layout["components"].items() if re.match(r"sg13g2_df", c["master"])]
    spares = {n for n in scan_flops if design.spare_flop(n)}
    scan_flops = [n for n in scan_flops if n not in spares]
    report.note(f"{len(spares)} spare flops left out of the chains, clock and scan enable tied")

    domain = {}
    for name in scan_flops + plain_flops:
        net = design.pin_net.get((name, "CLK"))
        port, through_mux = design.clock_source(net) if net else (None, False)
        domain[name] = port if through_mux else None
    missed = [n for n in plain_flops if domain[n] is not None]
    report.check("plain flops only on raw clocks (clock controllers)", not missed, "; ".join(missed[:3]))
    unclocked = [n for n in scan_flops if domain[n] is None]
    report.check("every scan flop on a scannable clock", not unclocked, "; ".join(unclocked[:3]))

    # Chain order from the netlist, by the flop or port behind each scan input
    previous = {}
    for name in scan_flops:
        net = design.pin_net.get((name, "SCD"))
        source = design.data_source(net) if net else None
        if source is None:
            previous[name] = None
        elif source[0] == "PIN":
            previous[name] = source[1]
        elif source[1] in ("Q", "Q_N") and source[0] in domain:
            previous[name] = source[0]
        else:
            previous[name] = f"{source[0]}/{source[1]}"
    following = {}
    for name, before in previous.items():
        if before is not None:
            following.setdefault(before, []).append(name)

    chains = []
    problems = []
    for index in range(CHAIN_COUNT):
        chain = []
        node = f"scan_in[{index}]"
        while True:
            nexts = following.get(node, [])
            if len(nexts) != 1:
                if len(nexts) > 1:
                    problems.append(f"{node} feeds {len(nexts)} scan inputs")
                break
            node = nexts[0]
            if node in chain or len(chain) > 10 * CHAIN_LIMIT:
                problems.append(f"chain {index} loops")
                break
            chain.append(node)
        chains.append(chain)

        out_net = layout["pins"].get(f"scan_out[{index}]", {}).get("net")
        gate = design.data_source(out_net) if out_net else None
        ok = False
        if gate and gate[0] != "PIN" and design.master_of(gate[0]).startswith("sg13g2_and2"):
            sources = [design.data_source(design.pin_net.get((gate[0], p))) for p in ("A", "B")]
            names = [s[1] if s and s[0] == "PIN" else (s[0] if s else None) for s in sources]
            ok = "scan_en" in names and chain and chain[-1] in names
        if not ok:
            problems.append(f"scan_out[{index}] not the AND of its chain's end and scan_en")
    report.check(f"{CHAIN_COUNT} chains from scan_in to scan_out through an AND with scan_en",
                 not problems, "; ".join(problems[:4]))

    stitched = sum(len(c) for c in chains)
    report.check("every scan flop in a chain", stitched == len(scan_flops),
                 f"{stitched} of {len(scan_flops)}")
    lengths = [len(c) for c in chains]
    report.check(f"chains of at most {CHAIN_LIMIT} flops", max(lengths) <= CHAIN_LIMIT,
                 f"longest {max(lengths)}, shortest {min(lengths)}")
    mixed = [str(i) for i, c in enumerate(chains) if len({domain[n] for n in c}) > 1]
    report.check("each chain in one clock domain", not mixed, "chains " + " ".join(mixed) if mixed else "")
    bad_ends = [f"{i}:{c[-1]}" for i, c in enumerate(chains) if c and SYNCHRONIZER.search(c[-1])]
    report.check("no chain ends on a synchronizer", not bad_ends, "; ".join(bad_ends))

    listed = {}
    with open(order_file) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise Failure(f"{order_file}: unparsed line: {line.strip()}")
            listed.setdefault(int(fields[0]), []).append(fields[3])
    differ = [str(i) for i in range(CHAIN_COUNT) if listed.get(i, []) != chains[i]]
    report.check("chain order file matches the netlist", not differ,
                 "chains " + " ".join(differ[:8]) if differ else "")


def check_controllers(report, design):
    layout = design.layout
    far = []
    for port in ("dac_clk", "adc_clk", "hclk"):
        pin = layout["pins"][port]
        nets = [pin["net"]]
        mux = None
        for net in nets:
            for inst, term in design.loads.get(net, []):
                master = design.master_of(inst)
                if master.startswith("sg13g2_mux2"):
                    mux = inst
                elif master.startswith("sg13g2_slgcp") and term == "CLK":
                    nets.append(design.pin_net.get((inst, "GCLK")))
                elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")) and term == "A":
                    # the port buffer and the tree's inverters of a routed layout
                    nets.append(design.pin_net.get((inst, "X" if "buf" in master else "Y")))
            if mux:
                break
        if mux is None:
            far.append(f"{port}: no clock mux")
            continue
        component = layout["components"][mux]
        distance = abs(component["x"] - pin["x"]) + abs(component["y"] - pin["y"])
        if distance > CONTROLLER_UM:
            far.append(f"{port}: {mux} {distance:.0f} um away")
    report.check(f"clock muxes within {CONTROLLER_UM:.0f} um of their pins", not far, "; ".join(far))


def check_settings(report, flow_dir):
    found = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                if line.strip().startswith("set_routing_layers"):
                    found.append((os.path.basename(path), line.strip()))
    signal = [re.search(r"-signal\s+(\S+)-(\S+)", line) for _, line in found]
    ranges = [m.groups() for m in signal if m]
    low, high = (LAYER_ORDER.index(name) for name in SIGNAL_LAYERS)
    inside = [r for r in ranges if r[0] in LAYER_ORDER and r[1] in LAYER_ORDER
              and low <= LAYER_ORDER.index(r[0]) <= LAYER_ORDER.index(r[1]) <= high]
    report.check("signal routing within Metal1 to Metal5", bool(ranges) and len(inside) == len(ranges),
                 "; ".join(f"{f}: {line}" for f, line in found) or "no set_routing_layers in the flow")
    clocks = [re.search(r"-clock\s+(\S+)-(\S+)", line) for _, line in found]
    tops = [m.group(2) for m in clocks if m]
    report.check("clock routing no higher than Metal5",
                 all(t in LAYER_ORDER and LAYER_ORDER.index(t) <= LAYER_ORDER.index(SIGNAL_LAYERS[1]) for t in tops))


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed ilama_dpd DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--design", default=os.environ.get("DESIGN"), help="design whose memory table applies")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--halo", type=float, default=10.0)
    args = parser.parse_args()

    report = Report()
    try:
        plan = design_plan(args.design)
        masters = read_lef(args.lef or kit_lefs())
        layout = read_def(args.def_file)
        core = check_outline(report, layout, masters)
        boxes = check_macros(report, layout, masters, core, args.halo, plan)
        check_pins(report, layout, plan, boxes)
        design = Design(layout, masters)
        check_controllers(report, design)
        check_chains(report, design, args.chains)
        check_settings(report, args.flow)
    except Exception as error:
        print(f"FAIL  check stopped: {type(error).__name__}: {error}")
        report.misses += 1
    print(f"{report.misses} miss{'es' if report.misses != 1 else ''}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
