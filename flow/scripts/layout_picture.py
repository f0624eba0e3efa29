# ==============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# ==============================================================================
# klayout -zz -r flow/scripts/layout_picture.py -rd def=X.def -rd lefs="a.lef b.lef"
#   -rd out=X.png [-rd width=1200]

import klayout.db as db
import klayout.lay as lay

lef_files = lefs.split()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.add_missing_layers()

# Placement view: cell outlines and the lower layers, no power straps
for node in view.each_layer():
    name = node.source
    node.visible = not any(layer in name for layer in ("M5", "M6", "M7", "V5", "V6"))

view.zoom_fit()
size = int(width) if "width" in globals() else 1200
view.save_image(out, size, size // 2)
