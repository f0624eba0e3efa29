#!/usr/bin/env python3
# ==============================================================================
# derive_platform.py : ASAP7 platform cut to seven metal layers
# ==============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_VIAS = ["VIA78", "VIA89", "VIA9Pad"]
REMOVED_VIA_RULES = ["M8_M7", "M9_M8", "Pad_M9"]
TOP_METAL = 7
KIT_METALS = 10

KIT_TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TECH_LEF = "lef/asap7_tech_7m.lef"

# Files rewritten here; every other kit entry is linked
DERIVED = {
    "config.mk",
    "setRC.tcl",
    "fastroute.tcl",
    "rcx_patterns.rules",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "openRoad/make_tracks.tcl",
    KIT_TECH_LEF,
}

# The LibreLane setup describes the nine-layer stack for another flow
EXCLUDED = {"openlane"}

REMOVED_WORD = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")


def fail(message):
    sys.stderr.write(f"derive_platform: error: {message}\n")
    sys.exit(1)


def expect(condition, message):
    if not condition:
        fail(message)


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def strip_lef(text):
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)(\s+.*)?$")
    removed = {"LAYER": [], "VIA": [], "VIARULE": []}
    wanted = {"LAYER": REMOVED_LAYERS, "VIA": REMOVED_VIAS, "VIARULE": REMOVED_VIA_RULES}
    kept = []
    skipping = None

    for line in text.splitlines(keepends=True):
        if skipping:
            if re.match(rf"^END\s+{re.escape(skipping)}\s*$", line):
                skipping = None
            continue
        match = block_start.match(line.rstrip("\n"))
        if match and match.group(2) in wanted[match.group(1)]:
            removed[match.group(1)].append(match.group(2))
            skipping = match.group(2)
            continue
        kept.append(line)

    expect(skipping is None, f"technology LEF ends inside block {skipping}")
    for kind, names in wanted.items():
        expect(sorted(removed[kind]) == sorted(names),
               f"technology LEF: expected {kind} {names}, found {removed[kind]}")

    result = re.sub(r"\n{3,}", "\n\n", "".join(kept))
    leftover = [line for line in result.splitlines() if REMOVED_WORD.search(line)]
    expect(not leftover, f"technology LEF still names a removed layer: {leftover}")
    return result


# ------------------------------------------------------------------------------
# Tcl scripts
# ------------------------------------------------------------------------------

def strip_lines(text, name, expected):
    kept = []
    dropped = []
    for line in text.splitlines(keepends=True):
        if REMOVED_WORD.search(line):
            dropped.append(line.strip())
        else:
            kept.append(line)
    found = {word for line in dropped for word in REMOVED_WORD.findall(line)}
    expect(set(expected) <= found, f"{name}: expected lines for {expected}, found {sorted(found)}")
    return "".join(kept)


# ------------------------------------------------------------------------------
# OpenRCX rules
# ------------------------------------------------------------------------------

def strip_rcx(text):
    lines = text.splitlines()
    expect(f"LayerCount {KIT_METALS}" in lines, f"rcx_patterns.rules: no 'LayerCount {KIT_METALS}'")
    expect(sum(line.startswith("DensityModel") for line in lines) == 1,
           "rcx_patterns.rules: expected exactly one density model")

    section = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
    single = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$")
    pair = re.compile(r"^Metal (\d+) OVER (\d+) UNDER (\d+)$")
    empty_table = "WIDTH Table 0 entries: "

    # Split at every 'Metal' header, so each chunk is one header and its body
    head = []
    chunks = []
    tail = []
    for line in lines:
        if line.startswith("END DensityModel"):
            tail.append(line)
        elif tail:
            tail.append(line)
        elif line.startswith("Metal "):
            chunks.append([line])
        elif chunks:
            chunks[-1].append(line)
        else:
            head.append(line)
    expect(tail, "rcx_patterns.rules: no 'END DensityModel'")

    metals = set()
    kept = []
    for chunk in chunks:
        header = chunk[0]
        if match := section.match(header):
            metal, kind = int(match.group(1)), match.group(2)
            metals.add(metal)
            if metal > TOP_METAL:
                continue
            if metal == TOP_METAL and kind == "OVERUNDER":
                continue
            if metal == TOP_METAL and kind in ("UNDER", "DIAGUNDER"):
                expect(chunk[1].startswith("WIDTH Table"), f"rcx_patterns.rules: no width table after '{header}'")
                chunk = [header, empty_table, ""]
        elif match := single.match(header):
            metal, kind, other = int(match.group(1)), match.group(2), int(match.group(3))
            if metal > TOP_METAL or other > TOP_METAL:
                continue
        elif match := pair.match(header):
            metal, upper = int(match.group(1)), int(match.group(3))
            if metal > TOP_METAL or upper > TOP_METAL:
                continue
        else:
            fail(f"rcx_patterns.rules: unknown header '{header}'")
        kept.append(chunk)

    expect(metals == set(range(1, KIT_METALS + 1)), f"rcx_patterns.rules: metals {sorted(metals)}")
    head = [f"LayerCount {TOP_METAL}" if line == f"LayerCount {KIT_METALS}" else line for line in head]
    body = [line for chunk in kept for line in chunk]
    result = "\n".join(head + body + tail) + "\n"

    for line in result.splitlines():
        for number in re.findall(r"^Metal (\d+)|OVER (\d+)|UNDER (\d+)", line):
            values = [int(value) for value in number if value]
            expect(all(value <= TOP_METAL for value in values), f"rcx_patterns.rules: '{line}' remains")
    return result


# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------

def strip_lyt(text, base_path):
    names = "|".join(REMOVED_LAYERS)
    map_entry = re.compile(rf"'(?:{names})(?:\.[A-Z]+)? : \d+/\d+';?")
    entries = map_entry.findall(text)
    expect(len(entries) == 9, f"asap7.lyt: expected 9 layer-map entries to remove, found {len(entries)}")
    text = map_entry.sub("", text)
    text = text.replace(";')</layer-map>", "')</layer-map>")

    kept = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        if re.search(r"<(connection|symbols)>", line) and REMOVED_WORD.search(line):
            dropped += 1
            continue
        kept.append(line)
    expect(dropped == 8, f"asap7.lyt: expected 8 connectivity lines to remove, found {dropped}")
    text = "".join(kept)

    text, count = re.subn(r"<base-path>.*?</base-path>", f"<base-path>{base_path}/</base-path>", text)
    expect(count == 1, "asap7.lyt: no base-path")
    text, count = re.subn(r"<lef-files>.*?</lef-files>", f"<lef-files>{base_path.parent / TECH_LEF}</lef-files>", text)
    expect(count == 1, "asap7.lyt: no lef-files")

    leftover = [line.strip() for line in text.splitlines() if REMOVED_WORD.search(line)]
    expect(not leftover, f"asap7.lyt still names a removed layer: {leftover}")
    return text


def strip_lyp(text):
    block = re.compile(r" <properties>\n.*? </properties>\n", re.DOTALL)
    removed = []

    def keep(match):
        name = re.search(r"<name>(.*?)</name>", match.group(0))
        words = name.group(1).split() if name else []
        if len(words) >= 4 and words[3] in REMOVED_LAYERS:
            removed.append(name.group(1))
            return ""
        return match.group(0)

    text = block.sub(keep, text)
    expect(len(removed) == 19, f"asap7.lyp: expected 19 layer entries to remove, found {len(removed)}")
    leftover = [line.strip() for line in text.splitlines() if REMOVED_WORD.search(line)]
    expect(not leftover, f"asap7.lyp still names a removed layer: {leftover}")
    return text


# ------------------------------------------------------------------------------
# ORFS platform configuration
# ------------------------------------------------------------------------------

CONFIG = """\
# ==============================================================================
# config.mk : ASAP7 platform cut to seven metal layers
# ==============================================================================
# Written by scripts/derive_platform.py from the installed kit.

KIT_DIR := {kit}

include $(KIT_DIR)/config.mk

# Seven-layer technology
export TECH_LEF          = $(PLATFORM_DIR)/{tech_lef}
export SET_RC_TCL        = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export MAKE_TRACKS       = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export FASTROUTE_TCL     = $(PLATFORM_DIR)/fastroute.tcl

# Routing and grid end on M7
export MAX_ROUTING_LAYER = M7
"""


# ------------------------------------------------------------------------------
# Checks in OpenROAD
# ------------------------------------------------------------------------------

CHECK_TCL = """\
read_lef {tech}
foreach lef {{{cells}}} {{ read_lef $lef }}

set tech [[ord::get_db] getTech]
set names {{}}
foreach layer [$tech getLayers] {{ lappend names [$layer getName] }}
puts "LAYERS $names"
puts "ROUTING [$tech getRoutingLayerCount]"
set vias {{}}
foreach via [$tech getVias] {{ lappend vias [$via getName] }}
puts "VIAS $vias"
set rules {{}}
foreach rule [$tech getViaGenerateRules] {{ lappend rules [$rule getName] }}
puts "RULES $rules"
"""


def check_openroad(out_dir, kit_layers):
    cells = sorted(str(path) for path in (out_dir / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    cells += sorted(str(path) for path in (out_dir / "lef").glob("fakeregfile_*.lef"))
    expect(len(cells) >= 7, "cell and fakeregfile LEFs missing from the derived lef folder")

    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "check.tcl"
        script.write_text(CHECK_TCL.format(tech=out_dir / TECH_LEF, cells=" ".join(cells)))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                 capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad could not run: {error}")

    log = run.stdout + run.stderr
    (out_dir / "check_openroad.log").write_text(log)
    expect(run.returncode == 0, f"openroad read_lef failed (exit {run.returncode}), see check_openroad.log")
    expect(not re.search(r"\[(ERROR|WARNING) ODB", log), "read_lef reported problems, see check_openroad.log")

    found = {}
    for line in log.splitlines():
        key, _, value = line.partition(" ")
        if key in ("LAYERS", "ROUTING", "VIAS", "RULES"):
            found[key] = value.split()
    expect(len(found) == 4, "openroad check printed no results, see check_openroad.log")

    expected_layers = [name for name in kit_layers if name not in REMOVED_LAYERS]
    expect(found["LAYERS"] == expected_layers, f"layers {found['LAYERS']} differ from {expected_layers}")
    expect(found["ROUTING"] == [str(TOP_METAL)], f"routing layer count {found['ROUTING']}")
    names = found["LAYERS"] + found["VIAS"] + found["RULES"]
    expect(not any(REMOVED_WORD.fullmatch(name) for name in names), f"a removed name remains: {names}")
    expect(not set(REMOVED_VIAS) & set(found["VIAS"]), "a removed via remains")
    expect(not set(REMOVED_VIA_RULES) & set(found["RULES"]), "a removed via rule remains")
    return expected_layers


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def input_digest(kit_dir):
    # Content of every kit file read, the kit's entry names and this script
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    digest.update(str(kit_dir).encode())
    for name in sorted(DERIVED):
        expect((kit_dir / name).is_file(), f"kit file {kit_dir / name} is missing")
        digest.update(name.encode())
        digest.update((kit_dir / name).read_bytes())
    for entry in sorted(kit_dir.rglob("*")):
        digest.update(str(entry.relative_to(kit_dir)).encode())
    return digest.hexdigest()


def link_kit(kit_dir, out_dir):
    # Real folders where a derived file sits, links for everything else
    derived_dirs = {str(Path(name).parent) for name in DERIVED if "/" in name}
    for entry in sorted(kit_dir.iterdir()):
        name = entry.name
        if name in EXCLUDED or name in DERIVED:
            continue
        if name in derived_dirs:
            (out_dir / name).mkdir()
            for inner in sorted(entry.iterdir()):
                relative = f"{name}/{inner.name}"
                if relative not in DERIVED:
                    (out_dir / relative).symlink_to(inner)
        else:
            (out_dir / name).symlink_to(entry)


def derive(kit_dir, out_dir, final_dir):
    kit_lef = (kit_dir / KIT_TECH_LEF).read_text()
    kit_layers = re.findall(r"^LAYER\s+(\S+)\s*$", kit_lef, re.MULTILINE)
    expect(kit_layers[-7:] == ["M7", "V7", "M8", "V8", "M9", "V9", "Pad"],
           f"kit layer stack ends {kit_layers[-7:]}")

    link_kit(kit_dir, out_dir)
    (out_dir / TECH_LEF).write_text(strip_lef(kit_lef))

    set_rc = (kit_dir / "setRC.tcl").read_text()
    (out_dir / "setRC.tcl").write_text(strip_lines(set_rc, "setRC.tcl", ["V7", "V8"]))

    tracks = (kit_dir / "openRoad/make_tracks.tcl").read_text()
    (out_dir / "openRoad/make_tracks.tcl").write_text(strip_lines(tracks, "make_tracks.tcl", ["M8", "M9", "Pad"]))

    fastroute = (kit_dir / "fastroute.tcl").read_text()
    (out_dir / "fastroute.tcl").write_text(strip_lines(fastroute, "fastroute.tcl", []))

    rcx = (kit_dir / "rcx_patterns.rules").read_text()
    (out_dir / "rcx_patterns.rules").write_text(strip_rcx(rcx))

    lyt = (kit_dir / "KLayout/asap7.lyt").read_text()
    (out_dir / "KLayout/asap7.lyt").write_text(strip_lyt(lyt, final_dir / "KLayout"))
    lyp = (kit_dir / "KLayout/asap7.lyp").read_text()
    (out_dir / "KLayout/asap7.lyp").write_text(strip_lyp(lyp))

    (out_dir / "config.mk").write_text(CONFIG.format(kit=kit_dir, tech_lef=TECH_LEF))

    layers = check_openroad(out_dir, kit_layers)
    for path in sorted(out_dir.rglob("*")):
        if path.is_symlink() or not path.is_file() or path.suffix == ".log":
            continue
        expect(not REMOVED_WORD.search(path.read_text()), f"{path.name} names a removed layer")
    return layers


def main():
    parser = argparse.ArgumentParser(description="Derive the seven-layer ASAP7 platform.")
    parser.add_argument("output", type=Path, help="platform folder to write")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    expect(flow_home, "FLOW_HOME is not set")
    kit_dir = Path(flow_home).resolve() / "platforms" / "asap7"
    expect(kit_dir.is_dir(), f"no ASAP7 platform at {kit_dir}")

    out_dir = arguments.output.resolve()
    stamp = out_dir / ".inputs.sha256"
    digest = input_digest(kit_dir)
    if stamp.is_file() and stamp.read_text().strip() == digest:
        print(f"derive_platform: {out_dir} is up to date")
        return

    # Build beside the old folder and swap only after every check passed
    staging = out_dir.with_name(out_dir.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    layers = derive(kit_dir, staging, out_dir)
    (staging / ".inputs.sha256").write_text(digest + "\n")
    shutil.rmtree(out_dir, ignore_errors=True)
    staging.rename(out_dir)
    print(f"derive_platform: wrote {out_dir} with layers {' '.join(layers)}")


if __name__ == "__main__":
    main()
