import re
import sys

import klayout.db as db

in_file, out_file, drop, tech_file = sys.argv[1:5]

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
number, datatype = (int(part) for part in drop.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    sys.exit(f"views: {in_file} holds no layer {drop}, so the placement blockage is under another number")

# SAFEGUARDS
# The layer must be no layer of the platform's map and hold shapes of the
# top cell alone, as the merge's placement blockage does.
tech = db.Technology()
tech.load(tech_file)
# Each object is held, because KLayout frees a temporary's children.
options = tech.load_layout_options
config = options.lefdef_config
mapped = re.findall(r":\s*(\d+)/(\d+)", config.layer_map.to_string())
if (str(number), str(datatype)) in mapped:
    sys.exit(f"views: {drop} is a layer of the map in {tech_file}")
users = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty()]
if users:
    sys.exit(f"views: {drop} holds shapes of {len(users)} cells besides {top.name}, such as {users[0]}")

shapes = top.shapes(index).size()
area = db.Region(top.shapes(index)).area() * layout.dbu ** 2
layout.delete_layer(index)
layout.write(out_file)
print(f"views: {out_file} written without {drop}, the placement blockage "
      f"({shapes} {'shape' if shapes == 1 else 'shapes'}, {area:,.2f} um2)")
