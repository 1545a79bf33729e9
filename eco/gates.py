# Gate-level netlists for the ECO scripts

import gzip
import random
import re

# Output pins of the SRAM macros, which have no Liberty function
MACRO_OUTPUTS = {"rd_out"}


class Netlist:
    """A flat Verilog netlist: cells with their pin connections, one net per bit."""

    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.assigns = []
        text = open(path).read()
        body = text[text.index(");") + 2:]

        # Read ports as single bits
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name.strip())
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns.append((plain(target), plain(source)))

        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                nets = nets.strip()
                if nets.startswith("{"):
                    bits = [plain(net.strip()) for net in nets[1:-1].split(",")]
                    # A bus lists its highest bit first
                    for index, net in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net
                elif nets:
                    connections[pin] = plain(nets)
            self.cells[plain(name)] = (master, connections)

    def index(self, library):
        """Map each net to its driving pin and its loads."""
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            outputs = library.outputs(master)
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = (None, name)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Library:
    """Cell functions and pin directions from Liberty files."""

    def __init__(self, paths):
        self.functions = {}
        self.output_pins = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                self._read(source.read())

    def _read(self, text):
        # Read line by line with a brace count, since the timing tables make up most of the text
        cell = None
        pin = None
        direction = None
        function = None
        depth = 0
        cell_depth = pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            opened = line.count("{")
            closed = line.count("}")
            if cell is None:
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    outputs = {}
            elif pin is None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                    direction = function = None
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    self.sequential.add(cell)
            else:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match and depth == pin_depth + 1:
                    direction = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and depth == pin_depth + 1:
                    function = match.group(1)
            depth += opened - closed
            if pin is not None and depth <= pin_depth:
                if direction == "output":
                    outputs[pin] = function
                pin = None
            if cell is not None and depth <= cell_depth:
                self.output_pins[cell] = set(outputs)
                self.functions[cell] = {} if cell in self.sequential else {
                    name: compile_function(text) for name, text in outputs.items() if text is not None}
                cell = None

    def outputs(self, master):
        return self.output_pins.get(master, MACRO_OUTPUTS)

    def is_combinational(self, master):
        return master in self.functions and master not in self.sequential and bool(self.functions[master])


def compile_function(text):
    """Turn a Liberty function into (inputs, code) for evaluate()."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\d", text)
    position = 0
    inputs = []

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            position += 1
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        else:
            if token not in inputs:
                inputs.append(token)
            result = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = f"(M ^ {result})"
        return result

    def term():
        nonlocal position
        parts = [primary()]
        while position < len(tokens) and (tokens[position] in ("*", "&") or tokens[position] not in ("+", "|", "^", ")")):
            if tokens[position] in ("*", "&"):
                position += 1
            parts.append(primary())
        return " & ".join(parts)

    def xor_expression():
        nonlocal position
        parts = [term()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            parts.append(term())
        return " ^ ".join(parts)

    def expression():
        nonlocal position
        parts = [xor_expression()]
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            parts.append(xor_expression())
        return " | ".join(parts)

    code = expression()
    return inputs, compile(code, text, "eval")


class Simulator:
    """Evaluates the combinational logic of a netlist on random words, so that nets can be
    compared by function. Register outputs, macro outputs, clock gates and input ports are free.
    With a bias above 1, each free net is the AND or the OR of that many uniform words, chosen at
    random for each net, so that its bits are mostly 0 or mostly 1."""

    def __init__(self, netlist, library, width=256, seed=1, bias=1):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.bias = bias
        self.values = {}

    def free(self, net, value=None):
        if value is not None:
            self.values[net] = value & self.mask
            return
        word = self.random.getrandbits(self.mask.bit_length())
        if self.bias > 1:
            both = self.random.random() < 0.5
            for _ in range(self.bias - 1):
                other = self.random.getrandbits(self.mask.bit_length())
                word = word & other if both else word | other
        self.values[net] = word

    def run(self):
        netlist = self.netlist
        library = self.library
        pending = {}
        waiting = {}
        order = []
        for name, (master, connections) in netlist.cells.items():
            if not library.is_combinational(master):
                for pin, net in connections.items():
                    if pin.split("[")[0] in library.outputs(master):
                        if net not in self.values:
                            self.free(net)
                continue
            inputs = [net for pin, net in connections.items() if pin.split("[")[0] not in library.outputs(master)]
            pending[name] = len(inputs)
            for net in inputs:
                waiting.setdefault(net, []).append(name)
        for name, direction in netlist.ports.items():
            if direction == "input" and name not in self.values:
                self.free(name)
        for target, source in netlist.assigns:
            if source in ("1'b0", "1'b1"):
                self.values[source] = 0 if source == "1'b0" else self.mask

        ready = [net for net in self.values]
        counted = {name: 0 for name in pending}
        queue = [name for name, count in pending.items() if count == 0]
        for net in ready:
            for name in waiting.get(net, []):
                counted[name] += 1
                if counted[name] == pending[name]:
                    queue.append(name)
        while queue:
            name = queue.pop()
            order.append(name)
            master, connections = netlist.cells[name]
            values = {pin: self.values[net] for pin, net in connections.items() if net in self.values}
            for pin, (inputs, code) in library.functions[master].items():
                if pin not in connections:
                    continue
                value = eval(code, {"M": self.mask}, {"v": values}) & self.mask
                net = connections[pin]
                if net in self.values:
                    continue
                self.values[net] = value
                for load in waiting.get(net, []):
                    counted[load] += 1
                    if counted[load] == pending[load]:
                        queue.append(load)
        missing = [name for name in pending if counted[name] < pending[name]]
        return order, missing
