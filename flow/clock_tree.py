import os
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

tree_cell = "BUFx24_ASAP7_75t_L"     # flat delay from 5 to 40 fF at SS
leaf_cell = "BUFx12f_ASAP7_75t_L"    # about the delay of a loaded ICGx8DC
leaf_load = 22.0                     # fF on one leaf driver; 24 fF read 45.6 ps at SS routed
small_gate_load = 10.0               # fF that an ICGx4 drives within 40 ps
leaf_radius = 12.0                   # um from a leaf driver to its farthest flop
tap_load = 36.0                      # fF on one tap buffer, 35 ps of slew at SS
wire_cap = 0.16                      # fF/um, M2 to M7
flop_cap = 0.46                      # fF, clock pin of SDFHx1 and DFFHQNx1
levels = {"clk": int(os.environ.get("CLOCK_TREE_LEVELS", "6")), "apb_clk": 0}
pin_cap = {"ICGx2": 1.2, "ICGx4": 2.13, "ICGx8DC": 5.75, "BUFx12f": 2.26, "BUFx24": 2.27}


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"clock tree: no master {name}")
    return found


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# MACRO KEEP-OUTS
# Tree buffers that fall on a macro move to its nearest edge, 2 um out.
margin = 2 * dbu
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def inside(point, box, grow=0):
    return (box.xMin() - grow <= point[0] <= box.xMax() + grow
            and box.yMin() - grow <= point[1] <= box.yMax() + grow)


def clamp_to_core(point):
    return (min(max(point[0], core.xMin() + margin), core.xMax() - margin),
            min(max(point[1], core.yMin() + margin), core.yMax() - margin))


def legal_point(point):
    point = clamp_to_core(point)
    for box in macro_boxes:
        if not inside(point, box, margin):
            continue
        x, y = point
        candidates = [(box.xMin() - margin, y), (box.xMax() + margin, y),
                      (x, box.yMin() - margin), (x, box.yMax() + margin)]
        candidates = [clamp_to_core(candidate) for candidate in candidates]
        candidates = [candidate for candidate in candidates
                      if not any(inside(candidate, other, margin // 2) for other in macro_boxes)]
        if candidates:
            point = min(candidates, key=lambda candidate: distance(candidate, point))
    return point


def place(inst, point):
    x, y = legal_point(point)
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    inst.setLocation(x - width // 2, y - height // 2)
    inst.setPlacementStatus("PLACED")


# A net and the buffer that drives it get different names, since a SPEF
# reader takes NAME:NODE for a pin of an instance called NAME.
def new_net(name):
    net = odb.dbNet_create(block, f"clknet_{name}")
    net.setSigType("CLOCK")
    return net


def new_buffer(cell, name, point, input_net, output_net):
    buffer = odb.dbInst_create(block, master(cell), f"clkbuf_{name}")
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    place(buffer, point)
    return buffer


def split_in_two(items, key):
    xs = [key(item)[0] for item in items]
    ys = [key(item)[1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: key(item)[axis])
    half = len(items) // 2
    return items[:half], items[half:]


def centroid(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


# Wire of a leaf net, taken as its minimum spanning tree
def spanning_length(points):
    if len(points) < 2:
        return 0.0
    reach = {index: distance(points[0], point) for index, point in enumerate(points[1:], 1)}
    total = 0
    while reach:
        index = min(reach, key=reach.get)
        total += reach.pop(index)
        for other in reach:
            reach[other] = min(reach[other], distance(points[index], points[other]))
    return total / dbu


def flop_load(iterms):
    points = [center(iterm.getInst()) for iterm in iterms]
    return flop_cap * len(iterms) + wire_cap * spanning_length(points)


# MACRO COLUMNS
# Stacked macros form columns that leaf wires, held to M2 to M5, cannot
# cross. Two flops on either side of a column, 15 um apart, took a leaf
# wire of 58 um round the column's end.
columns = {}
for box in macro_boxes:
    key = (box.xMin(), box.xMax())
    low, high = columns.get(key, (box.yMin(), box.yMax()))
    columns[key] = (min(low, box.yMin()), max(high, box.yMax()))
columns = [(x0, x1, y0, y1) for (x0, x1), (y0, y1) in sorted(columns.items())]


# The first column with flops of the group beside it on both sides
def straddled_column(points):
    for column in columns:
        x0, x1, y0, y1 = column
        beside = [point for point in points if y0 <= point[1] <= y1]
        if any(point[0] < x0 for point in beside) and any(point[0] > x1 for point in beside):
            return column
    return None


# A leaf net is cut in two until its load and its reach are small enough.
# The reach counts because leaf wires on M2 to M5 have 20 to 46 ohm/um.
def too_large(iterms):
    if len(iterms) < 2:
        return False
    points = [center(iterm.getInst()) for iterm in iterms]
    middle = centroid(points)
    reach = max(distance(point, middle) for point in points) / dbu
    return flop_load(iterms) > leaf_load or reach > leaf_radius


# A group that lies across a column is first cut at the column.
def split_by_load(iterms):
    groups = [iterms]
    while True:
        straddling = [group for group in groups if straddled_column([center(iterm.getInst()) for iterm in group])]
        large = [group for group in groups if too_large(group)]
        if not straddling and not large:
            return groups
        group = (straddling or large)[0]
        groups.remove(group)
        column = straddled_column([center(iterm.getInst()) for iterm in group])
        if column is None:
            groups.extend(split_in_two(group, lambda iterm: center(iterm.getInst())))
        else:
            middle = (column[0] + column[1]) // 2
            groups.append([iterm for iterm in group if center(iterm.getInst())[0] < middle])
            groups.append([iterm for iterm in group if center(iterm.getInst())[0] >= middle])


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# SRAM CLOCK GATES
# An SRAM clock pin loads its gate with 25 fF. That leaves the LVT ICGx8DC
# about 1 fF of wire under the 45 ps slew limit at SS, so the gate is SLVT.
# It stands just outside the macro edge that holds the pin.
sram_gate_cell = "ICGx8DC_ASAP7_75t_SL"


# The gate's net gets a plain name, as every net of the tree does. The
# wrapper's own name holds escaped brackets, which the router's net list
# did not find (STA-0361), so in trial r39 eight SRAM clock nets were
# left without guides and unrouted.
def place_sram_gate(gate, sram_pins, name):
    old_net = gate.findITerm("GCLK").getNet()
    if len(loads(old_net)) != 1:
        sys.exit(f"clock tree: {gate.getName()} drives more than its SRAM clock pin")
    iterm = sram_pins[0]
    net = new_net(name)
    for pin in (gate.findITerm("GCLK"), iterm):
        pin.disconnect()
        pin.connect(net)
    odb.dbNet_destroy(old_net)
    box = iterm.getBBox()
    macro = iterm.getInst().getBBox()
    x = macro.xMin() - margin if box.xMin() - macro.xMin() < macro.xMax() - box.xMax() else macro.xMax() + margin
    gate.swapMaster(master(sram_gate_cell))
    place(gate, (x, (box.yMin() + box.yMax()) // 2))


# CLOCK GATES
# Synthesis splits wide enables by name, so a gate's flops can lie across
# 90 um. Each gate is cloned until every copy drives flops that lie close
# together, and each copy is placed among its flops and sized to its load.
def clone_gates(clock, port_net):
    added = 0
    sram_gates = 0
    for gate_pin in [iterm for iterm in loads(port_net) if iterm.getInst().getMaster().getName().startswith("ICG")]:
        gate = gate_pin.getInst()
        output_net = gate.findITerm("GCLK").getNet()
        sram_pins = [iterm for iterm in loads(output_net) if iterm.getInst().getMaster().isBlock()]
        if sram_pins:
            place_sram_gate(gate, sram_pins, f"{clock}_sram_{sram_gates}")
            sram_gates += 1
            continue
        groups = split_by_load(loads(output_net))
        for index, group in enumerate(groups):
            target = gate
            if index > 0:
                target = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_clone{index}")
                for pin in ("CLK", "ENA", "SE"):
                    target.findITerm(pin).connect(gate.findITerm(pin).getNet())
                net = odb.dbNet_create(block, f"{output_net.getName()}_clone{index}")
                net.setSigType("CLOCK")
                target.findITerm("GCLK").connect(net)
                for iterm in group:
                    iterm.disconnect()
                    iterm.connect(net)
                added += 1
            cell = "ICGx4" if flop_load(group) <= small_gate_load else "ICGx8DC"
            target.swapMaster(master(f"{cell}_ASAP7_75t_L"))
            place(target, centroid([center(iterm.getInst()) for iterm in group]))
    return added


# LEAF DRIVERS
# Every sink of a clock port hangs on a leaf driver: its clock gate, which
# for an SRAM stands beside the macro, or a leaf buffer shared with ungated
# flops close by. Both sit at the same depth.
def leaf_drivers(clock, port_net):
    gates, flops = [], []
    for iterm in list(port_net.getITerms()):
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            gates.append(iterm)
        elif name.startswith(("SDFH", "DFFH")):
            flops.append(iterm)
        elif inst.getMaster().isBlock():
            sys.exit(f"clock tree: {clock} reaches {inst.getName()} without its clock gate")
        else:
            sys.exit(f"clock tree: {clock} reaches {inst.getName()} ({name})")

    drivers = []
    for iterm in gates:
        size = iterm.getInst().getMaster().getName().split("_")[0]
        drivers.append({"input": iterm, "point": center(iterm.getInst()), "cap": pin_cap[size]})

    def leaf_buffer(name, point, sinks):
        net = new_net(name)
        for iterm in sinks:
            iterm.disconnect()
            iterm.connect(net)
        buffer = odb.dbInst_create(block, master(leaf_cell), f"clkbuf_{name}")
        buffer.findITerm("Y").connect(net)
        place(buffer, point)
        drivers.append({"input": buffer.findITerm("A"), "point": point, "cap": pin_cap["BUFx12f"]})

    groups = split_by_load(flops) if flops else []
    for index, group in enumerate(groups):
        leaf_buffer(f"{clock}_leaf_{index}", centroid([center(iterm.getInst()) for iterm in group]), group)

    for driver in drivers:
        driver["input"].disconnect()
    return drivers


# TAP GROUPS
# A tap buffer drives the leaf drivers of its region. Regions whose load
# would pass tap_load get more than one tap buffer, each with a share of
# the leaf drivers, all fed from the same parent.
def tap_groups(drivers, point):
    def load(group):
        return sum(d["cap"] + wire_cap * distance(d["point"], point) / dbu * 0.6 for d in group)

    groups = [drivers]
    while any(load(group) > tap_load and len(group) > 1 for group in groups):
        group = next(group for group in groups if load(group) > tap_load and len(group) > 1)
        groups.remove(group)
        groups.extend(split_in_two(group, lambda d: d["point"]))
    return groups


# H-TREE
# Each node sits at the centre of its region and splits the region across
# its longer side, so that every branch of a level has the same length.
# Subtrees without leaf drivers are left out.
def build(clock, region, depth, drivers, input_net, counters):
    x0, y0, x1, y1 = region
    point = ((x0 + x1) // 2, (y0 + y1) // 2)
    if depth == 0:
        for group in tap_groups(drivers, point):
            index = counters.setdefault("tap", 0)
            counters["tap"] += 1
            net = new_net(f"{clock}_tap_{index}")
            new_buffer(tree_cell, f"{clock}_tap_{index}", point, input_net, net)
            for driver in group:
                driver["input"].connect(net)
        return

    level = f"L{depth}"
    index = counters.setdefault(level, 0)
    counters[level] += 1
    net = new_net(f"{clock}_tree_{level}_{index}")
    new_buffer(tree_cell, f"{clock}_tree_{level}_{index}", point, input_net, net)

    if x1 - x0 >= y1 - y0:
        middle = (x0 + x1) // 2
        halves = [(x0, y0, middle, y1), (middle, y0, x1, y1)]
        side = [d["point"][0] < middle for d in drivers]
    else:
        middle = (y0 + y1) // 2
        halves = [(x0, y0, x1, middle), (x0, middle, x1, y1)]
        side = [d["point"][1] < middle for d in drivers]
    for half, first in zip(halves, (True, False)):
        part = [d for d, s in zip(drivers, side) if s == first]
        if part:
            build(clock, half, depth - 1, part, net, counters)


# CLOCK PORTS
# A root buffer beside each clock pin drives the tree from the core centre,
# or the leaf drivers directly where the clock has a small tree.
summary = []
for clock, depth in levels.items():
    bterm = block.findBTerm(clock)
    port_net = bterm.getNet()
    clones = clone_gates(clock, port_net)
    drivers = leaf_drivers(clock, port_net)
    pin_box = bterm.getBPins()[0].getBoxes()[0]
    pin_point = ((pin_box.xMin() + pin_box.xMax()) // 2, (pin_box.yMin() + pin_box.yMax()) // 2)
    root_net = new_net(f"{clock}_root")
    new_buffer(tree_cell, f"{clock}_root", pin_point, port_net, root_net)

    counters = {}
    if depth == 0:
        for driver in drivers:
            driver["input"].connect(root_net)
    else:
        region = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        build(clock, region, depth, drivers, root_net, counters)
    summary.append(f"{clock}: {clones} gate clones, {len(drivers)} leaf drivers, {counters.get('tap', 0)} tap buffers, "
                   f"{sum(v for k, v in counters.items() if k != 'tap')} tree buffers")

print("\n".join(summary))
design.writeDb(output)
