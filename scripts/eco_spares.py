#!/usr/bin/env python3
"""Maps a functional ECO onto the spare cells of a routed database, for a metal-only change."""

import argparse
import hashlib
import itertools
import json
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_netlist import Library, Netlist  # noqa: E402
from eco_patch import read_locations, read_points  # noqa: E402

# SPARE GATES
# Each type with its inputs, the constant that its tie gives each input, and
# its function. A pin that the patch leaves on its tie keeps that constant.
SPARE_TYPES = {
    "nand2": {"master": "sg13g2_nand2_1", "pins": ("A", "B"), "tie": 1, "output": "Y"},
    "nor2": {"master": "sg13g2_nor2_1", "pins": ("A", "B"), "tie": 0, "output": "Y"},
    "inv": {"master": "sg13g2_inv_2", "pins": ("A",), "tie": 0, "output": "Y"},
    "mux2": {"master": "sg13g2_mux2_1", "pins": ("A0", "A1", "S"), "tie": 0, "output": "X"},
    "a21oi": {"master": "sg13g2_a21oi_1", "pins": ("A1", "A2", "B1"), "tie": 1, "output": "Y"},
}
CLUSTER_CELLS = {"nand2": ("nand2_0", "nand2_1"), "nor2": ("nor2_0", "nor2_1"), "inv": ("inv",),
                 "mux2": ("mux2",), "a21oi": ("a21oi",), "buf": ("buf",)}
TIE_NET = {"nand2": "hi", "a21oi": "hi", "nor2": "lo_0", "inv": "lo_0", "buf": "lo_0"}
MUX_TIES = {"A0": "lo_0", "A1": "lo_0", "S": "lo_1"}


def gate_value(kind, values, mask):
    if kind == "nand2":
        return mask & ~(values[0] & values[1])
    if kind == "nor2":
        return mask & ~(values[0] | values[1])
    if kind == "inv":
        return mask & ~values[0]
    if kind == "mux2":
        return (values[0] & ~values[2]) | (values[1] & values[2])
    if kind == "a21oi":
        return mask & ~((values[0] & values[1]) | values[2])
    raise ValueError(kind)


# LIBERTY FUNCTIONS

def read_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return functions


def python_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# SIMULATION
# Both netlists are simulated on the same random patterns, bit-parallel. A
# source (a port, a register output, a clock gate or a macro output) gets its
# patterns from its name, so that it reads alike in both. The patterns come in
# blocks, each source taking a one-bit probability of 1/8, 1/2 or 7/8 in each
# block, so that wide decodes are reached too.

class Patterns:
    def __init__(self, seed, blocks, block_bits, held, cases=()):
        self.seed = seed
        self.blocks = blocks
        self.block_bits = block_bits
        self.random_width = blocks * block_bits
        self.cases = list(cases)
        self.width = self.random_width + len(self.cases)
        self.mask = (1 << self.width) - 1
        self.held = held
        self.values = {}

    def source(self, name):
        if name in self.values:
            return self.values[name]
        port = name.split(":", 1)[1] if name.startswith("port:") else None
        if port in self.held:
            value = self.mask if self.held[port] else 0
        else:
            digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
            generator = random.Random(int.from_bytes(digest[:8], "big"))
            value = 0
            for block in range(self.blocks):
                draw = generator.choice(("low", "even", "even", "high"))
                bits = generator.getrandbits(self.block_bits)
                if draw == "low":
                    bits &= generator.getrandbits(self.block_bits) & generator.getrandbits(self.block_bits)
                elif draw == "high":
                    bits |= generator.getrandbits(self.block_bits) | generator.getrandbits(self.block_bits)
                value |= bits << (block * self.block_bits)
            for index, case in enumerate(self.cases):
                bit = case.get(name)
                if bit is None:
                    bit = generator.getrandbits(1)
                value |= bit << (self.random_width + index)
        self.values[name] = value
        return value

    def case(self, index, sources):
        return {source: self.source(source) >> index & 1 for source in sources}


def neighbours(cases, sources, pairs, seed):
    """The given cases, each also with one and with two of its sources flipped."""
    sources = sorted(sources)
    flips = [(source,) for source in sources]
    pair_list = list(itertools.combinations(sources, 2))
    if len(pair_list) > pairs:
        pair_list = random.Random(seed).sample(pair_list, pairs)
    flips += pair_list
    result = []
    for case in cases:
        for flipped in [()] + flips:
            result.append({source: case[source] ^ (source in flipped) for source in sources})
    return result


class Exhaustive:
    """Every assignment of the given sources, a chunk of 2**chunk_bits at a time."""

    def __init__(self, sources, held, chunk_bits):
        self.sources = sorted(sources)
        self.index = {name: position for position, name in enumerate(self.sources)}
        self.held = held
        self.chunk_bits = min(chunk_bits, len(self.sources))
        self.width = 1 << self.chunk_bits
        self.mask = (1 << self.width) - 1
        self.chunks = 1 << (len(self.sources) - self.chunk_bits)
        self.chunk = 0
        self.periodic = []
        for position in range(self.chunk_bits):
            run = 1 << position
            value = ((1 << run) - 1) << run
            length = 2 * run
            while length < self.width:
                value |= value << length
                length *= 2
            self.periodic.append(value & self.mask)

    def source(self, name):
        port = name.split(":", 1)[1] if name.startswith("port:") else None
        if port in self.held:
            return self.mask if self.held[port] else 0
        position = self.index.get(name)
        if position is None:
            raise SystemExit(f"eco_spares: {name} lies outside the sources of the exhaustive check")
        if position < self.chunk_bits:
            return self.periodic[position]
        return self.mask if self.chunk >> (position - self.chunk_bits) & 1 else 0

    def case(self, bit):
        values = {}
        for name, position in self.index.items():
            if position < self.chunk_bits:
                values[name] = bit >> position & 1
            else:
                values[name] = self.chunk >> (position - self.chunk_bits) & 1
        return values


class Simulator:
    def __init__(self, netlist, library, functions, patterns):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.patterns = patterns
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
        self.cache = {}

    def use(self, patterns):
        self.patterns = patterns
        self.cache = {}

    def is_source(self, inst_name):
        inst = self.netlist.instances[inst_name]
        return self.library.kind(inst.master) in ("register", "clock_gate", "macro")

    def source_value(self, inst_name, pin):
        inst = self.netlist.instances[inst_name]
        if self.library.kind(inst.master) == "register":
            value = self.patterns.source("register:" + inst_name)
            return value if pin in ("Q", "IQ") else self.patterns.mask & ~value
        return self.patterns.source(f"out:{inst_name}:{pin}")

    def inputs_of(self, inst_name):
        inst = self.netlist.instances[inst_name]
        return [(pin, inst.pins.get(pin)) for pin in self.library.inputs(inst.master)]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.cache[current] = self.patterns.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise SystemExit(f"eco_spares: net {current} has no driver")
            inst_name, pin = driver
            if inst_name == "port":
                self.cache[current] = self.patterns.source("port:" + pin)
                stack.pop()
                continue
            if self.is_source(inst_name):
                self.cache[current] = self.source_value(inst_name, pin)
                stack.pop()
                continue
            inputs = self.inputs_of(inst_name)
            missing = [source for _, source in inputs if source is not None and source not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.instances[inst_name].master
            function = self.functions.get((master, pin))
            if function is None:
                raise SystemExit(f"eco_spares: no function for {master}/{pin} ({inst_name})")
            scope = {name: (self.cache[source] if source is not None else 0) for name, source in inputs}
            self.cache[current] = self.patterns.mask & eval(python_expression(function), {}, scope)
            stack.pop()
        return self.cache[net]

    def cone(self, nets):
        """Nets of the combinational fan-in of the given nets, sources included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or self.is_source(driver[0]):
                continue
            stack.extend(source for _, source in self.inputs_of(driver[0]) if source is not None)
        return seen

    def support(self, net, memo):
        """Names of the sources that a net reads."""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("const:"):
                memo[current] = frozenset()
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "port":
                memo[current] = frozenset([f"port:{driver[1] if driver else current}"])
                stack.pop()
                continue
            if self.is_source(driver[0]):
                memo[current] = frozenset([f"register:{driver[0]}"])
                stack.pop()
                continue
            sources = [source for _, source in self.inputs_of(driver[0]) if source is not None]
            missing = [source for source in sources if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*(memo[source] for source in sources))
            stack.pop()
        return memo[net]


# EXACT SYNTHESIS
# Every function of up to four inputs that the spare gates build as a tree of
# at most max_gates gates, with its cheapest tree. A pin left on its tie reads
# the tie's constant. Truth tables have 16 bits, input k being VARIABLES[k].

VARIABLES = (0xAAAA, 0xCCCC, 0xF0F0, 0xFF00)
FULL = 0xFFFF


def build_table(max_gates):
    table = {variable: (0, ("input", index)) for index, variable in enumerate(VARIABLES)}
    levels = {0: dict(table)}
    constants = {0: 0, 1: FULL}
    for level in range(1, max_gates + 1):
        found = {}

        def offer(truth, expression):
            if truth not in table and truth not in found:
                found[truth] = (level, expression)

        for kind, spec in SPARE_TYPES.items():
            arity = len(spec["pins"])
            tie = constants[spec["tie"]]
            for costs in itertools.product(range(level), repeat=arity):
                if sum(costs) != level - 1:
                    continue
                choices = []
                for cost in costs:
                    options = [(truth, entry[1]) for truth, entry in levels.get(cost, {}).items()]
                    if cost == 0:
                        options.append((tie, ("tie", spec["tie"])))
                    choices.append(options)
                for combination in itertools.product(*choices):
                    values = [truth for truth, _ in combination]
                    if all(expression[0] == "tie" for _, expression in combination):
                        continue
                    truth = gate_value(kind, values, FULL)
                    offer(truth, (kind, tuple(expression for _, expression in combination)))
        levels[level] = found
        table.update(found)
    return table


def expression_gates(expression):
    if expression[0] in ("input", "tie"):
        return []
    gates = [expression[0]]
    for child in expression[1]:
        gates += expression_gates(child)
    return gates


def expression_inputs(expression):
    if expression[0] == "input":
        return {expression[1]}
    if expression[0] == "tie":
        return set()
    return set().union(*(expression_inputs(child) for child in expression[1]))


def expression_text(expression, names):
    if expression[0] == "input":
        return names[expression[1]]
    if expression[0] == "tie":
        return str(expression[1])
    return f"{expression[0]}({', '.join(expression_text(child, names) for child in expression[1])})"


def evaluate(expression, values, mask):
    if expression[0] == "input":
        return values[expression[1]]
    if expression[0] == "tie":
        return mask if expression[1] else 0
    return gate_value(expression[0], [evaluate(child, values, mask) for child in expression[1]], mask)


# DERIVATION ONTO SPARES

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class SpareDerivation:
    def __init__(self, arguments):
        self.arguments = arguments
        self.library = Library(arguments.lef)
        self.functions = read_functions(arguments.liberty)
        self.new = Netlist(arguments.new)
        self.old = Netlist(arguments.old)
        self.locations = read_locations(arguments.old_def)
        self.dbu = arguments.dbu
        held = dict(item.split("=") for item in arguments.hold)
        self.patterns = Patterns(arguments.seed, arguments.blocks, 1024, {k: int(v) for k, v in held.items()})
        self.new_sim = Simulator(self.new, self.library, self.functions, self.patterns)
        self.old_sim = Simulator(self.old, self.library, self.functions, self.patterns)
        self.lines = []

    def say(self, line):
        self.lines.append(line)
        print(line)

    # Registers whose next state changed, from the paired proof
    def changed_registers(self):
        summary = json.load(open(self.arguments.registers))
        removed = [name for name in summary["removed"] if not re.fullmatch(r"spare_\d+_\d+_flop", name)]
        if summary["added"] or removed:
            raise SystemExit("eco_spares: the change adds or removes registers "
                             f"({summary['added']} {removed}); a metal-only patch has only the spare flops")
        points = read_points(self.arguments.points)
        changed = []
        for name, pin in points:
            name = name.replace("[", "\\[").replace("]", "\\]")
            if pin != "D":
                raise SystemExit(f"eco_spares: differing point {name} (pin {pin}) is not a register's next state")
            if not name.startswith(self.arguments.unit + "."):
                raise SystemExit(f"eco_spares: {name} lies outside {self.arguments.unit}, which stops the derivation")
            if name not in self.old.instances or name not in self.new.instances:
                raise SystemExit(f"eco_spares: {name} is not a register of both netlists")
            changed.append(name)
        if not changed:
            raise SystemExit("eco_spares: the paired proof found no register whose next state changed")
        self.say(f"registers paired by name: {summary['paired']}; spare flops of the database, unpaired: "
                 f"{len(summary['removed'])}")
        self.say(f"registers whose next state changed: {len(changed)}")
        for name in changed:
            self.say(f"  {name}")
        return changed

    # Nets of the database that the new next state can be built from
    def candidates(self, register, target_support):
        unit_registers = [name for name, inst in self.old.instances.items()
                          if name.startswith(self.arguments.unit + ".") and self.library.kind(inst.master) == "register"]
        data_nets = [self.old.instances[name].pins.get("D") for name in unit_registers]
        pool = self.old_sim.cone([net for net in data_nets if net])
        memo = {}
        kept = []
        for net in sorted(pool):
            if net.startswith("spare_") or net.startswith(self.arguments.prefix + "_"):
                continue
            driver = self.old_sim.driver.get(net)
            if driver and driver[0] != "port" and self.library.kind(self.old.instances[driver[0]].master) == "clock_gate":
                continue
            if not self.old_sim.support(net, memo) <= target_support:
                continue
            kept.append(net)
        return kept

    def net_points(self, net):
        points = []
        driver = self.old_sim.driver.get(net)
        members = list(self.old_sim.loads.get(net, []))
        if driver:
            members.append(driver)
        for inst_name, _ in members:
            if inst_name != "port" and inst_name in self.locations:
                points.append(self.locations[inst_name])
        return points

    def reach(self, net, place):
        points = self.net_points(net)
        if not points:
            raise SystemExit(f"eco_spares: net {net} has no placed pin")
        return min(distance(point, place) for point in points)

    def derive(self):
        changed = self.changed_registers()
        if len(changed) != 1:
            raise SystemExit(f"eco_spares: {len(changed)} registers changed; the mapping handles one")
        register = changed[0]
        arguments = self.arguments
        target_net = self.new.instances[register].pins["D"]
        old_net = self.old.instances[register].pins["D"]
        target_support = self.new_sim.support(target_net, {})
        held = {f"port:{port}" for port in self.patterns.held}
        sources = target_support - held
        pool = self.candidates(register, target_support)
        self.say(f"database nets in the cone of {arguments.unit} that read only the new next state's "
                 f"{len(target_support)} sources: {len(pool)}")

        # Random patterns, then every pattern where the next state changed
        # with one and with two of its sources flipped, so that a net that
        # agrees with the change only where it was sampled shows.
        target = self.new_sim.value(target_net)
        differ = (target ^ self.old_sim.value(old_net)) & self.patterns.mask
        self.say(f"random patterns: {self.patterns.width}, the next state of {register} differs on "
                 f"{differ.bit_count()}")
        if not differ:
            raise SystemExit("eco_spares: the patterns never reach the change; more blocks are needed")
        changed_cases = [self.patterns.case(index, sources) for index in range(self.patterns.width)
                         if differ >> index & 1]
        cases = neighbours(changed_cases, sources, arguments.pairs, arguments.seed)
        table = build_table(arguments.max_gates)

        # Each candidate is checked on every assignment of the sources; a
        # miss adds its counterexamples and their neighbours to the patterns.
        for round_number in range(1, arguments.rounds + 1):
            self.patterns = Patterns(arguments.seed, arguments.blocks, 1024, self.patterns.held, cases)
            self.new_sim.use(self.patterns)
            self.old_sim.use(self.patterns)
            best = self.search(register, target_net, pool, table)
            _, nets, expression, placed = best
            misses = self.exhaustive_check(target_net, nets, expression, sources)
            names = [f"n{index}" for index in range(len(nets))]
            self.say(f"round {round_number}: {self.patterns.width} patterns, candidate "
                     f"{expression_text(expression, names)} over {', '.join(nets)}: "
                     f"{'equal on every assignment' if not misses else f'{len(misses)} counterexamples'}")
            if not misses:
                break
            cases += neighbours(misses, sources, arguments.pairs, arguments.seed + round_number)
        else:
            raise SystemExit(f"eco_spares: no candidate held on every assignment in {arguments.rounds} rounds")
        self.say(f"exhaustive check: the patch equals the new next state on all 2**{len(sources)} assignments of "
                 f"its sources ({', '.join(sorted(held))} held)")
        self.write_plan(register, old_net, nets, expression, placed, self.new_sim.value(target_net))

    def exhaustive_check(self, target_net, nets, expression, sources):
        """Counterexamples of the candidate over every assignment of the sources."""
        patterns = Exhaustive(sources, self.patterns.held, self.arguments.chunk_bits)
        misses = []
        for chunk in range(patterns.chunks):
            patterns.chunk = chunk
            self.new_sim.use(patterns)
            self.old_sim.use(patterns)
            values = [self.old_sim.value(net) for net in nets]
            wrong = (self.new_sim.value(target_net) ^ evaluate(expression, values, patterns.mask)) & patterns.mask
            while wrong and len(misses) < self.arguments.counterexamples:
                bit = (wrong & -wrong).bit_length() - 1
                misses.append(patterns.case(bit))
                wrong &= wrong - 1
            if len(misses) >= self.arguments.counterexamples:
                break
        self.new_sim.use(self.patterns)
        self.old_sim.use(self.patterns)
        return misses

    def search(self, register, target_net, pool, table):
        """The cheapest tree of spare gates over database nets that gives the
        new next state on the patterns: fewest gates, then fewest scarce
        types, then least wire."""
        mask = self.patterns.mask
        target = self.new_sim.value(target_net)
        values = {net: self.old_sim.value(net) for net in pool}
        ones = target
        zeros = mask & ~target

        def separated(nets):
            for corner in range(1 << len(nets)):
                cube = mask
                for index, net in enumerate(nets):
                    cube &= values[net] if corner >> index & 1 else mask & ~values[net]
                if cube & ones and cube & zeros:
                    return False
            return True

        def conflicts(nets):
            total = 0
            for corner in range(1 << len(nets)):
                cube = mask
                for index, net in enumerate(nets):
                    cube &= values[net] if corner >> index & 1 else mask & ~values[net]
                total += (cube & ones).bit_count() * (cube & zeros).bit_count()
            return total

        # Larger sets are drawn from the nets that best split what the
        # present next state leaves together.
        present = self.old.instances[register].pins["D"]
        ranked = sorted((net for net in pool if net != present),
                        key=lambda net: (conflicts((present, net)) if present in values else conflicts((net,)), net))
        found = []
        for size in range(1, self.arguments.max_inputs + 1):
            if size <= 2 or (size == 3 and len(pool) <= self.arguments.full_pool):
                sets = itertools.combinations(pool, size)
            elif present in values:
                sets = ((present,) + rest for rest in itertools.combinations(ranked[:self.arguments.wide_pool], size - 1))
            else:
                sets = itertools.combinations(ranked[:self.arguments.wide_pool], size)
            for nets in sets:
                if separated(nets):
                    found.append(nets)
            if found and size >= max(2, len(found[0]) + 1):
                break
        inputs = {truth: expression_inputs(expression) for truth, (_, expression) in table.items()}
        best = None
        for nets in found:
            corners = 1 << len(nets)
            truth = care = 0
            for corner in range(corners):
                cube = mask
                for index, net in enumerate(nets):
                    cube &= values[net] if corner >> index & 1 else mask & ~values[net]
                if cube:
                    care |= 1 << corner
                    if cube & ones:
                        truth |= 1 << corner
            free = ~care & ((1 << corners) - 1)
            subset = free
            while True:
                small = truth | subset
                wide = 0
                for corner in range(16):
                    if small >> (corner % corners) & 1:
                        wide |= 1 << corner
                entry = table.get(wide)
                if entry is not None and max(inputs[wide], default=0) < len(nets):
                    gates, expression = entry
                    kinds = expression_gates(expression)
                    if best is None or (gates, self.scarcity(kinds)) <= best[0][:2]:
                        placed = self.place(register, nets, kinds)
                        if placed is not None:
                            full = (gates, self.scarcity(kinds), placed["length"], nets)
                            if best is None or full < best[0]:
                                best = (full, nets, expression, placed)
                if subset == 0:
                    break
                subset = (subset - 1) & free
        if best is None:
            raise SystemExit(f"eco_spares: no tree of at most {self.arguments.max_gates} spare gates within "
                             f"{self.arguments.radius_um} um builds the new next state; the ECO is not metal-only")
        return best

    @staticmethod
    def scarcity(kinds):
        counts = defaultdict(int)
        for kind in kinds:
            counts[kind] += 1
        return sum(max(0, count - len(CLUSTER_CELLS[kind])) for kind, count in counts.items())

    def clusters(self):
        clusters = defaultdict(dict)
        for name, inst in self.old.instances.items():
            match = re.fullmatch(r"(spare_\d+_\d+)_(\w+)", name)
            if match and not match.group(2).startswith("tie_"):
                clusters[match.group(1)][match.group(2)] = name
        return clusters

    def place(self, register, nets, kinds):
        """Spare cells for the gates: the cluster of least wire length within
        the radius that has them all, else the nearest clusters in turn."""
        anchor = self.locations[register]
        radius = self.arguments.radius_um * self.dbu
        clusters = self.clusters()
        ranked = []
        for cluster, members in clusters.items():
            place = self.locations.get(members.get("inv"))
            if place is None or distance(place, anchor) > radius:
                continue
            length = distance(place, anchor) + sum(self.reach(net, place) for net in nets)
            ranked.append((length, cluster, place))
        ranked.sort()
        needed = defaultdict(int)
        for kind in kinds:
            needed[kind] += 1
        taken = []
        used = {}
        for length, cluster, place in ranked:
            for kind in sorted(needed):
                for suffix in CLUSTER_CELLS[kind]:
                    if needed[kind] and suffix in clusters[cluster]:
                        taken.append((kind, clusters[cluster][suffix], cluster, place))
                        used[cluster] = (length, place)
                        needed[kind] -= 1
            if not any(needed.values()):
                break
        if any(needed.values()):
            return None
        if len(used) == 1:
            length = next(iter(used.values()))[0]
        else:
            places = [place for _, place in used.values()]
            length = sum(distance(place, anchor) for place in places) + sum(
                min(self.reach(net, place) for place in places) for net in nets)
        return {"cells": taken, "length": length, "clusters": sorted(used)}

    def write_plan(self, register, old_net, nets, expression, placed, target):
        arguments = self.arguments
        cells = list(placed["cells"])
        records = []
        new_nets = []
        connections = []
        used = []
        count = [0]

        def build(node):
            if node[0] == "input":
                return nets[node[1]]
            if node[0] == "tie":
                return None
            kind = node[0]
            for index, (cell_kind, inst, cluster, place) in enumerate(cells):
                if cell_kind == kind:
                    cells.pop(index)
                    break
            else:
                raise SystemExit(f"eco_spares: no {kind} left for the tree")
            inputs = [build(child) for child in node[1]]
            count[0] += 1
            output = f"{arguments.prefix}_net{count[0]}"
            new_nets.append(output)
            spec = SPARE_TYPES[kind]
            for pin, net in zip(spec["pins"], inputs):
                if net is not None:
                    connections.append((inst, pin, net))
            used.append((inst, kind, spec["master"], spec["output"], output, cluster, place))
            return output

        result = build(expression)
        if result in nets:
            raise SystemExit("eco_spares: the new next state is a database net; no gate is needed")

        # The patched next state, simulated on the database's nets
        signal = {}
        for inst, kind, master, pin, output, cluster, place in used:
            pins = SPARE_TYPES[kind]["pins"]
            inputs = []
            for spare_pin in pins:
                net = next((n for i, p, n in connections if i == inst and p == spare_pin), None)
                if net is None:
                    inputs.append(self.patterns.mask if SPARE_TYPES[kind]["tie"] else 0)
                else:
                    inputs.append(signal[net] if net in signal else self.old_sim.value(net))
            signal[output] = gate_value(kind, inputs, self.patterns.mask)
        if signal[result] != target:
            raise SystemExit("eco_spares: the mapped gates do not give the new next state on the patterns")

        anchor = self.locations[register]
        loads = {net: len(self.old_sim.loads.get(net, [])) for net in nets}
        for _, _, net in connections:
            if net in loads:
                loads[net] += 1
        if old_net not in nets:
            loads[old_net] = len(self.old_sim.loads.get(old_net, [])) - 1
        over = {net: count for net, count in loads.items() if count > arguments.fanout_limit}
        if over:
            raise SystemExit(f"eco_spares: the patch puts nets over the fanout limit ({over}); "
                             "a spare buffer must split them first")

        # Gates whose output the patch leaves unread
        unread = []
        if loads.get(old_net, 1) == 0:
            stack = [old_net]
            removed_loads = defaultdict(int)
            while stack:
                net = stack.pop()
                driver = self.old_sim.driver.get(net)
                if not driver or driver[0] == "port" or self.old_sim.is_source(driver[0]):
                    continue
                unread.append(driver[0])
                for _, source in self.old_sim.inputs_of(driver[0]):
                    if source is None or source.startswith("const:"):
                        continue
                    removed_loads[source] += 1
                    if len(self.old_sim.loads.get(source, [])) - removed_loads[source] == 0 and source not in nets:
                        stack.append(source)

        touched = set(new_nets) | set(nets) | {old_net}
        ties = set()
        for inst, pin, net in connections:
            cluster = re.fullmatch(r"(spare_\d+_\d+)_\w+", inst).group(1)
            kind = next(k for i, k, *_ in used if i == inst)
            tie = MUX_TIES[pin] if kind == "mux2" else TIE_NET[kind]
            ties.add(f"{cluster}_tie_{tie}_net")
        touched |= ties

        for inst, kind, master, pin, output, cluster, place in used:
            records.append(("spare", inst, master))
        records += [("net", net) for net in new_nets]
        for inst, kind, master, pin, output, cluster, place in used:
            records.append(("output", inst, pin, output))
        records += [("connect", inst, pin, net) for inst, pin, net in connections]
        records.append(("reconnect", register, "D", result))
        records += [("tie", net) for net in sorted(ties)]
        records += [("unread", name) for name in unread]
        records += [("touched", net) for net in sorted(touched)]
        with open(arguments.plan, "w") as output:
            output.write("".join("\t".join(record) + "\n" for record in records))

        # Derivation record
        names = [f"n{index}" for index in range(len(nets))]
        self.say(f"nets reused from the database: {len(nets)}")
        for name, net in zip(names, nets):
            driver = self.old_sim.driver.get(net)
            what = "port" if driver and driver[0] == "port" else f"{driver[0]}/{driver[1]} " \
                f"({self.old.instances[driver[0]].master})"
            suffix = " (the register's present next state)" if net == old_net else ""
            self.say(f"  {name} = {net}, driven by {what}, {len(self.old_sim.loads.get(net, []))} loads{suffix}")
        self.say(f"new next state of {register}: {expression_text(expression, names)}")
        self.say(f"spare gates: {len(used)}")
        for inst, kind, master, pin, output, cluster, place in used:
            self.say(f"  {inst} ({master}) drives {output}, "
                     f"{distance(place, anchor) / self.dbu:.1f} um from {register}")
        for inst, pin, net in connections:
            self.say(f"  {inst}/{pin} <- {net} (taken off its tie), reach {self.reach(net, self.locations[inst]) / self.dbu:.1f} um")
        self.say(f"{register}/D: {old_net} -> {result}")
        self.say(f"tie nets that the used spares leave: {', '.join(sorted(ties))}")
        self.say(f"gates whose output is no longer read: {len(unread)}")
        for name in unread:
            self.say(f"  {name} ({self.old.instances[name].master}), left in place")
        self.say(f"nets touched (to reroute): {len(touched)}")
        for net in sorted(touched):
            self.say(f"  {net}")
        self.say(f"estimated wire of the patch: {placed['length'] / self.dbu:.1f} um")
        with open(arguments.derivation, "w") as output:
            output.write("\n".join(self.lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--points", required=True, help="the proof points file")
    parser.add_argument("--unit", required=True, help="the only unit whose registers may change")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every pattern")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--derivation", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--radius-um", type=float, default=500.0)
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--max-inputs", type=int, default=4)
    parser.add_argument("--max-gates", type=int, default=4)
    parser.add_argument("--wide-pool", type=int, default=40)
    parser.add_argument("--full-pool", type=int, default=150)
    parser.add_argument("--blocks", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=200, help="pairs of sources flipped around each changed pattern")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--counterexamples", type=int, default=16)
    parser.add_argument("--chunk-bits", type=int, default=22)
    arguments = parser.parse_args()
    SpareDerivation(arguments).derive()
    return 0


if __name__ == "__main__":
    sys.exit(main())
