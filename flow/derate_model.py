import re
import sys

plain, block, reference, longlife, corner, late_output, early_output = sys.argv[1:8]


def fail(text):
    sys.exit(f"derate_model: {corner}: {text}")


# FIGURES
HEADER_WORDS = {"port": 3, "clock": 4, "driver": 3, "load": 2, "reference": 4}


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and HEADER_WORDS.get(words[0]) == len(words):
            if words[0] == "clock":
                clock_sources[words[1]] = words[3]
            continue
        try:
            kind, port, clock, edge, transition, value = words
            figures[kind, port, clock, edge, transition] = float(value)
        except ValueError:
            fail(f"{path} line {number} not understood: {line.strip()}")
    return figures


clock_sources = {}
measured = read_figures(block)
offsets = read_figures(reference)
used = set()


def figure(kind, port, clock, edge, transition):
    key = (kind, port, clock, edge, transition)
    if key not in measured:
        fail(f"no {kind} figure for {port} against {clock} {edge}, {transition}")
    used.add(key)
    return measured[key]


def offset(kind, port, transition):
    key = (kind, port, "-", "-", transition)
    if key not in offsets:
        fail(f"the reference top gives no {kind} for {port} {transition}")
    return offsets[key]


# DERATES
# Only the load slope of a clock-to-output table is scaled here. Its value at
# the reference load is the block's own measured figure.
settings = dict(re.findall(r"^set (\w+) ([0-9.]+)", open(longlife).read(), re.M))
ocv = float(settings["ocv"])
late_slope = 1 + ocv
if corner == "SS":
    late_slope *= 1 + float(settings["ageing"])
early_slope = 1 - ocv


# LIBERTY GROUPS
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the plain model")


def groups(text, head):
    found = []
    for match in re.finditer(head, text):
        found.append((match.start(), group_end(text, match.start()), match))
    return found


def number_list(values):
    return ",".join(f"{value:.5f}" for value in values)


def values_of(table):
    return [float(value) for value in re.search(r'values\("([^"]*)"\)', table).group(1).split(",")]


def with_values(table, values):
    return re.sub(r'values\("[^"]*"\)', f'values("{number_list(values)}")', table)


EDGE_WORD = {"rise": "rising", "fall": "falling"}


def constraint_group(kind, clock, edge, port):
    lines = ["      timing() {", f'        related_pin : "{clock_sources[clock]}";',
             f"        timing_type : {kind}_{EDGE_WORD[edge]};"]
    count = 0
    for transition in ("rise", "fall"):
        if (kind, port, clock, edge, transition) not in measured:
            continue
        value = figure(kind, port, clock, edge, transition)
        source = clock_sources[clock]
        if kind == "setup":
            value += offset("drive_early", source, edge) - offset("drive_late", port, transition)
        else:
            value += offset("drive_early", port, transition) - offset("drive_late", source, edge)
        lines += [f"        {transition}_constraint(scalar) {{", f'          values("{value:.5f}");', "        }"]
        count += 1
    lines.append("      }")
    return "\n".join(lines), count


def insertion_group(clock, side):
    source = clock_sources[clock]
    kind = "insertion_early" if side == "min" else "insertion_late"
    drive = "drive_early" if side == "min" else "drive_late"
    lines = ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {side}_clock_tree_path;"]
    for edge in ("rise", "fall"):
        value = figure(kind, source, clock, edge, edge) - offset(drive, source, edge)
        lines += [f"        cell_{edge}(scalar) {{", f'          values("{value:.5f}");', "        }"]
    lines.append("      }")
    return "\n".join(lines)


# The plain group gives the table shape. The reference top read it at the
# SDC's load, so each table is moved to the block's figure at that point.
def output_group(plain_group, port, clock, edge, early):
    kind = "early" if early else "late"
    drive = "drive_early" if early else "drive_late"
    slope = early_slope if early else late_slope
    source = clock_sources[clock]
    text = plain_group
    for transition in ("rise", "fall"):
        table_head = rf"cell_{transition}\(\w+\) \{{"
        found = groups(text, table_head)
        if len(found) != 1:
            fail(f"{port}: the plain model has no single cell_{transition} table")
        start, end, _ = found[0]
        table = text[start:end]
        reference_key = ("late", port, clock, edge, transition)
        if reference_key not in offsets:
            fail(f"the reference top gives no clock-to-output for {port} {transition}")
        plain_at_load = offsets[reference_key] - offset("drive_late", source, edge)
        target = figure(kind, port, clock, edge, transition) - offset(drive, source, edge)
        values = [target + slope * (value - plain_at_load) for value in values_of(table)]
        text = text[:start] + with_values(table, values) + text[end:]
    return "      " + text.replace("timing() {", f"timing() {{ /* {kind} */", 1)


# PINS
text = open(plain).read()
pins = groups(text, r'pin\("([^"]+)"\) \{')
clocks_by_source = {source: clock for clock, source in clock_sources.items()}
late_text = early_text = ""
position = 0
arcs = 0

for start, end, match in pins:
    port = match.group(1)
    pin_text = text[start:end]
    timings = groups(pin_text, r"timing\(\) \{")
    bare = pin_text
    for timing_start, timing_end, _ in reversed(timings):
        bare = bare[:timing_start].rstrip(" ") + bare[timing_end:].lstrip("\n")
    bare = re.sub(r"\n\s*\n", "\n", bare)
    late_groups = []
    early_groups = []

    if port in clocks_by_source:
        clock = clocks_by_source[port]
        for side in ("min", "max"):
            late_groups.append(insertion_group(clock, side))
        early_groups = list(late_groups)

    elif "direction : input;" in pin_text:
        keys = sorted({(kind, clock, edge) for kind, name, clock, edge, _ in measured
                       if name == port and kind in ("setup", "hold")})
        for kind, clock, edge in keys:
            group, count = constraint_group(kind, clock, edge, port)
            late_groups.append(group)
            arcs += count
        early_groups = list(late_groups)

    else:
        keys = sorted({(clock, edge) for kind, name, clock, edge, _ in measured
                       if name == port and kind in ("late", "early")})
        plain_groups = {}
        for timing_start, timing_end, _ in timings:
            timing = pin_text[timing_start:timing_end]
            related = re.search(r'related_pin : "(\w+)";', timing).group(1)
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            plain_groups[clocks_by_source.get(related), kind] = timing
        for clock, edge in keys:
            plain_group = plain_groups.get((clock, f"{EDGE_WORD[edge]}_edge"))
            if plain_group is None:
                fail(f"{port}: the plain model has no clock-to-output arc from {clock}")
            late_groups.append(output_group(plain_group, port, clock, edge, False))
            early_groups.append(output_group(plain_group, port, clock, edge, True))
            arcs += 4

    close = bare.rindex("}")
    head = bare[:close].rstrip(" ")
    late_pin = head + "".join(group + "\n" for group in late_groups) + "    " + bare[close:]
    early_pin = head + "".join(group + "\n" for group in early_groups) + "    " + bare[close:]
    late_text += text[position:start] + late_pin
    early_text += text[position:start] + early_pin
    position = end

late_text += text[position:]
early_text += text[position:]

unused = [key for key in measured if key not in used]
if unused:
    fail(f"{len(unused)} block figures have no pin in the plain model, first {unused[0]}")

# VIEWS
note = ("/* Written by make views (flow/views.tcl and flow/derate_model.py) from the block's derated "
        f"timing at {corner}. Its clock-to-output arcs are {{}}, and the {{}} view is {{}}. */\n")
late_name = f"credit_pacer_{corner}"
early_name = f"credit_pacer_{corner}_early"
late_text = note.format("late", "early", early_output.split("/")[-1]) + late_text
early_text = note.format("early", "late", late_output.split("/")[-1]) + early_text
early_text = early_text.replace(f"library ({late_name})", f"library ({early_name})", 1)
if f"library ({early_name})" not in early_text:
    fail(f"the plain model is not library {late_name}")
open(late_output, "w").write(late_text)
open(early_output, "w").write(early_text)
print(f"{corner}: {arcs} arcs set to the block's figures, {len(used)} figures used, "
      f"load slope late x{late_slope:.4f} early x{early_slope:.4f}")
