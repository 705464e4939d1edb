import re
import struct
import sys
import zlib

import odb

# Draws the block as a PNG: macros grey, flops coloured by their top-level
# unit (logic cells lose their names in the flat netlist, so they stay light
# grey), spare cells cyan, clock trunks and signal ports black. Pure Python,
# so it needs no display.
database_path, image_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

unit_colours = {
    "u_grant": (200, 60, 50),
    "u_share": (60, 150, 60),
    "u_arrival": (50, 90, 200),
    "u_rate": (150, 70, 170),
    "u_regs": (220, 170, 30),
    "u_apb": (230, 120, 20),
}
other_colour = (120, 120, 120)
logic_colour = (215, 215, 215)
macro_colour = (170, 170, 170)
edge_colour = (60, 60, 60)
spare_colour = (0, 175, 205)


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    row = bytes(colour) * (x1 - x0 + 1)
    for y in range(y0, y1 + 1):
        start = (y * width + x0) * 3
        pixels[start:start + len(row)] = row


# CELLS
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        fill(box, macro_colour)
        continue
    if master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    name = inst.getName()
    if name.startswith("spare_"):
        fill(box, spare_colour)
        continue
    if name.startswith("_") or not master.isSequential():
        fill(box, logic_colour)
        continue
    unit = name.split(".")[0].split("/")[0]
    fill(box, unit_colours.get(unit, other_colour))

# CLOCK TRUNKS
# The wires of the tree's trunk nets on M6 and M7, as the clock tree script
# names them, drawn at least two pixels wide.
trunk_name = re.compile(r"clknet_\w+_(root|tree_L\d+_\d+|tap_\d+)$")
trunk_colour = (0, 0, 0)
minimum = int(2 / scale)
for net in block.getNets():
    wire = net.getWire()
    if wire is None or not trunk_name.match(net.getName()):
        continue
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia() or shape.getTechLayer().getName() not in ("M6", "M7"):
                continue
            grow_x = max(0, (minimum - (shape.xMax() - shape.xMin())) // 2)
            grow_y = max(0, (minimum - (shape.yMax() - shape.yMin())) // 2)
            fill(odb.Rect(shape.xMin() - grow_x, shape.yMin() - grow_y, shape.xMax() + grow_x, shape.yMax() + grow_y),
                 trunk_colour)

# OUTLINE AND PORTS
core = block.getCoreArea()
for x in range(width):
    for y in (0, height - 1):
        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(edge_colour)
for y in range(height):
    for x in (0, width - 1):
        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(edge_colour)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - 400, box.yMin() - 400, box.xMax() + 400, box.yMax() + 400)
            fill(grown, (0, 0, 0))

# PNG
raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
