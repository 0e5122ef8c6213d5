#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

SUPPLY_V = 1.2
LIMIT_PCT = 3.0


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
        raise ValueError(f"{path}: no Instance and Voltage columns")
    return [(row["Instance"], float(row["Voltage"])) for row in rows]


# Drop of a rail: below the supply on VDD, above ground on VSS.
def drop(net, voltage):
    return SUPPLY_V - voltage if net == "VDD" else voltage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/rsse_top/ir")
    parser.add_argument("--tile", default="build/signoff/rsse_tile/ir")
    parser.add_argument("--tiles", nargs="+", default=["u_tile0", "u_tile1", "u_tile2", "u_tile3"])
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    failed = False
    for net in ("VDD", "VSS"):
        top = read_voltages(Path(arguments.top) / f"{net}.voltage.csv")
        tile = read_voltages(Path(arguments.tile) / f"{net}.voltage.csv")
        tile_drop = max(drop(net, voltage) for _, voltage in tile)
        for name in arguments.tiles:
            at_pins = [drop(net, voltage) for instance, voltage in top if instance == name]
            if not at_pins:
                print(f"IR {net} {name}: no voltage at the tile's pins in the top's analysis")
                failed = True
                continue
            total = max(at_pins) + tile_drop
            percent = 100.0 * total / SUPPLY_V
            verdict = "PASS" if percent <= arguments.limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            print(f"IR {net} {name}: top {1000 * max(at_pins):.2f} mV + tile {1000 * tile_drop:.2f} mV"
                  f" = {1000 * total:.2f} mV, {percent:.3f}% (at most {arguments.limit_pct}%) {verdict}")
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
