import os
import re
import sys

import odb
from openroad import Design, Tech

options = [arg for arg in sys.argv[1:] if arg.startswith("--")]
arguments = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
if len(arguments) != 3 or set(options) - {"--no-route"}:
    sys.exit("usage: metal_eco.py BASE.odb OUT.odb PATCH.v [--no-route]")
source, output, patch_file = arguments
route = "--no-route" not in options
flow = os.path.dirname(os.path.abspath(__file__))
max_reach = 50.0    # um from a gate's target to its spare

tech = Tech()
design = Design(tech)
db = tech.getDB()


def fail(message):
    sys.exit(f"metal_eco: {message}")


# evalTclString neither raises nor prints a Tcl error, so every command runs
# under catch and a failure stops the stage.
def tcl(command):
    status = design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if status != "0":
        fail(f"Tcl: {command.strip().splitlines()[0]}: {design.evalTclString('set ::eco_message')}")


# DATABASE
# The routed run needs the libraries and the function constraints for the
# reports after extraction, so the database is read as the other stages read it.
if route:
    os.environ["IN"] = source
    tcl(f"set ::clock_tree_built 1; source {flow}/corners.tcl")
    tcl(f"set_thread_count {os.environ.get('FLOW_THREADS', 4)}")
else:
    design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


# PATCH
with open(patch_file) as handle:
    text = handle.read()

anchors = {}
anchor_row = re.compile(r"^//\s+(\w+)\s+(read|tap|load|drive)\s+(\S+)(?:\s+(\w+))?\s*$")
for line in text.splitlines():
    found = anchor_row.match(line.strip())
    if found:
        port, kind, where, pin = found.groups()
        if (kind == "drive") != (pin is None):
            fail(f"anchor {port}: a {kind} anchor {'needs a' if pin is None else 'takes no'} pin")
        if port in anchors:
            fail(f"anchor {port} given twice")
        anchors[port] = (kind, where, pin)

body = re.sub(r"//[^\n]*", "", text)
body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", body, flags=re.S)
if header is None or not re.search(r"\bendmodule\s*$", body):
    fail(f"{patch_file}: no module ... endmodule")

ports = {}
for item in header.group(2).split(","):
    found = re.fullmatch(r"\s*(input|output)\s+(?:wire\s+)?(\w+)\s*", item)
    if found is None:
        fail(f"{patch_file}: cannot read port '{item.strip()}'")
    ports[found.group(2)] = found.group(1)

wires = set()
gates = []    # (instance, cell, {pin: net}) in file order
statements = body[header.end():body.rindex("endmodule")].split(";")
for statement in statements:
    statement = " ".join(statement.split())
    if not statement:
        continue
    found = re.fullmatch(r"wire ([\w\s,]+)", statement)
    if found:
        wires.update(name.strip() for name in found.group(1).split(","))
        continue
    found = re.fullmatch(r"(\w+) (\w+) \((.*)\)", statement)
    if found:
        cell, name, connections = found.groups()
        if any(name == other for other, other_cell, other_pins in gates):
            fail(f"{patch_file}: instance {name} given twice")
        pins = {}
        for connection in connections.split(","):
            pin = re.fullmatch(r"\s*\.(\w+)\s*\(\s*(\w+)\s*\)\s*", connection)
            if pin is None:
                fail(f"{patch_file}: cannot read connection '{connection.strip()}' of {name}")
            pins[pin.group(1)] = pin.group(2)
        gates.append((name, cell, pins))
        continue
    fail(f"{patch_file}: cannot read '{statement}'")

# CHECKS ON THE PATCH
if set(anchors) != set(ports):
    fail(f"ports without anchor: {sorted(set(ports) - set(anchors))}, "
         f"anchors without port: {sorted(set(anchors) - set(ports))}")
for port, (kind, where, pin) in anchors.items():
    if (kind in ("read", "tap")) != (ports[port] == "input"):
        fail(f"anchor {port}: a {kind} anchor on an {ports[port]} port")

masters = {}
drivers = {}    # net: (gate or None for a port, pin)
readers = {}    # net: [(gate, pin)]
for port, direction in ports.items():
    if direction == "input":
        drivers[port] = (None, port)
for name, cell, pins in gates:
    master = db.findMaster(cell)
    if master is None:
        fail(f"{name}: no cell {cell} in the libraries")
    masters[name] = master
    for pin, net in pins.items():
        mterm = master.findMTerm(pin)
        if mterm is None:
            fail(f"{name}: {cell} has no pin {pin}")
        if net not in wires and net not in ports:
            fail(f"{name}: net {net} is not declared")
        if mterm.getIoType() == "OUTPUT":
            if net in drivers:
                fail(f"net {net} has two drivers")
            drivers[net] = (name, pin)
        else:
            readers.setdefault(net, []).append((name, pin))
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND") or mterm.getName() in pins:
            continue
        if not master.isSequential() or mterm.getIoType() == "OUTPUT":
            fail(f"{name}: pin {mterm.getName()} of {cell} is not connected")
for net in wires | {port for port, direction in ports.items() if direction == "output"}:
    if net not in drivers:
        fail(f"net {net} has no driver")
    if net in wires and net not in readers:
        fail(f"net {net} has no load")


# ANCHORS
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


anchor_nets = {}        # port: existing net
tapped = {}             # port: buffer whose input a tap reads
anchor_places = {}      # port: [(x, y)]
anchor_cells = {}       # port: [instance name]
for port, (kind, where, pin) in anchors.items():
    if kind == "drive":
        net = block.findNet(db_name(where))
        if net is None:
            fail(f"anchor {port}: no net {where} in {source}")
        loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        if not loads:
            fail(f"anchor {port}: net {where} has no loads")
        old_drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        anchor_nets[port] = net
        anchor_places[port] = [centre(inst) for inst in old_drivers or loads]
        anchor_cells[port] = []
        continue
    inst = block.findInst(db_name(where))
    if inst is None:
        fail(f"anchor {port}: no instance {where} in {source}")
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"anchor {port}: {where} ({inst.getMaster().getName()}) has no pin {pin}")
    anchor_cells[port] = [inst.getName()]
    anchor_places[port] = [centre(inst)]
    if kind in ("read", "tap"):
        net = iterm.getNet()
        if net is None:
            fail(f"anchor {port}: pin {where}/{pin} has no net")
        driver = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        # A tap reads ahead of a buffer that drives the pin alone, so the
        # patch gate replaces the buffer's delay with its own. Without such a
        # buffer it reads the pin's net.
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if kind == "tap" and (not driver or not driver[0].getMaster().getName().startswith("BUF")
                              or len(loads) != 1):
            print(f"anchor {port}: no buffer of its own drives {where}/{pin}, the tap reads its net")
        elif kind == "tap":
            tapped[port] = driver[0]
            net = driver[0].findITerm("A").getNet()
            driver = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        anchor_nets[port] = net
        if driver:
            anchor_places[port] = [centre(driver[0])]
    elif not iterm.isInputSignal():
        fail(f"anchor {port}: {where}/{pin} is no input")

# SPARES
# A spare is free while its outputs are open. The group tie cells drive
# their tie nets, so they are never free.
free = {}
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if outputs and all(iterm.getNet() is None for iterm in outputs):
        free.setdefault(inst.getMaster().getName(), []).append(inst)

needed = {}
for name, cell, pins in gates:
    needed[cell] = needed.get(cell, 0) + 1
for cell, count in sorted(needed.items()):
    if len(free.get(cell, [])) < count:
        fail(f"{count} spare {cell} needed, {len(free.get(cell, []))} free in {source}")


# MAPPING
# The flops go first, onto the free spare flop nearest the registers in
# their fan-in and fan-out. The gates follow in topological order from the
# anchors and the flops, each onto the free spare nearest the centroid of
# the pins already placed on its nets.
cells = {name: cell for name, cell, pins in gates}
connections = {name: pins for name, cell, pins in gates}
placed = {}     # patch gate: spare instance


def places_of(net, gate):
    found = []
    if net in anchor_places:
        found += anchor_places[net]
    owner, pin = drivers.get(net, (None, None))
    if owner is not None and owner != gate and owner in placed:
        found.append(centre(placed[owner]))
    for reader, pin in readers.get(net, []):
        if reader != gate and reader in placed:
            found.append(centre(placed[reader]))
    return found


def cone_registers(gate):
    registers = set()
    seen = set()
    pending = [(gate, True), (gate, False)]
    while pending:
        current, backward = pending.pop()
        if (current, backward) in seen:
            continue
        seen.add((current, backward))
        for pin, net in connections[current].items():
            is_output = masters[current].findMTerm(pin).getIoType() == "OUTPUT"
            if is_output == backward:
                continue
            if net in anchor_cells:
                registers.update(anchor_cells[net])
            if backward:
                owner = drivers[net][0]
                if owner is not None and not masters[owner].isSequential():
                    pending.append((owner, True))
            else:
                for reader, reader_pin in readers.get(net, []):
                    if not masters[reader].isSequential():
                        pending.append((reader, False))
    return registers


def take_spare(gate, target):
    cell = cells[gate]
    candidates = free.get(cell, [])
    if not candidates:
        fail(f"no free spare {cell} left for {gate} near ({target[0]:.1f}, {target[1]:.1f}) um")
    best = min(candidates, key=lambda inst: abs(centre(inst)[0] - target[0]) + abs(centre(inst)[1] - target[1]))
    distance = abs(centre(best)[0] - target[0]) + abs(centre(best)[1] - target[1])
    if distance > max_reach:
        fail(f"no free spare {cell} within {max_reach:.0f} um of ({target[0]:.1f}, {target[1]:.1f}) um "
             f"for {gate}, the nearest is {best.getName()} at {distance:.1f} um")
    candidates.remove(best)
    placed[gate] = best
    x, y = centre(best)
    print(f"map {gate:14s} {cell:22s} -> {best.getName():24s} at ({x:7.2f}, {y:7.2f}) um, "
          f"{distance:5.1f} um from its target")


def centroid(points):
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


for name, cell, pins in gates:
    if masters[name].isSequential():
        registers = cone_registers(name)
        if not registers:
            fail(f"{name}: no anchor register in its fan-in or fan-out")
        take_spare(name, centroid([centre(block.findInst(register)) for register in registers]))

# A gate that drives a register's D pin sits on that register's existing
# path, so it goes next, onto the free spare nearest the register.
for name, cell, pins in gates:
    if name in placed:
        continue
    loads = [net for pin, net in pins.items() if masters[name].findMTerm(pin).getIoType() == "OUTPUT"
             and net in anchors and anchors[net][0] == "load"]
    if loads:
        take_spare(name, centroid([point for net in loads for point in anchor_places[net]]))

known = {net for net, (owner, pin) in drivers.items() if owner is None or owner in placed}
while len(placed) < len(gates):
    ready = [name for name, cell, pins in gates if name not in placed
             and all(net in known for pin, net in pins.items()
                     if masters[name].findMTerm(pin).getIoType() != "OUTPUT")]
    if not ready:
        fail(f"combinational loop among {sorted(set(cells) - set(placed))}")
    for name in ready:
        points = [point for net in connections[name].values() for point in places_of(net, name)]
        if not points:
            fail(f"{name}: no placed pin on any of its nets")
        take_spare(name, centroid(points))
        known.update(net for pin, net in connections[name].items()
                     if masters[name].findMTerm(pin).getIoType() == "OUTPUT")

used = {}
for gate, inst in placed.items():
    used[cells[gate]] = used.get(cells[gate], 0) + 1
for cell in sorted(used):
    print(f"spares used: {cell} {used[cell]} of {used[cell] + len(free.get(cell, []))} free")


# INCREMENTAL GLOBAL ROUTE
# The router must see the edits, so it starts before them. The trunks keep
# their guides as the ECO stage keeps them.
if route:
    tcl(f"source {flow}/clock_nets.tcl")
    tcl("""
        set_routing_layers -signal M2-M7 -clock M2-M5
        set_global_routing_layer_adjustment M2 0.5
        set_global_routing_layer_adjustment M3 0.3
        set_global_routing_layer_adjustment M4-M7 0.15
        set ::eco_trunk_guides [save_guides [clock_nets {clk apb_clk} trunk]]
        global_route -start_incremental
    """)


# CONNECTIONS
# Spare cells and tie nets carry dont_touch, which refuses a reconnection
# (ODB-0373). It is cleared for each edit and set again after it.
touched = {}


def unprotected(obj, action):
    was = obj.isDoNotTouch()
    obj.setDoNotTouch(False)
    action()
    obj.setDoNotTouch(was)


def disconnect(iterm):
    net = iterm.getNet()
    if net is None:
        return
    touched[net.getName()] = net
    unprotected(net, iterm.disconnect)


def connect(iterm, net):
    touched[net.getName()] = net
    unprotected(net, lambda: iterm.connect(net))


patch_nets = dict(anchor_nets)
for name in sorted(wires) + [port for port, (kind, where, pin) in anchors.items() if kind == "load"]:
    net = odb.dbNet_create(block, f"eco_{name}")
    if net is None:
        fail(f"net eco_{name} exists in {source}")
    patch_nets[name] = net

for port, (kind, where, pin) in anchors.items():
    if kind == "load":
        iterm = block.findInst(db_name(where)).findITerm(pin)
        disconnect(iterm)
        connect(iterm, patch_nets[port])
    elif kind == "drive":
        for iterm in list(patch_nets[port].getITerms()):
            if iterm.isOutputSignal():
                print(f"{port}: {iterm.getInst().getName()} leaves {patch_nets[port].getName()}")
                unprotected(iterm.getInst(), lambda: disconnect(iterm))

for gate, inst in placed.items():
    def rewire():
        for pin, net in connections[gate].items():
            iterm = inst.findITerm(pin)
            disconnect(iterm)
            connect(iterm, patch_nets[net])
    unprotected(inst, rewire)

# A tapped buffer is left with no load, so its output is opened as a
# spare's is, and its net goes.
for port, buffer in tapped.items():
    buffer_output = buffer.findITerm("Y")
    net = buffer_output.getNet()
    if any(term.isInputSignal() for term in net.getITerms()) or net.getBTerms():
        fail(f"anchor {port}: {buffer.getName()} still has loads")
    print(f"{port}: {buffer.getName()} ({buffer.getMaster().getName()}) left without a load, {net.getName()} removed")
    touched.pop(net.getName(), None)
    buffer_output.disconnect()
    odb.dbNet_destroy(net)

for net in list(touched.values()):
    if not net.getITerms() and not net.getBTerms():
        fail(f"net {net.getName()} is left without pins")
new_nets = len(wires) + sum(kind == "load" for kind, where, pin in anchors.values())
print(f"nets changed: {len(touched)}, {new_nets} of them new")

if not route:
    design.writeDb(output)
    sys.exit(0)

# WIRES
# Each changed net loses its wire, and the router routes it from new guides.
destroyed = []
for name, net in sorted(touched.items()):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
        destroyed.append(name)
print(f"wires removed: {len(destroyed)}")

os.environ["OUT"] = output
tcl("set ::eco_nets {" + " ".join("{" + name + "}" for name in sorted(touched)) + "}")
tcl(f"source {flow}/metal_eco.tcl")
