"""Flat gate netlist and Liberty cell classes for the scan and reset simulations."""

import re


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.scan_in = None
        self.data_in = None
        self.clock_pin = None
        self.negative_clock = False
        self.true_outputs = []
        self.inverted_outputs = []

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\'*+\-\[\]]+|[(){}:;,]')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            stack[-1]["attrs"][token] = value
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def read_liberty(path):
    with open(path) as handle:
        root = liberty_groups(handle.read())
    cells = {}
    for library in root["groups"]:
        for group in library["groups"]:
            if group["type"] != "cell":
                continue
            cell = Cell(group["args"][0])
            cells[cell.name] = cell
            state_names = {}
            for item in group["groups"]:
                if item["type"] in ("pin", "bus"):
                    for name in item["args"]:
                        cell.directions[name] = item["attrs"].get("direction", "").strip('"')
                        if "function" in item["attrs"]:
                            cell.functions[name] = item["attrs"]["function"].replace(" ", "")
                        if item["attrs"].get("clock") == "true" or item["attrs"].get("clock_gate_clock_pin") == "true":
                            cell.clock_pin = name
                elif item["type"] == "ff":
                    cell.kind = "flop"
                    clocked_on = item["attrs"].get("clocked_on", "").replace(" ", "")
                    cell.negative_clock = clocked_on.endswith("'") or clocked_on.startswith("!")
                    state_names = dict(zip(item["args"], (False, True)))
                elif item["type"] == "latch":
                    cell.kind = "latch"
                    cell.data_in = item["attrs"].get("data_in")
                    enable = item["attrs"].get("enable", "").replace(" ", "")
                    cell.clock_pin = enable.rstrip("'").lstrip("!")
                    cell.negative_clock = enable.endswith("'") or enable.startswith("!")
                    state_names = dict(zip(item["args"], (False, True)))
                elif item["type"] == "test_cell":
                    for pin in item["groups"]:
                        if pin["type"] == "pin" and pin["attrs"].get("signal_type") == "test_scan_in":
                            cell.scan_in = pin["args"][0]
            if "clock_gating_integrated_cell" in group["attrs"]:
                cell.kind = "clock_gate"
            for pin in cell.outputs:
                function = cell.functions.get(pin)
                if function in state_names:
                    if state_names[function]:
                        cell.inverted_outputs.append(pin)
                    else:
                        cell.true_outputs.append(pin)
            if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                source = cell.inputs[0]
                function = cell.functions.get(cell.outputs[0], "").replace("(", "").replace(")", "")
                if function == source:
                    cell.kind = "buffer"
                elif function in ("!" + source, source + "'"):
                    cell.kind = "inverter"
    return cells


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Netlist:
    def __init__(self, path, cells, top=None):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.spans = {}
        self.ports = {}
        self.widths = {}
        self.loads = {}
        self.drivers = {}
        with open(path) as handle:
            self.text = handle.read()
        self._parse(top)
        self._connect()

    def _tokens(self):
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
        for match in VERILOG_TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                yield ("name", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped, match.start(), match.end())
            elif name is not None:
                yield ("name", name, match.start(), match.end())
            elif constant is not None:
                yield ("constant", constant, match.start(), match.end())
            elif number is not None:
                yield ("number", number, match.start(), match.end())
            else:
                yield ("symbol", symbol, match.start(), match.end())

    def _parse(self, top):
        tokens = list(self._tokens())
        position = 0
        aliases = []
        module = None
        keep = False

        def statement_end(start):
            end = start
            while tokens[end][1] != ";":
                end += 1
            return end

        while position < len(tokens):
            kind, value, start, _ = tokens[position]
            if value == "module":
                module = tokens[position + 1][1]
                keep = top is None or module == top
                position = statement_end(position) + 1
                continue
            if value == "endmodule":
                if keep:
                    break
                position += 1
                continue
            if not keep:
                position += 1
                continue
            end = statement_end(position)
            body = tokens[position:end]
            if value in ("input", "output", "inout"):
                self._declare_ports(value, body[1:])
            elif value in ("wire", "supply0", "supply1", "tri"):
                self._declare_wires(body[1:])
            elif value == "assign":
                split = [item[1] for item in body].index("=")
                left = self._expression(body[1:split])
                right = self._expression(body[split + 1:])
                aliases.extend(zip(left, right))
            elif kind == "name":
                self._instance(body, start, tokens[end][3])
            position = end + 1
        if module is None:
            raise ValueError(f"{self.path}: no module found")
        self.aliases = aliases

    def _declare_wires(self, body):
        values = [item[1] for item in body]
        if values and values[0] == "[":
            for name in (value for value in values[5:] if value != ","):
                self.widths[name] = (int(values[1]), int(values[3]))

    def _declare_ports(self, direction, body):
        values = [item[1] for item in body]
        msb = lsb = None
        if values and values[0] == "[":
            msb = int(values[1])
            lsb = int(values[3])
            values = values[5:]
        for name in (value for value in values if value != ","):
            if msb is None:
                self.ports[name] = direction
            else:
                self.widths[name] = (msb, lsb)
                step = 1 if lsb >= msb else -1
                for bit in range(msb, lsb + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def _expression(self, body):
        nets = []
        index = 0
        while index < len(body):
            kind, value = body[index][0], body[index][1]
            if kind == "name":
                if index + 1 < len(body) and body[index + 1][1] == "[":
                    if body[index + 3][1] == ":":
                        msb, lsb = int(body[index + 2][1]), int(body[index + 4][1])
                        step = 1 if lsb >= msb else -1
                        nets.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                        index += 6
                        continue
                    nets.append(f"{value}[{body[index + 2][1]}]")
                    index += 4
                    continue
                width = self.widths.get(value)
                if width:
                    msb, lsb = width
                    step = 1 if lsb >= msb else -1
                    nets.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    nets.append(value)
            elif kind == "constant":
                size, digits = value.lower().split("'")
                base = digits[0]
                bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base]))[2:] \
                    if not re.search(r"[xz?]", digits[1:]) else digits[1:]
                bits = bits.zfill(int(size))[-int(size):]
                nets.extend(f"<const {bit}>" for bit in bits)
            index += 1
        return nets

    def _instance(self, body, start, end):
        cell = body[0][1]
        index = 1
        if body[index][1] == "#":
            depth = 0
            while True:
                index += 1
                if body[index][1] == "(":
                    depth += 1
                elif body[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = body[index][1]
        pins = {}
        index += 2
        while index < len(body):
            if body[index][1] == ".":
                pin = body[index + 1][1]
                depth = 0
                inner = index + 2
                expression = []
                while True:
                    value = body[inner][1]
                    if value == "(":
                        depth += 1
                        if depth > 1:
                            expression.append(body[inner])
                    elif value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                        expression.append(body[inner])
                    else:
                        expression.append(body[inner])
                    inner += 1
                pins[pin] = self._expression(expression)
                index = inner + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)
        self.spans[name] = (start, end)

    def _connect(self):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in self.aliases:
            parent[find(left)] = find(right)
        self.canonical = find
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    net = find(net)
                    direction = cell.directions.get(pin, "input") if cell else "input"
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, key))
        self.port_nets = {}
        for port, direction in self.ports.items():
            net = find(port)
            self.port_nets[port] = net
            if direction == "input":
                self.drivers.setdefault(net, []).append(("<port>", port))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets:
            return None
        return self.canonical(nets[-1])

    def cell(self, instance):
        return self.cells.get(self.instances[instance][0])


# Simulation copy

DECLARATION = re.compile(r"^(\s*)(input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?(\\\S+\s|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.M)


def simulation_copy(netlist, target, delay):
    """Write the netlist for a zero-delay simulator: every flop output is delayed, and instances
    that share their name with a net are renamed."""
    pieces = []
    assigns = []
    position = 0
    for name, (start, end) in sorted(netlist.spans.items(), key=lambda item: item[1][0]):
        cell = netlist.cell(name)
        if cell is None or cell.kind != "flop":
            continue
        statement = netlist.text[start:end]
        for pin in cell.true_outputs + cell.inverted_outputs:
            pattern = re.compile(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin)
            match = pattern.search(statement)
            if not match:
                continue
            local = f"sim_q_{len(assigns)}"
            assigns.append((match.group(1), local))
            statement = statement[:match.start()] + f".{pin}({local})" + statement[match.end():]
        pieces.append(netlist.text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(netlist.text[position:])
    text = "".join(pieces)

    # Zero-delay clock trees reach their flops in different delta cycles, so a flop that
    # changed at once could be seen by a neighbour on the same edge
    wires = "".join(f" wire {local};\n" for _, local in assigns)
    delays = "".join(f" assign #{delay} {net} = {local};\n" for net, local in assigns)
    head = text.index(";", text.index("module")) + 1
    tail = text.rindex("endmodule")
    text = "`timescale 1ns/10ps\n" + text[:head] + "\n" + wires + text[head:tail] + delays + text[tail:]

    nets = {match.group(3).strip() for match in DECLARATION.finditer(text)}
    clashes = []

    def rename(match):
        name = match.group(2).strip()
        if name not in nets:
            return match.group(0)
        clashes.append(name)
        renamed = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
        return f"{match.group(1)}{renamed}{match.group(3)}"

    text = INSTANCE.sub(rename, text)
    with open(target, "w") as handle:
        handle.write(text)
    return len(assigns), clashes


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="arran_ttr")
    parser.add_argument("--delay", default="0.1")
    arguments = parser.parse_args()
    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    delayed, renamed = simulation_copy(Netlist(arguments.netlist, cells, arguments.top), arguments.target, arguments.delay)
    print(f"Simulation netlist {arguments.target}: {delayed} flop outputs delayed by {arguments.delay} ns")
    if renamed:
        print(f"  {len(renamed)} instances renamed, since a net has the same name: {', '.join(renamed[:3])}"
              f"{', ...' if len(renamed) > 3 else ''}")
