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

NORTH = ["u_bitmap0_p01", "u_bitmap1_p01", "u_spare_rec", "u_spare_sol", "u_bitmap0_p23", "u_bitmap1_p23"]
SOUTH = ["u_count_p0", "u_count_p1", "u_count_p2", "u_count_p3"]
CLUSTERS = [NORTH[:3], NORTH[3:], SOUTH[:2], SOUTH[2:], ["u_badblock"]]
SIDES = [
    (r"rec_.*|clk_core|rst_core_n", "north"),
    (r"res_.*|apb_.*|pclk|presetn", "south"),
    (r"scan_.*|test_.*", "west"),
]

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


def trace_chain(block, term):
    # Follow a scan input through buffers and lockup latches to scan_out.
    length = 0
    net = term.getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
            return length
        step = None
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() in ("SCD", "A", "D"):
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SCD":
                    step = iterm.getInst()
                    length += 1
                    break
                if re.match(r"sg13g2_(buf|dllrq|dlygate)", master):
                    step = iterm.getInst()
                    break
        if step is None:
            return None
        outputs = [iterm for iterm in step.getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
    return None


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

    # SCAN CHAINS
    scan_flops = [inst for inst in kept if inst.getMaster().getName().startswith("sg13g2_sdf")]
    if not scan_flops:
        print("note  no scan flops yet, chains not checked")
    else:
        lengths = []
        for index in range(CHAINS):
            term = block.findBTerm(f"scan_in[{index}]")
            length = trace_chain(block, term) if term else None
            check(length is not None, f"chain {index} runs from scan_in to scan_out ({length} flops)")
            if length:
                lengths.append(length)
        if lengths:
            spread = (max(lengths) - min(lengths)) / max(lengths)
            check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} within 5%")
            check(sum(lengths) == len(scan_flops), f"{sum(lengths)} of {len(scan_flops)} scan flops on chains")

    print(f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
