# ==============================================================================
# fix_picture.py : picture of the metal changed by the fix
# ==============================================================================
# klayout -zz -r eco/scripts/fix_picture.py -rd before=base.gds -rd after=fix.gds
#   -rd box="x1 y1 x2 y2" -rd png=out.png

import klayout.db as db
import klayout.lay as lay

LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "V1": (21, 0), "V2": (25, 0), "V3": (35, 0)}


def flat(path, window):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = {}
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, window))
        found[name] = region & db.Region(window)
    return found, layout.dbu


x1, y1, x2, y2 = (float(value) for value in box.split())
probe = db.Layout()
probe.read(after)
scale = probe.dbu
window = db.DBox(x1, y1, x2, y2).to_itype(scale)
first, _ = flat(before, window)
second, _ = flat(after, window)

# Unchanged metal in grey, removed wire in blue, new wire in red
kept = db.Region()
added = db.Region()
removed = db.Region()
for name in LAYERS:
    kept += first[name] & second[name]
    added += second[name] - first[name]
    removed += first[name] - second[name]
print(f"picture: {added.count()} added and {removed.count()} removed shapes in the window")

layers = [
    ("frame", db.Region(window), 0xffffff, 0x404040, 1),
    ("kept", kept, 0xd0d4da, 0xd0d4da, 0),
    ("removed", removed, 0x3060c0, 0x3060c0, 0),
    ("added", added, 0xd02020, 0xd02020, 0),
]
view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
target = view.cellview(index).layout()
target.dbu = scale
picture_top = target.create_cell("counter_fix")
view.cellview(index).cell = picture_top
for number, (name, region, fill, frame, dither) in enumerate(layers):
    layer = target.layer(number + 1, 0, name)
    picture_top.shapes(layer).insert(region)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
image_width = int(globals().get("width", 1000))
view.save_image(png, image_width, int(image_width * (y2 - y1) / (x2 - x1)))
