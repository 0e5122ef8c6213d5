#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scripts"))
import cell_count
import tile_outline

ROW = 3.78
SITE = 0.48
MARGIN_X = 36 * SITE   # core to die, room for the ring
MARGIN_Y = 5 * ROW
CHANNEL = 20.0         # plain channel between tiles, at most
# Tile cluster to the core's edge. The east tiles' broadcast and result pins
# face the east margin, and their nets turn there: at 20 um its gcells
# overflowed (top_route_3).
CLUSTER_MARGIN = 30.0
HALO = 10.0            # cell-free band around each SRAM pair
PAIR_GAP = ROW         # between the two macros of a pair
SRAMS = 8
PAIRS = 4
CHANNELS = PAIRS + 1   # logic channels of the SRAM column
MIN_CHANNEL = 60.0
# Routing street between the core's west edge and the SRAM column, free of
# cells. No wire crosses an SRAM upright: its Metal4 obstructions close every
# gap between its supply stripes 47 um from the pin edge, and Metal2 and
# Metal3 are closed over it. About 220 nets cross the busiest pair, and
# detour round the column's ends (top_route_2).
STREET = 80.0


def lef_size(path, macro):
    text = pathlib.Path(path).read_text()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.DOTALL)
    if not match:
        sys.exit(f"outline: no size of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("tile_lef")
    parser.add_argument("sram_lef")
    # Global placement finds 7% more cell area than this estimate (a tie
    # cell for each of about 2,000 tied pins) and 2% less free area (rows stop
    # short of the halos). At 52% here, the tree and its repairs left the
    # column at 87% and moved cells up to 230 um (top_cts_3), so 46%.
    parser.add_argument("--density", type=float, default=46.0)
    parser.add_argument("--height", type=float, help="frozen die height in um; the width and density follow")
    arguments = parser.parse_args()

    cells = cell_count.read_liberty(arguments.liberty)
    counts = cell_count.read_netlist(arguments.netlist, cells)
    area = tile_outline.scan_area(counts, cells)
    tile_width, tile_height = lef_size(arguments.tile_lef, "rsse_tile")
    sram_width, sram_height = lef_size(arguments.sram_lef, "RM_IHPSG13_2P_256x32_c2_bm_bist")

    # FIXED AREAS
    cluster_width = 2 * tile_width + CHANNEL
    cluster_height = 2 * tile_height + CHANNEL
    halos = PAIRS * ((sram_width + HALO) * (2 * HALO + PAIR_GAP) + HALO * 2 * sram_height)
    fixed = SRAMS * sram_width * sram_height + halos

    # SMALLEST 3:2 OUTLINE
    # The core height is a whole number of rows; it must hold the tile cluster
    # and the SRAM column's logic channels, and leave free area for the cells
    # at the placement density.
    rows = math.ceil((cluster_height + 2 * CLUSTER_MARGIN) / ROW)
    if arguments.height:
        rows = round((arguments.height - 2 * MARGIN_Y) / ROW)
    while True:
        core_height = rows * ROW
        height = core_height + 2 * MARGIN_Y
        width = round(1.5 * height, 2)
        core_width = width - 2 * MARGIN_X
        # Cells stand only in the west column.
        column = core_width - cluster_width - CLUSTER_MARGIN
        free = (column - STREET) * core_height - fixed
        gap = (core_height - PAIRS * (2 * sram_height + PAIR_GAP)) / CHANNELS
        if arguments.height:
            break
        if free * arguments.density / 100.0 >= area and column >= STREET + sram_width + HALO and gap >= MIN_CHANNEL:
            break
        rows += 1

    print(f"# {area:.0f} um2 of cells with scan flip-flops, {100 * area / free:.1f}% of {free:.0f} um2 free")
    print(f"# tile {tile_width:.2f} x {tile_height:.2f} um, SRAM column {column:.2f} um, SRAM channels {gap:.2f} um")
    print(f"export SRAM_STREET = {STREET:.2f}")
    print(f"export CLUSTER_MARGIN = {CLUSTER_MARGIN:.2f}")
    print(f"export DIE_AREA = 0 0 {width:.2f} {height:.2f}")
    print(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {width - MARGIN_X:.2f} {height - MARGIN_Y:.2f}")


if __name__ == "__main__":
    main()
