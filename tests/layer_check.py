#!/usr/bin/env python3
# ==============================================================================
# layer_check.py : nothing on V7 or above, in layout, RC and IR
# ==============================================================================
"""Usage: layer_check.py [--platform DIR] [--kit DIR] [--tech-lef LEF] [--rules RULES]
                        [--signoff TOML] [--power TOML] GDS
       layer_check.py --write-bad OUT GDS
       layer_check.py --write-bad-lef OUT | --write-bad-rules OUT | --write-bad-power OUT

The removed layers are those that the kit's KLayout layer map names and the
derived seven-layer map does not. Every shape of the GDS, through the whole
hierarchy, is counted on their GDS layer numbers, whatever the datatype.

The derived technology LEF and the RC rules that extraction reads must name no
layer above M7, in the kit's order of layers. The IR run takes its feed point
layers from the power file, and its layers and resistances from the sign-off
configuration's [platform] LEF. That LEF and the RC rules of the sign-off
corners are held to the same test.

--write-bad copies GDS with one box added on the M8 layer number. The other
--write-bad options copy the technology LEF with the kit's M8 added, the RC
rules with the kit's first M8 section added, and the power file with its first
feed point moved to M8. Each is an input that the check must reject.
"""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REQUIRED = ["V7", "M8", "V8", "M9"]
TOP_METAL = 7
KIT_TECH_LEF = "lef/asap7_tech_1x_201209.lef"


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


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def lef_layers(path):
    """LAYER definitions of a LEF in order, with their TYPE."""
    if not path.is_file():
        fail(f"{path} not found")
    text = path.read_text()
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.M)
    if not layers:
        fail(f"{path} defines no layers")
    return text, layers


def layers_above(kit):
    """Layers that the kit stacks above M7."""
    _, layers = lef_layers(kit / KIT_TECH_LEF)
    names = [name for name, _ in layers]
    if f"M{TOP_METAL}" not in names:
        fail(f"{kit / KIT_TECH_LEF} has no M{TOP_METAL}")
    above = names[names.index(f"M{TOP_METAL}") + 1:]
    missing = [name for name in REQUIRED if name not in above]
    if missing:
        fail(f"the kit stacks no {', '.join(missing)} above M{TOP_METAL}")
    return above


def check_lef(path, above, label):
    """No definition of or reference to a layer above M7, outside comments."""
    text, layers = lef_layers(path)
    routing = [name for name, kind in layers if kind == "ROUTING"]
    words = re.compile(r"\b(" + "|".join(re.escape(name) for name in above) + r")\b")
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if words.search(code):
            found.append(f"line {number}: {code.strip()}")
    expected = [f"M{index}" for index in range(1, TOP_METAL + 1)]
    faults = found + ([f"routing layers {' '.join(routing)}"] if routing != expected else [])
    status = "PASS" if not faults else "FAIL"
    print(f"{status}  {label:<18} {len(found):>6} names above M{TOP_METAL}, "
          f"routing {routing[0]} to {routing[-1]}  {path}")
    for fault in faults[:5]:
        print(f"      {fault}")
    return not faults


def write_bad_lef(source, kit, target):
    text, _ = lef_layers(source)
    stock = (kit / KIT_TECH_LEF).read_text()
    block = re.search(r"^LAYER M8\s*\n.*?^END M8\s*$", stock, re.M | re.S)
    end = re.search(rf"^END M{TOP_METAL}\s*$", text, re.M)
    if not block or not end:
        fail(f"no M8 in {kit / KIT_TECH_LEF} or no END M{TOP_METAL} in {source}")
    target.write_text(text[:end.end()] + "\n\n" + block.group(0) + text[end.end():])
    print(f"wrote {target} with the kit's M8 after M{TOP_METAL}")


# ------------------------------------------------------------------------------
# RC rules
# ------------------------------------------------------------------------------

RULE_HEADER = re.compile(r"^Metal (\d+) (?:RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$")


def check_rules(path, label):
    """LayerCount and every metal that a section names, over or under, at most 7."""
    if not path.is_file():
        fail(f"{path} not found")
    lines = path.read_text().splitlines()
    counts = [int(line.split()[1]) for line in lines if re.match(r"^LayerCount\s+\d+\s*$", line)]
    if len(counts) != 1:
        fail(f"{path} holds {len(counts)} LayerCount lines")
    metals = set()
    faults = [f"LayerCount {counts[0]}"] if counts[0] > TOP_METAL else []
    for number, line in enumerate(lines, 1):
        match = RULE_HEADER.match(line)
        if not match:
            continue
        named = [int(match.group(1))] + [int(value) for value in re.findall(r"\d+", match.group(2))]
        metals.add(named[0])
        if max(named) > TOP_METAL:
            faults.append(f"line {number}: {line}")
    if not metals:
        fail(f"{path} holds no metal sections")
    status = "PASS" if not faults else "FAIL"
    print(f"{status}  {label:<18} LayerCount {counts[0]}, metals {min(metals)} to {max(metals)}  {path}")
    for fault in faults[:5]:
        print(f"      {fault}")
    return not faults


def write_bad_rules(source, kit, target):
    text = source.read_text()
    stock = (kit / "rcx_patterns.rules").read_text()
    section = re.search(r"^Metal 8 RESOVER\s*\n.*?(?=^Metal )", stock, re.M | re.S)
    end = re.search(r"^END DensityModel", text, re.M)
    if not section or not end:
        fail(f"no M8 section in the kit's rules or no END DensityModel in {source}")
    target.write_text(text[:end.start()] + section.group(0) + text[end.start():])
    print(f"wrote {target} with the kit's 'Metal 8 RESOVER' section")


# ------------------------------------------------------------------------------
# IR run
# ------------------------------------------------------------------------------

def read_toml(path):
    if not path.is_file():
        fail(f"{path} not found")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def signoff_config(path):
    """The configuration with its included files merged, as sign-off reads it."""
    config = read_toml(path)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        part = read_toml(ROOT / name)
        for key, value in part.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            elif isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            else:
                config.setdefault(key, value)
    return config


def check_feed_points(path, allowed, label):
    """Every feed point of the IR run on a kept metal."""
    power = read_toml(path).get("power", {})
    sources = power.get("sources", {})
    if not sources:
        fail(f"{path} gives the IR run no feed points")
    layers = {}
    for net, points in sources.items():
        for point in points:
            layers.setdefault(point[0], []).append(net)
    faults = [f"{len(nets)} feed points on {layer}" for layer, nets in sorted(layers.items())
              if layer not in allowed]
    total = sum(len(nets) for nets in layers.values())
    status = "PASS" if not faults else "FAIL"
    print(f"{status}  {label:<18} {total:>6} feed points on {' '.join(sorted(layers))}  {path}")
    for fault in faults:
        print(f"      {fault}")
    return not faults


def write_bad_power(source, target):
    text = source.read_text()
    moved, count = re.subn(rf'\["M{TOP_METAL}",', '["M8",', text, count=1)
    if not count:
        fail(f"{source} has no feed point on M{TOP_METAL}")
    target.write_text(moved)
    print(f"wrote {target} with its first feed point on M8")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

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
    parser.add_argument("gds", type=Path, nargs="?")
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7_7m")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--tech-lef", type=Path)
    parser.add_argument("--rules", type=Path)
    parser.add_argument("--signoff", type=Path, default=ROOT / "signoff/ring_stop.toml")
    parser.add_argument("--power", type=Path, default=ROOT / "signoff/ring_stop.power.toml")
    parser.add_argument("--write-bad", type=Path)
    parser.add_argument("--write-bad-lef", type=Path)
    parser.add_argument("--write-bad-rules", type=Path)
    parser.add_argument("--write-bad-power", type=Path)
    args = parser.parse_args()

    tech_lefs = sorted((args.platform / "lef").glob("*tech*.lef"))
    if args.tech_lef is None:
        if len(tech_lefs) != 1:
            fail(f"{args.platform / 'lef'} holds {len(tech_lefs)} technology LEFs")
        args.tech_lef = tech_lefs[0]
    if args.rules is None:
        args.rules = args.platform / "rcx_patterns.rules"

    if args.write_bad_lef:
        write_bad_lef(args.tech_lef, args.kit, args.write_bad_lef)
        return
    if args.write_bad_rules:
        write_bad_rules(args.rules, args.kit, args.write_bad_rules)
        return
    if args.write_bad_power:
        write_bad_power(args.power, args.write_bad_power)
        return
    if args.gds is None:
        parser.error("the GDS is required")

    removed = removed_layers(args.platform, args.kit)
    if args.write_bad:
        write_bad(args.gds, args.write_bad, removed["M8"])
        return

    # Layout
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
        print(f"FAIL  GDS                {failures} removed layers carry shapes in {args.gds}")

    # Technology and extraction
    above = layers_above(args.kit)
    passed = check_lef(args.tech_lef, above, "technology LEF")
    passed &= check_rules(args.rules, "RC rules")

    # IR run
    config = signoff_config(args.signoff)
    platform_lefs = [ROOT / name for name in config.get("platform", {}).get("lef", [])]
    ir_lefs = [path for path in platform_lefs if "tech" in path.name]
    if len(ir_lefs) != 1:
        fail(f"{args.signoff}: [platform] lef names {len(ir_lefs)} technology LEFs")
    passed &= check_lef(ir_lefs[0], above, "IR technology LEF")
    corner_rules = sorted({ROOT / corner["rcx"] for corner in config.get("corner", []) if "rcx" in corner})
    if not corner_rules:
        fail(f"{args.signoff} names no RC rules for its corners")
    for rules in corner_rules:
        passed &= check_rules(rules, "sign-off RC rules")
    _, routing = lef_layers(ir_lefs[0])
    allowed = {name for name, kind in routing if kind == "ROUTING"} - set(above)
    passed &= check_feed_points(args.power, allowed, "IR feed points")

    if failures or not passed:
        fail(f"a layer above M{TOP_METAL} is named or drawn (GDS {args.gds})")
    print(f"LAYER CHECK PASS: {len(removed)} removed layers empty in {args.gds}; technology LEF, "
          f"RC rules and IR layers name nothing above M{TOP_METAL}")


if __name__ == "__main__":
    main()
