import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Walks the scan chains of a database and writes their lengths as plusargs.")
parser.add_argument("database")
parser.add_argument("plusargs", help="file for the bench plusargs")
parser.add_argument("--chains", type=int, default=8)
args = parser.parse_args()

if not os.path.isfile(args.database):
    sys.exit(f"chains: no database {args.database}")
database = odb.dbDatabase.create()
if odb.read_db(database, args.database) is None:
    sys.exit(f"chains: cannot read {args.database}")
block = database.getChip().getBlock()

buffer_cell = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+")


def through_buffers(net):
    """Loads of a net seen through repair buffers, with the inversions on the way."""
    found, frontier = [], [(net, 0)]
    for _ in range(64):
        following = []
        for current, inverted in frontier:
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                master = term.getInst().getMaster().getName()
                if buffer_cell.fullmatch(master):
                    for out in term.getInst().getITerms():
                        if out.isOutputSignal() and out.getNet() is not None:
                            following.append((out.getNet(), inverted + master.startswith("INV")))
                else:
                    found.append((term, inverted))
            found += [(bterm, inverted) for bterm in current.getBTerms()]
        if not following:
            return found
        frontier = following
    sys.exit(f"chains: buffer tree below {net.getName()} deeper than 64")


plusargs = []
for index in range(args.chains):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        sys.exit(f"chains: no scan_in[{index}]")
    net, length, inversions, seen = port.getNet(), 0, 0, set()
    while True:
        loads = through_buffers(net)
        stages = [(term, inverted) for term, inverted in loads if isinstance(term, odb.dbITerm)
                  and term.getMTerm().getName() == "SI" and term.getInst().getMaster().getName().startswith("SDFH")]
        if not stages:
            outs = [inverted for term, inverted in loads
                    if isinstance(term, odb.dbBTerm) and term.getName() == f"scan_out[{index}]"]
            if not outs:
                sys.exit(f"chains: chain {index} ends after {length} flops without reaching scan_out[{index}]")
            inversions += outs[0]
            break
        if len(stages) > 1:
            sys.exit(f"chains: chain {index} forks after {length} flops")
        term, inverted = stages[0]
        inst = term.getInst()
        if inst.getName() in seen:
            sys.exit(f"chains: chain {index} loops at {inst.getName()}")
        seen.add(inst.getName())
        length += 1
        inversions += inverted
        net = inst.findITerm("QN").getNet()
        if net is None:
            sys.exit(f"chains: {inst.getName()} QN unconnected")
    print(f"chain {index}: {length} flops, {inversions} inverters between stages")
    plusargs.append(f"+length{index}={length} +inverters{index}={inversions}")

with open(args.plusargs, "w") as out:
    out.write("\n".join(plusargs) + "\n")
