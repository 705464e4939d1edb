import re
import sys

import odb

# UNITS
# Each unit is found by the names of its flops and has the region that the
# floorplan gives it. The share engine's update registers are named after
# the grant-bank ports that they drive, so they are matched first.
UNITS = [
    ("share update port", "south", r"u_grant\.u_grant_bank\[\d\]\.u_ctrl\.upd_(interval|per_slot)\["),
    ("grant bank 0", "grant", r"u_grant\.u_grant_bank\[0\]\."),
    ("grant bank 1", "grant", r"u_grant\.u_grant_bank\[1\]\."),
    ("grant bank 2", "grant", r"u_grant\.u_grant_bank\[2\]\."),
    ("grant bank 3", "grant", r"u_grant\.u_grant_bank\[3\]\."),
    ("wheel controller", "grant", r"u_grant\.u_wheel\."),
    ("scheduler pipeline", "grant", r"u_grant\.u_sched\.(?!in_wheel|set_|clear_)"),
    ("grant generator", "grant", r"u_grant\.u_grant_gen\."),
    ("grant path", "grant", r"u_grant\.[^.]+$"),
    ("share lanes", "south", r"u_share\.g_lane\[\d\]\."),
    ("reciprocal", "south", r"u_share\.u_recip\."),
    ("multiplier", "south", r"u_share\.u_multiplier\."),
    ("share engine", "south", r"u_share\.[^.]+$"),
    ("rate controller", "south", r"u_rate\."),
    ("register block", "south", r"u_regs\."),
    ("APB slave", "south", r"u_apb\."),
]

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# REGIONS
# The grant cluster from its macros' west edge to the east edge, and the
# south band below the lowest macro from the arrival cluster's east edge to
# the east edge.
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
grant_macros = [m for m in macros if m.getMaster().getName() in ("fakeram_256x64", "fakeregfile_128x64")]
arrival_macros = [m for m in macros if m.getMaster().getName() == "fakeram7_256x32"]
band_top = min(m.getBBox().yMin() for m in macros)
areas = {
    "grant": (min(m.getBBox().xMin() for m in grant_macros), band_top, core.xMax(), core.yMax()),
    "south": (max(m.getBBox().xMax() for m in arrival_macros), core.yMin(), core.xMax(), band_top),
}

# COUNT
flops = {unit: 0 for unit, _, _ in UNITS}
outside = {unit: 0 for unit, _, _ in UNITS}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not re.search(r"DFF|SDF", inst.getMaster().getName()):
        continue
    name = inst.getName().replace("\\", "")
    for unit, region, pattern in UNITS:
        if re.match(pattern, name):
            break
    else:
        continue
    flops[unit] += 1
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    x_low, y_low, x_high, y_high = areas[region]
    if not (x_low <= x < x_high and y_low <= y < y_high):
        outside[unit] += 1

print(f"{'unit':22s} {'region':8s} {'flops':>6s} {'outside':>8s}")
for unit, region, _ in UNITS:
    print(f"{unit:22s} {region:8s} {flops[unit]:6d} {outside[unit]:8d}")

missing = [unit for unit in flops if flops[unit] == 0]
if missing:
    print("FAIL: no flops found for " + ", ".join(missing))
    sys.exit(1)
total = sum(outside.values())
if total:
    print(f"FAIL: {total} flops outside their unit's region")
    sys.exit(1)
print("PASS: every unit's flops are inside its region")
