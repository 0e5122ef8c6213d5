#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl[hl]r?q?_\d")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
MACRO = re.compile(r"^RM_IHPSG13_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")

# Testbench clock numbers
CLOCKS = {"clk": 0, "ring_clk": 1}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.VERBOSE)


class TraceError(Exception):
    def __init__(self, message, length=0):
        super().__init__(message)
        self.length = length     # registers traced before the fault


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    position = 0
    length = len(text)
    result = []
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise TraceError(f"unparsed text: {text[position:position + 40]!r}")
        result.append((match.lastgroup, match.group()))
        position = match.end()
    return result


def bit_range(declared):
    """Bit indices of a declared [msb:lsb], MSB first."""
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# LIBRARY PIN DIRECTIONS
# Cell and macro models are read for their declarations only.
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", re.MULTILINE)


def library_pins(path, pins):
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL):
        name, body = match.group(1), match.group(2)
        cell = pins.setdefault(name, {})
        for declaration in DECLARATION.finditer(body):
            direction = declaration.group(1)
            for port in declaration.group(5).split(","):
                port = port.strip()
                if not port:
                    continue
                if declaration.group(2):
                    for index in bit_range((int(declaration.group(3)), int(declaration.group(4)))):
                        cell[f"{port}[{index}]"] = direction
                else:
                    cell[port] = direction
                cell.setdefault("@width", {})[port] = (
                    (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}   # port bit -> direction
        self.widths = {}       # declared name -> (msb, lsb) or None
        self.instances = {}    # instance -> (cell, {pin bit: net bit})
        self.aliases = {}      # net bit -> net bit it is assigned from


class Parser:
    def __init__(self, items, pins):
        self.items = items
        self.position = 0
        self.pins = pins

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise TraceError("netlist ends early")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise TraceError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind not in ("ident", "escaped"):
            raise TraceError(f"expected a name, found {value!r}")
        return value

    def net_bits(self, module):
        """Net bits of one expression, MSB first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.net_bits(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.take()
        if kind == "const":
            size, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            number = int(digits.lstrip("sS")[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            width = int(size) if size else 32
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if kind not in ("ident", "escaped"):
            raise TraceError(f"unexpected {value!r} in a net expression")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return [f"{value}[{index}]" for index in bit_range((high, low))]
            self.take("]")
            return [f"{value}[{high}]"]
        declared = module.widths.get(value)
        if declared:
            return [f"{value}[{index}]" for index in bit_range(declared)]
        return [value]

    def declaration(self, module, direction):
        declared = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            declared = (high, low)
        while True:
            name = self.name()
            module.widths[name] = declared
            if direction != "wire":
                bits = [f"{name}[{index}]" for index in bit_range(declared)] if declared else [name]
                for bit in bits:
                    module.directions[bit] = direction
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.name()
        self.take("(")
        connections = {}
        widths = self.pins.get(cell, {}).get("@width", {})
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = self.net_bits(module) if self.peek() != ")" else []
            self.take(")")
            declared = widths.get(pin)
            if not bits:
                pass    # open pin
            elif declared is not None:
                indices = bit_range(declared)
                if len(bits) != len(indices):
                    raise TraceError(f"{name}: pin {pin} has {len(bits)} bits for {len(indices)}")
                for index, bit in zip(indices, bits):
                    connections[f"{pin}[{index}]"] = bit
            elif len(bits) == 1:
                connections[pin] = bits[0]
            else:
                raise TraceError(f"{name}: pin {pin} of unknown cell {cell} has {len(bits)} bits")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, connections)

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                left = self.net_bits(module)
                self.take("=")
                right = self.net_bits(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                cell = self.name()
                self.instance(module, cell)

    def modules(self):
        result = {}
        while self.peek() is not None:
            module = self.module()
            result[module.name] = module
        return result


# TRACE
def pin_net(connections, instance, pin):
    if pin not in connections:
        raise TraceError(f"{instance}: pin {pin} is open")
    return connections[pin]


class Design:
    def __init__(self, modules, pins):
        self.modules = modules
        self.pins = pins
        # A submodule's pin directions are its own port declarations.
        for module in modules.values():
            self.pins[module.name] = dict(module.directions)
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}
        self.chain_cache = {}

    def direction(self, cell, pin):
        if cell not in self.pins:
            raise TraceError(f"no model for cell {cell}")
        if pin not in self.pins[cell]:
            raise TraceError(f"cell {cell} has no pin {pin}")
        return self.pins[cell][pin]

    def driver_map(self, module):
        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                drivers[port] = ("port", port)
        for name, (cell, connections) in module.instances.items():
            for pin, net in connections.items():
                if self.direction(cell, pin) == "output":
                    if net in drivers:
                        raise TraceError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = ("pin", name, pin)
        return drivers

    def driver(self, module, net):
        seen = set()
        while net in module.aliases:
            if net in seen:
                raise TraceError(f"{module.name}: assign loop at {net}")
            seen.add(net)
            net = module.aliases[net]
        if net.startswith("1'b"):
            return ("const", net)
        return self.drivers[module.name].get(net)

    def clock_root(self, module, net, inverted=False):
        """Port at the root of a clock net, through buffers, inverters and clock gates."""
        for _ in range(256):
            found = self.driver(module, net)
            if found is None:
                raise TraceError(f"{module.name}: clock net {net} has no driver")
            if found[0] == "port":
                return found[1], inverted
            if found[0] == "const":
                raise TraceError(f"{module.name}: clock net {net} is tied to {found[1]}")
            _, instance, pin = found
            cell, connections = module.instances[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = pin_net(connections, instance, "A")
            elif CLOCK_GATE.match(cell):
                net = pin_net(connections, instance, "CLK")
            else:
                raise TraceError(f"{module.name}: clock net {net} is driven by {cell} {instance}.{pin}")
        raise TraceError(f"{module.name}: clock net {net} not traced")

    def chain(self, module_name, out_port, in_port=None):
        """Registers from out_port back to an input port: (input port, length, inverted, clock, flops)."""
        key = (module_name, out_port)
        if in_port is None and key in self.chain_cache:
            return self.chain_cache[key]
        module = self.modules[module_name]
        net = out_port
        length = 0
        inverted = False
        clock = None
        flops = []
        visited = set()
        try:
            while True:
                found = self.driver(module, net)
                if found is None:
                    raise TraceError(f"{module_name} {out_port}: net {net} has no driver")
                if found[0] == "const":
                    raise TraceError(f"{module_name} {out_port}: net {net} is tied to {found[1]}")
                if found[0] == "port":
                    if in_port is not None and found[1] != in_port:
                        raise TraceError(f"{module_name} {out_port}: reaches port {found[1]}, not {in_port}")
                    in_port = found[1]
                    break
                _, instance, pin = found
                cell, connections = module.instances[instance]
                if TIE.match(cell):
                    raise TraceError(f"{module_name} {out_port}: net {net} is tied by {cell} {instance}")
                if BUFFER.match(cell):
                    net = pin_net(connections, instance, "A")
                elif INVERTER.match(cell):
                    inverted = not inverted
                    net = pin_net(connections, instance, "A")
                elif SCAN_FLOP.match(cell):
                    if instance in visited:
                        raise TraceError(f"{module_name} {out_port}: loop at {instance}")
                    visited.add(instance)
                    if pin not in ("Q", "Q_N"):
                        raise TraceError(f"{module_name} {out_port}: leaves {instance} at {pin}")
                    inverted ^= pin == "Q_N"
                    root = self.clock_root(module, pin_net(connections, instance, "CLK"))
                    if clock is None:
                        clock = root
                    elif root != clock:
                        raise TraceError(f"{module_name} {out_port}: {instance} on clock {root}, chain on {clock}")
                    length += 1
                    flops.append(instance)
                    net = pin_net(connections, instance, "SCD")
                elif cell in self.modules:
                    inner_in, inner_length, inner_inverted, inner_clock, _ = self.chain(cell, pin)
                    root = self.clock_root(module, pin_net(connections, instance, inner_clock[0]), inner_clock[1])
                    if clock is None:
                        clock = root
                    elif root != clock:
                        raise TraceError(f"{module_name} {out_port}: {instance} on clock {root}, chain on {clock}")
                    length += inner_length
                    inverted ^= inner_inverted
                    flops.append(f"{instance}.{pin}")
                    net = pin_net(connections, instance, inner_in)
                else:
                    raise TraceError(f"{module_name} {out_port}: passes through {cell} {instance}.{pin}")
        except TraceError as error:
            # The registers between out_port and the fault are kept for the report.
            raise TraceError(str(error), length + error.length)
        if length == 0:
            raise TraceError(f"{module_name} {out_port}: chain of length 0")
        result = (in_port, length, inverted, clock, flops)
        self.chain_cache[key] = result
        return result

    def macros(self, module_name):
        count = 0
        for cell, _ in self.modules[module_name].instances.values():
            if MACRO.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.macros(cell)
        return count


def scan_ports(module, prefix):
    ports = [port for port in module.directions if port == prefix or port.startswith(prefix + "[")]
    return sorted(ports, key=lambda port: int(port[len(prefix) + 1:-1]) if "[" in port else 0)


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--library", action="append", default=[])
    arguments.add_argument("--svh", required=True)
    arguments.add_argument("netlists", nargs="+")
    options = arguments.parse_args()

    errors = []
    try:
        # Netlists are read for their module headers first, so that a
        # submodule's bus pins are known wherever it is instantiated.
        pins = {}
        for path in options.library + options.netlists:
            library_pins(path, pins)
        modules = {}
        for path in options.netlists:
            modules.update(Parser(tokens(strip_comments(open(path).read())), pins).modules())
        if options.top not in modules:
            raise TraceError(f"no module {options.top} in {' '.join(options.netlists)}")
        design = Design(modules, pins)
    except (TraceError, OSError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        return 1

    top = modules[options.top]
    outputs = scan_ports(top, "scan_out")
    inputs = scan_ports(top, "scan_in")
    if not outputs or len(outputs) != len(inputs):
        print(f"FAIL ports: {len(inputs)} scan inputs, {len(outputs)} scan outputs")
        return 1

    # CHAINS
    chains = []
    on_chain = {}
    for out_port, in_port in zip(outputs, inputs):
        try:
            _, length, inverted, clock, flops = design.chain(options.top, out_port, in_port)
        except TraceError as error:
            errors.append(str(error))
            chains.append((in_port, out_port, error.length, False, "clk") if error.length else None)
            print(f"chain {in_port} -> {out_port}: broken after {error.length} registers")
            continue
        if clock[1]:
            errors.append(f"{out_port}: chain clocked on the falling edge of {clock[0]}")
        if clock[0] not in CLOCKS:
            errors.append(f"{out_port}: chain on clock port {clock[0]}, which the testbench does not drive")
        for flop in flops:
            if flop in on_chain:
                errors.append(f"{flop} on chains {on_chain[flop]} and {out_port}")
            on_chain[flop] = out_port
        chains.append((in_port, out_port, length, inverted, clock[0]))
        blocks = [flop.split(".")[0] for flop in flops if flop not in top.instances]
        print(f"chain {in_port} -> {out_port}: {length} registers, clock {clock[0]}"
              f"{', inverted' if inverted else ''}{', through ' + ' '.join(blocks) if blocks else ''}")

    # COVERAGE
    # Every register of every level sits on exactly one chain.
    def uncovered(module_name, used):
        module = modules[module_name]
        off_chain = []
        unscanned = []
        for instance, (cell, _) in sorted(module.instances.items()):
            if SCAN_FLOP.match(cell) and instance not in used:
                off_chain.append(instance)
            elif PLAIN_FLOP.match(cell) or LATCH.match(cell):
                unscanned.append(f"{instance} ({cell})")
        if off_chain:
            errors.append(f"{module_name}: {len(off_chain)} scan registers on no complete chain, first {off_chain[0]}")
        if unscanned:
            errors.append(f"{module_name}: {len(unscanned)} registers or latches without scan, first {unscanned[0]}")

    uncovered(options.top, on_chain)
    checked = set()
    for instance, (cell, connections) in top.instances.items():
        if cell not in modules:
            continue
        inner_outputs = scan_ports(modules[cell], "scan_out")
        for port in inner_outputs:
            if f"{instance}.{port}" not in on_chain:
                errors.append(f"{instance}.{port}: chain of {cell} on no chain of {options.top}")
        if cell in checked:
            continue
        checked.add(cell)
        used = set()
        for port in inner_outputs:
            try:
                used.update(design.chain(cell, port)[4])
            except TraceError as error:
                errors.append(str(error))
        uncovered(cell, used)
    registers = sum(chain[2] for chain in chains if chain)
    macros = design.macros(options.top)
    print(f"{len(outputs)} chains, {registers} registers, {macros} SRAM macros")

    for error in errors[:20]:
        print(f"FAIL {error}")
    if len(errors) > 20:
        print(f"FAIL and {len(errors) - 20} more")

    # TESTBENCH TABLE
    # A chain that could not be traced still gets a line, so that the run
    # can show what the simulation sees; its length is the registers found.
    with open(options.svh, "w") as table:
        count = len(chains)
        lengths = [chain[2] if chain else 1 for chain in chains]
        inverts = [int(chain[3]) if chain else 0 for chain in chains]
        clocks = [CLOCKS.get(chain[4], 0) if chain else 0 for chain in chains]
        table.write(f"localparam int CHAINS = {count};\n")
        table.write(f"localparam int MACROS = {macros};\n")
        table.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        table.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        table.write(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{', '.join(map(str, clocks))}}};\n")
        table.write(f"localparam int LONGEST = {max(lengths)};\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
