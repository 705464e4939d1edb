import os
import sys

import odb
from openroad import Design, Tech

source, output = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

chains = int(os.environ["SCAN_CHAINS"])
apb_chain = chains - 1


# CLOCK OF EACH FLOP
# The clock pin is traced back through clock gates and buffers to its port.
def clock_port(iterm):
    seen = 0
    net = iterm.getNet()
    while net is not None and seen < 64:
        seen += 1
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A"
        upstream = inst.findITerm(pin)
        net = upstream.getNet() if upstream is not None else None
    return None


flops = {"clk": [], "apb_clk": []}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH") or inst.getName().startswith("spare_"):
        continue
    clock = clock_port(inst.findITerm("CLK"))
    if clock not in flops:
        sys.exit(f"scan: {inst.getName()} is clocked from {clock}")
    flops[clock].append(inst)


def location(inst):
    x, y = inst.getLocation()
    return x, y


# ORDER
# Each chain runs north up the west half of its strip and back south down
# the east half, so both ends lie near the scan pins on the south edge.
def u_order(insts):
    insts = sorted(insts, key=location)
    half = len(insts) // 2
    west = sorted(insts[:half], key=lambda inst: (location(inst)[1], location(inst)[0]))
    east = sorted(insts[half:], key=lambda inst: (-location(inst)[1], location(inst)[0]))
    return west + east


core = sorted(flops["clk"], key=location)
core_chains = chains - 1
strips = [core[len(core) * index // core_chains:len(core) * (index + 1) // core_chains]
          for index in range(core_chains)]
ordered = [u_order(strip) for strip in strips] + [u_order(flops["apb_clk"])]


# STITCH
def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


for index, chain in enumerate(ordered):
    if not chain:
        sys.exit(f"scan: chain {index} is empty")
    _, net = port_net(f"scan_in[{index}]")
    for flop in chain:
        flop.findITerm("SI").connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{flop.getName()}_scan_q")
            flop.findITerm("QN").connect(net)

    # scan_out leaves its tie cell for the last flop of the chain
    bterm, old = port_net(f"scan_out[{index}]")
    bterm.disconnect()
    bterm.connect(net)
    if old is not None and not old.getBTerms() and all(
            iterm.getInst().getMaster().getName().startswith("TIE") for iterm in old.getITerms()):
        for iterm in list(old.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(old)
    elif old is not None and not old.getBTerms():
        # Synthesis may share the port's tie with other constant loads. The
        # net stays, but under the port's name a written netlist would join
        # it to the port again.
        old.rename(f"scan_out_{index}_tie")

report = os.path.join(os.environ["FLOW_DIR"], "reports", "scan_chains.txt")
os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as file:
    file.write(f"{'chain':>5} {'clock':8} {'flops':>6}  first / last\n")
    for index, chain in enumerate(ordered):
        clock = "apb_clk" if index == apb_chain else "clk"
        file.write(f"{index:5d} {clock:8} {len(chain):6d}  {chain[0].getName()} / {chain[-1].getName()}\n")
print(open(report).read())

design.writeDb(output)
