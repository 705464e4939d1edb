import sys

import odb
from openroad import Design, Tech

source, output = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return value / dbu


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"spares: no master {name}")
    return found


# GROUP
# Two rows of cells. The flops are the design's own scan flop, and the
# gates cover an ECO's usual needs: inversion, two-input logic, a small
# and-or, a parity bit and a buffer for timing. The tie cells hold the
# group's inputs and give the ECO its constants.
group_rows = [
    ["SDFHx1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R",
     "INVx1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R"],
    ["NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R", "OAI22x1_ASAP7_75t_R",
     "XOR2x2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"],
]
tie_high_inputs = ("NAND2", "OAI21", "OAI22")    # the rest tie low

# GRID
# A base pitch over the whole core, and half of it from the west edge of
# the grant cluster to the east edge, where the register block, the rate
# controller's epoch logic and the grant path sit. Points on a macro or its
# halo are dropped.
base_pitch = 21.6
dense_pitch = 10.8
macro_clearance = 2.0
search = 4.0

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
grant_macros = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
if not grant_macros:
    sys.exit("spares: no grant-state macros to mark the dense region")
dense_west = um(min(inst.getBBox().xMin() for inst in grant_macros))


def grid(x0, x1, pitch):
    points = []
    value = x0 + pitch / 2
    while value < x1:
        points.append(value)
        value += pitch
    return points


core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
points = [(x, y) for x in grid(core_x0, dense_west, base_pitch) for y in grid(core_y0, core_y1, base_pitch)]
points += [(x, y) for x in grid(dense_west, core_x1, dense_pitch) for y in grid(core_y0, core_y1, dense_pitch)]


# SITES
# A group takes two abutting rows that both span it, on free sites clear
# of macros, taps and other groups.
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
row_widths = [sum(master(name).getWidth() for name in names) for names in group_rows]
group_width = max(row_widths)

blocked = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        grow = int(macro_clearance * dbu)
    elif inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        grow = 0
    else:
        continue
    box = inst.getBBox()
    blocked.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def spans(row, x0, x1):
    box = row.getBBox()
    return box.xMin() <= x0 and x1 <= box.xMax()


def find_site(x, y):
    target_x, target_y = int(x * dbu), int(y * dbu)
    reach = int(search * dbu)
    nearby = [row for row in rows if abs(row.getBBox().yMin() - target_y) <= reach]
    window = (target_x - reach - group_width, target_y - reach - 2 * row_height,
              target_x + reach + 2 * group_width, target_y + reach + 2 * row_height)
    local = [box for box in blocked
             if box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]]
    candidates = []
    for lower in nearby:
        upper = [row for row in rows if row.getBBox().yMin() == lower.getBBox().yMax()]
        if not upper:
            continue
        origin = lower.getBBox().xMin()
        for shift in range(-reach, reach + 1, site_width):
            x0 = origin + (target_x + shift - origin) // site_width * site_width
            x1 = x0 + group_width
            pair = [lower] + [row for row in upper if spans(row, x0, x1)][:1]
            if len(pair) < 2 or not spans(lower, x0, x1):
                continue
            box = (x0, lower.getBBox().yMin(), x1, lower.getBBox().yMin() + 2 * row_height)
            if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in local):
                continue
            cost = abs(x0 - target_x) + abs(lower.getBBox().yMin() - target_y)
            candidates.append((cost, x0, pair))
    return min(candidates, key=lambda item: item[0])[1:] if candidates else None


def place(inst, row, x):
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("FIRM")


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"spares: net {name} exists")
    return net


# SUPPLIES
# A new cell is joined to VDD and VSS as it is made. It is marked dont_touch
# soon after, and global_connect in later stages passes such cells by.
supply_nets = {}
for kind, name in (("POWER", "VDD"), ("GROUND", "VSS")):
    net = block.findNet(name)
    if net is None or net.getSigType() != kind:
        sys.exit(f"spares: no {kind} net {name}")
    supply_nets[kind] = net


def new_inst(name, cell):
    inst = odb.dbInst_create(block, master(cell), name)
    if inst is None:
        sys.exit(f"spares: instance {name} exists")
    for iterm in inst.getITerms():
        net = supply_nets.get(iterm.getMTerm().getSigType())
        if net is not None:
            iterm.connect(net)
    return inst


# CLOCK
# Spare flops hang on the core clock from the start, so the tree is built
# and balanced with them and an ECO changes no clock sink.
clock = block.findBTerm("clk")
if clock is None or clock.getNet() is None:
    sys.exit("spares: no clk net")
clock_net = clock.getNet()

# GROUPS
counts = {}
placed, dropped = 0, 0
for x, y in points:
    found = find_site(x, y)
    if found is None:
        dropped += 1
        continue
    x0, pair = found
    prefix = f"spare_{placed}"
    tie_low = new_net(f"{prefix}_tie_low")
    tie_high = new_net(f"{prefix}_tie_high")
    cells = []
    for row, names in zip(pair, group_rows):
        cursor = x0
        for name in names:
            kind = name.split("_")[0]
            index = sum(1 for cell in cells if cell.getMaster().getName() == name)
            inst = new_inst(f"{prefix}_{kind}_{index}", name)
            place(inst, row, cursor)
            cursor += inst.getMaster().getWidth()
            cells.append(inst)
            counts[kind] = counts.get(kind, 0) + 1
    for inst in cells:
        name = inst.getMaster().getName()
        if name.startswith("TIEHI"):
            inst.findITerm("H").connect(tie_high)
        elif name.startswith("TIELO"):
            inst.findITerm("L").connect(tie_low)
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "CLK":
                iterm.connect(clock_net)
            elif name.startswith(tie_high_inputs):
                iterm.connect(tie_high)
            else:
                iterm.connect(tie_low)
        if not name.startswith("SDFH"):
            inst.setDoNotTouch(True)
    tie_low.setDoNotTouch(True)
    tie_high.setDoNotTouch(True)
    x1 = x0 + group_width
    blocked.append((x0, pair[0].getBBox().yMin(), x1, pair[0].getBBox().yMin() + 2 * row_height))
    placed += 1

# METAL REVISION
# Each revision tie cell moves to one row beside its loads, with a tie cell
# of the other kind next to it, so that a metal change can swap the bit.
revision = sorted((inst for inst in block.getInsts() if ".u_revision." in inst.getName()),
                  key=lambda inst: inst.getName())
if len(revision) != 4:
    sys.exit(f"spares: {len(revision)} revision tie cells, expected 4")
loads = []
for inst in revision:
    output_net = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    loads += [iterm.getInst() for iterm in output_net.getITerms() if iterm.isInputSignal()]
if not loads:
    sys.exit("spares: the revision bits have no loads")
centre_x = sum(inst.getLocation()[0] for inst in loads) / len(loads) / dbu
centre_y = sum(inst.getLocation()[1] for inst in loads) / len(loads) / dbu
group_width = 8 * master("TIEHIx1_ASAP7_75t_L").getWidth()
found = find_site(centre_x, centre_y)
if found is None:
    sys.exit("spares: no site for the revision cells")
x0, pair = found
cursor = x0
for bit, inst in enumerate(revision):
    kind = "TIELOx1" if inst.getMaster().getName().startswith("TIEHI") else "TIEHIx1"
    partner = new_inst(f"spare_revision_{bit}_{kind}", f"{kind}_ASAP7_75t_L")
    for cell in (inst, partner):
        place(cell, pair[0], cursor)
        cursor += cell.getMaster().getWidth()
        cell.setDoNotTouch(True)
    net = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    net.setDoNotTouch(True)
    counts[kind] = counts.get(kind, 0) + 1

# REPORT
area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
           for inst in block.getInsts() if inst.getName().startswith("spare_"))
print(f"spare groups {placed}, grid points dropped {dropped}")
for kind in sorted(counts):
    print(f"spare {kind} {counts[kind]}")
print(f"spare area {area:.3f} um2")
print(f"revision cells at ({um(x0):.3f}, {um(pair[0].getBBox().yMin()):.3f})")
design.writeDb(output)
