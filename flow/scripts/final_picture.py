# ==============================================================================
# final_picture.py : README picture of the final layout
# ==============================================================================
# klayout -zz -r flow/scripts/final_picture.py -rd def=6_final.def
#   -rd lefs="tech.lef cells.lef ..." -rd feed=feed_points.toml -rd png=out.png

import re

import klayout.db as db
import klayout.lay as lay

# Outlines from the LEF sizes, since the macros' views hold no shapes
sizes = {}
for path in lefs.split():
    with open(path) as handle:
        text = handle.read()
    for name, size_x, size_y in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S):
        sizes[name] = (float(size_x), float(size_y))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
source = db.Layout()
source.read(globals()["def"], options)
top = source.top_cell()
scale = source.dbu

# Standard cells as one merged area, fillers and taps left out. The DEF
# point is the lower left corner of the placed outline.
with open(globals()["def"]) as handle:
    text = handle.read()
components = re.findall(r"^\s*- \S+ (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
cells = db.Region()
macros = db.Region()
for name, x, y, orientation in components:
    if name not in sizes or name.startswith(("FILLER", "TAPCELL")):
        continue
    size_x, size_y = sizes[name]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + size_x, int(y) / units + size_y)
    if name.startswith("fakeregfile"):
        macros.insert(box.to_itype(scale))
    else:
        cells.insert(box.to_itype(scale))
cells.merge()
print(f"picture: {cells.count()} cell areas, {macros.count()} macros")

# M7 straps from the power nets
m7 = db.Region()
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name.startswith("M7") and "PIN" not in info.name and "LABEL" not in info.name:
        m7.insert(top.begin_shapes_rec(index))
m7.merge()

feed_points = db.Region()
half = int(0.6 / scale)
with open(feed) as handle:
    for x, y in re.findall(r'\["M7",\s*([0-9.]+),\s*([0-9.]+)\]', handle.read()):
        cx, cy = int(float(x) / scale), int(float(y) / scale)
        feed_points.insert(db.Box(cx - half, cy - half, cx + half, cy + half))

# Picture layout
layers = [
    ("die", db.Region(top.bbox()), 0xffffff, 0x404040, 1),
    ("cells", cells, 0xb8c4d0, 0xb8c4d0, 0),
    ("macros", macros, 0x5a6f8a, 0x2e3d52, 0),
    ("M7", m7, 0xd9822b, 0xd9822b, 0),
    ("feed", feed_points, 0xc0202a, 0xc0202a, 0),
]
view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
target = view.cellview(index).layout()
target.dbu = scale
picture_top = target.create_cell("ring_stop")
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
view.save_image(png, image_width, image_width // 2)
