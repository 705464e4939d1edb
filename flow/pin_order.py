import sys

from openroad import Design, Tech

source, output = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()

# EDGE AND OFFSET OF EACH PORT
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = list(bterm.getBPins())
    if not bpins:
        sys.exit(f"pin_order: port {bterm.getName()} has no pin")
    for bpin in bpins:
        box = bpin.getBBox()
        layer = bpin.getBoxes()[0].getTechLayer().getName()
        gaps = {
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
        }
        edge = min(gaps, key=gaps.get)
        if edge in ("north", "south"):
            offset = (box.xMin() + box.xMax()) / 2 - die.xMin()
        else:
            offset = (box.yMin() + box.yMax()) / 2 - die.yMin()
        pins.append((edge, offset / micron, layer, bterm.getName()))

pins.sort()
with open(output, "w") as pin_file:
    pin_file.write("# Written by make views (flow/pin_order.py) from the routed block. Columns: edge, offset along the edge from the "
                   "die's lower-left corner (um), layer, port.\n")
    for edge, offset, layer, name in pins:
        pin_file.write(f"{edge} {offset:.3f} {layer} {name}\n")

print(f"pin order: {len(pins)} port bits")
