import collections
import csv
import json
import os
import re
import sys
import tomllib

from openroad import Design, Tech

power_dir, database = sys.argv[1], sys.argv[2]
signoff_dir = os.path.dirname(os.path.normpath(power_dir))

# INSTANCE POWER
# One row per leaf instance, in watts, as the sign-off power run wrote it
rows = {}
with open(os.path.join(power_dir, "instances.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        try:
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                     float(row["leakage_w"]), float(row["total_w"]))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"power breakdown: unreadable row {row}")
if not rows:
    sys.exit("power breakdown: instances.tsv is empty")

# ACTIVITY
# Transitions per second and the fraction of time high, per pin
activity = {}
line_form = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with open(os.path.join(signoff_dir, "activity", "activity.tcl")) as source:
    for line in source:
        match = line_form.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if not activity:
    sys.exit("power breakdown: no activity read")

# SRAM CLOCK-PIN ENERGY
# Energy of one rising and one falling transition at each clock pin, from
# the macro views that the power run read
clock_pins = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
pin_energy = {}
for name in sorted(os.listdir(power_dir)):
    if not name.endswith(".lib"):
        continue
    text = open(os.path.join(power_dir, name)).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
    for pin in clock_pins:
        block = re.search(r"\bpin\s*\(\s*" + pin + r"\s*\)(.*?)\bpin\s*\(", text, re.S)
        if block is None:
            continue
        rise = re.search(r"rise_power.*?values\s*\(\s*\"([^\"]+)\"", block.group(1), re.S)
        fall = re.search(r"fall_power.*?values\s*\(\s*\"([^\"]+)\"", block.group(1), re.S)
        if rise is None or fall is None:
            sys.exit(f"power breakdown: {name} has no clock energy on {pin}")
        pin_energy[(cell, pin)] = (max(float(v) for v in rise.group(1).split(",")) * 1e-12,
                                   max(float(v) for v in fall.group(1).split(",")) * 1e-12)

limits = tomllib.load(open("signoff/credit_pacer.limits.toml", "rb"))
stated_mw = limits["power"]["macro_mw"]

# NETLIST
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


# Names as the power run wrote them, without the netlist's escapes
def plain(inst):
    return inst.getName().replace("\\", "")


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.isFiller() or name.startswith(("TAPCELL", "DECAP", "FILLER")) or master.getType() in ("CORE_SPACER", "ENDCAP"):
        return "physical"
    if name.startswith("ICG") or inst.getName().startswith("clkbuf_"):
        return "clock"
    if name.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "register"
    return "logic"


# A unit is the instance path down to the first module below the top, or
# below u_arrival and u_grant, which hold several units each.
def unit_of(name):
    parts = [re.sub(r"\[\d+\]", "", part) for part in name.split(".")]
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "top"
    if parts[0] in ("u_arrival", "u_grant") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


# Logic takes the unit of the nearest register, SRAM or output port in its
# fan-out, found breadth first from all of them at once.
units = {}
queue = collections.deque()
for inst in block.getInsts():
    if kind(inst) in ("register", "macro"):
        units[plain(inst)] = unit_of(plain(inst))
        queue.append(inst)
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getIoType() == "OUTPUT" and net is not None:
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and plain(iterm.getInst()) not in units:
                units[plain(iterm.getInst())] = "ports"
                queue.append(iterm.getInst())
while queue:
    inst = queue.popleft()
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        for driver in iterm.getNet().getITerms():
            source = driver.getInst()
            if driver.isOutputSignal() and plain(source) not in units and kind(source) == "logic":
                units[plain(source)] = units[plain(inst)]
                queue.append(source)

# GROUPS
groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
macro_rows = []
seen = set()
for inst in block.getInsts():
    name = plain(inst)
    if name not in rows:
        continue
    seen.add(name)
    cell, internal, switching, leakage, total = rows[name]
    group = kind(inst)
    if group == "macro":
        clock_w = 0.0
        duty = []
        for pin, enable in clock_pins.items():
            if (cell, pin) not in pin_energy:
                continue
            key = f"{name}.{pin}"
            if key not in activity or f"{name}.{enable}" not in activity:
                sys.exit(f"power breakdown: no activity on {key}")
            rise, fall = pin_energy[(cell, pin)]
            clock_w += activity[key][0] / 2 * (rise + fall)
            duty.append(f"{pin} {activity[f'{name}.{enable}'][1] * 100:.1f}%")
        macro_rows.append((name, cell, clock_w, internal - clock_w, switching, leakage, stated_mw[cell] * 1e-3, ", ".join(duty)))
        continue
    if group == "logic":
        group = f"logic {units.get(name, 'unreached')}"
    entry = groups[group]
    entry[0] += internal
    entry[1] += switching
    entry[2] += leakage
    entry[3] += 1
missing = set(rows) - seen
if missing:
    sys.exit(f"power breakdown: {len(missing)} instances of the power run are not in {database}, such as {sorted(missing)[0]}")
unpowered = sorted(plain(inst) for inst in block.getInsts() if plain(inst) not in rows)
if unpowered:
    sys.exit(f"power breakdown: {len(unpowered)} instances of {database} have no power, such as {unpowered[0]}")

# REPORT
print(f"Power at the sign-off workload, from {power_dir} on {database}, in mW")
print()
print(f"{'SRAM':58} {'clock pins':>10} {'other':>8} {'switch':>8} {'leakage':>8} {'stated':>8}  enabled cycles")
totals = [0.0] * 5
for name, cell, clock_w, other_w, switching, leakage, stated, duty in macro_rows:
    values = [clock_w, other_w, switching, leakage, stated]
    totals = [a + b for a, b in zip(totals, values)]
    print(f"{name:58} " + " ".join(f"{value * 1e3:{10 if i == 0 else 8}.3f}" for i, value in enumerate(values)) + f"  {duty}")
print(f"{'all SRAMs':58} " + " ".join(f"{value * 1e3:{10 if i == 0 else 8}.3f}" for i, value in enumerate(totals)))
print()
print(f"{'group':58} {'cells':>10} {'internal':>8} {'switch':>8} {'leakage':>8} {'total':>8}")
grand = sum(totals)
for group in sorted(groups, key=lambda g: (g.startswith("logic"), -sum(groups[g][:3]))):
    internal, switching, leakage, count = groups[group]
    grand += internal + switching + leakage
    print(f"{group:58} {count:10d} {internal * 1e3:8.3f} {switching * 1e3:8.3f} {leakage * 1e3:8.3f} "
          f"{(internal + switching + leakage) * 1e3:8.3f}")
print()
figures = json.load(open(os.path.join(signoff_dir, "report.json")))["figures"]
print(f"total {grand * 1e3:.3f} mW, of which {totals[4] * 1e3:.3f} mW is the stated SRAM power; "
      f"sign-off's power_mw {figures['power_mw']:.3f}")
