import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, out_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 900, 700)
print(f"picture {out_file} from {os.path.basename(def_file)}")
