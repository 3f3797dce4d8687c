import argparse
import os
import re
import sys

import odb

UTILIZATION = 52.0
UTILIZATION_MARGIN = 3.0
SCAN_GROWTH = 1.12
TREE_GROWTH = 1.15
ASPECT = 4.0
HALO = 40.0
HALO_SLACK = 0.5
CENTRE_SLACK = 5.0
TAP_SLACK = 5.0
CHAINS = 16
CHAIN_SPREAD = 0.05
GATE_SLACK = 0.15
SPARE_SHARE = (1.0, 2.0)
SPARE_REACH = 150.0
GATE_REACH = 300.0
SPARE_KINDS = {"sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1",
               "sg13g2_or2_1", "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_mux2_1", "sg13g2_sdfrbpq_1", "sg13g2_tielo"}

NORTH = ["u_bitmap0_p01", "u_bitmap1_p01", "u_spare_rec", "u_spare_sol", "u_bitmap0_p23", "u_bitmap1_p23"]
SOUTH = ["u_count_p0", "u_count_p1", "u_count_p2", "u_count_p3"]
CLUSTERS = [NORTH[:3], NORTH[3:], SOUTH[:2], SOUTH[2:], ["u_badblock"]]
SIDES = [
    (r"rec_.*|clk_core|rst_core_n", "north"),
    (r"res_.*|apb_.*|pclk|presetn", "south"),
    (r"scan_.*|test_.*", "west"),
]

GROUP_GATE = re.compile(r"(u_core_gate\d|u_apb_gate)\.")
CLONE = re.compile(r"(.*clock_gate_\d+)_\d+$")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def macro(block, name):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName().startswith(name + ".")]
    if len(found) != 1:
        check(False, f"one macro under {name} (found {len(found)})")
        return None
    return found[0]


def grow(box, amount, limit):
    return (max(box[0] - amount, limit[0]), max(box[1] - amount, limit[1]),
            min(box[2] + amount, limit[2]), min(box[3] + amount, limit[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_path(inst):
    # Follow a clock pin up through the tree's buffers and any functional gate to its group
    # gate. Returns the group gate's prefix (None where the walk ends elsewhere) and the
    # functional gates passed, nearest first.
    net = inst.findITerm("CLK").getNet()
    passed = []
    for _ in range(64):
        source = driver(net) if net else None
        if source is None:
            return None, passed
        if source.getMaster().getName().startswith("sg13g2_slgcp"):
            if GROUP_GATE.match(source.getName()):
                return source.getName().split(".")[0], passed
            passed.append(source)
            net = source.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
        if not re.match(r"sg13g2_(buf|inv|dlygate)", source.getMaster().getName()) or len(inputs) != 1:
            return None, passed
        net = inputs[0].getNet()
    return None, passed


def clock_source(inst):
    return clock_path(inst)[0]


def location(inst, units):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


def trace_chain(block, index):
    # Walk from scan_in to scan_out, searching through buffers, delay cells and
    # lockup latches, since a flop's output also feeds its functional loads.
    target = block.findBTerm(f"scan_out[{index}]")
    start = block.findBTerm(f"scan_in[{index}]")
    if target is None or start is None or start.getNet() is None:
        return [], []
    net = start.getNet()
    flops, latches = [], []
    while True:
        stack = [(net, 0, [])]
        found = None
        while stack and found is None:
            current, depth, passed = stack.pop()
            if target.getNet() is not None and current.getName() == target.getNet().getName():
                return flops, latches
            for iterm in current.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
                    found = (iterm.getInst(), passed)
                    break
            if found is None and depth < 8:
                for iterm in current.getITerms():
                    master = iterm.getInst().getMaster().getName()
                    if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "D") \
                            and re.match(r"sg13g2_(buf|dlygate|dllrq)", master):
                        outputs = [out for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
                        if outputs:
                            step = passed + [iterm.getInst()] if master.startswith("sg13g2_dllrq") else passed
                            stack.append((outputs[0].getNet(), depth + 1, step))
        if found is None or found[0].getName() in {flop.getName() for flop in flops[-1:]}:
            return [], []
        inst, passed = found
        if passed and flops:
            latches.append((len(flops), passed))
        flops.append(inst)
        net = inst.findITerm("Q").getNet()
        if net is None or len(flops) > 100000:
            return [], []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            print(f"FAIL  {path} does not exist")
            sys.exit(1)
    settings = read_config(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())

    # OUTLINE
    aspect = die.dx() / die.dy()
    check(abs(aspect - ASPECT) / ASPECT < 0.01, f"die {die.dx() / units:.2f} x {die.dy() / units:.2f} um, aspect {aspect:.3f}")

    # UTILIZATION
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    check(not unplaced, f"every cell placed ({len(unplaced)} not)")
    kept = [inst for inst in cells if not re.match(r"sg13g2_(fill|decap)", inst.getMaster().getName())]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in kept) / units ** 2
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in block.getInsts() if inst.getMaster().isBlock()) / units ** 2
    core_area = core.dx() * core.dy() / units ** 2
    growth = 1.0
    if not any(inst.getMaster().getName().startswith("sg13g2_sdf") for inst in kept):
        growth *= SCAN_GROWTH
    if not any(inst.getName().startswith("clkbuf") for inst in kept):
        growth *= TREE_GROWTH
    measured = 100 * (cell_area + macro_area) / core_area
    expected = 100 * (cell_area * growth + macro_area) / core_area
    check(abs(expected - UTILIZATION) <= UTILIZATION_MARGIN,
          f"utilization {measured:.1f}% now, {expected:.1f}% expected with scan and tree "
          f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

    # MACROS
    placed = {}
    for name in NORTH + SOUTH + ["u_badblock"]:
        inst = macro(block, name)
        if inst is None:
            continue
        placed[name] = inst
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        check(inside and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed inside the core")
        if name in NORTH:
            check(inst.getOrient() == "R0" and core.yMax() - box.yMax() < 4 * units, f"{name} R0 on the north edge ({inst.getOrient()})")
        elif name in SOUTH:
            check(inst.getOrient() == "MX" and box.yMin() == core.yMin(), f"{name} MX on the south edge ({inst.getOrient()})")
        else:
            check(inst.getOrient() == "R270" and core.xMax() - box.xMax() < units, f"{name} R270 on the east edge ({inst.getOrient()})")
    for west, east in zip(NORTH[:-1] + SOUTH[:-1], NORTH[1:] + SOUTH[1:]):
        if west in placed and east in placed and (west, east) not in (("u_spare_rec", "u_spare_sol"), ("u_count_p1", "u_count_p2")):
            check(placed[west].getBBox().xMax() == placed[east].getBBox().xMin(), f"{west} abuts {east}")

    # HALOS
    halo = int(round((HALO - HALO_SLACK) * units))
    for cluster in CLUSTERS:
        boxes = [placed[name].getBBox() for name in cluster if name in placed]
        if not boxes:
            continue
        area = grow((min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                     max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)), halo, core_box)
        intruders = [inst.getName() for inst in kept if inst.isPlaced()
                     and overlaps(area, (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()))]
        check(not intruders, f"halo of {' '.join(cluster)} clear ({len(intruders)} cells inside{': ' + intruders[0] if intruders else ''})")

    # PINS
    wrong = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((edge for pattern, edge in SIDES if re.fullmatch(pattern, term.getName())), None)
        pins = list(term.getBPins())
        if side is None or not pins:
            wrong.append(term.getName())
            continue
        box = pins[0].getBBox()
        at = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(), "west": box.xMin() == die.xMin()}
        if not at[side]:
            wrong.append(term.getName())
    check(not wrong, f"pins on their edges ({len(wrong)} not{': ' + ' '.join(wrong[:5]) if wrong else ''})")
    centre = (die.xMin() + die.xMax()) / 2
    for clock in ("clk_core", "pclk"):
        pins = list(block.findBTerm(clock).getBPins())
        offset = abs(pins[0].getBBox().xCenter() - centre) / units if pins else float("inf")
        check(offset < CENTRE_SLACK, f"{clock} at the centre of its edge ({offset:.2f} um off)")

    # POWER TAPS
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        straps = []
        for wire in net.getSWires() if net else []:
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1":
                    straps.append((shape.xMin() + shape.xMax()) / 2 / units)
        taps = [fraction * die.dx() / units for fraction in (0.1, 0.3, 0.5, 0.7, 0.9)]
        missing = [f"{tap:.0f}" for tap in taps if not any(abs(x - tap) < TAP_SLACK for x in straps)]
        check(straps and not missing, f"{net_name} TopMetal1 straps at the five taps ({' '.join(missing) or 'all found'})")
        if net is not None:
            wires = [w for w in net.getSWires() for s in w.getWires() if not s.isVia() and s.getTechLayer().getName() not in ("Metal1", "Metal5", "TopMetal1")]
            check(not wires, f"{net_name} grid only on Metal1, Metal5 and TopMetal1")

    # ROUTING LAYERS
    tech = db.getTech()
    allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check(low in allowed and high == "Metal5", f"signal routing {low} to {high}")
    stray = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in allowed:
                stray += 1
                break
    check(stray == 0, f"no signal wire above Metal5 ({stray} nets)")

    # SPARE CELLS
    spares = [inst for inst in kept if inst.getName().startswith("spare_")]
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / units ** 2
    logic_area = cell_area - spare_area
    share = 100 * spare_area / logic_area if logic_area else 0.0
    check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          f"spare cells {len(spares)}, {spare_area:.0f} um2, {share:.2f}% of the other cells' area")
    kinds = {inst.getMaster().getName() for inst in spares}
    check(kinds == SPARE_KINDS, f"spare masters are the planned mix ({len(kinds)} of {len(SPARE_KINDS)} kinds)")
    loose = []
    for inst in spares:
        flop = inst.getMaster().getName() == "sg13g2_sdfrbpq_1"
        if inst.isDoNotTouch() == flop:
            loose.append(f"{inst.getName()} dont_touch {inst.isDoNotTouch()}")
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                source = driver(iterm.getNet()) if iterm.getNet() else None
                if source is None or source.getMaster().getName() != "sg13g2_tielo":
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()} not tied")
            elif iterm.isOutputSignal() and inst.getMaster().getName() != "sg13g2_tielo" and iterm.getNet():
                loaded = [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
                if loaded or iterm.getNet().getBTerms():
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives a load")
    check(not loose, f"spare inputs tied, outputs open, dont_touch on gates only"
          f"{' (' + loose[0] + ')' if loose else ''}")
    islands = {}
    for inst in spares:
        box = inst.getBBox()
        name = re.match(r"spare_(.+?)_[a-z0-9]+_\d+$", inst.getName())
        islands.setdefault(name.group(1) if name else inst.getName(), []).append(
            ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units))
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in islands.values()]
    worst, worst_name = 0.0, ""
    for inst in kept:
        if inst.getName().startswith("spare_") or not re.match(r"sg13g2_(s?dfrbp|dll)", inst.getMaster().getName()):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units
        nearest = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres), default=float("inf"))
        if nearest > worst:
            worst, worst_name = nearest, inst.getName()
    check(worst <= SPARE_REACH, f"{len(islands)} spare islands, every register within {worst:.0f} um of one"
          f"{' (farthest ' + worst_name + ')' if worst_name else ''}")

    # SCAN CHAINS
    scan_flops = [inst for inst in kept if inst.getMaster().getName().startswith("sg13g2_sdf")
                  and not inst.getName().startswith("spare_")]
    chain_group = {}
    if not scan_flops:
        check(False, "scan flops inserted")
    else:
        lengths = []
        for index in range(CHAINS):
            flops, latches = trace_chain(block, index)
            chain_group.update((inst.getName(), index // 4) for inst in flops)
            check(bool(flops), f"chain {index} runs from scan_in to scan_out ({len(flops)} flops)")
            if not flops:
                continue
            lengths.append(len(flops))
            gates = [clock_source(inst) for inst in flops]
            allowed = {f"u_core_gate{index // 4}"} | ({"u_apb_gate"} if index // 4 == 1 else set())
            strays = [inst.getName() for inst, gate in zip(flops, gates) if gate not in allowed]
            check(not strays, f"chain {index} stays in shift group {index // 4}"
                  f"{' (' + strays[0] + ')' if strays else ''}")
            changes = [position for position in range(1, len(flops)) if gates[position] != gates[position - 1]]
            latched = {position for position, _ in latches}
            check(set(changes) <= latched, f"chain {index} has a lockup latch at each of its {len(changes)} tree changes")
            check("first_stage" not in flops[-1].getName(), f"chain {index} does not end on a synchronizer first stage")
            check(not any(inst.getName().startswith("spare_") for inst in flops), f"chain {index} holds no spare flop")
        if lengths:
            spread = (max(lengths) - min(lengths)) / max(lengths)
            check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} within 5%")
            check(sum(lengths) == len(scan_flops), f"{sum(lengths)} of {len(scan_flops)} scan flops on chains")
        phase = [inst.getName() for inst in scan_flops if inst.getName().startswith("u_shift_phase.")]
        check(not phase, "shift-phase counter outside the chains")

        # GROUP GATES
        sources = [(clock_source(inst), (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2) for inst in scan_flops]
        for group in range(4):
            gate = block.findInst(f"u_core_gate{group}.u_gate")
            members = [x for source, x in sources if source == f"u_core_gate{group}"]
            if gate is None or not members:
                check(False, f"u_core_gate{group} drives a shift group")
                continue
            # The quarter's width is taken between the 5th and 95th percentiles of its flops.
            members.sort()
            low, middle, high = (members[len(members) * share // 20] for share in (1, 10, 19))
            centre = (gate.getBBox().xMin() + gate.getBBox().xMax()) / 2
            offset = abs(centre - middle) / (high - low)
            check(offset < GATE_SLACK, f"u_core_gate{group} at the centre of its quarter ({100 * offset:.0f}% of its width off)")

    # FUNCTIONAL GATES
    # A gate and each of its clones must serve one shift group, on its group gate's tree, and sit
    # near its registers, since the stitch places every clone at the centre of its flops.
    gates = [inst for inst in kept if inst.getMaster().getName().startswith("sg13g2_slgcp")
             and not GROUP_GATE.match(inst.getName())]
    clones = [inst for inst in gates if CLONE.match(inst.getName())]
    origins = {CLONE.match(inst.getName()).group(1) if CLONE.match(inst.getName()) else inst.getName() for inst in gates}
    registers = {}
    doubled = []
    for inst in kept:
        if not re.match(r"sg13g2_s?dfrbp", inst.getMaster().getName()) or inst.getName().startswith("spare_"):
            continue
        _, passed = clock_path(inst)
        if len(passed) > 1:
            doubled.append(inst.getName())
        if passed:
            registers.setdefault(passed[0].getName(), []).append(inst)
    print(f"      {len(gates)} functional gates from {len(origins)} synthesized gates, {len(clones)} of them clones, "
          f"{sum(len(flops) for flops in registers.values())} gated registers")
    check(not doubled, f"every register behind at most one functional gate ({len(doubled)} not"
          f"{': ' + doubled[0] if doubled else ''})")
    spanning, far, idle = [], [], []
    worst, worst_name = 0.0, ""
    for gate in gates:
        flops = registers.get(gate.getName(), [])
        if not flops:
            idle.append(gate.getName())
            continue
        tree, _ = clock_path(gate)
        groups = {chain_group[inst.getName()] for inst in flops if inst.getName() in chain_group}
        if tree:
            groups.add(1 if tree == "u_apb_gate" else int(tree[-1]))
        if len(groups) != 1:
            spanning.append(f"{gate.getName()} in groups {sorted(groups)}")
        points = [location(inst, units) for inst in flops]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        x, y = location(gate, units)
        distance = abs(x - middle[0]) + abs(y - middle[1])
        if distance > GATE_REACH:
            far.append(gate.getName())
        if distance > worst:
            worst, worst_name = distance, gate.getName()
    check(not spanning, f"every functional gate serves one shift group on its group gate's tree ({len(spanning)} not"
          f"{': ' + spanning[0] if spanning else ''})")
    check(not far, f"every functional gate within {GATE_REACH:.0f} um (Manhattan) of its registers' centre, "
          f"worst {worst:.0f} um{' (' + worst_name + ')' if worst_name else ''}, {len(far)} beyond")
    check(not idle, f"every functional gate clocks a register ({len(idle)} not{': ' + idle[0] if idle else ''})")

    print(f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
