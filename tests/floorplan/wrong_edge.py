#!/usr/bin/env python3
# Moves one port of a placed database to another edge and expects the
# floorplan check to fail on it. Run with openroad -python.
import argparse
import pathlib
import subprocess
import sys
import tempfile

import odb

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("placed")
parser.add_argument("port")
parser.add_argument("--floorplan")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.placed)
block = database.getChip().getBlock()
bterm = block.findBTerm(arguments.port)
if bterm is None:
    sys.exit(f"wrong_edge: no port {arguments.port}")

# MOVE TO THE NORTH EDGE
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
die = block.getDieArea()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
size = max(width, height)
middle = (die.xMin() + die.xMax()) // 2
odb.dbBPin_destroy(pin)
moved = odb.dbBPin_create(bterm)
odb.dbBox_create(moved, layer, middle, die.yMax() - size, middle + min(width, height), die.yMax())
moved.setPlacementStatus("PLACED")

with tempfile.TemporaryDirectory() as folder:
    copy = str(pathlib.Path(folder) / "moved.odb")
    odb.write_db(database, copy)
    command = ["openroad", "-python", "-no_splash", "-exit", "flow/scripts/check_floorplan.py", arguments.level, copy]
    if arguments.floorplan:
        command += ["--floorplan", arguments.floorplan]
    result = subprocess.run(command, capture_output=True, text=True)

failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL") and arguments.port in line]
print("\n".join(failed))
if result.returncode == 0 or not failed:
    print(f"wrong_edge: the check passed with {arguments.port} on the north edge")
    sys.exit(1)
print(f"wrong_edge: the check fails with {arguments.port} on the north edge, as it must")
