#!/usr/bin/env python3
import argparse
import math

import cell_count

# Die side on a 3.36 um grid, the least common multiple of the 0.48 um
# vertical and 0.42 um horizontal track pitches, so that a mirrored tile keeps
# its pins on the top's tracks.
GRID = 3.36

# Core margins of 16 sites across and 2 rows along, so that the rows start on the die's grid.
MARGIN_X = 16 * 0.48
MARGIN_Y = 2 * 3.78


# Synthesis buffers are left out: the floorplan removes them.
def scan_area(counts, cells):
    area = 0.0
    for cell, count in counts.items():
        if cells[cell]["kind"] == "buffer":
            continue
        twin = cell.replace("sg13g2_dfrbp", "sg13g2_sdfrbp")
        area += count * cells.get(twin, cells[cell])["area"]
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--utilization", type=float, default=58.0)
    parser.add_argument("--side", type=float, help="frozen die side in um; the utilization then follows")
    arguments = parser.parse_args()

    cells = cell_count.read_liberty(arguments.liberty)
    area = scan_area(cell_count.read_netlist(arguments.netlist, cells), cells)
    core = math.sqrt(area / (arguments.utilization / 100.0))
    die = math.ceil((core + 2 * MARGIN_X) / GRID) * GRID
    if arguments.side:
        die = arguments.side
    core_area = (die - 2 * MARGIN_X) * (die - 2 * MARGIN_Y)

    print(f"# {area:.0f} um2 of cells with scan flip-flops, {100 * area / core_area:.1f}% of the core")
    print(f"export DIE_AREA = 0 0 {die:.2f} {die:.2f}")
    print(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {die - MARGIN_X:.2f} {die - MARGIN_Y:.2f}")


if __name__ == "__main__":
    main()
