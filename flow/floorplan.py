import math
import os
import re
import sys

from openroad import Design, Tech

source, output = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    design.evalTclString(command)


def um(value):
    return value / dbu


def snap(value, grid, up=False):
    steps = value / grid
    return (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid


# SIZES
site_width = 0.054
row_height = 0.270
macro_grid_x = 0.432       # common multiple of the site and the M5 track pitch
macro_grid_y = 0.048       # M4 track pitch, so macro pins land on track
core_margin = 1.080
row_min = 14.0             # shorter rows get no tap cell
halo = 1.080               # pin access, cut out of the rows around every macro
area_per_pin = 2.0         # flop, forwarding mux and hold buffers of one macro pin
channel_density = 0.6

utilization = float(os.environ["TARGET_UTILIZATION"])
aspect = float(os.environ["ASPECT_RATIO"])

# AREA
# Flops that stay plain (synchronizer first stages) count as scan flops.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = 0.0
for inst in block.getInsts():
    cell = inst.getMaster()
    if cell.isBlock():
        continue
    name = cell.getName()
    match = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_(\w+)", name)
    if match:
        cell = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    cell_area += um(cell.getWidth()) * um(cell.getHeight())
macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
core_area = (cell_area + macro_area) / utilization

# OUTLINE
# The die is 3:2. The core is the die less a margin for the pins.
die_height = (2 * core_margin * (1 + aspect)
              + math.sqrt((2 * core_margin * (1 + aspect)) ** 2
                          - 4 * aspect * (4 * core_margin ** 2 - core_area))) / (2 * aspect)
core_height = snap(die_height - 2 * core_margin, row_height, up=True)
core_width = snap(core_area / core_height, site_width, up=True)
print(f"core sized to the netlist {core_width:.3f} x {core_height:.3f} um")

# The outline was frozen at RTL freeze and is handed to the top, so a later
# netlist changes the utilization, not the outline.
if os.environ.get("CORE_OUTLINE"):
    core_width, core_height = (float(value) for value in os.environ["CORE_OUTLINE"].split())
die_height = core_height + 2 * core_margin
die_width = core_width + 2 * core_margin
tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core_margin:.3f} {core_margin:.3f} {die_width - core_margin:.3f} "
    f"{die_height - core_margin:.3f}}} -site asap7sc7p5t")
tcl("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")

core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
print(f"cells {cell_area:.1f} um2 (scan flops), macros {macro_area:.1f} um2")
print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um")
print(f"starting utilization {100 * (cell_area + macro_area) / ((core_x1 - core_x0) * (core_y1 - core_y0)):.2f}%")

# MACROS BY KIND
def kind(master_name):
    return [m for m in macros if m.getMaster().getName() == master_name]


def bank(inst):
    found = re.search(r"bank\D*(\d+)", inst.getName())
    if found is None:
        sys.exit(f"floorplan: no bank index in {inst.getName()}")
    return int(found.group(1))


arrival = sorted(kind("fakeram7_256x32"), key=bank)
grant = sorted(kind("fakeram_256x64"), key=bank)
wheel = kind("fakeregfile_128x64")
if len(arrival) != 4 or len(grant) != 4 or len(wheel) != 1:
    sys.exit(f"floorplan: expected 4 + 4 + 1 macros, found {len(arrival)} + {len(grant)} + {len(wheel)}")
wheel = wheel[0]


def size(inst):
    return um(inst.getMaster().getWidth()), um(inst.getMaster().getHeight())


def pins(inst):
    return sum(1 for mterm in inst.getMaster().getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def place(inst, x, y, orientation):
    x = snap(x, macro_grid_x)
    y = snap(y, macro_grid_y)
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
        f"-orientation {orientation} -exact")
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName():40s} {inst.getMaster().getName():20s} {orientation:3s} "
          f"{um(box.xMin()):8.3f} {um(box.yMin()):8.3f}")


# CLUSTERS
# Each cluster is two columns of two macros against the north edge, pins
# facing the channel between the columns. A gap beside a macro leaves at
# least row_min of rows once the halos are cut.
gap_min = row_min + 2 * halo
arrival_width, macro_height = size(arrival[0])
grant_width, _ = size(grant[0])
wheel_width, wheel_height = size(wheel)

# Each gap beside the wheel gets one halo more than gap_min, as the side
# bands below do. The channel gets one macro grid step more, because the
# snap of the wheel can take that much from the gap on its far side.
wheel_gap = gap_min + halo
arrival_pins = sum(pins(m) for m in arrival)
grant_pins = sum(pins(m) for m in grant) + pins(wheel)
cluster_height = 2 * macro_height
arrival_channel = max(gap_min, arrival_pins * area_per_pin / (cluster_height * channel_density))
grant_channel = max(2 * wheel_gap + wheel_width + macro_grid_x,
                    grant_pins * area_per_pin / (cluster_height * channel_density))
arrival_channel = snap(arrival_channel, macro_grid_x, up=True)
grant_channel = snap(grant_channel, macro_grid_x, up=True)
print(f"arrival channel {arrival_channel:.3f} um for {arrival_pins} pins, "
      f"grant channel {grant_channel:.3f} um for {grant_pins} pins")

# Stacked macros keep a halo apart: abutted, the upper macro's lowest
# read-data pin sits within M4 spacing of the lower macro's obstruction.
top = snap(core_y1 - macro_height, macro_grid_y)
bottom = snap(top - macro_height - halo, macro_grid_y)
if bottom - core_y0 < gap_min:
    sys.exit("floorplan: no south band below the clusters")

# The side bands get one halo more than the rows need, since tapcell
# drops a row that its end caps leave just under row_min.
side_band = row_min + 2 * halo
arrival_west = snap(core_x0 + side_band, macro_grid_x, up=True)
arrival_east = snap(arrival_west + arrival_width + arrival_channel, macro_grid_x, up=True)
grant_east = snap(core_x1 - side_band - grant_width, macro_grid_x)
grant_west = snap(grant_east - grant_channel - grant_width, macro_grid_x)
if grant_west - (arrival_east + arrival_width) < gap_min:
    sys.exit("floorplan: the clusters leave no middle for the share engine")

for index, inst in enumerate(arrival):
    column_x, orientation = (arrival_west, "MY") if index < 2 else (arrival_east, "R0")
    place(inst, column_x, top if index % 2 == 0 else bottom, orientation)
for index, inst in enumerate(grant):
    column_x, orientation = (grant_west, "MY") if index < 2 else (grant_east, "R0")
    place(inst, column_x, top if index % 2 == 0 else bottom, orientation)

# WHEEL
# The wheel sits at the south end of the grant channel with its pins west
# (R0), towards the scheduler's head, tail and link registers and the sweep
# in the middle. It is placed from its pin side and snapped away from it, so
# the snap can only widen the gap in front of its pins.
channel_west = grant_west + grant_width
wheel_x = snap(channel_west + wheel_gap, macro_grid_x, up=True)
west_gap = wheel_x - channel_west
east_gap = grant_east - (wheel_x + wheel_width)
print(f"wheel gaps {west_gap:.3f} um west (pins), {east_gap:.3f} um east, {wheel_gap:.3f} um wanted")
if west_gap < wheel_gap or east_gap < wheel_gap:
    sys.exit(f"floorplan: a gap beside the wheel is under {wheel_gap:.3f} um")
place(wheel, wheel_x, bottom, "R0")

# TAPS
# Rows within a halo of a macro are cut, and rows left shorter than
# row_min are dropped, so that every row keeps its tap.
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {halo} -halo_width_y {halo} -row_min_width {row_min}")

# PINS
def port_names(pattern):
    return " ".join("{" + bterm.getName() + "}" for bterm in block.getBTerms()
                    if re.fullmatch(pattern, bterm.getName()))


die_x1, die_y1 = um(block.getDieArea().xMax()), um(block.getDieArea().yMax())
middle_y, middle_x = die_y1 / 2, die_x1 / 2

# place_pin centres the shape on its location, so the clock pin's centre
# sits half its length inside the north edge.
clock_x = snap(middle_x, 0.048) + 0.012
clock_length = 0.24
tcl(f"place_pin -pin_name clk -layer M5 -location {{{clock_x:.3f} {die_y1 - clock_length / 2:.3f}}} "
    f"-pin_size {{0.024 {clock_length}}}")
tcl(f"set_io_pin_constraint -pin_names {{{port_names(r'rst_n')}}} "
    f"-region top:{middle_x + 2:.3f}-{middle_x + 10:.3f}")
tcl(f"set_io_pin_constraint -pin_names {{{port_names(r'desc_.*|queue_depth.*')}}} "
    f"-region left:{middle_y - 25:.3f}-{middle_y + 25:.3f}")
tcl(f"set_io_pin_constraint -pin_names {{{port_names(r'grant_.*')}}} "
    f"-region right:{middle_y - 25:.3f}-{middle_y + 25:.3f}")
tcl(f"set_io_pin_constraint -pin_names {{{port_names(r'apb_.*|scan_.*|test_mode')}}} "
    f"-region bottom:{middle_x - 45:.3f}-{middle_x + 45:.3f}")
tcl("place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks")

design.writeDb(output)
