#!/usr/bin/env python3
import argparse
import collections
import json
import re

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def read_liberty(path):
    cells = {}
    name = None
    depth = 0
    for line in open(path):
        if name is None:
            match = CELL.match(line)
            if match:
                name = match.group(1)
                cells[name] = {"area": 0.0, "kind": "logic"}
                depth = 0
        if name is not None:
            match = AREA.match(line)
            if match and depth == 1:
                cells[name]["area"] = float(match.group(1))
            if re.match(r"^\s*ff\s*\(", line):
                cells[name]["kind"] = "flop"
            if "clock_gating_integrated_cell" in line:
                cells[name]["kind"] = "clock_gate"
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                name = None
    for cell, entry in cells.items():
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            entry["kind"] = "buffer"
        elif re.match(r"sg13g2_tie(hi|lo)$", cell):
            entry["kind"] = "tie"
    return cells


def read_netlist(path, cells):
    counts = collections.Counter()
    for match in INSTANCE.finditer(open(path).read()):
        if match.group(1) in cells:
            counts[match.group(1)] += 1
    return counts


def summarise(counts, cells):
    summary = collections.Counter()
    area = collections.Counter()
    for cell, count in counts.items():
        kind = cells[cell]["kind"]
        summary[kind] += count
        area[kind] += count * cells[cell]["area"]
    logic = sum(summary[kind] for kind in ("logic", "flop", "clock_gate"))
    return {
        "total_cells": sum(summary.values()),
        "logic_cells": logic,
        "flops": summary["flop"],
        "clock_gates": summary["clock_gate"],
        "buffers": summary["buffer"],
        "ties": summary["tie"],
        "cell_area_um2": round(sum(area.values()), 1),
        "logic_area_um2": round(area["logic"] + area["flop"] + area["clock_gate"], 1),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--json", action="store_true")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    summary = summarise(read_netlist(arguments.netlist, cells), cells)
    if arguments.json:
        print(json.dumps(summary, indent=2))
        return
    for key, value in summary.items():
        print(f"{key:16s} {value}")


if __name__ == "__main__":
    main()
