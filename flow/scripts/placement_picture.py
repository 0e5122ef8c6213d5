"""Draw a placed database as a PNG: macros, blocks, flops, clock cells, logic and pins.

Run as: openroad -python -no_splash -exit flow/scripts/placement_picture.py ODB PNG [WIDTH_PX] [CONGESTION_RPT]

With a global router's congestion report, each gcell with overflow is drawn
on top: red for horizontal, blue for vertical congestion.
"""
import re
import struct
import sys
import zlib

import odb

COLOURS = {
    "die": (255, 255, 255),
    "core": (236, 236, 236),
    "block": (170, 190, 225),
    "macro": (150, 200, 150),
    "flop": (200, 60, 60),
    "clock": (240, 160, 0),
    "buffer": (120, 120, 200),
    "logic": (90, 90, 90),
    "pin": (0, 150, 0),
    "outline": (0, 0, 0),
    "Horizontal": (230, 0, 0),
    "Vertical": (0, 60, 230),
}
MARKER = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?overflow:(\d+).*?"
                    r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)


def kind_of(instance):
    master = instance.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro" if name.startswith("RM_") else "block"
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        return None
    if "dfr" in name or "sdf" in name or "dll" in name:
        return "flop"
    if "slgcp" in name or "lgcp" in name or instance.getName().startswith("clkbuf"):
        return "clock"
    if "buf" in name:
        return "buffer"
    return "logic"


def main():
    odb_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    image = [[COLOURS["die"]] * width for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = image[height - 1 - y]
            if outline and y not in (y0, y1 - 1):
                for x in (x0, x1 - 1):
                    if 0 <= x < width:
                        row[x] = colour
                continue
            for x in range(max(0, x0), min(width, x1)):
                row[x] = colour

    fill(block.getCoreArea(), COLOURS["core"])

    # MACROS AND BLOCKS FIRST, CELLS ON TOP
    instances = [(kind_of(instance), instance) for instance in block.getInsts()]
    for kind, instance in instances:
        if kind in ("macro", "block"):
            fill(instance.getBBox(), COLOURS[kind])
            fill(instance.getBBox(), COLOURS["outline"], outline=True)
    for order in ("logic", "buffer", "flop", "clock"):
        for kind, instance in instances:
            if kind == order:
                fill(instance.getBBox(), COLOURS[kind])

    # PINS, DRAWN LARGER THAN THEY ARE
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                centre_x = (shape.xMin() + shape.xMax()) // 2
                centre_y = (shape.yMin() + shape.yMax()) // 2
                half = int(2 / scale)
                fill(odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half), COLOURS["pin"])

    # CONGESTION
    if len(sys.argv) > 4:
        text = open(sys.argv[4]).read()
        markers = MARKER.findall(text)
        if text.count("violation type:") != len(markers):
            sys.exit(f"placement_picture: {len(markers)} of {text.count('violation type:')} markers parsed")
        dbu = block.getDbUnitsPerMicron()
        overflow = {"Horizontal": 0, "Vertical": 0}
        for direction, count, x0, y0, x1, y1 in markers:
            overflow[direction] += int(count)
            box = odb.Rect(*(int(float(v) * dbu) for v in (x0, y0, x1, y1)))
            fill(box, COLOURS[direction])
        print(f"placement_picture: {len(markers)} congested gcells, overflow {overflow}")

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(png_path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            stream.write(struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))
    print(f"placement_picture: {png_path} {width} x {height} px, die {die.dx() / 1000:.2f} x {die.dy() / 1000:.2f} um")


main()
