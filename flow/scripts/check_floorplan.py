#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

import odb

SUPPLY = ("POWER", "GROUND")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.failures += 1


def flow_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return block.dbuToMicrons(value)


def is_flop(inst):
    return inst.getMaster().isSequential() and "lgcp" not in inst.getMaster().getName()


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


def is_repeater(inst):
    return re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_root(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst()
        if "lgcp" in cell.getMaster().getName():
            iterm = cell.findITerm("CLK")
        else:
            iterm = next(term for term in cell.getITerms() if term.isInputSignal())
    return None


# Scan registers and output ports that a net reaches through repeaters.
def scan_successors(net, seen=None):
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(("register", inst))
        elif is_repeater(inst):
            found.extend(scan_successors(output_net(inst), seen))
    return found


def check_outline(check, block, targets):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    outline = targets["outline"]
    aspect = width / height
    check.expect(abs(aspect - outline["aspect"]) <= outline.get("aspect_tolerance", 0.001),
                 f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.4f} (target {outline['aspect']})")


def utilization(block):
    core = block.getCoreArea()
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    return 100.0 * cells / core_area


def check_settings(check, settings, targets):
    routing = targets["routing"]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        expected = routing[key.split("_")[0].lower() + "_layer"]
        check.expect(settings.get(key) == expected, f"{key} {settings.get(key)} (target {expected})")


def check_power(check, block, targets):
    power = targets["power"]
    longest = {}
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                length = microns(block, max(box.getDX(), box.getDY()))
                longest[layer] = max(longest.get(layer, 0.0), length)
    for layer, length in sorted(longest.items()):
        if layer in power["strap_layers"]:
            continue
        check.expect(length <= power["landing_um"],
                     f"supply shapes on {layer} at most {length:.1f} um long (via landings, at most {power['landing_um']} um)")
    for layer in power["strap_layers"]:
        check.expect(layer in longest, f"supply straps on {layer}")


def pin_box(block, bterm):
    boxes = [pin.getBBox() for pin in bterm.getBPins()]
    if not boxes:
        return None
    box = boxes[0]
    return (microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax()))


def pin_edge(box, width, height):
    x0, y0, x1, y1 = box
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def check_pins(check, block, targets):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    corners = {"south-west": (0.0, 0.0), "south-east": (width, 0.0),
               "north-west": (0.0, height), "north-east": (width, height)}
    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in SUPPLY]
    listed = [name for name in names
              if any(fnmatch.fnmatchcase(name, pattern) for group in targets["pins"] for pattern in group["names"])]
    unlisted = sorted(set(names) - set(listed))
    check.expect(not unlisted, f"pins: every port has an edge in the targets" +
                 (f", not: {' '.join(unlisted[:5])}" if unlisted else ""))
    for group in targets["pins"]:
        members = [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["names"])]
        check.expect(bool(members), f"pins {' '.join(group['names'])}: {len(members)} ports")
        wrong = []
        far = []
        for name in members:
            box = pin_box(block, block.findBTerm(name))
            if box is None or pin_edge(box, width, height) not in group["edges"]:
                wrong.append(name)
                continue
            if "corner" in group:
                cx, cy = corners[group["corner"]]
                distance = abs((box[0] + box[2]) / 2 - cx) + abs((box[1] + box[3]) / 2 - cy)
                if distance > group["within_um"]:
                    far.append(name)
        check.expect(not wrong, f"pins {' '.join(group['names'])} on {'/'.join(group['edges'])}" +
                     (f", not: {' '.join(wrong[:5])}" if wrong else ""))
        if "corner" in group:
            check.expect(not far, f"pins {' '.join(group['names'])} within {group['within_um']} um of the {group['corner']} corner" +
                         (f", not: {' '.join(far[:5])}" if far else ""))


def check_macros(check, block, targets):
    rules = targets.get("macros", [])
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        rule = next((rule for rule in rules if fnmatch.fnmatchcase(inst.getName(), rule["names"])), None)
        check.expect(rule is not None and inst.getOrient() in rule["orientations"],
                     f"macro {inst.getName()} orientation {inst.getOrient()}")


def check_keepouts(check, block, targets):
    keepouts = targets.get("keepouts", {})
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    if "blockages_min" in keepouts:
        check.expect(len(hard) >= keepouts["blockages_min"],
                     f"{len(hard)} hard placement blockages (at least {keepouts['blockages_min']})")
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        for blockage in hard:
            box = blockage.getBBox()
            if box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax():
                inside += 1
                break
    check.expect(inside == 0, f"{inside} cells inside hard placement blockages")


def check_chains(check, block, targets):
    scan = targets["scan"]
    # Macros and hardened blocks are sequential in their Liberty but carry no scan flop.
    flops = [inst for inst in block.getInsts() if is_flop(inst) and not inst.getMaster().isBlock()]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst)]
    check.expect(not plain, f"{len(flops)} registers, {len(plain)} without scan" +
                 (f": {' '.join(plain[:5])}" if plain else ""))

    stitched = set()
    for chain in scan["chains"]:
        bterm = block.findBTerm(chain["in"])
        previous = bterm.getNet() if bterm is not None else None
        members = []
        ending = None
        while previous is not None:
            following = scan_successors(previous)
            registers = [item for kind, item in following if kind == "register"]
            ports = [item for kind, item in following if kind == "port"]
            if chain["out"] in ports:
                ending = chain["out"]
            if len(registers) != 1 or registers[0].getName() in stitched:
                break
            members.append(registers[0])
            stitched.add(registers[0].getName())
            previous = registers[0].findITerm("Q").getNet()
        label = f"chain {chain['in']} -> {chain['out']}"
        check.expect(ending == chain["out"] and members, f"{label}: {len(members)} registers, ends at {ending}")
        if not members:
            continue
        clocks = {clock_root(inst) for inst in members}
        check.expect(clocks == {chain["clock"]}, f"{label}: clocks {' '.join(sorted(map(str, clocks)))}")
        last = members[-1].getName()
        check.expect(not fnmatch.fnmatchcase(last, scan.get("first_stages", "*stage1*")),
                     f"{label}: ends on {last}")

    missing = [inst.getName() for inst in flops if is_scan_flop(inst) and inst.getName() not in stitched]
    check.expect(not missing, f"every scan register on a chain, {len(missing)} not" +
                 (f": {' '.join(missing[:5])}" if missing else ""))


def read_block(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("placed", help="placed database")
    parser.add_argument("--floorplan", help="floorplan database, for the starting utilization")
    arguments = parser.parse_args()
    level = arguments.level
    targets = tomllib.loads(pathlib.Path(f"flow/{level}/targets.toml").read_text())
    settings = flow_settings(f"flow/{level}/config.mk")

    # The utilization target holds the floorplan database when one is given, else the placed one.
    check = Check()
    block = read_block(arguments.placed)
    measured = block
    if arguments.floorplan:
        measured = read_block(arguments.floorplan)
        print(f"INFO placed utilization {utilization(block):.1f}%")
    low, high = targets["outline"]["utilization_pct"]
    value = utilization(measured)
    label = "starting" if arguments.floorplan else "placed"
    check.expect(low <= value <= high, f"{label} utilization {value:.1f}% (target {low} to {high}%)")
    check_outline(check, block, targets)
    check_settings(check, settings, targets)
    check_power(check, block, targets)
    check_pins(check, block, targets)
    check_macros(check, block, targets)
    check_keepouts(check, block, targets)
    check_chains(check, block, targets)

    print(f"{level}: {check.failures} floorplan and scan targets missed")
    sys.exit(1 if check.failures else 0)


main()
