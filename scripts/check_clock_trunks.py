import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Holds the clock trunks of the routed block to M6 and M7.")
parser.add_argument("routed", help="routed database")
parser.add_argument("--clocks", default="clk apb_clk", help="clock ports whose trees are checked")
parser.add_argument("--layers", default="M6 M7", help="layers allowed for trunk wires")
parser.add_argument("--access", type=float, default=1.0,
                    help="longest off-layer segment allowed at a pin, and its distance from the pin, in um")
parser.add_argument("--leaves", action="store_true", help="print every leaf net, not only the summary")
parser.add_argument("--failing", metavar="FILE",
                    help="also write the failing trunk nets to FILE, tab separated, with a header line")
args = parser.parse_args()

trunk_layers = set(args.layers.split())
failures = []
failing_nets = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def finish():
    if args.failing:
        with open(args.failing, "w") as table:
            print("net\tclock\toff_segments\toff_um\tlongest_um\tlayers", file=table)
            for row in failing_nets:
                print("\t".join(str(value) for value in row), file=table)
    print(f"{len(failures)} failed")
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if not os.path.isfile(args.routed):
    check(False, f"no database {args.routed}")
    finish()
database = odb.dbDatabase.create()
if odb.read_db(database, args.routed) is None or database.getChip() is None:
    check(False, f"cannot read {args.routed}")
    finish()
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
access = int(round(args.access * dbu))

# CLOCK NETS
# A clock net is trunk when one of its loads passes the clock on, that is a
# buffer, inverter, clock gate or other combinational cell whose output drives
# a net. Registers, macros and the dummy loads of the tree end it, so a net
# that feeds only those is a leaf.
sequential = re.compile(r"(SDF|DFF|DHL|DLL)\w*")


def passed_on(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    if master.isBlock():
        return []
    name = master.getName()
    if name.startswith("ICG"):
        if iterm.getMTerm().getName() != "CLK":
            return []
        outputs = [inst.findITerm("GCLK")]
    elif sequential.fullmatch(name):
        return []
    else:
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return [term.getNet() for term in outputs if term is not None and term.getNet() is not None]


trees = {}
for clock in args.clocks.split():
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        check(False, f"clock port {clock} with a net")
        continue
    frontier, nets = [port.getNet()], {}
    while frontier:
        following = []
        for net in frontier:
            if net.getName() in nets:
                continue
            children = [child for term in net.getITerms() if term.isInputSignal() for child in passed_on(term)]
            nets[net.getName()] = (net, bool(children))
            following += children
        frontier = following
    trees[clock] = nets


# WIRES
def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def pin_boxes(net):
    boxes = [corners(term.getBBox()) for term in net.getITerms()]
    boxes += [corners(pin_box) for bterm in net.getBTerms() for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
    return boxes


def span(box):
    return max(box[2] - box[0], box[3] - box[1])


def near_pin(shape, boxes):
    return any(shape[0] >= box[0] - access and shape[1] >= box[1] - access
               and shape[2] <= box[2] + access and shape[3] <= box[3] + access for box in boxes)


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, piece = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def layer_lengths(shapes):
    lengths = {}
    for layer, box in shapes:
        lengths[layer] = lengths.get(layer, 0) + span(box) / dbu
    return lengths


def layer_text(lengths):
    order = sorted(lengths, key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
    return " ".join(f"{layer} {lengths[layer]:.1f}" for layer in order) or "no wires"


routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
check(routed, f"{args.routed} carries routed wires")
if not routed:
    finish()

for clock, nets in trees.items():
    trunks = [net for net, trunk in nets.values() if trunk]
    leaves = [net for net, trunk in nets.values() if not trunk]
    check(trunks, f"{clock}: {len(trunks)} trunk nets, {len(leaves)} leaf nets")

    # TRUNKS
    for net in sorted(trunks, key=lambda net: net.getName()):
        shapes = wire_shapes(net)
        if not shapes:
            check(False, f"{clock} trunk {net.getName()}: not routed")
            failing_nets.append((net.getName(), clock, "unrouted", "-", "-", "-"))
            continue
        boxes = pin_boxes(net)
        off = [(layer, box) for layer, box in shapes if layer not in trunk_layers]
        stray = [(layer, box) for layer, box in off if span(box) > access or not near_pin(box, boxes)]
        allowed = len(off) - len(stray)
        worst = max((span(box) / dbu for _, box in stray), default=0.0)
        stray_layers = " ".join(sorted({layer for layer, _ in stray}))
        message = f"{clock} trunk {net.getName()}: {layer_text(layer_lengths(shapes))} um, " \
                  f"{allowed} pin access segments"
        if stray:
            message += f", {len(stray)} segments off {'/'.join(sorted(trunk_layers))} on {stray_layers}, " \
                       f"longest {worst:.2f} um"
        check(not stray, message)
        if stray:
            length = sum(span(box) for _, box in stray) / dbu
            failing_nets.append((net.getName(), clock, len(stray), f"{length:.3f}", f"{worst:.3f}",
                                 stray_layers.replace(" ", ",")))

    # LEAVES
    totals = {}
    unrouted = 0
    for net in sorted(leaves, key=lambda net: net.getName()):
        shapes = wire_shapes(net)
        if not shapes:
            unrouted += 1
            continue
        lengths = layer_lengths(shapes)
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0) + length
        if args.leaves:
            print(f"info  {clock} leaf {net.getName()}: {layer_text(lengths)} um")
    print(f"info  {clock} leaves together: {layer_text(totals)} um, {unrouted} without wires")

finish()
