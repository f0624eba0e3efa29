# =============================================================================
# counter_fix.py : counter clear keeps its increment, on spares
# =============================================================================

# Run by openroad -python. Reads the rebuilt release 1.3 database, finds the
# counter registers by name, proves the D cone of every counter bit against
# the release 1.3 rule, and adds the increment at a clear with spare gates:
#   clear_n   = term | rst                         one pair a counter
#   D         = D_old | (clear_n' & increment)     one to three gates a bit
# term is the shared buffered term at the counter's D gates, low on reset and
# on clear. It writes the rewired database, the used spares and a report.

import glob
import gzip
import itertools
import math
import os
import re
import sys

import odb

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

NEEDED = ["ECO_BASE_DB", "ECO_OUT_DB", "ECO_USED_SPARES", "ECO_REPORT", "LIB_DIR"]
missing = [name for name in NEEDED if not os.environ.get(name)]
if missing:
    print(f"COUNTER FIX FAIL: not set: {' '.join(missing)}")
    sys.exit(1)

# Groups further than this from a counter's flops are not taken. Release 1.3
# leaves 236 to 498 ps of setup at SS on the counter bits, and a counter in
# one group adds one gate and two such wires to its D_old path.
REACH_UM = 50.0


def fail(message):
    print(f"COUNTER FIX FAIL: {message}")
    sys.exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ECO_BASE_DB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Cell functions from Liberty
# -----------------------------------------------------------------------------

functions = {}
for path in sorted(glob.glob(os.path.join(os.environ["LIB_DIR"], "asap7sc7p5t_*_SS_nldm_2*.lib*"))):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                functions.setdefault(cell, {})[pin] = compile(text.strip(), cell, "eval")
if not functions:
    fail(f"no Liberty functions read from {os.environ['LIB_DIR']}")


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def value_of(net, leaves, memo, depth=0):
    if net.getId() in leaves:
        return leaves[net.getId()]
    if net.getId() in memo:
        return memo[net.getId()]
    driver = driver_of(net)
    if driver is None or depth > 40:
        raise LookupError(plain(net.getName()))
    inst = driver.getInst()
    master = inst.getMaster().getName()
    pin = driver.getMTerm().getName()
    if master not in functions or pin not in functions[master]:
        raise LookupError(f"{plain(net.getName())} from {master}")
    inputs = {}
    for term in inst.getITerms():
        if term.isInputSignal():
            if term.getNet() is None:
                raise LookupError(f"{plain(inst.getName())}/{term.getMTerm().getName()} open")
            inputs[term.getMTerm().getName()] = value_of(term.getNet(), leaves, memo, depth + 1)
    try:
        result = bool(eval(functions[master][pin], {}, inputs))
    except NameError:
        raise LookupError(f"{plain(net.getName())} from {master}")
    memo[net.getId()] = result
    return result


# -----------------------------------------------------------------------------
# Registers by name
# -----------------------------------------------------------------------------

counters = {}
increments = {}
stage_3 = None
for inst in block.getInsts():
    name = plain(inst.getName())
    match = re.match(r"u_regs\.g_counter\[(\d+)\]\.count\[(\d+)\]", name)
    if match:
        counters.setdefault(int(match.group(1)), {})[int(match.group(2))] = inst
        continue
    match = re.match(r"u_regs\.increment\[(\d+)\]", name)
    if match:
        increments[int(match.group(1))] = inst
        continue
    if re.match(r"u_core_reset_sync\.stage_3_q", name):
        stage_3 = inst
if not counters or stage_3 is None:
    fail("counter registers or the core reset synchronizer not found by name")


def pin_net(inst, pin):
    term = inst.findITerm(pin)
    if term is None or term.getNet() is None:
        fail(f"{plain(inst.getName())}/{pin} has no net")
    return term.getNet()


def location(term):
    box = term.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / units, (box.yMin() + box.yMax()) / 2.0 / units)


# -----------------------------------------------------------------------------
# Core reset nets
# -----------------------------------------------------------------------------

# rst = !stage_3_q & !test_mode, and QN = !stage_3_q. Every net whose cone
# reads only these two, within a few gates, is classed by its function.
stage_3_qn = pin_net(stage_3, "QN")
test_mode = block.findBTerm("test_mode")
if test_mode is None or test_mode.getNet() is None:
    fail("port test_mode not found")
test_mode = test_mode.getNet()
reset_leaves = [stage_3_qn.getId(), test_mode.getId()]
rst_nets = []
rst_n_nets = []
frontier = [stage_3_qn, test_mode]
seen = {net.getId() for net in frontier}
for level in range(8):
    following = []
    for net in frontier:
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            for out in inst.getITerms():
                if not out.isOutputSignal() or out.getNet() is None or out.getNet().getId() in seen:
                    continue
                table = []
                try:
                    for qn, mode in itertools.product([False, True], repeat=2):
                        table.append(value_of(out.getNet(), dict(zip(reset_leaves, [qn, mode])), {}))
                except LookupError:
                    continue
                seen.add(out.getNet().getId())
                following.append(out.getNet())
                expected = [qn and not mode for qn, mode in itertools.product([False, True], repeat=2)]
                if table == expected:
                    rst_nets.append(out.getNet())
                elif table == [not value for value in expected]:
                    rst_n_nets.append(out.getNet())
    frontier = following
if not rst_nets or not rst_n_nets:
    fail("no net carries the core reset in both polarities")


def buffer_root(net):
    for depth in range(16):
        driver = driver_of(net)
        if driver is None or not re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


def pins_of(net):
    return [term for term in net.getITerms()]


def nearest_pin(nets, point):
    best = None
    for net in nets:
        for term in pins_of(net):
            x, y = location(term)
            distance = math.hypot(x - point[0], y - point[1])
            if best is None or distance < best[0]:
                best = (distance, net, (x, y))
    return best


# -----------------------------------------------------------------------------
# Cones of the counter bits
# -----------------------------------------------------------------------------

plans = []
for index in sorted(counters):
    bits = counters[index]
    if sorted(bits) != list(range(32)):
        fail(f"counter {index} has bits {sorted(bits)}")
    increment = [increments.get(3 * index + j) for j in range(3)]
    width = 0
    while width < 3 and increment[width] is not None:
        width += 1
    if width == 0 or any(increment[width:]):
        fail(f"counter {index}: increment registers {[j for j in range(3) if increment[j]]} are not a low run")

    drivers = []
    for bit in range(32):
        driver = driver_of(pin_net(bits[bit], "D"))
        if driver is None:
            fail(f"counter {index} bit {bit}: D has no driver")
        drivers.append(driver)
    # The term reaches the D gates through buffers, so each input is traced
    # back to its root. Synthesis folds it deeper into a few high bits, so the
    # root read by most D gates is taken, and must be read by every changed
    # bit's D gate; the cone check below then proves its function.
    readers = {}
    roots = {}
    copies = {}
    for bit, driver in enumerate(drivers):
        for term in driver.getInst().getITerms():
            if term.isInputSignal() and term.getNet() is not None:
                root = buffer_root(term.getNet())
                roots[root.getId()] = root
                readers.setdefault(root.getId(), set()).add(bit)
                copies.setdefault(root.getId(), {})[term.getNet().getId()] = term.getNet()
    key = max(readers, key=lambda item: len(readers[item]))
    if len(readers[key]) < 24 or not set(range(width)) <= readers[key]:
        fail(f"counter {index}: no buffered net reaches the D gates of bits 0 to {width - 1} and most others")
    term = roots[key]
    term_copies = list(copies[key].values())

    # Each changed bit's D must read term & (count + increment)[bit], with
    # term, the count's QN and the increment's QN as its only leaves.
    count_qn = [pin_net(bits[bit], "QN") for bit in range(32)]
    increment_qn = [pin_net(increment[j], "QN") for j in range(width)]
    for bit in range(width):
        variables = [term] + count_qn[:bit + 1] + increment_qn
        for values in itertools.product([False, True], repeat=len(variables)):
            leaves = {net.getId(): value for net, value in zip(variables, values)}
            count = sum((not values[1 + j]) << j for j in range(bit + 1))
            step = sum((not values[2 + bit + j]) << j for j in range(width))
            expected = values[0] and bool(((count + step) >> bit) & 1)
            try:
                found = value_of(pin_net(bits[bit], "D"), leaves, {})
            except LookupError as error:
                fail(f"counter {index} bit {bit}: D cone reads {error} beyond term, count and increment")
            if found != expected:
                fail(f"counter {index} bit {bit}: D is not term & (count + increment)[{bit}]")
    plans.append({"index": index, "width": width, "bits": bits, "term": term,
                  "term_copies": term_copies, "increment_qn": increment_qn})

changed_bits = sum(plan["width"] for plan in plans)
print(f"Counters {len(plans)}, changed bits {changed_bits}: " +
      ", ".join(f"{plan['index']}:{plan['width']}" for plan in plans))

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

KINDS = {"INVx2": "inv", "BUFx2": "buf", "NAND2x1": "nand2", "NOR2x1": "nor2",
         "AOI21x1": "aoi21", "OAI21x1": "oai21", "XOR2x1": "xor2"}
free = []
for inst in block.getInsts():
    name = plain(inst.getName())
    match = re.match(r"(eco_spare_g\d+_\d+)_([a-z0-9]+)_\d+$", name)
    if not match:
        continue
    kind = KINDS.get(inst.getMaster().getName().split("_")[0])
    if kind is None:
        continue
    tie = block.findNet(f"{match.group(1)}_tie_net")
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
    if tie is None or any(term.getNet() is None or term.getNet().getId() != tie.getId() for term in inputs):
        continue
    if output.getNet() is not None:
        continue
    box = inst.getBBox()
    free.append({"inst": inst, "kind": kind, "group": match.group(1)[len("eco_spare_"):],
                 "tie": tie, "at": ((box.xMin() + box.xMax()) / 2.0 / units,
                                    (box.yMin() + box.yMax()) / 2.0 / units)})
free_before = {}
for spare in free:
    free_before[spare["kind"]] = free_before.get(spare["kind"], 0) + 1

# -----------------------------------------------------------------------------
# Gate forms
# -----------------------------------------------------------------------------

# Each logic function and the spare kinds that give it, with the input of the
# function that each pin takes. Tied inputs turn a NAND2 or NOR2 into an
# inverter, an AOI21 with tied A pins into a NOR2 and an OAI21 with tied A
# pins into a NAND2.
FORMS = {
    "INV":   [("inv", {"A": 0}), ("nand2", {"A": 0, "B": 0}), ("nor2", {"A": 0, "B": 0})],
    "NAND2": [("nand2", {"A": 0, "B": 1}), ("oai21", {"A1": 0, "A2": 0, "B": 1})],
    "NOR2":  [("nor2", {"A": 0, "B": 1}), ("aoi21", {"A1": 1, "A2": 1, "B": 0})],
    "XOR2":  [("xor2", {"A": 0, "B": 1})],
    "OAI21": [("oai21", {"A1": 0, "A2": 1, "B": 2})],
}

# The clear of one counter, never through the late term itself where the
# term is an OA21 of the clear decode and a reset: the decode is early, and
# the reset tree that feeds the term is slow.
#   decode: C = NOR2(a1, a2), clear_n = NAND2(C, rst_n)
#   term:   T = INV(term),    clear_n = NAND2(T, rst_n)
COUNTER_FORMS = {
    "decode": [("C", "NOR2", ["a1", "a2"]), ("clear_n", "NAND2", ["C", "rst_n"])],
    "term":   [("T", "INV", ["term"]), ("clear_n", "NAND2", ["T", "rst_n"])],
}

# A bit: D_new = D_old | (clear & increment), the two terms never both high.
#   xor:   X = NOR2(clear_n, inc_n), D = XOR2(D_old, X)
#   oai:   N = INV(D_old),           D = OAI21(clear_n, inc_n, N)
#   nor:   X = NOR2(clear_n, inc_n), Y = NOR2(D_old, X), D = INV(Y)
#   nand:  X = NOR2(clear_n, inc_n), D = NAND2(INV(D_old), INV(X))
BIT_FORMS = {
    "xor": [("X", "NOR2", ["clear_n", "inc_n"]), ("D", "XOR2", ["d_old", "X"])],
    "oai": [("N", "INV", ["d_old"]), ("D", "OAI21", ["clear_n", "inc_n", "N"])],
    "nor": [("X", "NOR2", ["clear_n", "inc_n"]), ("Y", "NOR2", ["d_old", "X"]), ("D", "INV", ["Y"])],
    "nand": [("X", "NOR2", ["clear_n", "inc_n"]), ("P", "INV", ["X"]), ("N", "INV", ["d_old"]),
             ("D", "NAND2", ["N", "P"])],
}

# Functions with fewest spare kinds are placed first within a group.
SCARCITY = {"XOR2": 0, "OAI21": 1, "NOR2": 2, "NAND2": 3, "INV": 4}

by_group = {}
for spare in free:
    by_group.setdefault(spare["group"], []).append(spare)
group_at = {group: (sum(sp["at"][0] for sp in members) / len(members),
                    sum(sp["at"][1] for sp in members) / len(members))
            for group, members in by_group.items()}



def fit(functions, pool):
    """Spares of the pool for a list of functions, scarce functions first."""
    taken = set()
    chosen = [None] * len(functions)
    for position in sorted(range(len(functions)), key=lambda item: SCARCITY[functions[item]]):
        found = None
        for kind, pins in FORMS[functions[position]]:
            for spare in pool:
                if id(spare) in taken or spare.get("used") or spare["kind"] != kind:
                    continue
                found = (spare, pins)
                break
            if found:
                break
        if found is None:
            return None
        taken.add(id(found[0]))
        chosen[position] = found
    return chosen


def centre_of(plan):
    points = [location(plan["bits"][bit].findITerm("D")) for bit in range(plan["width"])]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# The term's driver decides the counter form.
for plan in plans:
    root = driver_of(plan["term"])
    plan["form"] = "term"
    if root is not None:
        inst = root.getInst()
        pins = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.isInputSignal()}
        master = inst.getMaster().getName()
        if set(pins) == {"A1", "A2", "B"} and pins["B"] is not None and \
           pins["B"].getId() in {net.getId() for net in rst_n_nets}:
            table = [bool(eval(functions[master]["Y"], {}, {"A1": x, "A2": y, "B": z}))
                     for x, y, z in itertools.product([False, True], repeat=3)]
            if table == [(x or y) and z for x, y, z in itertools.product([False, True], repeat=3)]:
                plan["form"] = "decode"
                plan["a1"] = pins["A1"]
                plan["a2"] = pins["A2"]

# Every counter goes whole into the nearest group, or pair of groups, that
# holds it, so its gates lie together and the wires to its flops are short.
# Wider counters choose first.
order = sorted(plans, key=lambda plan: (-plan["width"], plan["index"]))
print("Mapping order: " + " ".join(str(plan["index"]) for plan in order))

gates = []
added_loads = {}
group_of_counter = {}


def commit(counter, bit, role, function, inputs, pins, spare):
    spare["used"] = True
    gate = {"counter": counter, "bit": bit, "role": role, "function": function, "inputs": inputs,
            "pins": pins, "spare": spare}
    gates.append(gate)
    return gate


def reset_tap(point):
    """rst_n pin near the point, spread over the tree: each new load costs."""
    best = None
    for net in rst_n_nets:
        loads = sum(1 for term in net.getITerms() if term.isInputSignal())
        for term in pins_of(net):
            x, y = location(term)
            cost = math.hypot(x - point[0], y - point[1]) + 10.0 * added_loads.get(net.getId(), 0) + 0.2 * loads
            if best is None or cost < best[0]:
                best = (cost, net, (x, y))
    added_loads[best[1].getId()] = added_loads.get(best[1].getId(), 0) + 1
    return best


for plan in order:
    index = plan["index"]
    centre = centre_of(plan)
    counter_forms = [plan["form"]] + (["term"] if plan["form"] != "term" else [])
    candidates = sorted((group for group in by_group
                         if math.hypot(group_at[group][0] - centre[0], group_at[group][1] - centre[1]) <= REACH_UM),
                        key=lambda group: math.hypot(group_at[group][0] - centre[0], group_at[group][1] - centre[1]))
    # A pair of near groups beats one far group: each pool is priced by its
    # farthest group, plus 8 um for the wire between the two of a pair.
    pools = [[group] for group in candidates]
    pools += [[first, second] for first in candidates for second in candidates if first < second]
    pools.sort(key=lambda pool: max(math.hypot(group_at[g][0] - centre[0], group_at[g][1] - centre[1])
                                    for g in pool) + 8.0 * (len(pool) - 1))
    mapping = None
    for pool_groups in pools:
        pool = [spare for group in pool_groups for spare in by_group[group]]
        for counter_form in counter_forms:
            for forms in itertools.product(list(BIT_FORMS), repeat=plan["width"]):
                steps = [(None, role, function, names) for role, function, names in COUNTER_FORMS[counter_form]]
                for bit, form in enumerate(forms):
                    steps += [(bit, role, function, names) for role, function, names in BIT_FORMS[form]]
                chosen = fit([step[2] for step in steps], pool)
                if chosen is not None and (mapping is None or len(steps) < len(mapping[1])):
                    mapping = (pool_groups, steps, chosen, forms, counter_form)
            if mapping is not None:
                break
        if mapping is not None:
            break
    if mapping is None:
        left = [f"{group}:" + "".join(sorted(spare["kind"][0] for spare in by_group[group] if not spare.get("used")))
                for group in candidates]
        fail(f"counter {index}: no group or pair of groups within {REACH_UM} um holds its gates "
             f"(left in reach: {' '.join(left)})")
    pool_groups, steps, chosen, forms, counter_form = mapping
    group_of_counter[index] = pool_groups
    plan["form"] = counter_form
    home = group_at[pool_groups[0]]

    signals = {"rst_n": ("net", reset_tap(home)[1])}
    if counter_form == "decode":
        signals["a1"] = ("net", plan["a1"])
        signals["a2"] = ("net", plan["a2"])
    else:
        signals["term"] = ("net", nearest_pin(plan["term_copies"], home)[1])
    made = {}
    for (bit, role, function, names), (spare, pins) in zip(steps, chosen):
        local = dict(signals)
        if bit is not None:
            local["d_old"] = ("net", pin_net(plan["bits"][bit], "D"))
            local["inc_n"] = ("net", plan["increment_qn"][bit])
        inputs = []
        for name in names:
            key = (bit, name) if (bit, name) in made else (None, name)
            inputs.append(("gate", made[key]) if key in made else local[name])
        gate = commit(index, bit, role, function, inputs, pins, spare)
        made[(bit, role)] = gate
        if role == "D":
            gate["flop"] = plan["bits"][bit]
            gate["form"] = forms[bit]

# Counts before any wiring
by_kind = {}
for gate in gates:
    by_kind[gate["spare"]["kind"]] = by_kind.get(gate["spare"]["kind"], 0) + 1
print(f"Gates {len(gates)} by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in sorted(by_kind)))
for plan in plans:
    mine = [gate for gate in gates if gate["counter"] == plan["index"]]
    print(f"  counter {plan['index']:>2}: {len(mine)} gates, clear from the {plan['form']}, groups "
          f"{' '.join(group_of_counter[plan['index']])}, bits "
          f"{' '.join(gate['form'] for gate in mine if 'form' in gate)}")

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

held_nets = {}


def release(net):
    if net.getId() not in held_nets:
        held_nets[net.getId()] = (net, net.isDoNotTouch())
        net.setDoNotTouch(False)


for gate in gates:
    inst = gate["spare"]["inst"]
    inst.setDoNotTouch(False)
    name = f"eco_fix_c{gate['counter']}_{gate['role'].lower()}" + \
           ("" if gate["bit"] is None else f"_b{gate['bit']}")
    output = odb.dbNet_create(block, name)
    if output is None:
        fail(f"net {name} exists already")
    gate["net"] = output

for gate in gates:
    inst = gate["spare"]["inst"]
    release(gate["spare"]["tie"])
    for pin, position in gate["pins"].items():
        term = inst.findITerm(pin)
        term.disconnect()
        kind, item = gate["inputs"][position]
        net = item["net"] if kind == "gate" else item
        release(net)
        term.connect(net)
    inst.findITerm("Y").connect(gate["net"])
    if "flop" in gate:
        d_pin = gate["flop"].findITerm("D")
        release(d_pin.getNet())
        d_pin.disconnect()
        d_pin.connect(gate["net"])

for net, held in held_nets.values():
    net.setDoNotTouch(held)
for gate in gates:
    gate["spare"]["inst"].setDoNotTouch(True)

odb.write_db(database, os.environ["ECO_OUT_DB"])

# -----------------------------------------------------------------------------
# Used spares and report
# -----------------------------------------------------------------------------

def net_reach(gate):
    """Distance from the spare to the farthest other pin on its output net."""
    farthest = 0.0
    for term in gate["net"].getITerms():
        if term.getInst().getId() == gate["spare"]["inst"].getId():
            continue
        x, y = location(term)
        farthest = max(farthest, math.hypot(x - gate["spare"]["at"][0], y - gate["spare"]["at"][1]))
    return farthest


with open(os.environ["ECO_USED_SPARES"], "w") as handle:
    handle.write("# spare group master counter bit role function output load_um, written by eco/scripts/counter_fix.py\n")
    for gate in gates:
        spare = gate["spare"]
        handle.write(f"{plain(spare['inst'].getName())} {spare['group']} {spare['inst'].getMaster().getName()} "
                     f"{gate['counter']} {'-' if gate['bit'] is None else gate['bit']} {gate['role']} "
                     f"{gate['function']} {gate['net'].getName()} {net_reach(gate):.2f}\n")

free_after = {}
for spare in free:
    if not spare.get("used"):
        free_after[spare["kind"]] = free_after.get(spare["kind"], 0) + 1
lines = []
lines.append(f"Counters {len(plans)}, changed bits {changed_bits}")
lines.append("")
lines.append(f"{'counter':>7} {'width':>5} {'gates':>5}  forms")
for plan in plans:
    mine = [gate for gate in gates if gate["counter"] == plan["index"]]
    forms = [gate["form"] for gate in mine if "form" in gate]
    lines.append(f"{plan['index']:>7} {plan['width']:>5} {len(mine):>5}  {' '.join(forms)}")
lines.append("")
lines.append(f"{'kind':<6} {'used':>5} {'free before':>11} {'free after':>10}")
for kind in sorted(free_before):
    lines.append(f"{kind:<6} {by_kind.get(kind, 0):>5} {free_before[kind]:>11} {free_after.get(kind, 0):>10}")
lines.append(f"{'all':<6} {len(gates):>5} {sum(free_before.values()):>11} {sum(free_after.values()):>10}")
lines.append("")
groups = {}
for gate in gates:
    groups.setdefault(gate["spare"]["group"], []).append(gate["spare"]["kind"])
lines.append("Used spares by group")
for group in sorted(groups):
    lines.append(f"  {group:<6} {len(groups[group]):>3}  {' '.join(sorted(groups[group]))}")
reach = [net_reach(gate) for gate in gates]
lines.append("")
lines.append(f"Farthest load of a used spare {max(reach):.2f} um, mean {sum(reach) / len(reach):.2f} um")
lines.append("Gates left without loads: none (every D_old keeps its driver and feeds the new gate)")
with open(os.environ["ECO_REPORT"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("COUNTER FIX DONE")
