import argparse
import itertools
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|slgcp|tie)|RM_")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
SPARE = re.compile(r"spare_(.+)_(inv|buf|nand2|nor2|and2|or2|xor2|xnor2|aoi21|oai21|mux2|flop|tie)_(\d+)$")
RESULT_BIT = re.compile(r"u_egress\.res_data\\\[(\d+)\\\]")
FANOUT_LIMIT = 8
PARITY_BIT = 29
PAYLOAD_BITS = range(28)

# Islands within this distance of a result register flop may give cells to the tree.
ISLAND_REACH_UM = 300.0

# Slow-corner delay model for choosing the tree's shape and cells. The routed result is timed by
# the sign-off run, so these only rank alternatives.
GATE_NS = {"xor2": 0.30, "xnor2": 0.30, "aoi_xor": 0.45, "oai_xnor": 0.45}
WIRE_NS_PER_UM = 0.0025
PULL_NS_PER_UM = 0.0015

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--def-out", required=True)
parser.add_argument("--taps", choices=["merged", "split"], default="merged")
parser.add_argument("--tree", choices=["partner", "huffman"], default="huffman")
parser.add_argument("--tap-point", choices=["first", "below-metal5", "ahead-of-buffers"], default="first")
args = parser.parse_args()

for path in (args.odb, args.spef, args.sdc):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path} is missing")

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
db_tech = block.getDataBase().getTech()
tcl = design.evalTclString
log = []


def note(text):
    print(text)
    log.append(text)


# TIMING OF THE RELEASE 1.1 DATABASE
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lib"
sram_lib = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
tcl(f"read_liberty {platform}/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"):
    tcl(f"read_liberty {sram_lib}/{macro}_slow_1p08V_125C.lib")
tcl(f"read_spef {args.spef}")
tcl(f"set ::clock_tree_built 1; read_sdc {args.sdc}; set_propagated_clock [all_clocks]")


def pin_property(iterm, name):
    pin = "{" + iterm.getInst().getName() + "/" + iterm.getMTerm().getName() + "}"
    return float(tcl(f"get_property [get_pins {pin}] {name}"))


def arrival(iterm):
    return max(pin_property(iterm, f"arrival_max_{edge}") for edge in ("rise", "fall"))


def clock_arrival(iterm):
    return pin_property(iterm, "arrival_max_rise")


def required(iterm):
    return arrival(iterm) + min(pin_property(iterm, f"slack_max_{edge}") for edge in ("rise", "fall"))


# NETLIST QUERIES
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def load_count(net):
    return len(loads(net)) + len(net.getBTerms())


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def master(inst):
    return inst.getMaster().getName()


def fanout_cone(start):
    cone = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net.getName() in cone:
            continue
        cone.add(net.getName())
        for iterm in loads(net):
            if SEQUENTIAL.match(master(iterm.getInst())):
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    stack.append(output.getNet())
    return cone


def buffer_tree(net):
    # Nets reached from a net through non-inverting buffers, the net itself included.
    found = [net]
    for iterm in loads(net):
        if BUFFER.match(master(iterm.getInst())):
            output = iterm.getInst().findITerm("X")
            if output.getNet() is not None:
                found += buffer_tree(output.getNet())
    return found


# Boolean functions of the Liberty cells, to evaluate cones.
functions = {}
cell = None
pin = None
with open(f"{platform}/sg13g2_stdcell_slow_1p08V_125C.lib") as liberty:
    for line in liberty:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            text = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
            text = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda found: f"v['{found.group(1)}']", text)
            functions.setdefault(cell, {})[pin] = compile(text.strip(), cell, "eval")


def evaluate(net, values, memo):
    name = net.getName()
    if name in values:
        return values[name]
    if name not in memo:
        source = driver(net)
        inputs = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), values, memo)
                  for iterm in source.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet() is not None}
        memo[name] = bool(eval(functions[master(source.getInst())][source.getMTerm().getName()], {"v": inputs}))
    return memo[name]


def frontier(net, cone, stop, found, seen):
    # The first nets outside the cone (or in stop) on every path back from a net.
    if net.getName() in seen:
        return
    seen.add(net.getName())
    source = driver(net)
    if net.getName() in stop or net.getName() not in cone or source is None \
            or SEQUENTIAL.match(master(source.getInst())):
        found.append(net)
        return
    for iterm in source.getInst().getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            frontier(iterm.getNet(), cone, stop, found, seen)


# RESULT REGISTER
result = {}
for inst in block.getInsts():
    match = RESULT_BIT.match(inst.getName())
    if match and inst.findITerm("D") is not None:
        result[int(match.group(1))] = inst
missing = [bit for bit in list(PAYLOAD_BITS) + [30, 31] if bit not in result]
if missing or PARITY_BIT in result:
    sys.exit(f"FAIL  result register bits missing {missing} or bit {PARITY_BIT} present")
result_points = [centre(inst) for inst in result.values()]
note(f"result register: {len(result)} flops")

# HOLD TERM
# The late input res_ready reaches every D net through the hold term. Its root is the net in
# res_ready's cone, common to every D cone, that gives D = Q when it is 1 and frees D of Q when
# it is 0, and that no buffer drives.
ready = block.findBTerm("res_ready").getNet()
late_cone = fanout_cone(ready)
d_cones = {}
for bit, inst in result.items():
    found = []
    frontier(inst.findITerm("D").getNet(), late_cone, set(), found, set())
    cone = set()
    stack = [inst.findITerm("D").getNet()]
    while stack:
        net = stack.pop()
        if net.getName() in cone or net.getName() not in late_cone:
            continue
        cone.add(net.getName())
        source = driver(net)
        if source is not None and not SEQUENTIAL.match(master(source.getInst())):
            stack += [iterm.getNet() for iterm in source.getInst().getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
    d_cones[bit] = cone
common = set.intersection(*d_cones.values())


def bit_table(bit, hold_net, hold_value, extra_expand=frozenset(), extra_stop=frozenset()):
    # Truth table of D over its frontier with the hold term fixed. Nets that Q reaches are
    # expanded as well, so that Q itself is the only register variable of the hold path.
    inst = result[bit]
    q_net = inst.findITerm("Q").getNet()
    expand = late_cone | fanout_cone(q_net) | extra_expand
    expand.discard(q_net.getName())
    expand -= extra_stop
    found = []
    frontier(inst.findITerm("D").getNet(), expand, {hold_net.getName()}, found, set())
    variables = sorted({net.getName() for net in found if net.getName() not in (q_net.getName(), hold_net.getName())})
    q_variables = [q_net.getName()]
    table = {}
    for bits in itertools.product([False, True], repeat=len(variables) + 1):
        values = dict(zip(variables, bits[:-1]))
        for name in q_variables:
            values[name] = bits[-1]
        values[hold_net.getName()] = hold_value
        table[bits] = evaluate(inst.findITerm("D").getNet(), values, {})
    return variables, table


hold = None
for name in sorted(common):
    net = block.findNet(name)
    source = driver(net)
    if source is None or BUFFER.match(master(source.getInst())):
        continue
    good = True
    for bit in result:
        variables, table = bit_table(bit, net, True)
        if any(value != bits[-1] for bits, value in table.items()):
            good = False
            break
        variables, table = bit_table(bit, net, False)
        if any(table[bits[:-1] + (False,)] != table[bits[:-1] + (True,)] for bits in table):
            good = False
            break
    if good:
        hold = net
        break
if hold is None:
    sys.exit("FAIL  no hold term found in the result register's D cones")
note(f"hold term: {hold.getName()} (driver {driver(hold).getInst().getName()} {master(driver(hold).getInst())}), 1 holds")

# LOADED WORD
# With the hold term at 0 each payload bit is a function of nets ahead of res_ready. A bit that
# the verdict word holds at zero is gated by the word select.
words = {}
for bit in list(PAYLOAD_BITS) + [30, 31]:
    variables, table = bit_table(bit, hold, False)
    words[bit] = (variables, {bits[:-1]: value for bits, value in table.items()})


def cofactor(variables, table, name, value):
    index = variables.index(name)
    rest = variables[:index] + variables[index + 1:]
    return rest, {bits[:index] + bits[index + 1:]: out for bits, out in table.items() if bits[index] == value}


def reduce(variables, table):
    # Drops the variables that the function does not depend on.
    for name in list(variables):
        rest, low = cofactor(variables, table, name, False)
        rest, high = cofactor(variables, table, name, True)
        if low == high:
            variables, table = rest, low
    return variables, table


zero_counts = {}
for bit in PAYLOAD_BITS:
    variables, table = reduce(*words[bit])
    for name in variables:
        rest, high = cofactor(variables, table, name, True)
        if not any(high.values()):
            zero_counts[name] = zero_counts.get(name, 0) + 1
if not zero_counts:
    sys.exit("FAIL  no word select found")
select = block.findNet(max(zero_counts, key=zero_counts.get))
note(f"word select: {select.getName()} (driver {driver(select).getInst().getName()}), 1 selects the verdict word")

GATES = {
    (False, False, False, True): ("and2", False), (True, True, True, False): ("nand2", False),
    (False, True, True, True): ("or2", False), (True, False, False, False): ("nor2", False),
}

# With split taps the word select's cone is opened too, so that each bit gives its verdict and
# spare sources ahead of the select.
# With split taps the word select's cone is opened too, one tap at a time, until each bit gives
# its verdict and spare sources ahead of the select in at most two taps each.
def split_part(variables, table, value):
    return reduce(*cofactor(variables, table, select.getName(), value))


if args.taps == "split":
    select_cone = fanout_cone(select) - {select.getName()}
    for bit in list(PAYLOAD_BITS):
        # A bit whose sources need more taps keeps its merged tap, which then serves both trees.
        opened = set()
        for _ in range(8):
            variables, table = bit_table(bit, hold, False, opened, {select.getName()})
            variables, table = reduce(variables, {bits[:-1]: value for bits, value in table.items()})
            if select.getName() in variables and all(
                    len(split_part(variables, table, value)[0]) <= 2 for value in (True, False)):
                words[bit] = (variables, table)
                break
            closed = [name for name in variables if name in select_cone and name not in opened]
            if not closed:
                break
            opened.add(closed[0])
        else:
            closed = []
        if select.getName() not in words[bit][0] or len(words[bit][0]) > 3:
            note(f"bit {bit}: sources not separable in two taps, merged tap kept")


def make_leaf(bit, variables, table):
    if not variables:
        return table[()]
    if len(variables) == 1:
        return {"bit": bit, "taps": variables, "gate": None, "inverted": table[(True,)] is False}
    if len(variables) == 2:
        truth = tuple(table[bits] for bits in itertools.product([False, True], repeat=2))
        if truth not in GATES:
            sys.exit(f"FAIL  bit {bit} is {truth} of {variables}, which no spare gate gives")
        return {"bit": bit, "taps": variables, "gate": GATES[truth][0], "inverted": GATES[truth][1]}
    sys.exit(f"FAIL  bit {bit} needs {len(variables)} taps: {variables}")


groups = ("low", "high") if args.taps == "merged" else ("verdict", "spare")
leaves = {group: [] for group in groups}
constant_ones = {group: 0 for group in groups}
for bit in PAYLOAD_BITS:
    variables, table = reduce(*words[bit])
    parts = {}
    if args.taps == "split":
        if select.getName() in variables:
            parts["verdict"] = reduce(*cofactor(variables, table, select.getName(), True))
            parts["spare"] = reduce(*cofactor(variables, table, select.getName(), False))
        else:
            parts["verdict"] = parts["spare"] = (variables, table)
    elif select.getName() in variables:
        rest, high = cofactor(variables, table, select.getName(), True)
        if any(high.values()):
            sys.exit(f"FAIL  bit {bit} depends on the word select but is not zero in the verdict word")
        parts["high"] = reduce(*cofactor(variables, table, select.getName(), False))
    else:
        parts["low"] = (variables, table)
    for group, (part_variables, part_table) in parts.items():
        leaf = make_leaf(bit, part_variables, part_table)
        if leaf is True:
            constant_ones[group] += 1
        elif leaf is not False:
            leaves[group].append(leaf)
for group in leaves:
    note(f"{group} group: " + ", ".join(
        f"{leaf['bit']}={'~' if leaf['inverted'] else ''}{leaf['gate'] + '(' if leaf['gate'] else ''}"
        f"{','.join(leaf['taps'])}{')' if leaf['gate'] else ''}" for leaf in leaves[group]))

# SPARE CELLS
islands = {}
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if match is None:
        continue
    island, kind = match.group(1), match.group(2)
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    used = any(iterm.getNet() is not None and load_count(iterm.getNet()) > 0 for iterm in outputs) and kind != "tie"
    if not used:
        islands.setdefault(island, {}).setdefault(kind, []).append(inst)
island_points = {}
for island, kinds in islands.items():
    points = [centre(inst) for cells in kinds.values() for inst in cells]
    island_points[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
reach = {island: min(math.hypot(point[0] - r[0], point[1] - r[1]) for r in result_points)
         for island, point in island_points.items()}
near = sorted((island for island in islands if reach[island] <= ISLAND_REACH_UM), key=lambda name: reach[name])
note("islands in reach: " + ", ".join(f"{island} ({reach[island]:.0f} um)" for island in near))
for island, kinds in islands.items():
    for cells in kinds.values():
        cells.sort(key=lambda inst: int(SPARE.match(inst.getName()).group(3)))
used_spares = []


def take(island, kind):
    cells = islands[island].get(kind, [])
    if not cells:
        return None
    inst = cells.pop(0)
    used_spares.append(inst)
    return inst


def nearest_spare(kind, point, allowed=None):
    best = None
    for island in allowed or near:
        for inst in islands[island].get(kind, []):
            if best is None or distance(centre(inst), point) < distance(centre(best[1]), point):
                best = (island, inst)
    if best is None:
        sys.exit(f"FAIL  no free spare {kind} near {point[0]:.0f} {point[1]:.0f}")
    islands[best[0]][kind].remove(best[1])
    used_spares.append(best[1])
    return best[1]


def free_units(island):
    kinds = islands[island]
    units_left = []
    units_left += [("xor2", island)] * len(kinds.get("xor2", []))
    units_left += [("xnor2", island)] * len(kinds.get("xnor2", []))
    units_left += [("aoi_xor", island)] * min(len(kinds.get("aoi21", [])), len(kinds.get("nor2", [])))
    units_left += [("oai_xnor", island)] * min(len(kinds.get("oai21", [])), len(kinds.get("nand2", [])))
    return units_left


# OUTPUT END
# The flop, its hold mux and the pin buffer come from the island beside the result register.
out_island = "result_out"
if out_island not in islands:
    sys.exit("FAIL  no result_out island")
flop = take(out_island, "flop")
hold_mux = take(out_island, "mux2")
pin_buffer = take(out_island, "buf")
if None in (flop, hold_mux, pin_buffer):
    sys.exit("FAIL  the result_out island lacks a free flop, mux2 or buf")
sink = centre(hold_mux)

# CHANGES
changed = set()
lost = set()
new_nets = []


# Spares and their tie nets are dont_touch. The flag is lifted for the edit and set again after.
touched = []


def tie_cut(iterm):
    for item in (iterm.getInst(), iterm.getNet()):
        if item is not None and item.isDoNotTouch():
            item.setDoNotTouch(False)
            touched.append(item)
    if iterm.getNet() is not None:
        changed.add(iterm.getNet().getName())
        lost.add(iterm.getNet().getName())
        iterm.disconnect()


def hook(iterm, net):
    tie_cut(iterm)
    if net.isDoNotTouch():
        net.setDoNotTouch(False)
        touched.append(net)
    iterm.connect(net)
    changed.add(net.getName())


def make_net(name):
    net = odb.dbNet_create(block, name)
    new_nets.append(name)
    changed.add(name)
    return net


def output(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]


net_index = itertools.count()


def drive(inst):
    iterm = output(inst)
    tie_cut(iterm)
    net = make_net(f"parity_net_{next(net_index)}")
    iterm.connect(net)
    return net


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}


def metal5(net):
    return net.getWire() is not None and bool(wire_layers(net.getWire()) & {"Metal5", "TopMetal1"})


def held_tap(net):
    # Taps are the first nets ahead of the hold select. Below Metal5, a tap whose wires reach
    # Metal5 is taken ahead of its buffers where that net stays below Metal5. Ahead of buffers,
    # every tap goes back to the start of its buffer chain.
    chain = [net]
    while True:
        source = driver(chain[-1])
        if source is None or not BUFFER.match(master(source.getInst())):
            break
        chain.append(source.getInst().findITerm("A").getNet())
    if args.tap_point == "first":
        return net
    if args.tap_point == "ahead-of-buffers":
        return chain[-1]
    return next((candidate for candidate in chain if not metal5(candidate)), net)


# LEAVES
nodes = []
for group in groups:
    for leaf in leaves[group]:
        taps = [held_tap(block.findNet(name)) for name in leaf["taps"]]
        leaf["taps"] = [net.getName() for net in taps]
        points = [centre(driver(net).getInst()) for net in taps]
        times = [arrival(driver(net)) for net in taps]
        leaf["tap_arrivals"] = [round(value, 3) for value in times]
        if leaf["gate"]:
            point = (sum(p[0] for p in points) / 2, sum(p[1] for p in points) / 2)
            gate = nearest_spare(leaf["gate"], point)
            for iterm, net in zip([gate.findITerm("A"), gate.findITerm("B")], taps):
                hook(iterm, net)
            net = drive(gate)
            start = max(t + WIRE_NS_PER_UM * distance(p, centre(gate)) for t, p in zip(times, points)) + 0.3
            leaf["gate_cell"] = gate.getName()
            nodes.append({"group": group, "net": net, "point": centre(gate), "arrival": start,
                          "inverted": leaf["inverted"], "bits": [leaf["bit"]]})
        else:
            nodes.append({"group": group, "net": taps[0], "point": points[0], "arrival": times[0],
                          "inverted": leaf["inverted"], "bits": [leaf["bit"]]})

for leaf in [leaf for group in groups for leaf in leaves[group]]:
    note(f"bit {leaf['bit']:2d} taps {','.join(leaf['taps'])} arrive at {leaf['tap_arrivals']} ns")
d_required = min(required(inst.findITerm("D")) for inst in result.values())
note(f"required at the result register's D pins: {d_required:.3f} ns and later")

# TREE
# Pairs are formed from the earliest node, each with the partner and the free XOR unit that give
# the earliest output, and a unit's place counts its distance on to the flop.
tree = []


def build(group_nodes, target, last_inverted):
    group_nodes = list(group_nodes)
    while len(group_nodes) > 1:
        group_nodes.sort(key=lambda node: node["arrival"])
        first = group_nodes[0]
        partners = group_nodes[1:2] if args.tree == "huffman" else group_nodes[1:]
        best = None
        for other in partners:
            for island in near:
                for kind, _ in set(free_units(island)):
                    # The last unit of a tree is chosen with the polarity that the root needs.
                    inverting = kind in ("xnor2", "oai_xnor")
                    if len(group_nodes) == 2 and inverting != (last_inverted ^ first["inverted"] ^ other["inverted"]):
                        continue
                    point = island_points[island]
                    out = max(first["arrival"] + WIRE_NS_PER_UM * distance(first["point"], point),
                              other["arrival"] + WIRE_NS_PER_UM * distance(other["point"], point)) + GATE_NS[kind]
                    cost = out + PULL_NS_PER_UM * distance(point, target)
                    if best is None or cost < best[0]:
                        best = (cost, out, other, island, kind)
        _, out, other, island, kind = best
        group_nodes.remove(first)
        group_nodes.remove(other)
        tree.append({"inputs": [first, other], "island": island, "kind": kind, "arrival": out,
                     "inverted": first["inverted"] ^ other["inverted"] ^ (kind in ("xnor2", "oai_xnor")),
                     "bits": first["bits"] + other["bits"], "point": island_points[island]})
        tree[-1]["cells"] = claim(island, kind)
        group_nodes.append(tree[-1])
    root = group_nodes[0]
    if root["inverted"] != last_inverted:
        # Any unit of the tree can take the inversion, the nearest to the root first.
        queue = [root]
        while queue:
            node = queue.pop(0)
            if "kind" in node and flip(node):
                break
            if node.get("kind") not in ("mask", "select"):
                queue += node.get("inputs", [])
        else:
            sys.exit("FAIL  no unit of the other polarity left in the tree's islands")
        root["inverted"] = last_inverted
    return root


UNIT_CELLS = {"xor2": ["xor2"], "xnor2": ["xnor2"], "aoi_xor": ["aoi21", "nor2"], "oai_xnor": ["oai21", "nand2"]}
OTHER_POLARITY = {"xor2": ["xnor2", "oai_xnor"], "aoi_xor": ["xnor2", "oai_xnor"],
                  "xnor2": ["xor2", "aoi_xor"], "oai_xnor": ["xor2", "aoi_xor"]}


def claim(island, kind):
    return [take(island, cell_kind) for cell_kind in UNIT_CELLS[kind]]


def flip(node):
    # Turns the polarity of a node by trading its unit for one of the other polarity in the
    # same island.
    for kind in OTHER_POLARITY.get(node["kind"], []):
        if (kind, node["island"]) in free_units(node["island"]):
            for inst in node["cells"]:
                islands[node["island"]][SPARE.match(inst.getName()).group(2)].insert(0, inst)
                used_spares.remove(inst)
            node["cells"] = claim(node["island"], kind)
            node["kind"] = kind
            return True
    return False


# PARITY = ~XOR(word[27:0]), since exactly one of bits 31:30 is set in a loaded word.
if args.taps == "merged":
    # The verdict word holds the high bits at zero, so their parity is masked by the word select:
    # M = ~select & S = nor2(select, ~S). The high tree therefore ends in ~S.
    high_root = build([node for node in nodes if node["group"] == "high"], sink, True)
    mask = nearest_spare("nor2", high_root["point"])
    masked = {"group": "low", "point": centre(mask), "bits": high_root["bits"], "inverted": False, "kind": "mask",
              "arrival": max(high_root["arrival"] + WIRE_NS_PER_UM * distance(high_root["point"], centre(mask)),
                             arrival(driver(select)) + WIRE_NS_PER_UM * distance(centre(driver(select).getInst()),
                                                                                  centre(mask))) + 0.3,
              "cells": [mask], "inputs": [high_root]}
    root = build([node for node in nodes if node["group"] == "low"] + [masked], sink, True ^ (constant_ones["low"] % 2 == 1))
else:
    # Each word gets its own tree, and a spare mux2 on the word select picks one.
    roots = {group: build([node for node in nodes if node["group"] == group], sink, constant_ones[group] % 2 == 0)
             for group in groups}
    word_mux = take(out_island, "mux2")
    if word_mux is None:
        sys.exit("FAIL  the result_out island has no second mux2")
    root = {"kind": "select", "cells": [word_mux], "inputs": [roots["verdict"], roots["spare"]], "island": out_island,
            "bits": roots["verdict"]["bits"] + roots["spare"]["bits"], "point": centre(word_mux),
            "arrival": max(node["arrival"] for node in roots.values()) + 0.35}


# CONNECTIONS
def net_of(node):
    if "net" not in node or node["net"] is None:
        node["net"] = wire_node(node)
    return node["net"]


def wire_node(node):
    if node.get("kind") == "select":
        inst = node["cells"][0]
        hook(inst.findITerm("A1"), net_of(node["inputs"][0]))
        hook(inst.findITerm("A0"), net_of(node["inputs"][1]))
        hook(inst.findITerm("S"), held_tap(select))
        return drive(inst)
    if node.get("kind") == "mask":
        inst = node["cells"][0]
        hook(inst.findITerm("A"), held_tap(select))
        hook(inst.findITerm("B"), net_of(node["inputs"][0]))
        return drive(inst)
    a = net_of(node["inputs"][0])
    b = net_of(node["inputs"][1])
    if node["kind"] in ("xor2", "xnor2"):
        inst = node["cells"][0]
        hook(inst.findITerm("A"), a)
        hook(inst.findITerm("B"), b)
        return drive(inst)
    complex_gate, simple_gate = node["cells"]
    hook(simple_gate.findITerm("A"), a)
    hook(simple_gate.findITerm("B"), b)
    middle = drive(simple_gate)
    hook(complex_gate.findITerm("A1"), a)
    hook(complex_gate.findITerm("A2"), b)
    hook(complex_gate.findITerm("B1"), middle)
    return drive(complex_gate)


parity = net_of(root)


def depth(node):
    if "inputs" not in node:
        return 0
    return 1 + max(depth(child) for child in node["inputs"])


note(f"tree: {len(tree)} XOR units, depth {depth(root)}, estimated arrival {root['arrival']:.2f} ns")

# HOLD MUX
hold_leaves = [net for net in buffer_tree(hold) if load_count(net) < FANOUT_LIMIT]
if not hold_leaves:
    sys.exit("FAIL  every net of the hold term's buffer tree is at the fanout limit")
hold_leaf = min(hold_leaves, key=lambda net: min(distance(centre(iterm.getInst()), sink) for iterm in net.getITerms()))
note(f"hold mux {hold_mux.getName()}: S on {hold_leaf.getName()} ({load_count(hold_leaf)} loads before)")
hook(hold_mux.findITerm("A0"), parity)
hook(hold_mux.findITerm("S"), hold_leaf)
flop_d = drive(hold_mux)

# FLOP
flop_point = centre(flop)
result_clock = sum(clock_arrival(inst.findITerm("CLK")) for inst in result.values()) / len(result)


def group_gate(net):
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if master(inst).startswith("sg13g2_slgcp"):
            return inst.getName()
        if not CLOCK_BUFFER.match(master(inst)):
            return None
        net = inst.findITerm("A").getNet()
    return None


leaves_by_net = {}
for inst in block.getInsts():
    if SPARE.match(inst.getName()) or not re.match(r"sg13g2_sdfrbpq?_", master(inst)):
        continue
    net = inst.findITerm("CLK").getNet()
    if net is None or net.getName() in leaves_by_net:
        continue
    gate = group_gate(net)
    if gate is None or not gate.startswith("u_core_gate") or load_count(net) >= FANOUT_LIMIT:
        continue
    sinks = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "CLK"]
    leaves_by_net[net.getName()] = {
        "net": net, "gate": gate, "loads": load_count(net),
        "arrival": sum(clock_arrival(iterm) for iterm in sinks) / len(sinks),
        "distance": min(distance(centre(iterm.getInst()), flop_point) for iterm in sinks)}
if not leaves_by_net:
    sys.exit("FAIL  no core clock leaf with a free load")
# Within 150 um, the leaf whose arrival is closest to the result register's is taken.
close = [leaf for leaf in leaves_by_net.values() if leaf["distance"] <= 150.0] or \
    sorted(leaves_by_net.values(), key=lambda leaf: leaf["distance"])[:5]
clock_leaf = min(close, key=lambda leaf: abs(leaf["arrival"] - result_clock))
note(f"clock leaf {clock_leaf['net'].getName()} of {clock_leaf['gate']}: {clock_leaf['loads']} loads before, "
     f"arrival {clock_leaf['arrival']:.3f} ns against {result_clock:.3f} ns at the result register, "
     f"{clock_leaf['distance']:.0f} um")
hook(flop.findITerm("CLK"), clock_leaf["net"])

# Core reset net of the result register, with a free load.
reset_nets = {}
for inst in result.values():
    net = inst.findITerm("RESET_B").getNet()
    reset_nets[net.getName()] = net
reset_free = [net for net in reset_nets.values() if load_count(net) < FANOUT_LIMIT]
if not reset_free:
    sys.exit(f"FAIL  every reset net of the result register is at the fanout limit: {sorted(reset_nets)}")
reset = min(reset_free, key=lambda net: min(distance(centre(iterm.getInst()), flop_point) for iterm in loads(net)))
note(f"reset net {reset.getName()} ({load_count(reset)} loads before)")
hook(flop.findITerm("RESET_B"), reset)

# Scan enable: the nearest net of the scan_en tree with a free load.
scan_enable = [net for net in buffer_tree(block.findBTerm("scan_en").getNet())
               if load_count(net) < FANOUT_LIMIT and any(iterm.getMTerm().getName() == "SCE" for iterm in loads(net))]
if not scan_enable:
    sys.exit("FAIL  no scan_en net with a free load")
enable = min(scan_enable, key=lambda net: min(distance(centre(iterm.getInst()), flop_point) for iterm in loads(net)
                                               if iterm.getMTerm().getName() == "SCE"))
note(f"scan enable net {enable.getName()} ({load_count(enable)} loads before)")
hook(flop.findITerm("SCE"), enable)

hook(flop.findITerm("D"), flop_d)
flop_q = drive(flop)
hook(hold_mux.findITerm("A1"), flop_q)

# CHAIN
# The flop goes between two adjacent chain flops of its clock's group, where the detour is
# shortest.
pairs = []
for inst in block.getInsts():
    if SPARE.match(inst.getName()) or not re.match(r"sg13g2_sdfrbpq?_", master(inst)):
        continue
    scan_in = inst.findITerm("SCD").getNet()
    source = driver(scan_in) if scan_in is not None else None
    if source is None or not re.match(r"sg13g2_sdfrbpq?_", master(source.getInst())):
        continue
    previous = source.getInst()
    groups = {group_gate(previous.findITerm("CLK").getNet()), group_gate(inst.findITerm("CLK").getNet())}
    if groups != {clock_leaf["gate"]}:
        continue
    detour = distance(centre(previous), flop_point) + distance(flop_point, centre(inst)) \
        - distance(centre(previous), centre(inst))
    pairs.append((detour, previous, inst))
if not pairs:
    sys.exit(f"FAIL  no adjacent chain flops in the group of {clock_leaf['gate']}")
_, previous, following = min(pairs, key=lambda pair: pair[0])
hook(flop.findITerm("SCD"), previous.findITerm("Q").getNet())
following_scan = following.findITerm("SCD")
changed.add(following_scan.getNet().getName())
lost.add(following_scan.getNet().getName())
following_scan.disconnect()
following_scan.connect(flop_q)
note(f"chain: {previous.getName()} -> {flop.getName()} -> {following.getName()}")

# PIN
port = block.findBTerm(f"res_data[{PARITY_BIT}]")
port_net = port.getNet()
old = driver(port_net)
note(f"res_data[{PARITY_BIT}] was driven by {old.getInst().getName()} ({master(old.getInst())})")
if port_net.getITerms() and any(iterm.isInputSignal() for iterm in port_net.getITerms()):
    sys.exit("FAIL  the constant pin net has loads besides the pin")
lost.add(port_net.getName())
old.disconnect()
hook(pin_buffer.findITerm("A"), flop_q)
output(pin_buffer).connect(port_net)
changed.add(port_net.getName())

# ROUTES TO REDO
# Every net whose pins changed loses its wires, and is routed again with all other nets held.
metal5 = []
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        continue
    layers = wire_layers(wire)
    if layers & {"Metal5", "TopMetal1"}:
        metal5.append(name)
    odb.dbWire_destroy(wire)
note(f"nets to route: {len(changed)}, of which {len(new_nets)} new; Metal5 in the old wires of {metal5 or 'none'}")
note(f"spares used: {len(used_spares)}")


for item in touched:
    item.setDoNotTouch(True)


# PLAN
def describe(node):
    if "inputs" not in node:
        return {"bits": node["bits"], "net": node["net"].getName()}
    return {"kind": node["kind"], "island": node.get("island"), "cells": [inst.getName() for inst in node["cells"]],
            "net": node["net"].getName(), "estimated_arrival_ns": round(node["arrival"], 3),
            "inputs": [describe(child) for child in node["inputs"]]}


plan = {
    "hold_term": hold.getName(), "hold_leaf": hold_leaf.getName(), "word_select": select.getName(),
    "taps": args.taps, "leaves": leaves, "tree": describe(root), "flop": flop.getName(), "hold_mux": hold_mux.getName(),
    "pin_buffer": pin_buffer.getName(), "clock_leaf": clock_leaf["net"].getName(), "clock_gate": clock_leaf["gate"],
    "reset_net": reset.getName(), "scan_enable_net": enable.getName(),
    "chain": [previous.getName(), flop.getName(), following.getName()],
    "old_pin_driver": old.getInst().getName(),
    "spares": sorted(inst.getName() for inst in used_spares), "changed_nets": sorted(changed),
    "new_nets": new_nets, "lost_pins": sorted(lost), "metal5_nets": metal5, "log": log,
}
with open(args.plan, "w") as out:
    json.dump(plan, out, indent=1, default=str)
odb.write_db(block.getDataBase(), args.out)
odb.write_def(block, args.def_out)
print(f"wrote {args.out}, {args.def_out} and {args.plan}")
