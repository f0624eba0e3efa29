# =============================================================================
# chain_links.py : routed wire from scan pins to chain ends
# =============================================================================

# Run by openroad -python with CHECK_DB and REPORT_DIR set. Follows each
# scan_in port through its buffers to the first flop's SI, and each scan_out
# port back through its buffers to the last flop's QN, adding up the routed
# wire of every net on the way.

import os
import sys

import odb


def fail(message):
    print(f"CHAIN LINKS FAIL: {message}")
    sys.exit(1)


database_path = os.environ.get("CHECK_DB", "")
report_dir = os.environ.get("REPORT_DIR", "")
if not os.path.isfile(database_path) or not report_dir:
    fail("CHECK_DB or REPORT_DIR is not set to an existing database and folder")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def wire_um(net):
    wire = net.getWire()
    if wire is None:
        fail(f"{net.getName()} has no routed wire")
    return wire.getLength() / units


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


# Links
rows = []
for chain in range(16):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        fail(f"scan_in[{chain}] is missing")
    net = port.getNet()
    in_wire = wire_um(net)
    in_buffers = 0
    first = None
    while first is None:
        following = None
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            if term.getMTerm().getName() == "SI":
                first = term.getInst().getName()
            elif is_buffer(term.getInst()):
                following = term.getInst().findITerm("Y").getNet()
        if first is not None:
            break
        in_buffers += 1
        if following is None or in_buffers > 8:
            fail(f"scan_in[{chain}] reaches no SI pin")
        net = following
        in_wire += wire_um(net)

    port = block.findBTerm(f"scan_out[{chain}]")
    if port is None or port.getNet() is None:
        fail(f"scan_out[{chain}] is missing")
    net = port.getNet()
    out_wire = wire_um(net)
    out_buffers = 0
    last = None
    while last is None:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            fail(f"scan_out[{chain}] has no driver")
        driver = drivers[0]
        if driver.getMTerm().getName() == "QN":
            last = driver.getInst().getName()
            break
        out_buffers += 1
        if not is_buffer(driver.getInst()) or out_buffers > 8:
            fail(f"scan_out[{chain}] reaches no QN pin")
        net = driver.getInst().findITerm("A").getNet()
        out_wire += wire_um(net)
    rows.append((chain, in_wire, in_buffers, first, out_wire, out_buffers, last))

lines = [f"Routed wire from the scan pins to the chain ends, {os.path.basename(database_path)}",
         f"{'chain':<6} {'in um':>9} {'buffers':>8}  {'first flop':<44} {'out um':>9} {'buffers':>8}  last flop"]
for chain, in_wire, in_buffers, first, out_wire, out_buffers, last in rows:
    lines.append(f"{chain:<6d} {in_wire:9.1f} {in_buffers:8d}  {first:<44} {out_wire:9.1f} {out_buffers:8d}  {last}")
lines.append(f"Longest          {max(row[1] for row in rows):.1f} um to a first flop, "
             f"{max(row[4] for row in rows):.1f} um from a last flop")
with open(os.path.join(report_dir, "chain_links.rpt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
