#!/usr/bin/env python3
# ==============================================================================
# layer_check.py : no GDS shape on V7 or above
# ==============================================================================
"""Usage: layer_check.py [--platform DIR] [--kit DIR] GDS
       layer_check.py --write-bad OUT GDS

The removed layers are those that the kit's KLayout layer map names and the
derived seven-layer map does not. Every shape of the GDS, through the whole
hierarchy, is counted on their GDS layer numbers, whatever the datatype.
--write-bad copies GDS with one box added on the M8 layer number, as the
input that the check must reject.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REQUIRED = ["V7", "M8", "V8", "M9"]


def fail(message):
    print(f"LAYER CHECK FAIL: {message}")
    sys.exit(1)


def layer_map(lyt):
    """Layer names to GDS layer numbers, from the LEF/DEF map of a .lyt."""
    if not lyt.is_file():
        fail(f"{lyt} not found")
    text = lyt.read_text()
    found = {}
    for entry in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, number in re.findall(r"'([A-Za-z0-9_]+)\s*:\s*(\d+)/\d+'", entry):
            found[name] = int(number)
    if not found:
        fail(f"{lyt} holds no layer map")
    return found


def removed_layers(platform, kit):
    derived = layer_map(platform / "KLayout" / "asap7.lyt")
    stock = layer_map(kit / "KLayout" / "asap7.lyt")
    removed = {name: number for name, number in stock.items() if name not in derived}
    missing = [name for name in REQUIRED if name not in removed]
    if missing:
        fail(f"the derived layer map still names {', '.join(missing)}")
    kept = set(derived.values())
    clash = [name for name, number in removed.items() if number in kept]
    if clash:
        fail(f"removed layers {', '.join(clash)} share a number with a kept layer")
    return removed


def load(path):
    import klayout.db as db

    if not path.is_file():
        fail(f"{path} not found")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return db, layout, tops[0]


def write_bad(source, target, number):
    db, layout, top = load(source)
    layer = layout.layer(number, 0)
    top.shapes(layer).insert(db.Box(0, 0, int(1 / layout.dbu), int(1 / layout.dbu)))
    layout.write(str(target))
    print(f"wrote {target} with one 1 um box on GDS layer {number}/0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7_7m")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--write-bad", type=Path)
    args = parser.parse_args()

    removed = removed_layers(args.platform, args.kit)
    if args.write_bad:
        write_bad(args.gds, args.write_bad, removed["M8"])
        return

    _, layout, top = load(args.gds)
    failures = 0
    for name, number in sorted(removed.items(), key=lambda item: item[1]):
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer != number:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        status = "PASS" if count == 0 else "FAIL"
        failures += count > 0
        print(f"{status}  {name:<4} GDS layer {number:<3} {count:>8} shapes")

    if failures:
        fail(f"{failures} removed layers carry shapes in {args.gds}")
    print(f"LAYER CHECK PASS: {len(removed)} removed layers empty in {args.gds}")


if __name__ == "__main__":
    main()
