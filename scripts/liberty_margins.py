import argparse
import os
import re
import sys

TOP = "credit_pacer"
EDGE_TYPES = ("rising_edge", "falling_edge")

# A tool with one Liberty for each corner gets the late view at SS and TT,
# which it also uses for hold, and the early view at FF, which it also uses
# for setup.
ONE_LIBERTY_VIEWS = (("SS", "late", "hold"), ("TT", "late", "hold"), ("FF", "early", "setup"))


def fail(text):
    sys.exit(f"liberty_margins: FAIL {text}")


# LIBERTY GROUPS
def group_end(text, start, path):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"{path}: unbalanced braces from line {text.count(chr(10), 0, start) + 1}")


def groups(text, head, path):
    return [(match, text[match.start():group_end(text, match.start(), path)])
            for match in re.finditer(head, text)]


def attribute(text, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([\w\[\].-]+)\"?\s*;", text)
    return found.group(1) if found else None


def numbers(text, path, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"{path}: {where}: numbers not understood: {text.strip()[:60]}")


# TABLES
# Every clock-to-output table must be indexed by the output load alone. A
# table with a second index would need a clock transition that a top sets,
# so it is refused rather than read at a guessed one.
def read_templates(text, path):
    templates = {}
    for match, group in groups(text, r"lu_table_template\((\w+)\)\s*\{", path):
        if attribute(group, "variable_2") or attribute(group, "variable_1") != "total_output_net_capacitance":
            templates[match.group(1)] = None
            continue
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', group)
        templates[match.group(1)] = numbers(index.group(1), path, f"template {match.group(1)}") if index else None
    return templates


def read_table(table, templates, path, where):
    template = re.match(r"\w+\((\w+)\)", table).group(1)
    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', table)
    if values is None:
        fail(f"{path}: {where}: table without values")
    values = numbers(values.group(1), path, where)
    if template == "scalar":
        if len(values) != 1:
            fail(f"{path}: {where}: scalar table with {len(values)} values")
        return [0.0], values
    if template not in templates:
        fail(f"{path}: {where}: no template {template}")
    if "index_2" in table:
        fail(f"{path}: {where}: table has a second index, not the load alone")
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', table)
    index = numbers(index.group(1), path, where) if index else templates[template]
    if index is None:
        fail(f"{path}: {where}: template {template} is not indexed by the output load alone")
    if len(index) != len(values) or len(index) < 2:
        fail(f"{path}: {where}: {len(values)} values for {len(index)} load points")
    if any(later <= earlier for earlier, later in zip(index, index[1:])):
        fail(f"{path}: {where}: load points not increasing")
    return index, values


# Linear in load between the two neighbouring points, and along the end
# segment outside the table, as OpenSTA reads a table of one variable.
def at_load(table, load, with_pin):
    index, values, capacitance = table
    if with_pin:
        load += capacitance
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


# MODELS
def read_model(path):
    if not os.path.isfile(path):
        fail(f"no model {path}")
    text = open(path).read()
    if not re.search(r"time_unit\s*:\s*\"1ps\"", text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text):
        fail(f"{path}: units are not 1ps and 1fF")
    libraries = groups(text, r"library\s*\(\s*\w+\s*\)\s*\{", path)
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    text = libraries[0][1]
    templates = read_templates(text, path)
    cells = groups(text, rf'cell\s*\(\s*"?{TOP}"?\s*\)\s*\{{', path)
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells named {TOP}")

    arcs = {}
    for match, pin in groups(cells[0][1], r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{', path):
        if attribute(pin, "direction") != "output":
            continue
        port = match.group(1)
        capacitance = float(attribute(pin, "capacitance") or 0.0)
        for _, timing in groups(pin, r"timing\s*\(\s*\)\s*\{", path):
            kind = attribute(timing, "timing_type")
            if kind not in EDGE_TYPES:
                continue
            clock = attribute(timing, "related_pin")
            for transition in ("rise", "fall"):
                tables = groups(timing, rf"cell_{transition}\s*\(\w+\)\s*\{{", path)
                where = f"{port} {kind} from {clock}, cell_{transition}"
                if len(tables) != 1:
                    fail(f"{path}: {where}: {len(tables)} tables")
                index, values = read_table(tables[0][1], templates, path, where)
                arcs[port, clock, kind, transition] = (index, values, capacitance)
    if not arcs:
        fail(f"{path}: no clock-to-output arcs")
    return arcs


def corner_figures(views, corner, load, with_pin):
    late = read_model(os.path.join(views, f"{TOP}_{corner}.lib"))
    early = read_model(os.path.join(views, f"{TOP}_{corner}_early.lib"))
    unpaired = sorted(set(late) ^ set(early))
    if unpaired:
        fail(f"{corner}: {len(unpaired)} arcs in one view only, first {' '.join(unpaired[0])}")

    spread = {key: at_load(late[key], load, with_pin) - at_load(early[key], load, with_pin) for key in late}
    widest = max(spread, key=spread.get)
    early_at_load = {key: at_load(early[key], load, with_pin) for key in early}
    shortest = min(early_at_load, key=early_at_load.get)
    return len(late), widest, spread[widest], shortest, early_at_load[shortest]


def arc_name(key):
    port, clock, kind, transition = key
    return f"{port} {transition}"


# REPORT
parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("--load", type=float, default=5.0)
parser.add_argument("--with-pin", action="store_true",
                    help="add each output pin's own capacitance to the load, as OpenSTA does")
arguments = parser.parse_args()

rows = []
for corner, view, check in ONE_LIBERTY_VIEWS:
    figures = corner_figures(arguments.views, corner, arguments.load, arguments.with_pin)
    count, widest, margin, shortest, shortest_delay = figures
    rows.append((corner, view, f"{margin:.1f} ps on {check} at {arc_name(widest)}",
                 f"{shortest_delay:.1f} ps at {arc_name(shortest)}", count))

load_text = f"{arguments.load:g} fF" + (" and the pin's own capacitance" if arguments.with_pin else "")
print(f"Models {os.path.abspath(arguments.views)}, clock-to-output at {load_text}")
print(f"{'corner':<8}{'view':<7}{'margin':<40}{'shortest early clock-to-output':<36}arcs")
for corner, view, margin, shortest, count in rows:
    print(f"{corner:<8}{view:<7}{margin:<40}{shortest:<36}{count}")
