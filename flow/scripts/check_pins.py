#!/usr/bin/env python3
import argparse
import re
import sys

SOUTH = "south"
WEST = "west"
# A pin shape farther than this from every die edge stands inside the block.
EDGE_TOLERANCE_UM = 0.01


class PinError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PinError(f"{path}: {error.strerror}")


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# LEF
def lef_pins(path, cell):
    text = read(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$", text,
                      re.MULTILINE | re.DOTALL)
    if not macro:
        raise PinError(f"{path}: no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    if not size:
        raise PinError(f"{path}: MACRO {cell} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.MULTILINE)
    if origin and (float(origin.group(1)) != 0.0 or float(origin.group(2)) != 0.0):
        raise PinError(f"{path}: MACRO {cell} has an ORIGIN other than 0 0")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    pins = {}
    supplies = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        name, pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        if use in ("POWER", "GROUND"):
            supplies[name] = use
            continue
        if not shapes:
            raise PinError(f"{path}: pin {name} has no RECT")
        pins[name] = {"direction": direction.group(1).lower() if direction else "", "shapes": shapes}
    return die, pins, supplies


def edge_of(die, shapes):
    """The die edge that every shape of a pin touches, or None."""
    xmin, ymin, xmax, ymax = die
    edges = set()
    for _, (left, bottom, right, top) in shapes:
        gaps = {WEST: left - xmin, "east": xmax - right, SOUTH: bottom - ymin, "north": ymax - top}
        touching = [edge for edge, gap in gaps.items() if abs(gap) <= EDGE_TOLERANCE_UM]
        if len(touching) != 1:
            return None
        edges.add(touching[0])
    return edges.pop() if len(edges) == 1 else None


# LIBERTY
def liberty_pins(path, cell):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not start:
        raise PinError(f"{path}: no cell {cell}")
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.DOTALL):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if bit_from and bit_to:
            types[match.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))

    # Walk the cell's groups by brace depth: pins and buses at depth 1, bus bits at depth 2.
    pins = {}
    supplies = []
    depth = 0
    position = start.end()
    stack = []
    group = re.compile(r'\b(pin|bus|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|\{|\}|\bdirection\s*:\s*(\w+)|\bbus_type\s*:\s*"?(\w+)"?')
    while True:
        match = group.search(text, position)
        if not match:
            raise PinError(f"{path}: cell {cell} is not closed")
        position = match.end()
        token = match.group(0)
        if match.group(1):
            stack.append([match.group(1), match.group(2), None, None])
            depth += 1
        elif token == "{":
            stack.append(None)
            depth += 1
        elif token == "}":
            if depth == 0:
                break
            closed = stack.pop()
            depth -= 1
            if closed is None:
                continue
            kind, name, direction, bus_type = closed
            if kind == "pg_pin":
                supplies.append(name)
            elif kind == "pin" and not any(entry and entry[0] == "bus" for entry in stack):
                pins[name] = direction or ""
            elif kind == "bus":
                if bus_type not in types:
                    raise PinError(f"{path}: bus {name} has no type with bit_from and bit_to")
                for bit in expand(name, *types[bus_type]):
                    pins[bit] = direction or ""
        elif match.group(3) and stack and stack[-1] is not None:
            stack[-1][2] = match.group(3)
        elif match.group(4) and stack and stack[-1] is not None:
            stack[-1][3] = match.group(4)
    return pins, supplies


# NETLIST
def netlist_ports(path, cell):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(cell)}\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not module:
        raise PinError(f"{path}: no module {cell}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*[;)]")
    for match in declaration.finditer(module.group(1)):
        for name in (part.strip() for part in match.group(4).split(",")):
            if not name:
                continue
            if re.match(r"^(input|output|inout)\b", name):
                break
            bits = expand(name, int(match.group(2)), int(match.group(3))) if match.group(2) else [name]
            for bit in bits:
                ports[bit] = match.group(1)
    if not ports:
        raise PinError(f"{path}: module {cell} declares no port")
    return ports


def order_names(path):
    names = [line.strip() for line in read(path).splitlines() if line.strip() and not line.startswith("#")]
    if not names:
        raise PinError(f"{path}: no pin names")
    return names


# CHECKS
def compare_sets(reference_name, reference, other_name, other, problems):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing:
        problems.append(f"{other_name} lacks {len(missing)} port(s) of {reference_name}: {' '.join(missing[:12])}")
    if extra:
        problems.append(f"{other_name} has {len(extra)} port(s) not in {reference_name}: {' '.join(extra[:12])}")


def check(arguments):
    problems = []
    die, lef, lef_supplies = lef_pins(arguments.lef, arguments.cell)
    netlist = netlist_ports(arguments.netlist, arguments.cell)
    order = order_names(arguments.order)
    print(f"PINS {arguments.cell}: die {die[2]:.2f} x {die[3]:.2f} um, {len(lef)} signal pins in the LEF, "
          f"{len(netlist)} ports in the netlist, {len(order)} names in {arguments.order}")

    # Names and directions
    compare_sets("the LEF", lef, "the netlist", netlist, problems)
    for path in arguments.liberty:
        liberty, supplies = liberty_pins(path, arguments.cell)
        compare_sets("the LEF", lef, path, liberty, problems)
        if sorted(supplies) != sorted(lef_supplies):
            problems.append(f"{path}: supply pins {sorted(supplies)} against the LEF's {sorted(lef_supplies)}")
        for name in sorted(set(lef) & set(liberty)):
            if liberty[name] != lef[name]["direction"]:
                problems.append(f"{path}: {name} is {liberty[name] or 'without direction'}, "
                                f"the LEF says {lef[name]['direction']}")
    for name in sorted(set(lef) & set(netlist)):
        if netlist[name] != lef[name]["direction"]:
            problems.append(f"netlist: {name} is {netlist[name]}, the LEF says {lef[name]['direction']}")
    if not any(use == "POWER" for use in lef_supplies.values()) or not any(use == "GROUND" for use in lef_supplies.values()):
        problems.append(f"the LEF has no power and ground pin pair: {lef_supplies}")

    # Order file
    duplicates = sorted({name for name in order if order.count(name) > 1})
    if duplicates:
        problems.append(f"{arguments.order} names these more than once: {' '.join(duplicates)}")
    unknown = [name for name in order if name not in lef]
    if unknown:
        problems.append(f"{arguments.order} names pins that the LEF lacks: {' '.join(unknown[:12])}")

    # Edges
    edges = {}
    for name, pin in lef.items():
        edges[name] = edge_of(die, pin["shapes"])
        if edges[name] is None:
            problems.append(f"{name} does not lie on exactly one die edge: {pin['shapes']}")
    wanted = set(order)
    for name in sorted(lef):
        expected = SOUTH if name in wanted else WEST
        if edges[name] is not None and edges[name] != expected:
            problems.append(f"{name} lies on the {edges[name]} edge, expected {expected}")

    # South order, west to east
    south = [name for name in lef if edges[name] == SOUTH]
    south.sort(key=lambda name: min(shape[1][0] for shape in lef[name]["shapes"]))
    listed = [name for name in order if name in south]
    if south == listed and set(south) == wanted:
        left = min(shape[1][0] for shape in lef[south[0]]["shapes"])
        right = max(shape[1][2] for shape in lef[south[-1]]["shapes"])
        print(f"PINS south: {len(south)} pins in the frozen order, x {left:.2f} to {right:.2f} um")
    else:
        for index, (found, expected) in enumerate(zip(south, listed)):
            if found != expected:
                problems.append(f"south pin {index} from the west is {found}, the order file wants {expected}")
                break
    west = [name for name in lef if edges[name] == WEST]
    print(f"PINS west: {len(west)} pins; supplies {' '.join(f'{name} ({use})' for name, use in sorted(lef_supplies.items()))}")

    for problem in problems:
        print(f"PINS ERROR {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="rsse_top")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except PinError as error:
        print(f"PINS ERROR {error}")
        passed = False
    print("PIN CHECK PASS" if passed else "PIN CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
