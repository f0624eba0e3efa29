#!/usr/bin/env python3
# ==============================================================================
# spacing_check.py : no two M1, M2 or M3 edges closer than 18 nm, whole die
# ==============================================================================
"""Usage: spacing_check.py [--platform DIR] [--layers M1,M2,M3] [--report FILE] GDS
       spacing_check.py --write-bad OUT GDS
       spacing_check.py --negative OUT
       spacing_check.py --self-test DIR
       spacing_check.py --picture PNG --box "X1 Y1 X2 Y2" GDS

The ASAP7 design rule manual, section 3.12 (table "M1-M3 design rules"),
asks at least 18 nm between two M1, M2 or M3 edges when both are longer than
36 nm (M1.S.1), and more where an edge is shorter: 25 nm tip to side (M1.S.2),
27 and 31 nm tip to tip (M1.S.3 to M1.S.5), 20 nm corner to corner (M1.S.6).
The same rules hold on M2 and M3. So a gap under 18 nm breaks one of them
whatever the lengths of its edges.

The check reads every shape of the layer on its drawing datatype through the
whole hierarchy, merges them and measures every gap, with the Euclidean
metric, over the whole die: edges of any length, corners included. Each gap
under 18 nm is a fault, with its place (the centre of the gap, in um) and its
width. The longer tip rules are not measured here.

--write-bad copies the GDS with, on each checked layer, two 18 nm bars tip to
tip 12 nm apart and one bar whose tip stops 12 nm from the side of a long
bar, at a place with no shape of that layer within 0.5 um. The check must
fail on the copy, on each layer.

--self-test writes a small layout with the same pairs at 18 nm (it must pass)
and at 12 nm (it must fail), and runs the check on both.

--picture draws M2 (blue) and M3 (green) in a window of the GDS, given in
um, with a red ring around each gap under 18 nm on either layer.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SPACE_NM = 18
LAYERS = ["M1", "M2", "M3"]
BAD_GAP_NM = 12
SHOWN = 20


def fail(message):
    print(f"SPACING CHECK FAIL: {message}")
    sys.exit(1)


def layer_numbers(platform):
    """Drawing layer and datatype of each metal, from the platform's KLayout layer map."""
    lyt = platform / "KLayout" / "asap7.lyt"
    if not lyt.is_file():
        fail(f"{lyt} not found")
    found = {}
    for entry in re.findall(r"layer_map\(([^)]*)\)", lyt.read_text()):
        for name, number, datatype in re.findall(r"'([A-Za-z0-9_]+)\s*:\s*(\d+)/(\d+)'", entry):
            found[name] = (int(number), int(datatype))
    if not found:
        fail(f"{lyt} holds no layer map")
    return found


def load(path):
    if not path.is_file():
        fail(f"{path} not found")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_region(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return None
    return db.Region(top.begin_shapes_rec(index))


def gaps(region, dbu, space_nm):
    """Every gap under space_nm, as (x um, y um, gap nm), sorted by place. The
    edge pairs of one gap (two at a corner) touch, and count once."""
    limit = int(round(space_nm * 1e-3 / dbu))
    pairs = region.space_check(limit, False, db.Metrics.Euclidian)
    measured = [(pair.bbox(), pair.distance() * dbu * 1e3) for pair in pairs.each()]
    found = []
    for piece in pairs.polygons(1).merged().each():
        box = piece.bbox()
        gap = min(width for pair_box, width in measured if box.contains(pair_box.center()))
        centre = box.center()
        found.append((centre.x * dbu, centre.y * dbu, gap))
    return sorted(found)


def check(gds, numbers, layers, report):
    """The layers with a gap under the limit; all are printed."""
    layout, top = load(gds)
    dbu = layout.dbu
    lines = []
    failed = []
    for name in layers:
        if name not in numbers:
            fail(f"the layer map has no {name}")
        region = layer_region(layout, top, *numbers[name])
        if region is None or region.is_empty():
            fail(f"{gds} has no shape on {name} ({numbers[name][0]}/{numbers[name][1]})")
        found = gaps(region, dbu, SPACE_NM)
        status = "PASS" if not found else "FAIL"
        if found:
            failed.append(name)
        smallest = f", smallest {min(gap for _, _, gap in found):.1f} nm" if found else ""
        print(f"{status}  {name:<3} {region.count():>9} shapes, {len(found):>5} gaps under {SPACE_NM} nm{smallest}")
        for x, y, gap in found[:SHOWN]:
            print(f"      {name} ({x:.3f}, {y:.3f}) um  {gap:.1f} nm")
        if len(found) > SHOWN:
            print(f"      ... {len(found) - SHOWN} more in the report")
        lines += [f"{name} {x:.3f} {y:.3f} {gap:.1f}\n" for x, y, gap in found]
    if report:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(f"# layer x_um y_um gap_nm: every gap under {SPACE_NM} nm in {gds}\n" + "".join(lines))
        print(f"gaps written to {report}")
    if failed:
        print(f"SPACING CHECK FAIL: gaps under {SPACE_NM} nm on {', '.join(failed)} in {gds}")
    else:
        print(f"SPACING CHECK PASS: no gap under {SPACE_NM} nm on {', '.join(layers)} in {gds}")
    return failed


# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

def bad_pairs(x, y, gap, unit):
    """Two 18 x 30 nm bars tip to tip, a bar whose tip faces the side of a
    200 nm bar, and two bars corner to corner, each pair gap nm apart, from
    (x, y); unit is the number of database units in 1 nm."""
    step = int(gap / 2 ** 0.5 + 0.5)
    bars = [
        (0, 0, 30, 18),
        (30 + gap, 0, 60 + gap, 18),
        (0, 100, 200, 118),
        (85, 118 + gap, 103, 148 + gap),
        (300, 0, 330, 18),
        (330 + step, 18 + step, 360 + step, 36 + step),
    ]
    return [db.Box(x + left * unit, y + bottom * unit, x + right * unit, y + top * unit)
            for left, bottom, right, top in bars]


def clear_place(region, box, dbu):
    """A point inside box with no shape of the region within 0.5 um."""
    margin = int(round(0.5 / dbu))
    step = int(round(2.0 / dbu))
    for y in range(box.bottom + margin, box.top - margin, step):
        for x in range(box.left + margin, box.right - margin, step):
            probe = db.Region(db.Box(x - margin, y - margin, x + margin, y + margin))
            if (region & probe).is_empty():
                return x, y
    return None


def write_bad(gds, target, numbers, layers):
    layout, top = load(gds)
    dbu = layout.dbu
    unit = round(0.001 / dbu)
    if abs(unit * dbu - 0.001) > 1e-12:
        fail(f"{gds}: 1 nm is not a whole number of database units of {dbu} um")
    die = top.dbbox()
    die_box = db.Box(int(die.left / dbu), int(die.bottom / dbu), int(die.right / dbu), int(die.top / dbu))
    added = []
    for name in layers:
        number, datatype = numbers[name]
        region = layer_region(layout, top, number, datatype) or db.Region()
        place = clear_place(region, die_box, dbu)
        if place is None:
            fail(f"no clear place on {name} in {gds}")
        index = layout.layer(number, datatype)
        bars = db.Region()
        for box in bad_pairs(*place, BAD_GAP_NM, unit):
            top.shapes(index).insert(box)
            bars.insert(box)
        for x, y, gap in gaps(bars, dbu, SPACE_NM):
            added.append(f"{name} {x:.3f} {y:.3f} {gap:.1f}\n")
        print(f"{name}: bars {BAD_GAP_NM} nm apart at ({place[0] * dbu:.3f}, {place[1] * dbu:.3f}) um")
    layout.write(str(target))
    Path(f"{target}.added").write_text("".join(added))
    print(f"wrote {target} and the {len(added)} gaps it adds to {target}.added")


def negative(target, numbers, layers):
    """The copy must fail, and every gap that write_bad added must be found."""
    listed = Path(f"{target}.added")
    if not listed.is_file():
        fail(f"{listed} not found")
    added = [line.split() for line in listed.read_text().splitlines()]
    report = Path(f"{target}.gaps")
    failed = check(target, numbers, layers, report)
    found = [line.split() for line in report.read_text().splitlines()[1:]]
    missed = [entry for entry in added
              if not any(each[0] == entry[0] and abs(float(each[1]) - float(entry[1])) < 0.002
                         and abs(float(each[2]) - float(entry[2])) < 0.002 for each in found)]
    for name, x, y, gap in missed:
        print(f"      added gap not found: {name} ({x}, {y}) um {gap} nm")
    unseen = sorted({entry[0] for entry in added} - set(failed))
    if missed or unseen or len(added) != 3 * len(layers):
        print(f"negative spacing check: not caught, {len(missed)} of {len(added)} added gaps missed")
        return False
    print(f"negative spacing check: failed as it must, and found all {len(added)} added gaps "
          f"on {', '.join(layers)}")
    return True


def self_test(folder, numbers, layers):
    """Clean pairs at 18 nm must pass, the same pairs at 12 nm must fail."""
    folder.mkdir(parents=True, exist_ok=True)
    results = {}
    for label, gap in (("good", SPACE_NM), ("bad", BAD_GAP_NM)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("spacing_self_test")
        for offset, name in enumerate(layers):
            index = layout.layer(*numbers[name])
            for box in bad_pairs(offset * 1000, 0, gap, 1):
                top.shapes(index).insert(box)
        path = folder / f"{label}.gds"
        layout.write(str(path))
        print(f"--- {label}: pairs {gap} nm apart on {', '.join(layers)}")
        results[label] = check(path, numbers, layers, None)
    if not results["good"] and results["bad"] == layers:
        print("spacing self-test: the 18 nm layout passed, and the 12 nm layout failed on every layer, as they must")
        return True
    print(f"SPACING CHECK FAIL: self-test: the 18 nm layout failed on {results['good'] or 'no layer'}, "
          f"the 12 nm layout on {results['bad'] or 'no layer'}")
    return False


def picture(gds, numbers, box, png):
    import klayout.lay as lay

    layout, top = load(gds)
    dbu = layout.dbu
    x1, y1, x2, y2 = (float(value) for value in box.split())
    window = db.DBox(x1, y1, x2, y2).to_itype(dbu)
    clip = db.Region(window)
    drawn = []
    rings = db.Region()
    ring = int(round(0.05 / dbu))
    for name, fill in (("M2", 0x4070d0), ("M3", 0x40a060)):
        index = layout.find_layer(*numbers[name])
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, window))
        drawn.append((name, region & clip, fill))
        for x, y, _ in gaps(region, dbu, SPACE_NM):
            centre = db.DPoint(x, y).to_itype(dbu)
            outer = db.Box(centre.x - 2 * ring, centre.y - 2 * ring, centre.x + 2 * ring, centre.y + 2 * ring)
            rings += db.Region(outer) - db.Region(outer.enlarged(-ring // 2, -ring // 2))
    view = lay.LayoutView()
    cellview = view.create_layout(True)
    view.active_cellview_index = cellview
    target = view.cellview(cellview).layout()
    target.dbu = dbu
    picture_top = target.create_cell("spacing")
    view.cellview(cellview).cell = picture_top
    layers = [("frame", clip, 0xffffff, 0x404040, 1)] + [(name, region, fill, fill, 2) for name, region, fill in drawn]
    layers.append(("gap", rings & clip, 0xe02020, 0xe02020, 0))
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
    view.save_image(str(png), 1000, int(1000 * (y2 - y1) / (x2 - x1)))
    print(f"wrote {png}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path, nargs="?")
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7_7m")
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--report", type=Path)
    parser.add_argument("--write-bad", type=Path)
    parser.add_argument("--negative", type=Path)
    parser.add_argument("--self-test", type=Path)
    parser.add_argument("--picture", type=Path)
    parser.add_argument("--box")
    args = parser.parse_args()

    numbers = layer_numbers(args.platform)
    layers = [name for name in args.layers.split(",") if name]
    unknown = [name for name in layers if name not in LAYERS]
    if unknown:
        fail(f"the 18 nm rule is not the floor of {', '.join(unknown)}")
    if args.self_test:
        sys.exit(0 if self_test(args.self_test, numbers, layers) else 1)
    if args.negative:
        sys.exit(0 if negative(args.negative, numbers, layers) else 1)
    if args.gds is None:
        parser.error("the GDS is required")
    if args.write_bad:
        write_bad(args.gds, args.write_bad, numbers, layers)
        return
    if args.picture:
        if not args.box:
            parser.error("--picture needs --box")
        picture(args.gds, numbers, args.box, args.picture)
        return
    sys.exit(1 if check(args.gds, numbers, layers, args.report) else 0)


if __name__ == "__main__":
    main()
