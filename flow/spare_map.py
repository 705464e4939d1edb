import sys

from openroad import Design, Tech

source, output = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# One line a spare cell, with the net on its output, or "free". The
# revision tie cells are listed too, since a metal change moves their nets.
spares = sorted((inst for inst in block.getInsts()
                 if inst.getName().startswith("spare_") or ".u_revision." in inst.getName()),
                key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0]))
if not spares:
    sys.exit("spare map: no spare cells")

lines = ["# Written by make views (flow/spare_map.py) from the routed block. Columns: instance, cell, "
         "lower-left x and y from the die's lower-left corner (um), orientation, net on the output or free.",
         "instance,cell,x_um,y_um,orientation,output"]
for inst in spares:
    x, y = inst.getLocation()
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
    net = outputs[0].getName() if outputs and outputs[0] is not None else "free"
    lines.append(f"{inst.getName()},{inst.getMaster().getName()},{x / dbu:.3f},{y / dbu:.3f},"
                 f"{inst.getOrient()},{net}")

with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"spare map: {len(spares)} cells")
