#!/usr/bin/env python3
# ==============================================================================
# abutment_check.py : ring pins of two abutted stops meet
# ==============================================================================
"""Usage: abutment_check.py [--rtl DIR] LEF
       abutment_check.py --write-bad OUT LEF

Stop A is placed at the origin and stop B one outline width to its east, so
A's east edge lies on B's west edge. Every ring_cw_out bit of A must meet the
ring_cw_in bit of B, and every ring_ccw_out bit of B the ring_ccw_in bit of A:
same layer, same y range to the database unit, both shapes on the shared edge.
The ring ports and their widths are read from the RTL. --write-bad copies LEF
with ring_cw_out_dat[0] moved up by one database unit, as the input that the
check must reject.
"""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MOVED_PIN = "ring_cw_out_dat[0]"


def fail(message):
    print(f"ABUTMENT CHECK FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# RTL ports
# ------------------------------------------------------------------------------

def ring_ports(rtl):
    """Ring port name to width, from the package widths and the top's ports."""
    package = rtl / "ring_stop_pkg.sv"
    top = rtl / "ring_stop.sv"
    for path in (package, top):
        if not path.is_file():
            fail(f"{path} not found")
    widths = {name: int(value) for name, value in
              re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", package.read_text())}
    ports = {}
    for direction, size, name in re.findall(
            r"^\s*(input|output)\s+logic\s+\[(\w+)-1:0\]\s+(ring_\w+)\s*[,)]", top.read_text(), re.M):
        if size not in widths:
            fail(f"{name}: width {size} not found in {package}")
        ports[name] = (direction, widths[size])
    if not ports:
        fail(f"no ring ports found in {top}")
    return ports


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    """Outline and {pin: [(layer, x0, y0, x1, y1)]} in database units."""
    if not path.is_file():
        fail(f"{path} not found")
    text = path.read_text()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not units or not size:
        fail(f"{path} has no units or no SIZE")
    scale = int(units.group(1))

    def dbu(value):
        number = Decimal(value) * scale
        if number != number.to_integral_value():
            fail(f"{path}: {value} is off the {scale} per um grid")
        return int(number)

    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (dbu(word) for word in words[1:5])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = shapes
    if not pins:
        fail(f"{path} holds no pins")
    return (dbu(size.group(1)), dbu(size.group(2))), pins, text


def write_bad(source, target):
    _, pins, text = read_lef(source)
    if MOVED_PIN not in pins:
        fail(f"{source} has no pin {MOVED_PIN}")
    block = re.search(rf"^\s*PIN\s+{re.escape(MOVED_PIN)}\s*\n.*?^\s*END\s+{re.escape(MOVED_PIN)}\s*$",
                      text, re.M | re.S)
    scale = int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", text).group(1))
    step = Decimal(1) / scale

    def move(match):
        x0, y0, x1, y1 = (Decimal(word) for word in match.group(2).split())
        return f"{match.group(1)}{x0} {y0 + step} {x1} {y1 + step}{match.group(3)}"

    moved = re.sub(r"(RECT\s+)(\S+\s+\S+\s+\S+\s+\S+)(\s*;)", move, block.group(0))
    target.write_text(text[:block.start()] + moved + text[block.end():])
    print(f"wrote {target} with {MOVED_PIN} moved up by {step} um")


# ------------------------------------------------------------------------------
# Abutment
# ------------------------------------------------------------------------------

def edge_shape(pins, name, edge, width):
    """The single shape of a pin, which must touch the given edge."""
    shapes = pins.get(name)
    if not shapes:
        return None, "missing"
    if len(shapes) != 1:
        return None, f"{len(shapes)} shapes"
    layer, x0, y0, x1, y1 = shapes[0]
    if edge == "west" and x0 != 0:
        return None, f"not on the west edge (x {x0})"
    if edge == "east" and x1 != width:
        return None, f"not on the east edge (x {x1})"
    return shapes[0], None


def check_direction(pins, ports, width, driver, receiver, source_edge, label):
    """Outputs on source_edge of one stop against inputs on the other edge of the next."""
    target_edge = "west" if source_edge == "east" else "east"
    pairs = 0
    faults = []
    for port, (direction, bits) in sorted(ports.items()):
        if not port.startswith(driver):
            continue
        if direction != "output":
            faults.append(f"{port} is an {direction}")
            continue
        partner = receiver + port[len(driver):]
        if ports.get(partner, ("", 0)) != ("input", bits):
            faults.append(f"{partner} is no {bits}-bit input")
            continue
        for bit in range(bits):
            out_name, in_name = f"{port}[{bit}]", f"{partner}[{bit}]"
            out_shape, out_fault = edge_shape(pins, out_name, source_edge, width)
            in_shape, in_fault = edge_shape(pins, in_name, target_edge, width)
            if out_fault or in_fault:
                faults.append(f"{out_name}: {out_fault}" if out_fault else f"{in_name}: {in_fault}")
                continue
            if out_shape[0] != in_shape[0]:
                faults.append(f"{out_name} on {out_shape[0]}, {in_name} on {in_shape[0]}")
            elif out_shape[2:5:2] != in_shape[2:5:2]:
                faults.append(f"{out_name} y {out_shape[2]}..{out_shape[4]}, "
                              f"{in_name} y {in_shape[2]}..{in_shape[4]}")
            pairs += 1
    status = "PASS" if pairs and not faults else "FAIL"
    print(f"{status}  {label:<34} {pairs:>5} pairs {len(faults):>5} faults")
    for fault in faults[:10]:
        print(f"      {fault}")
    return pairs, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--write-bad", type=Path)
    args = parser.parse_args()

    if args.write_bad:
        write_bad(args.lef, args.write_bad)
        return

    ports = ring_ports(args.rtl)
    (width, height), pins, _ = read_lef(args.lef)
    expected = sum(bits for direction, bits in ports.values() if direction == "output")
    print(f"INFO  outline {width} x {height} dbu, {len(pins)} pins, {expected} ring outputs in the RTL")

    # A's east edge abuts B's west edge. Clockwise leaves A east into B, and
    # counterclockwise leaves B west into A.
    total = 0
    failures = []
    for driver, receiver, edge, label in (
            ("ring_cw_out_", "ring_cw_in_", "east", "A ring_cw_out  -> B ring_cw_in"),
            ("ring_ccw_out_", "ring_ccw_in_", "west", "B ring_ccw_out -> A ring_ccw_in")):
        pairs, faults = check_direction(pins, ports, width, driver, receiver, edge, label)
        total += pairs
        failures += faults

    if total != expected:
        failures.append(f"{total} pairs checked for {expected} ring outputs")
    if failures:
        fail(f"{len(failures)} faults in {args.lef}")
    print(f"ABUTMENT CHECK PASS: {total} ring pin pairs meet in {args.lef}")


if __name__ == "__main__":
    main()
