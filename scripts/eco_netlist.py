"""Flat gate-level netlists and cell views for the functional ECO scripts."""

import re

# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[()\[\]{},.:;=]")


def canonical(name, select=None):
    """Name of a net or instance as the layout database spells it."""
    if name.startswith("\\"):
        base = name[1:].replace("[", "\\[").replace("]", "\\]")
    else:
        base = name
    if select is not None:
        return f"{base}[{select}]"
    return base


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self._parse(open(path).read())
        self._index()

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index("module"):text.rindex("endmodule")]
        statements = body.split(";")
        header = statements[0]
        self.top = TOKEN.findall(header)[1]
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                self._declare(tokens)
            elif tokens[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                if len(tokens) > 1 and tokens[1] == "[":
                    width = (int(tokens[2]), int(tokens[4]))
                    for token in tokens[6:]:
                        if token != ",":
                            self.widths[canonical(token)] = width
            elif tokens[0] == "assign":
                raise SystemExit(f"{self.path}: assign statements are not read: {statement.strip()[:80]}")
            else:
                self._instance(tokens, statement)

    def _declare(self, tokens):
        direction = tokens[0]
        position = 1
        width = None
        if position < len(tokens) and tokens[position] == "[":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            width = (high, low)
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = canonical(token)
            self.ports[name] = (direction, width)
            if width is not None:
                self.widths[name] = width
            self.port_order.append(name)

    def _instance(self, tokens, statement):
        master, name = tokens[0], canonical(tokens[1])
        pins = {}
        position = 2
        if tokens[position] != "(":
            raise SystemExit(f"{self.path}: cannot read statement: {statement.strip()[:80]}")
        position += 1
        while position < len(tokens):
            token = tokens[position]
            if token == ".":
                pin = tokens[position + 1]
                assert tokens[position + 2] == "("
                position += 3
                if tokens[position] == ")":
                    pins[pin] = None
                    position += 1
                    continue
                if tokens[position] == "{":
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        bit, position = self._net(tokens, position)
                        bits.append(bit)
                    position += 1
                    if tokens[position] != ")":
                        raise SystemExit(f"{self.path}: cannot read pin {pin} of {name}")
                    position += 1
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    continue
                net, position = self._net(tokens, position)
                if tokens[position] != ")":
                    raise SystemExit(f"{self.path}: cannot read pin {pin} of {name}")
                position += 1
                if net in self.widths:
                    high, low = self.widths[net]
                    step = -1 if high >= low else 1
                    for index, bit in enumerate(range(high, low + step, step)):
                        pins[f"{pin}[{abs(high - low) - index}]"] = f"{net}[{bit}]"
                    continue
                pins[pin] = net
            else:
                position += 1
        self.instances[name] = Instance(name, master, pins)

    def _net(self, tokens, position):
        net = tokens[position]
        position += 1
        if "'" in net:
            return "const:" + ("1" if net.endswith("1") else "0"), position
        if tokens[position] == "[":
            return canonical(net, tokens[position + 1]), position + 3
        return canonical(net), position

    def _index(self):
        self.expanded_ports = {}
        for name, (direction, width) in self.ports.items():
            if width is None:
                self.expanded_ports[name] = direction
            else:
                high, low = width
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    self.expanded_ports[f"{name}[{bit}]"] = direction


# CELL VIEWS

class Library:
    """Pin directions of the kit's cells and SRAMs, from their LEF views."""

    def __init__(self, lef_paths):
        self.pins = {}
        for path in lef_paths:
            master = None
            pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    self.pins[master][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    self.pins[master][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    self.pins[master][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None

    def outputs(self, master):
        return [pin for pin, view in self.pins[master].items() if view["direction"] == "OUTPUT"]

    def inputs(self, master):
        return [pin for pin, view in self.pins[master].items()
                if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]

    @staticmethod
    def kind(master):
        if master.startswith("RM_"):
            return "macro"
        if re.match(r"sg13g2_s?df", master) or re.match(r"sg13g2_dl", master) and not master.startswith("sg13g2_dlygate"):
            return "register"
        if re.search(r"lgcp", master):
            return "clock_gate"
        if re.match(r"sg13g2_(fill|decap|antennanp)", master):
            return "physical"
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return "buffer"
        return "logic"

    @staticmethod
    def data_pin(master):
        """The input that takes the next state of a register (D) or of a clock gate's latch (GATE)."""
        return {"register": "D", "clock_gate": "GATE"}.get(Library.kind(master))
