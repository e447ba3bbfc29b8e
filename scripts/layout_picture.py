import collections
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, out_file = sys.argv[1], sys.argv[2]

# UNITS
# The first prefix that matches an instance name gives its unit
UNITS = [
    ("AXI target", "#e6194b", ["u_fabric.u_axi_target"]),
    ("tag allocator", "#f58231", ["u_fabric.u_tag_alloc"]),
    ("write tracker", "#ffb000", ["u_fabric.u_write_track"]),
    ("ROB release", "#9a6324", ["u_fabric.u_rob_release"]),
    ("outbound queue write", "#bfef45", ["u_fabric.u_outq_write"]),
    ("inbound queue read", "#3cb44b", ["u_fabric.u_fab_remote.u_inq_read"]),
    ("atomic unit", "#008060", ["u_fabric.u_fab_remote.u_atomic"]),
    ("AXI initiator", "#aaffc3", ["u_fabric.u_fab_remote.u_initiator"]),
    ("packetizer", "#4363d8", ["u_link.u_packetizer"]),
    ("credit pools", "#42d4f4", ["u_link.u_credit"]),
    ("receive parser", "#911eb4", ["u_link.u_rx_parse"]),
    ("ROB write", "#f032e6", ["u_link.u_rob_write"]),
    ("request record", "#dcbeff", ["u_link.u_record"]),
    ("ring node", "#800000", ["u_ring"]),
    ("header FIFOs", "#fabed4", ["u_iq_hdr", "u_oq_hdr", "u_cpl_fifo", "u_ack_fifo"]),
    ("syncs, resets, other", "#ffd8b1", ["u_fabric", "u_link", "u_rst_", "u_peer_rst_",
                                         "u_lnk_rst_", "u_fab_rst_"]),
    ("memory wrappers", "#a9a9a9", ["u_rob0", "u_rob1", "u_tagtab", "u_outq", "u_inq"]),
]
CONTROLLERS = ["u_occ_lnk", "u_occ_fab"]
MEMORIES = {"u_rob0": "ROB bank 0", "u_rob1": "ROB bank 1", "u_tagtab": "tag table",
            "u_outq": "outbound queue", "u_inq": "inbound queue"}
UNNAMED = "#e8e8e8"

def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None

# DATABASE
# Only CORE cells and macros are kept, which leaves out fill, decap and tap
# cells.
# Nets of more than 16 cells are left out, because clock, reset and scan
# enable nets join every unit.
DUMP = r"""
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
puts "dbu [$block getDbUnitsPerMicron]"
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  puts "die [$point getX] [$point getY]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] == "CORE"} {
    set kind cell
  } else {
    continue
  }
  set box [$inst getBBox]
  puts "inst [$inst getId] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 16} continue
  set members {}
  foreach iterm $iterms { lappend members [[$iterm getInst] getId] }
  puts "net $members"
}
"""

with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
    script.write(DUMP)
openroad = os.environ.get("OPENROAD_EXE", "openroad")
run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script.name],
                     env=dict(os.environ, PICTURE_DB=database), capture_output=True, text=True)
os.unlink(script.name)
if run.returncode != 0:
    sys.exit(f"layout_picture: openroad failed on {database}\n{run.stderr[-2000:]}")

dbu = 1000
die = []
cells = {}
macros = []
nets = []
for line in run.stdout.splitlines():
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "dbu":
        dbu = int(fields[1])
    elif fields[0] == "die":
        die.append(db.Point(int(fields[1]), int(fields[2])))
    elif fields[0] == "inst":
        box = db.Box(*map(int, fields[3:7]))
        name = fields[7].replace("\\", "")
        if fields[2] == "macro":
            macros.append((name, box))
        else:
            cells[int(fields[1])] = (name, box)
    elif fields[0] == "net":
        nets.append([int(member) for member in fields[1:]])

# UNIT OF EACH CELL
# Most gates have synthesized names, so a cell whose name names no unit
# takes the unit most of its neighbours on small nets have, over a few
# rounds. Cells still without a unit are drawn in light grey.
unit = {}
for index, (name, _) in cells.items():
    found = unit_of(name)
    if found is not None:
        unit[index] = found
named = len(unit)

neighbours = collections.defaultdict(list)
for members in nets:
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

for _ in range(6):
    votes = {}
    for index in cells:
        if index in unit or any(cells[index][0].startswith(c) for c in CONTROLLERS):
            continue
        count = collections.Counter(unit[other] for other in neighbours[index] if other in unit)
        if count:
            votes[index] = count.most_common(1)[0][0]
    if not votes:
        break
    unit.update(votes)

# DRAWING
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("floorplan")
um = dbu
UNIT_LAYER = 100  # plus the unit's index
NO_UNIT, NOTCH, DIE, PLATE, MACRO, MARK, TEXT = 99, 11, 10, 15, 20, 30, 40

def shapes(number):
    return top.shapes(layout.layer(number, 0))

# Labels sit on a white plate sized from the string, at about 3 um a
# character of the view's font in a 900 px picture.
def label(string, x, y, plate=True):
    text = db.Text(string, db.Trans(x, y))
    text.valign = db.VAlign.VAlignCenter
    shapes(TEXT).insert(text)
    if plate:
        shapes(PLATE).insert(db.Box(x - um, y - 3 * um, x + 3 * um * len(string) + um, y + 3 * um))

def ring(box):
    return db.Region(box.enlarged(um, um)) - db.Region(box)

die_polygon = db.Polygon(die)
die_box = die_polygon.bbox()
notch = db.Region(die_box) - db.Region(die_polygon)

for index, (name, box) in cells.items():
    shapes(UNIT_LAYER + unit[index] if index in unit else NO_UNIT).insert(box)

groups = collections.defaultdict(db.Box)
for name, box in macros:
    shapes(MACRO).insert(box)
    groups[name.split(".")[0]] += box
for memory, box in groups.items():
    label(MEMORIES.get(memory, memory), box.left, box.top + 5 * um)

for controller in CONTROLLERS:
    row = db.Box()
    for name, box in cells.values():
        if name.startswith(controller + "."):
            row += box
    if row.empty():
        print(f"layout_picture: no cells of {controller}")
        continue
    mark = row.enlarged(2 * um, 2 * um)
    shapes(MARK).insert(ring(mark))
    label(controller, mark.left, mark.bottom - 5 * um)

shapes(DIE).insert(db.Region(die_polygon).sized(um // 2) - db.Region(die_polygon))
shapes(NOTCH).insert(notch)
label("notch (link layer)", notch.bbox().center().x - 25 * um, notch.bbox().center().y)

# LEGEND
legend_x = die_box.right + 8 * um
y = die_box.top - 6 * um
pitch = 7 * um
entries = [(name, UNIT_LAYER + index) for index, (name, _, _) in enumerate(UNITS)]
entries += [("no unit found", NO_UNIT), ("SRAM macro", MACRO)]
for name, number in entries:
    shapes(number).insert(db.Box(legend_x, y - 2 * um, legend_x + 8 * um, y + 2 * um))
    label(name, legend_x + 11 * um, y, plate=False)
    y -= pitch
shapes(MARK).insert(ring(db.Box(legend_x + um, y - um, legend_x + 7 * um, y + um)))
label("clock controller", legend_x + 11 * um, y, plate=False)

# VIEW
# Layers inserted later are drawn on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()

def style(number, fill, frame, dither=0, width=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)

style(NO_UNIT, UNNAMED, UNNAMED)
for index, (_, colour, _) in enumerate(UNITS):
    style(UNIT_LAYER + index, colour, colour)
style(NOTCH, "#b0b0b0", "#808080", dither=5)
style(MACRO, "#ffffff", "#000000", width=2)
style(MARK, "#ff0000", "#ff0000")
style(DIE, "#000000", "#000000")
style(PLATE, "#ffffff", "#ffffff")
style(TEXT, "#000000", "#000000")

view.max_hier()
frame = die_box.enlarged(4 * um, 4 * um)
frame.right = legend_x + 90 * um
frame = frame.to_dtype(1.0 / um)
width = 900
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(out_file, width, height, 0, 1, 0, frame, False)
print(f"picture {out_file} from {os.path.basename(database)}: {len(cells)} cells, "
      f"{named} by name, {len(unit) - named} by their nets, {len(cells) - len(unit)} without unit, "
      f"{len(macros)} macros")
