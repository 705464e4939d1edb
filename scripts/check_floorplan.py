import argparse
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser(description="Holds the placed block to its floorplan and scan targets.")
parser.add_argument("placed", help="placed database")
parser.add_argument("floorplan", help="database of the floorplan stage, before any cell is added")
parser.add_argument("--flow", default="flow/flow.mk")
parser.add_argument("--limits", default="signoff/credit_pacer.limits.toml")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# TARGETS
target_utilization = 0.56
utilization_tolerance = 0.01
aspect = 1.5
aspect_tolerance = 0.01
row_min = 14.0
halo_min = 1.0
pin_reach = 2.08           # the flow's halo of 1.08 um and 1 um more
pin_rows_min = 0.9         # share of a macro's pin span with a row in front
scan_chains = 8
apb_chain = 7
sync_first_stage = re.compile(r"(^|[./])stage1(\W|$)")
port_sides = [
    (r"desc_.*|queue_depth.*", "west"),
    (r"grant_.*", "east"),
    (r"apb_.*|scan_.*|test_mode", "south"),
    (r"clk|rst_n", "north"),
]

# OPEN ITEMS
# A miss whose key has a row in the pending list, with the figure measured
# here, is printed as open and does not fail the check, as sign-off treats
# its own rows. A row whose check passes or whose figure is another fails,
# so that the list stays true.
pending = {}
if os.path.isfile(args.pending):
    for line in open(args.pending):
        if line.strip():
            key, _, reason = line.strip().partition(" ")
            pending[key] = reason.strip()

failures = []
opened = []


def check(condition, message, key=None, figure=None):
    if not condition and key in pending and figure not in pending[key]:
        print(f"FAIL  {message}, and the pending row '{key}' does not give {figure}")
        failures.append(message)
    elif not condition and key in pending:
        print(f"OPEN  {message} (pending row '{key}')")
        opened.append(message)
    elif condition and key in pending:
        print(f"FAIL  {message} passes, but the pending row '{key}' lists it as a miss")
        failures.append(message)
    else:
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock(), database


block, db = load(args.placed)
floorplan, _ = load(args.floorplan)
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# SETTINGS
settings = {}
for line in open(args.flow):
    found = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)", line)
    if found:
        settings[found.group(1)] = found.group(2).strip()
limits = tomllib.load(open(args.limits, "rb"))
top_layer = limits.get("routing", {}).get("top_layer", "M7")
check(float(settings.get("TARGET_UTILIZATION", "nan")) == target_utilization,
      f"flow target utilization {settings.get('TARGET_UTILIZATION')}")
check(settings.get("MAX_ROUTING_LAYER") == top_layer,
      f"flow top signal layer {settings.get('MAX_ROUTING_LAYER')} (limit {top_layer})")

# OUTLINE AND UTILIZATION
die, core = block.getDieArea(), block.getCoreArea()
ratio = die.dx() / die.dy()
check(abs(ratio / aspect - 1) <= aspect_tolerance, f"outline {um(die.dx()):.3f} x {um(die.dy()):.3f} um, ratio {ratio:.4f}")
same = (floorplan.getDieArea().dx(), floorplan.getDieArea().dy(), floorplan.getCoreArea().dx()) == \
       (die.dx(), die.dy(), core.dx())
check(same, "placed outline equals the floorplan's")

area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
        continue
    found = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_(\w+)", master.getName())
    if found:
        master = db.findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
    area += um(master.getWidth()) * um(master.getHeight())
utilization = area / (um(core.dx()) * um(core.dy()))
check(abs(utilization - target_utilization) <= utilization_tolerance,
      f"starting utilization {100 * utilization:.2f}% (scan flops and macros over the core)",
      "utilization", f"{100 * utilization:.2f}%")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 9, f"{len(macros)} macros")
rows = list(block.getRows())
m4 = next(grid for grid in block.getTrackGrids() if grid.getTechLayer().getName() == "M4")
m4_rows = set(m4.getGridY())


def signal_pin_boxes(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            yield iterm.getBBox()


def overlaps_y(a, b):
    return a.yMin() < b.yMax() and b.yMin() < a.yMax()


for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    check(inst.isPlaced() and box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
          and box.yMin() >= core.yMin() and box.yMax() <= core.yMax(), f"{name} placed inside the core")

    # pins on M4 tracks
    off_track = [rect for rect in signal_pin_boxes(inst) if (rect.yMin() + rect.yMax()) // 2 not in m4_rows]
    check(not off_track, f"{name} pins on M4 tracks ({len(off_track)} off)")

    # keep-out: no row comes within the halo
    keep_out = odb.Rect(box.xMin() - int(halo_min * dbu), box.yMin() - int(halo_min * dbu),
                        box.xMax() + int(halo_min * dbu), box.yMax() + int(halo_min * dbu))
    crossing = [row.getName() for row in rows
                if row.getBBox().xMax() > keep_out.xMin() and row.getBBox().xMin() < keep_out.xMax()
                and row.getBBox().yMax() > keep_out.yMin() and row.getBBox().yMin() < keep_out.yMax()]
    check(not crossing, f"{name} keep-out of {halo_min} um free of rows")

    # pins face a channel: the next macro on the pin side lies at least row_min away
    pins = list(signal_pin_boxes(inst))
    centre = (box.xMin() + box.xMax()) / 2
    west = sum(1 for rect in pins if (rect.xMin() + rect.xMax()) / 2 < centre)
    facing_west = west > len(pins) / 2
    neighbours = [other.getBBox() for other in macros if other is not inst and overlaps_y(other.getBBox(), box)]
    if facing_west:
        ahead = [other.xMax() for other in neighbours if other.xMax() <= box.xMin()]
        gap = box.xMin() - max(ahead) if ahead else None
    else:
        ahead = [other.xMin() for other in neighbours if other.xMin() >= box.xMax()]
        gap = min(ahead) - box.xMax() if ahead else None
    side = "west" if facing_west else "east"
    check(gap is not None and um(gap) >= row_min,
          f"{name} {inst.getOrient()} pins face {side} across a channel of "
          f"{'no macro' if gap is None else f'{um(gap):.1f} um'}")

    # rows in front of the pin edge
    edge = box.xMin() if facing_west else box.xMax()
    reach = int(pin_reach * dbu)
    side_pins = [rect for rect in pins if ((rect.xMin() + rect.xMax()) / 2 < centre) == facing_west]
    span_low = min((rect.yMin() for rect in side_pins), default=0)
    span_high = max((rect.yMax() for rect in side_pins), default=0)
    if facing_west:
        front = [row.getBBox() for row in rows if edge - reach <= row.getBBox().xMax() <= edge]
    else:
        front = [row.getBBox() for row in rows if edge <= row.getBBox().xMin() <= edge + reach]
    covered, reached = 0, span_low
    for low, high in sorted((max(row.yMin(), span_low), min(row.yMax(), span_high)) for row in front):
        if high > max(low, reached):
            covered += high - max(low, reached)
            reached = high
    share = covered / (span_high - span_low) if span_high > span_low else 0.0
    check(share >= pin_rows_min,
          f"{name} rows within {pin_reach} um of the {side} pin edge cover {100 * share:.1f}% of the "
          f"{um(span_high - span_low):.1f} um pin span ({len(side_pins)} pins, at least {100 * pin_rows_min:.0f}%)")

# ROWS
short = [row for row in rows if um(row.getBBox().dx()) < row_min]
check(not short, f"every row at least {row_min} um long ({len(short)} shorter)")

# PINS
def side_of(bterm):
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((side for pattern, side in port_sides if re.fullmatch(pattern, name)), None)
    check(wanted is not None and side_of(bterm) == wanted, f"pin {name} on the {side_of(bterm)} edge")
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(all(int(layer[1:]) <= int(top_layer[1:]) for layer in layers),
          f"pin {name} on {' '.join(sorted(layers))}")

clock = block.findBTerm("clk").getBBox()
offset = abs((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
check(um(offset) <= 0.05 * um(die.dx()), f"clk pin {um(offset):.2f} um from the north centre")
for pattern, side in [(r"desc_.*|queue_depth.*", "west"), (r"grant_.*", "east")]:
    middle = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    ys = [(b.getBBox().yMin() + b.getBBox().yMax()) / 2 for b in middle]
    inside = all(die.yMin() + die.dy() / 4 <= y <= die.yMax() - die.dy() / 4 for y in ys)
    check(inside, f"{pattern} pins in the middle half of the {side} edge")

# POWER LAYERS
supply_layers = set()
strap_area = {"M6": 0, "M7": 0}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                check(box.getTechLayer().getName() not in ("M8", "M9"), f"{net.getName()} has no M8 or M9 shape")
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            supply_layers.add(layer)
            if layer in strap_area:
                strap_area[layer] += box.getDX() * box.getDY()
check({"M8", "M9"} <= supply_layers, f"supply mesh on {' '.join(sorted(supply_layers))}")
core_area = core.dx() * core.dy()
for layer, shapes in strap_area.items():
    check(shapes / core_area <= 0.02, f"supply shapes cover {100 * shapes / core_area:.2f}% of {layer}")
supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
               if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
check(supply_pins == {"M9"}, f"supply pins on {' '.join(sorted(supply_pins)) or 'nothing'}")

# CELL SUPPLIES
# A cell made after the supply stage has open supply pins until a later
# global_connect joins them, and global_connect passes dont_touch cells by.
supply_nets = {}
for kind, name in (("POWER", "VDD"), ("GROUND", "VSS")):
    net = block.findNet(name)
    if net is None or net.getSigType() != kind:
        sys.exit(f"check_floorplan: no {kind} net {name} in {args.placed}")
    supply_nets[kind] = net


def supply_kind(mterm):
    if mterm.getSigType() in supply_nets:
        return mterm.getSigType()
    return {"VDD": "POWER", "VSS": "GROUND"}.get(mterm.getName())


supply_terms = {}
powered = 0
offenders = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in supply_terms:
        supply_terms[master.getName()] = [(mterm.getName(), supply_kind(mterm)) for mterm in master.getMTerms()
                                          if supply_kind(mterm)]
    terms = supply_terms[master.getName()]
    if not terms:
        continue
    powered += 1
    for pin, kind in terms:
        net = inst.findITerm(pin).getNet()
        if net is None:
            offenders.append(f"{inst.getName()}/{pin} ({master.getName()}) open")
        elif net.getName() != supply_nets[kind].getName():
            offenders.append(f"{inst.getName()}/{pin} ({master.getName()}) on {net.getName()}")
check(powered and not offenders,
      f"supply pins of {powered} cells on VDD and VSS ({len(offenders)} open or on the wrong net)")
for line in offenders[:8]:
    print(f"      {line}")

# SCAN
buffer_cell = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+")


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        upstream = inst.findITerm("CLK" if inst.getMaster().getName().startswith("ICG") else "A")
        net = upstream.getNet() if upstream is not None else None
    return None


# Spare flops have their inputs tied and stay off the chains.
scan_flops = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")]
plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
check(all(sync_first_stage.search(inst.getName()) for inst in plain),
      f"{len(scan_flops)} scan flops; plain flops are synchronizer first stages only ({len(plain)})")


# The port itself or repair buffers drive SE
def driven_by_port(iterm, port):
    net, inverted = iterm.getNet(), False
    for _ in range(1000):
        if net is None:
            return False
        if net.getBTerms():
            return net.getBTerms()[0].getName() == port and not inverted
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers or not buffer_cell.fullmatch(drivers[0].getInst().getMaster().getName()):
            return False
        inst = drivers[0].getInst()
        inverted ^= inst.getMaster().getName().startswith("INV")
        net = inst.findITerm("A").getNet()
    return False


check(all(driven_by_port(inst.findITerm("SE"), "scan_enable") for inst in scan_flops),
      "scan_enable drives SE of every scan flop")
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
check(all(driven_by_port(inst.findITerm("SE"), "scan_enable") for inst in gates),
      f"scan_enable drives SE of every clock gate ({len(gates)})")

# Repair buffers can stand between one stage and the next.
def next_stage(net):
    frontier = [net]
    for _ in range(64):
        following = []
        for current in frontier:
            for term in current.getITerms():
                inst = term.getInst()
                if term.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                    return inst, current
                if term.isInputSignal() and buffer_cell.fullmatch(inst.getMaster().getName()):
                    following += [out.getNet() for out in inst.getITerms()
                                  if out.isOutputSignal() and out.getNet() is not None]
        if not following:
            break
        frontier = following
    return None, frontier[0] if frontier else None


def reaches_port(net, port):
    frontier = [net]
    for _ in range(64):
        if any(port in current.getBTerms() for current in frontier):
            return True
        frontier = [out.getNet() for current in frontier for term in current.getITerms()
                    if term.isInputSignal() and buffer_cell.fullmatch(term.getInst().getMaster().getName())
                    for out in term.getInst().getITerms() if out.isOutputSignal() and out.getNet() is not None]
        if not frontier:
            return False
    return False


chained = set()
lengths = {}
for index in range(scan_chains):
    start = block.findBTerm(f"scan_in[{index}]")
    end = block.findBTerm(f"scan_out[{index}]")
    if start is None or end is None or start.getNet() is None:
        check(False, f"chain {index} has its ports")
        continue
    net, chain = start.getNet(), []
    while True:
        found, _ = next_stage(net)
        if found is None or found.getName() in chained:
            break
        chain.append(found)
        chained.add(found.getName())
        net = found.findITerm("QN").getNet()
        if net is None:
            break
    reaches = net is not None and reaches_port(net, end)
    clocks = {clock_port(flop.findITerm("CLK")) for flop in chain}
    wanted = "apb_clk" if index == apb_chain else "clk"
    check(reaches and chain and clocks == {wanted},
          f"chain {index}: {len(chain)} flops on {' '.join(sorted(str(c) for c in clocks))}, "
          f"{'reaches' if reaches else 'does not reach'} scan_out[{index}]")
    lengths[index] = len(chain)

check(len(chained) == len(scan_flops), f"{len(chained)} of {len(scan_flops)} scan flops on the chains")

# SPARES
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
spare_flops = [inst for inst in spares if inst.getMaster().getName().startswith("SDFH")]
check(spares and all(inst.getPlacementStatus() == "FIRM" for inst in spares), f"{len(spares)} spare cells, all fixed")
check(spare_flops and all(clock_port(inst.findITerm("CLK")) == "clk" and inst.getName() not in chained
                          for inst in spare_flops),
      f"{len(spare_flops)} spare flops on clk, off the chains")

core_lengths = [lengths[index] for index in lengths if index != apb_chain]
check(core_lengths and max(core_lengths) - min(core_lengths) <= 1, f"core chains balanced ({' '.join(map(str, core_lengths))})")

print(f"\n{len(failures)} failed, {len(opened)} open")
sys.exit(1 if failures else 0)
