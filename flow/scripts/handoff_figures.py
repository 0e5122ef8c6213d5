#!/usr/bin/env python3
"""Figures of the integration notes from the hand-off views: pin positions
from the block's LEF, clock tree paths from its Liberty, and the per-corner
lines (FIGURE ...) of flow/handoff/figures.tcl. Exits 1 when a view lacks a
figure, so that no figure is ever left blank."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pins import PinError, edge_of, lef_pins  # noqa: E402

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "ring_clk")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class FigureError(Exception):
    pass


def pin_figures(lef, cell):
    die, pins, supplies = lef_pins(lef, cell)
    lines = [f"die {die[2]:.2f} x {die[3]:.2f} um"]
    for edge, axis in (("south", 0), ("west", 1)):
        placed = []
        for name, pin in pins.items():
            if edge_of(die, pin["shapes"]) != edge:
                continue
            layer, (left, bottom, right, top) = pin["shapes"][0]
            centre = (left + right) / 2 if axis == 0 else (bottom + top) / 2
            placed.append((centre, name, layer, right - left, top - bottom))
        placed.sort()
        for centre, name, layer, width, height in placed:
            coordinate = "x" if axis == 0 else "y"
            lines.append(f"pin {edge} {name} {layer} {width:.2f} x {height:.2f} um, "
                         f"centre {coordinate} {centre:.2f} um")
    lines += supply_figures(lef, cell, die)
    return lines


def supply_figures(lef, cell, die):
    """Each supply pin's shapes by layer and width, and every shape that does
    not span the block's full width."""
    with open(lef) as handle:
        text = handle.read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$", text,
                      re.MULTILINE | re.DOTALL).group(1)
    lines = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro, re.MULTILINE | re.DOTALL):
        name, pin = match.group(1), match.group(2)
        if not re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        if not shapes:
            raise FigureError(f"{lef}: supply pin {name} has no RECT")
        kinds = {}
        for layer, (left, bottom, right, top) in shapes:
            key = (layer, round(top - bottom, 3), round(left, 2), round(right, 2))
            kinds.setdefault(key, []).append(bottom)
        for (layer, height, left, right), bottoms in sorted(kinds.items()):
            lines.append(f"supply {name} {layer} {len(bottoms)} shapes {height:.2f} um high, x {left:.2f} to "
                         f"{right:.2f} um, y {min(bottoms):.2f} to {max(bottoms):.2f} um")
        lines.append(f"supply {name} {len(shapes)} shapes")
    if not lines:
        raise FigureError(f"{lef}: no supply pin")
    return lines


def liberty_groups(text, start):
    """Yield (header, body) of each brace group that opens at or after start."""
    position = start
    while True:
        match = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{").search(text, position)
        if not match:
            return
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index]
        position = index + 1


def tree_paths(path, clock):
    """Smallest value of the min tree path and largest of the max, in ns."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(clock)}"?\s*\)\s*\{{', text)
    if not pin:
        raise FigureError(f"{path}: no pin {clock}")
    depth = 0
    index = pin.end() - 1
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
        index += 1
    body = text[pin.end():index]
    for kind, _, group in liberty_groups(body, 0):
        if kind != "timing":
            continue
        timing_type = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
        if not timing_type or timing_type.group(1) not in TREE_TYPES:
            continue
        values = []
        for table in re.findall(r"values\s*\(([^;]*)\)\s*;", group):
            values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", table)]
        if not values:
            raise FigureError(f"{path}: {clock} {timing_type.group(1)} has no values")
        found.setdefault(timing_type.group(1), []).extend(values)
    missing = [kind for kind in TREE_TYPES if kind not in found]
    if missing:
        raise FigureError(f"{path}: {clock} has no {' or '.join(missing)}")
    return min(found["min_clock_tree_path"]), max(found["max_clock_tree_path"])


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--handoff", required=True)
    arguments.add_argument("--cell", default="rsse_top")
    arguments.add_argument("--sessions", nargs="+", required=True,
                           help="outputs of flow/handoff/figures.tcl, one a corner")
    options = arguments.parse_args()
    try:
        for line in pin_figures(os.path.join(options.handoff, "lef", f"{options.cell}.lef"), options.cell):
            print(line)
        for corner in CORNERS:
            lib = os.path.join(options.handoff, "lib", f"{options.cell}_{corner}.lib")
            for clock in CLOCKS:
                low, high = tree_paths(lib, clock)
                print(f"tree {corner} {clock} {low:.3f} to {high:.3f} ns")
        seen = set()
        for path in options.sessions:
            with open(path) as handle:
                for line in handle:
                    if line.startswith("FIGURE "):
                        print(line[len("FIGURE "):].rstrip())
                        seen.add(line.split()[1])
        missing = [corner for corner in CORNERS if corner not in seen]
        if missing:
            raise FigureError(f"no session figures for {' '.join(missing)}")
    except (FigureError, PinError, OSError) as error:
        print(f"FIGURES ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
