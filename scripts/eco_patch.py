#!/usr/bin/env python3
"""Derives a functional ECO from the new netlist and the routed database's netlist."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_netlist import Library, Netlist  # noqa: E402

SYNCHRONIZER_PATTERNS = (r"stage1", r"stage2")


def registers(netlist, library):
    return {name for name, inst in netlist.instances.items() if library.kind(inst.master) == "register"}


def verilog_name(name):
    """Verilog spelling of a database name."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


# PROOF COPIES
# A register that one design lacks is cut out of it: each of its outputs
# becomes an input port, and the other design gets the same ports unread. The
# paired proof then compares every other register's next state.

def cut_pins_of(netlist, library, cut_registers):
    pins = []
    for name in cut_registers:
        inst = netlist.instances[name]
        for pin in library.outputs(inst.master):
            if inst.pins.get(pin):
                pins.append((name, pin, inst.pins[pin]))
    return pins


def cut_copy(netlist, library, cut_registers, first, extra_ports, path):
    lines = open(netlist.path).read()
    lines = re.sub(r"/\*.*?\*/", " ", lines, flags=re.S)
    statements = lines.split(";")
    cut_pins = []
    kept = []
    names = {verilog_name(name).strip(): name for name in cut_registers}
    for statement in statements:
        head = statement.strip().split(None, 2)
        if len(head) >= 2 and head[1].strip() in names and head[0] != "wire":
            inst = netlist.instances[names[head[1].strip()]]
            for pin in library.outputs(inst.master):
                if inst.pins.get(pin):
                    cut_pins.append((inst.name, pin, inst.pins[pin]))
            continue
        kept.append(statement)
    text = ";".join(kept)

    ports = [f"eco_cut_{first + index}" for index in range(len(cut_pins))] + list(extra_ports)
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    text = text[:header.end(1)] + "".join(f", {port}" for port in ports) + text[header.end(1):]
    declarations = "".join(f"\n  input {port};" for port in ports)
    buffers = "".join(
        f"\n  sg13g2_buf_1 eco_cut_buffer_{first + index} (.A(eco_cut_{first + index}), .X({verilog_name(net)}));"
        for index, (_, _, net) in enumerate(cut_pins))
    end = text.rindex("endmodule")
    text = text[:end] + declarations + buffers + "\n" + text[end:]
    with open(path, "w") as output:
        output.write(text)
    return cut_pins


def command_cut(arguments):
    library = Library(arguments.lef)
    new = Netlist(arguments.new)
    old = Netlist(arguments.old)
    new_registers = registers(new, library)
    old_registers = registers(old, library)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    added_pins = len(cut_pins_of(new, library, added))
    removed_pins = len(cut_pins_of(old, library, removed))
    cut_copy(new, library, added, 0,
             [f"eco_cut_{added_pins + index}" for index in range(removed_pins)], arguments.out_new)
    cut_copy(old, library, removed, added_pins,
             [f"eco_cut_{index}" for index in range(added_pins)], arguments.out_old)
    summary = {
        "paired": len(new_registers & old_registers),
        "added": added,
        "removed": removed,
    }
    with open(arguments.registers, "w") as output:
        json.dump(summary, output, indent=1)
    print(f"eco_patch: {summary['paired']} registers paired by name, {len(added)} added, {len(removed)} removed")
    for name in added:
        print(f"eco_patch: added register {name}")
    for name in removed:
        print(f"eco_patch: removed register {name}")
    return 0


# PLACEMENT OF THE DATABASE

def read_locations(def_path):
    """Lower-left corners of the placed components, in database units."""
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


def read_chains(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, domain, inst = line.split()
        chains[int(chain)].append((int(position), domain, inst))
    return {chain: [(domain, inst) for _, domain, inst in sorted(members)] for chain, members in chains.items()}


def write_chains(chains, path):
    with open(path, "w") as output:
        output.write("# chain position domain instance\n")
        for chain in sorted(chains):
            for position, (domain, inst) in enumerate(chains[chain]):
                output.write(f"{chain} {position} {domain} {inst}\n")


# CONNECTIVITY AND STRUCTURE

class Design:
    """A netlist with its drivers, loads and a structural key for each net.

    Two nets with equal keys compute the same function of the same sources:
    ports, constants and the outputs of registers, clock gates and macros,
    which are named alike in both designs. Buffers, delay cells and pairs of
    inverters pass their input's key through."""

    def __init__(self, netlist, library, interned, new_registers=()):
        self.interned = interned
        self.netlist = netlist
        self.library = library
        self.new_registers = set(new_registers)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in netlist.expanded_ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for inst in netlist.instances.values():
            outputs = set(library.outputs(inst.master))
            for pin, net in inst.pins.items():
                if net is None or net.startswith("const:"):
                    continue
                if pin in outputs:
                    self.driver[net] = (inst.name, pin)
                elif library.kind(inst.master) != "physical":
                    self.loads[net].append((inst.name, pin))
        self.keys = {}

    def kind(self, inst_name):
        return self.library.kind(self.netlist.instances[inst_name].master)

    def key(self, net):
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.keys[current] = ("const", current[6:])
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.keys[current] = ("undriven", current)
                stack.pop()
                continue
            inst_name, pin = driver
            if inst_name == "port":
                self.keys[current] = ("port", pin)
                stack.pop()
                continue
            inst = self.netlist.instances[inst_name]
            kind = self.library.kind(inst.master)
            if kind in ("register", "clock_gate", "macro"):
                origin = "new" if inst_name in self.new_registers else "out"
                self.keys[current] = (origin, inst_name, pin)
                stack.pop()
                continue
            inputs = [(name, inst.pins.get(name)) for name in sorted(self.library.inputs(inst.master))]
            missing = [n for _, n in inputs if n is not None and n not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            input_keys = tuple((name, self.keys[n] if n is not None else ("open",)) for name, n in inputs)
            if kind == "buffer":
                self.keys[current] = input_keys[0][1]
            elif re.match(r"sg13g2_inv_", inst.master):
                inner = input_keys[0][1]
                if isinstance(inner, tuple) and inner[0] == "not":
                    self.keys[current] = inner[1]
                else:
                    self.keys[current] = ("not", inner)
            else:
                function = re.sub(r"_\d+$", "", inst.master)
                self.keys[current] = self.interned.setdefault((function, pin, input_keys), len(self.interned))
            stack.pop()
        return self.keys[net]

    def all_keys(self):
        index = defaultdict(list)
        # Sorted, so that the candidates of a key come in one order in every run
        nets = sorted(set(self.driver) | set(self.loads))
        for net in nets:
            index[self.key(net)].append(net)
        return index


# PROOF POINTS
# The paired proof's result in the project's format, written by the reader
# of the equivalence tool's report (tools/):
#   result<TAB>equal|differs
#   point<TAB>REGISTER<TAB>PIN   (for 'differs' only, one or more)
# with '#' comment lines. Any other line stops the derivation.

def read_points(path):
    """The differing points of a paired proof as (register, pin), none where the proof found the designs equal."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"eco_patch: no proof points file: {error}")
    result = None
    points = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "result" and len(fields) == 2 and fields[1] in ("equal", "differs") and result is None:
            result = fields[1]
        elif fields[0] == "point" and len(fields) == 3 and result == "differs" and all(fields[1:]):
            points.append((fields[1], fields[2]))
        else:
            raise SystemExit(f"eco_patch: cannot read line {number} of {path}: '{line}'")
    if result is None:
        raise SystemExit(f"eco_patch: {path} gives no result")
    if result == "differs" and not points:
        raise SystemExit(f"eco_patch: {path} says the designs differ and lists no point")
    return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


# DERIVATION

class Patch:
    def __init__(self, arguments):
        self.library = Library(arguments.lef)
        self.new = Netlist(arguments.new)
        self.old = Netlist(arguments.old)
        self.locations = read_locations(arguments.old_def)
        self.chains = read_chains(arguments.chains)
        self.prefix = arguments.prefix
        self.fanout_limit = arguments.fanout_limit
        self.scan_twin = dict(pair.split(":") for pair in arguments.scan_twin)
        summary = json.load(open(arguments.registers))
        self.added_registers = summary["added"]
        if summary["removed"]:
            raise SystemExit(f"eco_patch: registers removed by the change are not handled: {summary['removed']}")
        interned = {}
        self.new_design = Design(self.new, self.library, interned, self.added_registers)
        self.old_design = Design(self.old, self.library, interned)
        self.old_index = self.old_design.all_keys()
        self.new_nets = []
        self.new_insts = []
        self.reconnect = []
        self.realized = {}
        self.full_nets = set()
        self.chain_joined = None
        self.added_loads = defaultdict(int)
        self.count = 0

    def location(self, inst_name):
        return self.locations.get(inst_name)

    def net_place(self, net):
        places = [self.location(name) for name, _ in self.old_design.loads.get(net, []) if name != "port"]
        driver = self.old_design.driver.get(net)
        if driver and driver[0] != "port":
            places.append(self.location(driver[0]))
        return centroid(places)

    def load_count(self, net):
        return len(self.old_design.loads.get(net, [])) + self.added_loads[net]

    def nearest_old(self, candidates, anchor, leaf_only=False, full_ok=True):
        """The candidate net nearest the anchor that has room under the fanout limit.

        With none, the nearest full net, to be repaired, or None where
        full_ok is false."""
        ranked = []
        for net in candidates:
            loads = self.old_design.loads.get(net, [])
            if leaf_only and not loads:
                continue
            if leaf_only and any(name == "port" or self.old_design.kind(name) not in ("register", "clock_gate", "macro")
                                 for name, _ in loads):
                continue
            place = self.net_place(net)
            room = self.load_count(net) < self.fanout_limit
            ranked.append((not room, distance(place, anchor) if place and anchor else 0, net))
        if not ranked:
            return None
        ranked.sort()
        if ranked[0][0]:
            if leaf_only:
                raise SystemExit(f"eco_patch: no clock leaf with room under the fanout limit among {len(ranked)}")
            if not full_ok:
                return None
            self.full_nets.add(ranked[0][2])
        self.added_loads[ranked[0][2]] += 1
        return ranked[0][2]

    def new_net(self, hint):
        self.count += 1
        name = f"{self.prefix}_net{self.count}"
        self.new_nets.append(name)
        return name

    def realize(self, net, anchor):
        """A database net that carries the new netlist's net, copying logic that the database lacks.

        A database net is taken where one has room under the fanout limit.
        Where all are full, logic is copied, and a register's or a port's full
        net is left to repair."""
        if net.startswith("const:"):
            return net
        if net in self.realized:
            return self.realized[net]
        key = self.new_design.key(net)
        candidates = self.old_index.get(key)
        driver = self.new_design.driver.get(net)
        copyable = (driver is not None and driver[0] != "port"
                    and self.library.kind(self.new.instances[driver[0]].master) in ("logic", "buffer"))
        if candidates:
            chosen = self.nearest_old(candidates, anchor, full_ok=not copyable)
            if chosen is not None:
                return chosen
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} of the new netlist has no driver")
        inst_name, pin = driver
        if inst_name == "port":
            raise SystemExit(f"eco_patch: port {pin} is missing from the database")
        inst = self.new.instances[inst_name]
        kind = self.library.kind(inst.master)
        if kind == "buffer":
            return self.realize(inst.pins[self.library.inputs(inst.master)[0]], anchor)
        if kind != "logic" and inst_name not in self.added_registers:
            raise SystemExit(f"eco_patch: {inst_name} ({inst.master}) drives {net} and has no partner in the database")
        created = self.new_net(net)
        self.realized[net] = created
        if kind == "logic":
            places = [anchor]
            for input_pin in self.library.inputs(inst.master):
                source = inst.pins.get(input_pin)
                if source is not None and not source.startswith("const:"):
                    for old_net in self.old_index.get(self.new_design.key(source), [])[:1]:
                        places.append(self.net_place(old_net))
            anchor = centroid(places)
            self.count += 1
            copy = {"name": f"{self.prefix}_cell{self.count}", "master": inst.master, "source": inst_name,
                    "anchor": anchor, "pins": {pin: created}}
            self.new_insts.append(copy)
            for input_pin in self.library.inputs(inst.master):
                source = inst.pins.get(input_pin)
                if source is not None:
                    copy["pins"][input_pin] = self.realize(source, anchor)
        return created

    def register_anchor(self, name, targets):
        """A new register stands by the targets whose cones read it, else by its own sources."""
        readers = []
        for target in targets:
            if target in self.added_registers:
                continue
            if name in self.cone_registers(target):
                readers.append(self.location(target))
        place = centroid(readers)
        if place:
            return place
        inst = self.new.instances[name]
        sources = []
        for pin in self.library.inputs(inst.master):
            net = inst.pins.get(pin)
            if net and not net.startswith("const:"):
                for old_net in self.old_index.get(self.new_design.key(net), []):
                    sources.append(self.net_place(old_net))
        return centroid(sources)

    def cone_registers(self, target):
        inst = self.new.instances[target]
        seen = set()
        found = set()
        stack = [inst.pins[pin] for pin in self.library.inputs(inst.master) if inst.pins.get(pin) and pin != "CLK"]
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            driver = self.new_design.driver.get(net)
            if not driver or driver[0] == "port":
                continue
            source = self.new.instances[driver[0]]
            kind = self.library.kind(source.master)
            if kind in ("logic", "buffer"):
                stack.extend(n for p, n in source.pins.items() if n and p in self.library.inputs(source.master))
            elif driver[0] in self.added_registers:
                found.add(driver[0])
        return found

    def derive(self, points_path):
        differing = []
        for name, pin in read_points(points_path):
            name = name.replace("[", "\\[").replace("]", "\\]")
            if name not in self.old.instances or name not in self.new.instances:
                raise SystemExit(f"eco_patch: the differing point {name} (pin {pin}) is not a paired register")
            if pin != "D" or self.library.kind(self.new.instances[name].master) != "register":
                raise SystemExit(f"eco_patch: differing points at pin {pin} of {name} are not handled")
            differing.append((name, pin))
        self.differing = differing
        targets = [name for name, _ in differing] + self.added_registers

        # Paired registers whose next state changed take the new cones.
        for name, pin in differing:
            anchor = self.location(name)
            net = self.realize(self.new.instances[name].pins[pin], anchor)
            if net != self.old.instances[name].pins.get(pin):
                self.reconnect.append({"inst": name, "pin": pin, "net": net,
                                       "was": self.old.instances[name].pins.get(pin)})

        # Added registers: cones, clock leaf, scan and a place in a chain.
        self.added = []
        for name in self.added_registers:
            golden = self.new.instances[name]
            anchor = self.register_anchor(name, targets)
            master = self.scan_twin.get(golden.master)
            if master is None:
                raise SystemExit(f"eco_patch: {golden.master} has no scan twin")
            pins = {}
            for pin in self.library.inputs(golden.master):
                net = golden.pins.get(pin)
                if net is None:
                    continue
                if pin == "CLK":
                    candidates = self.old_index.get(self.clock_root_key(net), [])
                    leaf = self.nearest_old(candidates, anchor, leaf_only=True)
                    if leaf is None:
                        raise SystemExit(f"eco_patch: no clock leaf found for {name}")
                    pins[pin] = leaf
                else:
                    pins[pin] = self.realize(net, anchor)
            for pin in self.library.outputs(golden.master):
                net = golden.pins.get(pin)
                if net is not None:
                    pins[pin] = self.realized.get(net) or self.new_net(net)
                    self.realized[net] = pins[pin]
            pins["SCE"] = self.nearest_old(self.old_index[self.old_design.key("scan_en")], anchor)
            self.join_chain(name, pins, anchor)
            self.new_insts.append({"name": name, "master": master, "source": name, "anchor": anchor, "pins": pins})
            self.added.append(name)
        self.sweep()

    def clock_root_key(self, net):
        """Key of the database net at the clock's root: the first cell behind the
        buffers, which keeps its name in both designs."""
        while True:
            driver = self.new_design.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco_patch: clock net {net} has no driver")
            if driver[0] == "port":
                return self.old_design.key(driver[1])
            inst = self.new.instances[driver[0]]
            if self.library.kind(inst.master) != "buffer":
                break
            net = inst.pins[self.library.inputs(inst.master)[0]]
        old_inst = self.old.instances.get(driver[0])
        if old_inst is None or old_inst.master.rsplit("_", 1)[0] != inst.master.rsplit("_", 1)[0]:
            raise SystemExit(f"eco_patch: the clock root {driver[0]} has no partner in the database")
        return self.old_design.key(old_inst.pins[driver[1]])

    def join_chain(self, name, pins, anchor):
        leaf_sinks = {inst for inst, _ in self.old_design.loads[pins["CLK"]]}
        domains = {domain for members in self.chains.values() for domain, inst in members if inst in leaf_sinks}
        if len(domains) != 1:
            raise SystemExit(f"eco_patch: the clock leaf of {name} serves chains of domains {sorted(domains)}")
        domain = domains.pop()
        ranked = []
        for chain, members in self.chains.items():
            if len(members) + 1 > self.chain_limit:
                continue
            for index, (member_domain, inst) in enumerate(members[:-1]):
                if member_domain != domain or any(re.search(p, inst) for p in SYNCHRONIZER_PATTERNS):
                    continue
                place = self.location(inst)
                ranked.append((distance(place, anchor), chain, index, inst))
        if not ranked:
            raise SystemExit(f"eco_patch: no chain of domain {domain} can take {name}")
        _, chain, index, neighbour = min(ranked)
        following = self.chains[chain][index + 1][1]
        pins["SCD"] = self.old.instances[following].pins["SCD"]
        self.reconnect.append({"inst": following, "pin": "SCD", "net": pins["Q"],
                               "was": self.old.instances[following].pins["SCD"]})
        self.chains[chain].insert(index + 1, (domain, name))
        self.chain_joined = (chain, index + 1, neighbour, following, domain)

    def sweep(self):
        loads = {net: list(members) for net, members in self.old_design.loads.items()}
        for change in self.reconnect:
            loads[change["was"]].remove((change["inst"], change["pin"]))
        for copy in self.new_insts:
            for pin, net in copy["pins"].items():
                if net in loads and pin in self.library.inputs(copy["master"]):
                    loads[net].append((copy["name"], pin))
        diodes = defaultdict(list)
        for inst in self.old.instances.values():
            if self.library.kind(inst.master) == "physical":
                for pin, net in inst.pins.items():
                    if net:
                        diodes[net].append(inst.name)
        removed = []
        dead_nets = []
        stack = [change["was"] for change in self.reconnect]
        while stack:
            net = stack.pop()
            if loads.get(net) or net in dead_nets:
                continue
            driver = self.old_design.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst = self.old.instances[driver[0]]
            if self.library.kind(inst.master) not in ("logic", "buffer"):
                continue
            outputs = [inst.pins[p] for p in self.library.outputs(inst.master) if inst.pins.get(p)]
            if any(loads.get(n) for n in outputs):
                continue
            removed.append(inst.name)
            for output in outputs:
                dead_nets.append(output)
                removed.extend(diodes.get(output, []))
            for pin in self.library.inputs(inst.master):
                source = inst.pins.get(pin)
                if source and source in loads:
                    loads[source].remove((inst.name, pin))
                    stack.append(source)
        self.removed_insts = removed
        self.removed_nets = dead_nets

    def touched_nets(self):
        touched = set(self.new_nets)
        for change in self.reconnect:
            touched.add(change["net"])
            if change["was"] not in self.removed_nets:
                touched.add(change["was"])
        for copy in self.new_insts:
            touched.update(net for net in copy["pins"].values() if not net.startswith("const:"))
        removed = set(self.removed_insts)
        for name in removed:
            for net in self.old.instances[name].pins.values():
                if net and net not in self.removed_nets:
                    touched.add(net)
        return sorted(touched - set(self.removed_nets))

    def write(self, arguments):
        for copy in self.new_insts:
            if any(net.startswith("const:") for net in copy["pins"].values()):
                raise SystemExit(f"eco_patch: {copy['source']} reads a constant, which needs a tie cell")
        plan = {
            "nets": self.new_nets,
            "insts": [{"name": c["name"], "master": c["master"], "x": c["anchor"][0], "y": c["anchor"][1],
                       "pins": c["pins"]} for c in self.new_insts],
            "reconnect": [{"inst": c["inst"], "pin": c["pin"], "net": c["net"]} for c in self.reconnect],
            "remove_insts": self.removed_insts,
            "remove_nets": self.removed_nets,
            "touched_nets": self.touched_nets(),
            "full_nets": sorted(self.full_nets),
        }
        with open(arguments.plan, "w") as output:
            json.dump(plan, output, indent=1)

        # The same plan as tab-separated records for the layout scripts
        records = [("net", net) for net in plan["nets"]]
        for inst in plan["insts"]:
            records.append(("inst", inst["name"], inst["master"], str(inst["x"]), str(inst["y"])))
            records += [("pin", inst["name"], pin, net) for pin, net in inst["pins"].items()]
        records += [("reconnect", c["inst"], c["pin"], c["net"]) for c in plan["reconnect"]]
        records += [("remove_inst", name) for name in plan["remove_insts"]]
        records += [("remove_net", name) for name in plan["remove_nets"]]
        records += [("touched", net) for net in plan["touched_nets"]]
        records += [("full", net) for net in plan["full_nets"]]
        with open(arguments.plan.rsplit(".", 1)[0] + ".tsv", "w") as output:
            output.write("".join("\t".join(record) + "\n" for record in records))
        write_chains(self.chains, arguments.chains_out)
        self.write_derivation(arguments.derivation, plan)

    def write_derivation(self, path, plan):
        masters = defaultdict(int)
        for copy in self.new_insts:
            masters[copy["master"]] += 1
        removed_masters = defaultdict(int)
        for name in self.removed_insts:
            removed_masters[self.old.instances[name].master] += 1
        lines = [
            f"registers paired by name: {len(self.old_design.netlist.instances) and len(set(self.new.instances) & set(self.old.instances) & {n for n, i in self.new.instances.items() if self.library.kind(i.master) == 'register'})}",
            f"registers whose next state differs: {len(self.differing)}",
        ]
        lines += [f"  {name} (pin {pin})" for name, pin in self.differing]
        lines.append(f"registers added: {len(self.added)}")
        lines += [f"  {name}" for name in self.added]
        lines.append(f"cells added: {len(self.new_insts)}")
        lines += [f"  {master}: {count}" for master, count in sorted(masters.items())]
        lines.append(f"cells removed: {len(self.removed_insts)}")
        lines += [f"  {master}: {count}" for master, count in sorted(removed_masters.items())]
        lines.append(f"pins reconnected: {len(self.reconnect)}")
        lines += [f"  {c['inst']}/{c['pin']}: {c['was']} -> {c['net']}" for c in self.reconnect]
        lines.append(f"nets that take a load over the fanout limit, left to repair: {len(self.full_nets)}")
        lines += [f"  {net} ({len(self.old_design.loads.get(net, []))} loads in the database, {self.added_loads[net]} added)"
                  for net in sorted(self.full_nets)]
        lines.append(f"nets added: {len(self.new_nets)}")
        lines.append(f"nets removed: {len(self.removed_nets)}")
        lines.append(f"nets touched (to reroute): {len(plan['touched_nets'])}")
        lines += [f"  {net}" for net in plan["touched_nets"]]
        if self.chain_joined:
            chain, position, neighbour, following, domain = self.chain_joined
            lines.append(f"chain {chain}: {self.added[0] if self.added else ''} at position {position}, after {neighbour},"
                         f" before {following} (domain {domain}, {len(self.chains[chain])} flops)")
        else:
            lines.append("scan chains: unchanged, no register added")
        for copy in self.new_insts:
            if copy["source"] in self.added:
                for pin, what in (("CLK", "clock leaf"), ("SCE", "scan enable net")):
                    net = copy["pins"][pin]
                    lines.append(f"{what} of {copy['name']}: {net}"
                                 f" ({len(self.old_design.loads.get(net, []))} loads in the database)")
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")
        print("\n".join(lines[:40]))


def command_derive(arguments):
    patch = Patch(arguments)
    patch.chain_limit = arguments.chain_limit
    patch.derive(arguments.points)
    patch.write(arguments)
    return 0


# BAD INPUT OF THE PROOF
# A copy of the new netlist with one gate of another unit swapped for a gate
# of another function. The paired proof must then report a register that the
# change does not explain.

def command_mutate(arguments):
    text = open(arguments.netlist).read()
    pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+\\?" + re.escape(arguments.unit) + r"\S*\s*\()", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"eco_patch: no nand2 gate in {arguments.unit} to change")
    text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + text[match.end():]
    with open(arguments.out, "w") as output:
        output.write(text)
    name = match.group(2).strip().rstrip("(").strip()
    print(f"eco_patch: {arguments.out} is {arguments.netlist} with {name} changed from nand2 to nor2")
    return 0


# BAD INPUT OF THE PROOF POINTS READER
# A copy of a netlist in which one register of a unit takes the data input of
# another register of that unit, so that a paired proof must find that
# register, and it alone, differing at its data pin.

def command_rewire(arguments):
    library_kind = Library.kind
    netlist = Netlist(arguments.netlist)
    members = sorted((name, inst) for name, inst in netlist.instances.items()
                     if name.startswith(arguments.unit) and library_kind(inst.master) == "register"
                     and inst.pins.get("D") and not inst.pins["D"].startswith("const:"))
    if len(members) < 2:
        raise SystemExit(f"eco_patch: fewer than two registers with a data net in {arguments.unit}")
    moved, moved_inst = members[0]
    source = next((inst.pins["D"] for name, inst in members[1:] if inst.pins["D"] != moved_inst.pins["D"]), None)
    if source is None:
        raise SystemExit(f"eco_patch: the registers of {arguments.unit} share one data net")
    text = open(arguments.netlist).read()
    statements = text.split(";")
    wanted = verilog_name(moved).strip()
    changed = 0
    for index, statement in enumerate(statements):
        head = statement.strip().split(None, 2)
        if len(head) >= 2 and head[1].strip() == wanted:
            statements[index], count = re.subn(r"\.D\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)",
                                               lambda _: f".D({verilog_name(source)})", statement)
            changed += count
    if changed != 1:
        raise SystemExit(f"eco_patch: the data pin of {moved} was found {changed} times, not once")
    with open(arguments.out, "w") as output:
        output.write(";".join(statements))
    with open(arguments.record, "w") as output:
        output.write(moved.replace("\\[", "[").replace("\\]", "]") + "\n")
    print(f"eco_patch: {arguments.out} is {arguments.netlist} with the data input of {moved}"
          f" moved from {moved_inst.pins['D']} to {source}")
    return 0


def command_points(arguments):
    points = read_points(arguments.points)
    for name, pin in points:
        print(f"eco_patch: point {name} {pin}")
    expected = set(arguments.expected)
    others = [name for name, _ in points if name not in expected]
    if arguments.exact:
        missing = sorted(expected - {name for name, _ in points})
        for name in missing:
            print(f"eco_patch: the proof did not find {name}")
        return 1 if others or missing else 0
    if arguments.expect_others:
        if others:
            print(f"eco_patch: the proof found {len(others)} differing points beyond the change, as it must")
            return 0
        print("eco_patch: the proof found no differing point beyond the change")
        return 1
    return 1 if others else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cut = commands.add_parser("cut", help="write the copies for the paired next-state proof")
    cut.add_argument("--new", required=True)
    cut.add_argument("--old", required=True)
    cut.add_argument("--lef", action="append", required=True)
    cut.add_argument("--out-new", required=True)
    cut.add_argument("--out-old", required=True)
    cut.add_argument("--registers", required=True)
    cut.set_defaults(run=command_cut)

    mutate = commands.add_parser("mutate", help="copy of a netlist with one gate of a unit changed")
    mutate.add_argument("--netlist", required=True)
    mutate.add_argument("--out", required=True)
    mutate.add_argument("--unit", required=True)
    mutate.set_defaults(run=command_mutate)

    rewire = commands.add_parser("rewire", help="copy of a netlist with one register's data input moved")
    rewire.add_argument("--netlist", required=True)
    rewire.add_argument("--out", required=True)
    rewire.add_argument("--unit", required=True)
    rewire.add_argument("--record", required=True, help="file that takes the moved register's name")
    rewire.set_defaults(run=command_rewire)

    points = commands.add_parser("points", help="the differing points of a paired proof")
    points.add_argument("--points", required=True, help="the proof points file")
    points.add_argument("--expected", action="append", default=[])
    points.add_argument("--expect-others", action="store_true")
    points.add_argument("--exact", action="store_true", help="the points must be the expected registers, each of them")
    points.set_defaults(run=command_points)

    derive = commands.add_parser("derive", help="derive the patch from the proof's differing points")
    derive.add_argument("--new", required=True)
    derive.add_argument("--old", required=True)
    derive.add_argument("--old-def", required=True)
    derive.add_argument("--lef", action="append", required=True)
    derive.add_argument("--registers", required=True)
    derive.add_argument("--points", required=True, help="the proof points file")
    derive.add_argument("--chains", required=True)
    derive.add_argument("--chains-out", required=True)
    derive.add_argument("--plan", required=True)
    derive.add_argument("--derivation", required=True)
    derive.add_argument("--prefix", default="eco1")
    derive.add_argument("--fanout-limit", type=int, default=8)
    derive.add_argument("--chain-limit", type=int, default=300)
    derive.add_argument("--scan-twin", action="append", default=[])
    derive.set_defaults(run=command_derive)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
