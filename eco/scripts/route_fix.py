# =============================================================================
# route_fix.py : route the fix's nets, every other wire held
# =============================================================================

# Run by openroad -python. The router moves neighbours of the nets it routes,
# so every wire that the fix leaves alone is taken off the router's view: its
# dbWire is detached from the net and its shapes are drawn as special wiring,
# which the router treats as fixed obstructions. Once the nets whose pins
# changed are routed on M2 to M4, the special shapes are removed and each
# original dbWire is attached to its net again, so those wires are the
# release 1.3 objects themselves.

import os
import re
import sys

import odb
import openroad

NEEDED = ["ECO_BASE_DB", "ECO_MAP_DB", "ECO_ROUTE_DB", "ECO_REPORT", "THREADS"]
missing = [name for name in NEEDED if not os.environ.get(name)]
if missing:
    print(f"ROUTE FIX FAIL: not set: {' '.join(missing)}")
    sys.exit(1)

HELD_LAYERS = {"M5", "M6", "M7", "V4", "V5", "V6"}
ROUTING_LAYERS = ("M2", "M4")


def fail(message):
    print(f"ROUTE FIX FAIL: {message}")
    sys.exit(1)


def pins(net):
    found = {f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms()}
    found |= {f"PIN/{term.getName()}" for term in net.getBTerms()}
    return found


def wire_layers(wire):
    layers = set()
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                layers |= {box.getTechLayer().getName() for box in via.getBoxes()}
            else:
                layers.add(shape.shape.getTechLayer().getName())
    return layers


# -----------------------------------------------------------------------------
# Nets whose pins changed
# -----------------------------------------------------------------------------

base_db = odb.dbDatabase.create()
odb.read_db(base_db, os.environ["ECO_BASE_DB"])
base_block = base_db.getChip().getBlock()
base_pins = {net.getName(): pins(net) for net in base_block.getNets()}

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["ECO_MAP_DB"])
block = design.getBlock()

# A net that only gains pins keeps its wire, held like the others, and a
# branch from its nearest old pin to the new ones is routed on a net of its
# own, then joined to it. Every other changed net is routed again whole, and
# its old wire must lie on M1 to M4.
touched = []
branches = []
for net in block.getNets():
    if net.isSpecial():
        continue
    before = base_pins.get(net.getName())
    after = pins(net)
    if before == after:
        continue
    touched.append(net)
    if before is not None and before < after and net.getWire() is not None:
        branches.append({"net": net, "new": sorted(after - before)})
touched_names = {net.getName() for net in touched}
branch_names = {branch["net"].getName() for branch in branches}

report = []
report.append(f"Nets whose pins changed: {len(touched)}, of which {len(branches)} only gain pins")
over = []
for net in touched:
    wire = net.getWire()
    if wire is None or net.getName() in branch_names:
        continue
    layers = wire_layers(wire)
    if layers & HELD_LAYERS:
        over.append(f"{net.getName()} ({' '.join(sorted(layers & HELD_LAYERS))})")
    odb.dbWire_destroy(wire)
if over:
    fail(f"nets to reroute have wires on held layers: {', '.join(over)}")


def move(term, net):
    """Moves a pin to another net, with dont_touch lifted around the edit."""
    inst = term.getInst()
    old = term.getNet()
    held = [(item, item.isDoNotTouch()) for item in (inst, old, net) if item is not None]
    for item, _ in held:
        item.setDoNotTouch(False)
    term.disconnect()
    term.connect(net)
    for item, value in held:
        item.setDoNotTouch(value)


def centre(term):
    box = term.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def copy_to_special(wire, owner):
    swire = odb.dbSWire_create(owner, "ROUTED")
    count = 0
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                                  "NONE")
            count += 1
    return count


for number, branch in enumerate(branches):
    net = branch["net"]
    new_terms = [term for term in net.getITerms()
                 if f"{term.getInst().getName()}/{term.getMTerm().getName()}" in branch["new"]]
    old_terms = [term for term in net.getITerms() if term not in new_terms]
    if not new_terms or not old_terms:
        fail(f"{net.getName()}: gains no cell pin, or keeps none")
    points = [centre(term) for term in new_terms]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    anchor = min(old_terms, key=lambda term: abs(centre(term)[0] - x) + abs(centre(term)[1] - y))
    branch_net = odb.dbNet_create(block, f"eco_branch_{number}")
    branch["branch"] = branch_net
    branch["moved"] = new_terms + [anchor]
    branch["new_terms"] = new_terms
    for term in branch["moved"]:
        move(term, branch_net)
    copy_to_special(net.getWire(), net)
    branch["wire"] = net.getWire()
    branch["wire"].detach()
    net.setSpecial()

# -----------------------------------------------------------------------------
# Every other wire held as special shapes
# -----------------------------------------------------------------------------

# A net with no wire, such as an unread input whose pin is its only shape,
# is held as special too, or the router adds a via to its pin.
held = []
bare = []
boxes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched_names or net.getName().startswith("eco_branch_"):
        continue
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        bare.append(net)
        continue
    boxes += copy_to_special(wire, net)
    wire.detach()
    net.setSpecial()
    held.append((net, wire))
report.append(f"Nets held as special shapes: {len(held)} ({boxes} shapes), and {len(bare)} nets without wire")
print("\n".join(report))

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Guides left by the release 1.3 route would steer the router above M4, and
# its stored access points stop the router's write-back (a crash in
# updateDbAccessPoints), so both are cleared and found afresh.
for net in block.getNets():
    net.clearGuides()
for inst in block.getInsts():
    for term in inst.getITerms():
        term.clearPrefAccessPoints()
for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for index in range(block.getChip().getBlock().getId() * 0 + 8):
                mpin.clearPinAccess(index)

bottom, top = ROUTING_LAYERS
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
# The global router also reads the clock range, which release 1.3 left at
# M4 to M7, so both are set. No clock net is routed here.
tech_layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
layer_range = (block.getMinRoutingLayer(), block.getMaxRoutingLayer(),
               block.getMinLayerForClock(), block.getMaxLayerForClock())
design.evalTclString(f"set_routing_layers -signal {bottom}-{top} -clock {bottom}-{top}")
design.evalTclString("global_route -allow_congestion -verbose")

# A guide left above M4 would stop the router (DRT-0155). Each one moves to
# the routing layer of its direction below M5, and the count is reported.
lowered = 0
for net in block.getNets():
    for guide in list(net.getGuides()):
        name = guide.getLayer().getName()
        if name not in HELD_LAYERS:
            continue
        target = "M3" if guide.getLayer().getDirection() == "VERTICAL" else "M4"
        box = guide.getBox()
        odb.dbGuide_create(net, tech_layers[target], tech_layers[target],
                           odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), False)
        odb.dbGuide_destroy(guide)
        lowered += 1
report.append(f"Guides lowered below M5: {lowered}")
iterations = os.environ.get("ECO_DROUTE_ITER", "40")
design.evalTclString(f"detailed_route -verbose 1 -droute_end_iter {iterations} "
                     f"-output_drc {os.environ['ECO_REPORT']}.drc")

# Router markers left, by kind. A short between a branch and the net it
# joins is no short once the two are one net.
branch_of = {branch["branch"].getName(): branch["net"].getName() for branch in branches}
with open(f"{os.environ['ECO_REPORT']}.drc") as handle:
    markers = re.findall(r"violation type: (.*?)\n\tsrcs: (.*?)\n", handle.read())
kinds = {}
joins = 0
for kind, sources in markers:
    nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)]
    if "Short" in kind and len(nets) == 2 and (branch_of.get(nets[0]) == nets[1] or branch_of.get(nets[1]) == nets[0]):
        joins += 1
        continue
    kinds[kind] = kinds.get(kind, 0) + 1
report.append(f"Router markers left: {len(markers)}, of which {joins} branch joins; others by kind: "
              + ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)))

# New wire: whole nets routed again, and the branches
routed = [branch["branch"] for branch in branches]
routed += [net for net in touched if net.getName() not in branch_names]
unrouted = [net.getName() for net in routed if net.getWire() is None and len(pins(net)) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets left unrouted: {', '.join(unrouted[:10])}")
layers = {}
length = 0
for net in routed:
    if net.getWire() is None:
        continue
    for layer in wire_layers(net.getWire()):
        layers[layer] = layers.get(layer, 0) + 1
    length += net.getWire().getLength()
report.append(f"Wires routed: {len(routed) - len(branches)} whole nets and {len(branches)} branches, "
              f"{length / block.getDbUnitsPerMicron():.1f} um, nets by layer "
              f"{' '.join(f'{layer}:{layers[layer]}' for layer in sorted(layers))}")
outside = sorted(set(layers) & HELD_LAYERS)
if outside:
    fail(f"new wires on held layers {' '.join(outside)}")

# -----------------------------------------------------------------------------
# Held wires back
# -----------------------------------------------------------------------------

block.setMinRoutingLayer(layer_range[0])
block.setMaxRoutingLayer(layer_range[1])
block.setMinLayerForClock(layer_range[2])
block.setMaxLayerForClock(layer_range[3])

for net, wire in held:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
for net in bare:
    net.clearSpecial()
gained = [net.getName() for net in bare if net.getWire() is not None]
if gained:
    fail(f"{len(gained)} nets without wire gained one: {', '.join(gained[:10])}")

# Branches joined to their nets
for branch in branches:
    net = branch["net"]
    branch_net = branch["branch"]
    net.destroySWires()
    net.clearSpecial()
    branch["wire"].attach(net)
    if branch_net.getWire() is None:
        fail(f"{net.getName()}: its branch was not routed")
    anchor = [term for term in branch["moved"] if term not in branch["new_terms"]][0]
    report.append(f"  branch of {net.getName():<24} from {anchor.getInst().getName()}/{anchor.getMTerm().getName():<4} "
                  f"to {len(branch['new_terms'])} new pins, "
                  f"{branch_net.getWire().getLength() / block.getDbUnitsPerMicron():.1f} um")
    net.getWire().append(branch_net.getWire())
    for term in branch["moved"]:
        move(term, net)
    odb.dbWire_destroy(branch_net.getWire())
    odb.dbNet_destroy(branch_net)

mismatch = []
for net, wire in held:
    base = base_block.findNet(net.getName())
    if base is None or base.getWire() is None or net.getWire() is None or \
       base.getWire().getLength() != net.getWire().getLength() or \
       base.getWire().length() != net.getWire().length():
        mismatch.append(net.getName())
report.append(f"Held wires back on their nets: {len(held)}, differing from release 1.3: {len(mismatch)}")

if mismatch:
    fail(f"held wires differ from release 1.3: {', '.join(mismatch[:10])}")

design.writeDb(os.environ["ECO_ROUTE_DB"])
with open(os.environ["ECO_REPORT"], "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
print("ROUTE FIX DONE")
