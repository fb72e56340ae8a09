import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhH][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_$][\w$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{}.,:;=])
""", re.VERBOSE)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
MACRO = re.compile(r"RM_IHPSG13_")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


@dataclass
class Instance:
    master: str
    name: str
    pins: dict = field(default_factory=dict)   # pin -> list of nets, most significant first


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)  # port -> (direction, width)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:].strip():
        raise ValueError(f"unparsed text {text[position:].strip()[:40]!r}")


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def skip_statement(self):
        while self.take() != ";":
            pass

    # One net or bit, or a constant.
    def reference(self, module):
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "number":
            return expand_constant(value)
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return [f"{value}[{bit}]"]
        width = module.widths.get(value)
        if width is None:
            return [value]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, module):
        if self.peek() != "{":
            return self.reference(module)
        self.take("{")
        nets = []
        while True:
            nets += self.expression(module)
            if self.take() == "}":
                return nets

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_statement()
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                names = [self.take()]
                while self.take() == ",":
                    names.append(self.take())
                for name in names:
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        size = abs(width[0] - width[1]) + 1 if width else 1
                        module.ports[name] = (word, size)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += zip(left, right)
            else:
                instance = Instance(word, self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
        self.take("endmodule")
        return module


def expand_constant(text):
    width, digits = text.lower().split("'")
    base, digits = digits[0], digits[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        raise ValueError(f"constant {text} is not binary or hex")
    size = int(width) if width else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(size, "0")[-size:]]


def read_modules(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


# CONNECTIVITY
class Graph:
    def __init__(self, module, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.loads = {}         # net -> [(instance, pin)], with None for an assign
        self.block_nets = {}    # (block instance, output bit) -> net
        for instance in module.instances:
            block = self.blocks.get(instance.master)
            for pin, nets in instance.pins.items():
                if block is None:
                    if pin in OUTPUT_PINS:
                        continue
                    for position, net in enumerate(reversed(nets)):
                        self.add_load(net, instance, pin if len(nets) == 1 else f"{pin}[{position}]")
                    continue
                bits = port_bits(block, pin)
                if len(bits) != len(nets):
                    raise ValueError(f"{instance.name}.{pin}: {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    if block.ports[pin][0] == "output":
                        self.block_nets[(instance.name, bit)] = net
                    else:
                        self.add_load(net, instance, bit)
        for left, right in module.assigns:
            self.add_load(right, None, left)

    def add_load(self, net, instance, pin):
        self.loads.setdefault(net, []).append((instance, pin))

    def is_output(self, net):
        port = self.module.ports.get(re.sub(r"\[\d+\]$", "", net))
        return port is not None and port[0] == "output"

    def block_output(self, instance, bit):
        return self.block_nets.get((instance.name, bit))


class TraceError(Exception):
    pass


def scan_ends(graph, net):
    """Scan inputs and scan_out bits that a net reaches through buffers, inverters and
    assigns, each with the parity of the inversions on the way."""
    ends = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        if (current, parity) in seen:
            continue
        seen.add((current, parity))
        if current.startswith("scan_out[") and graph.is_output(current):
            ends.append(("port", current, parity))
        for instance, pin in graph.loads.get(current, []):
            if instance is None:
                pending.append((pin, parity))
            elif pin == "A" and PASS_CELL.match(instance.master):
                pending += [(output, parity) for output in instance.pins.get("X", [])]
            elif pin == "A" and INVERTER.match(instance.master):
                pending += [(output, parity ^ 1) for output in instance.pins.get("Y", [])]
            elif pin == "SCD" and SCAN_FLOP.match(instance.master):
                if instance.pins.get("Q") != [net]:
                    ends.append(("flop", instance, parity))
            elif instance.master in graph.blocks and pin.startswith("scan_in["):
                ends.append(("block", (instance, pin), parity))
    return ends


def trace_chain(graph, start, finish, block_chains=None, parities=None):
    """Returns the flops from start to finish in shift order, with a block's chain as
    (instance, chain, length), and the parity of the inversions on the way. A list given as
    parities receives, for each item, the parity from start to its scan input."""
    order = []
    visited = set()
    inversion = 0
    net = start
    while True:
        ends = scan_ends(graph, net)
        if len(ends) != 1:
            names = ", ".join(describe(end) for end in ends) or "nothing"
            raise TraceError(f"net {net} reaches {len(ends)} scan inputs ({names})")
        kind, item, parity = ends[0]
        inversion ^= parity
        if parities is not None and kind != "port":
            parities.append(inversion)
        if kind == "port":
            if item != finish:
                raise TraceError(f"the chain ends at {item}, not {finish}")
            return order, inversion
        if kind == "flop":
            if item.name in visited:
                raise TraceError(f"the chain loops at {item.name}")
            visited.add(item.name)
            order.append(item.name)
            outputs = item.pins.get("Q", [])
            if len(outputs) != 1:
                raise TraceError(f"{item.name} has no Q net")
            net = outputs[0]
        else:
            instance, pin = item
            chain = int(pin[len("scan_in["):-1])
            if block_chains is None or chain not in block_chains.get(instance.master, {}):
                raise TraceError(f"chain {chain} of {instance.master} does not trace")
            length, block_inversion = block_chains[instance.master][chain]
            order.append((instance.name, chain, length))
            inversion ^= block_inversion
            net = graph.block_output(instance, f"scan_out[{chain}]")
            if net is None:
                raise TraceError(f"{instance.name}.scan_out[{chain}] drives no net")


def describe(end):
    kind, item, parity = end
    if kind == "port":
        return item
    if kind == "flop":
        return f"{item.name}.SCD"
    return f"{item[0].name}.{item[1]}"


def chain_length(order):
    return sum(item[2] if isinstance(item, tuple) else 1 for item in order)


def scan_flops(module):
    return [instance.name for instance in module.instances if SCAN_FLOP.match(instance.master)]


# DRIVERS
class Drivers:
    def __init__(self, module, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.by_net = {}        # net -> (instance, pin), or (None, source net) for an assign
        for instance in module.instances:
            block = self.blocks.get(instance.master)
            for pin, nets in instance.pins.items():
                if block is not None:
                    if block.ports[pin][0] == "output":
                        for bit, net in zip(port_bits(block, pin), nets):
                            self.by_net[net] = (instance, bit)
                elif pin in OUTPUT_PINS:
                    for net in nets:
                        self.by_net[net] = (instance, pin)
        for left, right in module.assigns:
            self.by_net[left] = (None, right)

    def driver(self, net):
        return self.by_net.get(net)


def clock_path(drivers, net):
    """Follows a clock net back through buffers, inverters and clock gates. Returns the gates
    passed, nearest first, the net or instance where the path ends, and its inversion parity."""
    gates = []
    parity = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"the clock loops at {net}")
        seen.add(net)
        found = drivers.driver(net)
        if found is None:
            return gates, net, parity
        instance, pin = found
        if instance is None:
            net = pin
        elif CLOCK_GATE.match(instance.master):
            gates.append(instance)
            net = instance.pins["CLK"][0]
        elif PASS_CELL.match(instance.master):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.master):
            parity ^= 1
            net = instance.pins["A"][0]
        else:
            return gates, instance, parity


def cone_sources(drivers, net):
    """Where the combinational cone of a net starts: ("register", instance), ("macro", instance),
    ("block", (instance, output bit)), ("port", net) or ("undriven", net)."""
    sources = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen or current.startswith("1'b"):
            continue
        seen.add(current)
        found = drivers.driver(current)
        if found is None:
            port = drivers.module.ports.get(re.sub(r"\[\d+\]$", "", current))
            sources.add(("port" if port and port[0] == "input" else "undriven", current))
            continue
        instance, pin = found
        if instance is None:
            pending.append(pin)
        elif instance.master in drivers.blocks:
            sources.add(("block", (instance.name, pin)))
        elif MACRO.match(instance.master):
            sources.add(("macro", instance.name))
        elif FLOP.match(instance.master) or CLOCK_GATE.match(instance.master):
            sources.add(("register", instance.name))
        elif not TIE_CELL.match(instance.master):
            for input_pin, nets in instance.pins.items():
                if input_pin not in OUTPUT_PINS:
                    pending += nets
    return sources
