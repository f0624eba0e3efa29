#!/usr/bin/env python3
# =============================================================================
# mask_diff.py : masks changed between two GDS files
# =============================================================================

# Run with $PYTHON_EXE (klayout module). Flattens both top cells and XORs
# every layer and datatype that either file holds. A layer whose XOR is empty
# is unchanged; the others are the masks to remake. Exit 1 when a layer that
# --held names changed, or when a file cannot be read.

import argparse
import sys

import klayout.db as db

NAMES = {
    (18, 0): "V0", (19, 0): "M1", (21, 0): "V1", (20, 0): "M2", (25, 0): "V2", (30, 0): "M3",
    (35, 0): "V3", (40, 0): "M4", (45, 0): "V4", (50, 0): "M5", (55, 0): "V5", (60, 0): "M6",
    (65, 0): "V6", (70, 0): "M7",
}


def layer_name(key):
    if key in NAMES:
        return NAMES[key]
    base = NAMES.get((key[0], 0))
    return f"{base}.{key[1]}" if base else f"{key[0]}/{key[1]}"


def regions(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        found[(info.layer, info.datatype)] = region
    return found, layout.dbu


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files, layer by layer")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", default="", help="layers that must not change, such as M5,M6,M7,V4,V5,V6")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    try:
        before, dbu = regions(args.before)
        after, _ = regions(args.after)
    except Exception as error:
        print(f"MASK DIFF FAIL: {error}")
        return 1

    held = {name for name in args.held.split(",") if name}
    lines = [f"{'layer':<10} {'gds':<7} {'before':>9} {'after':>9} {'xor shapes':>10} {'xor area um2':>12}  verdict"]
    changed = []
    failed = []
    for key in sorted(set(before) | set(after)):
        first = before.get(key, db.Region())
        second = after.get(key, db.Region())
        difference = first ^ second
        shapes = difference.count()
        area = difference.area() * dbu * dbu
        name = layer_name(key)
        if shapes:
            changed.append(name)
        verdict = "changed" if shapes else "same"
        if shapes and name in held:
            verdict = "CHANGED, held"
            failed.append(name)
        lines.append(f"{name:<10} {key[0]:>3}/{key[1]:<3} {first.count():>9} {second.count():>9} "
                     f"{shapes:>10} {area:>12.4f}  {verdict}")
    missing = sorted(name for name in held if name not in {layer_name(key) for key in set(before) | set(after)})
    lines.append("")
    lines.append(f"Masks changed: {' '.join(changed) if changed else 'none'}")
    if missing:
        lines.append(f"Held layers absent from both files: {' '.join(missing)}")
    verdict = "MASK DIFF FAIL" if failed else "MASK DIFF PASS"
    lines.append(f"{verdict}" + (f" (held layers changed: {' '.join(failed)})" if failed else
                                 f" (held layers unchanged: {' '.join(sorted(held)) or 'none named'})"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
