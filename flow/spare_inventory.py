import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

import odb

FANOUT_LIMIT = 8
KINDS = {
    "inv": "sg13g2_inv_1",
    "buf": "sg13g2_buf_2",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "xor2": "sg13g2_xor2_1",
    "xnor2": "sg13g2_xnor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "flop": "sg13g2_sdfrbpq_1",
    "tie": "sg13g2_tielo",
}
HOT_ISLANDS = ["result_queue", "apb", "alloc_west", "alloc_east", "result_out"]
ISLAND = r"x\d{2,}_y\d+|" + "|".join(HOT_ISLANDS)
SPARE_NAME = re.compile(rf"spare_({ISLAND})_({'|'.join(KINDS)})_(\d+)$")
TIE_NET = re.compile(rf"spare_({ISLAND})_low(\d+)$")
REGISTER = re.compile(r"sg13g2_(s?dfrbp|dll)")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
GROUP_GATE = re.compile(r"(u_core_gate\d|u_apb_gate)\.")

failures = []


def is_input(iterm):
    mterm = iterm.getMTerm()
    return mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == "INPUT"


def is_output(iterm):
    mterm = iterm.getMTerm()
    return mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() in ("OUTPUT", "INOUT")


def driver(net):
    for iterm in net.getITerms():
        if is_output(iterm):
            return iterm.getInst()
    return None


def loads(net):
    return sum(1 for iterm in net.getITerms() if is_input(iterm)) + len(net.getBTerms())


def centre(inst, units):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


def tree_root(net):
    # Follow a net up through single-input buffers and inverters to the cell that starts it.
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        inputs = [iterm for iterm in source.getITerms() if is_input(iterm)]
        if not TREE_CELL.match(source.getMaster().getName()) or len(inputs) != 1 or inputs[0].getNet() is None:
            return source
        net = inputs[0].getNet()
    return None


def group_gate(net, cache):
    # Returns the core group gate behind a clock net, through at most one functional gate, with
    # the number of functional gates passed. The gate is False where the net passes a functional
    # gate but reaches no group gate that way.
    name = net.getName()
    if name not in cache:
        root = tree_root(net)
        passed = 0
        while root is not None and root.getMaster().getName().startswith("sg13g2_slgcp") \
                and not GROUP_GATE.match(root.getName()) and passed < 2:
            passed += 1
            clock = root.findITerm("CLK").getNet()
            root = tree_root(clock) if clock else None
        gate = None
        if root is not None and GROUP_GATE.match(root.getName()):
            gate = root.getName().split(".")[0]
        if passed and (gate is None or passed > 1):
            cache[name] = False, passed
        else:
            cache[name] = gate if gate and gate.startswith("u_core_gate") else None, passed
    return cache[name]


def nearest(point, candidates, spare_loads):
    # Manhattan distance from the point to the nearest cell on each net that can still take a load.
    best = None
    for net_name, cells in candidates.items():
        if spare_loads[net_name] <= 0:
            continue
        distance = min(abs(point[0] - x) + abs(point[1] - y) for x, y in cells)
        if best is None or distance < best[1]:
            best = (net_name, distance)
    if best:
        spare_loads[best[0]] -= 1
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="JSON file whose 'spares' list names the spare cells that an ECO has wired in")
    args = parser.parse_args()

    # A failed run leaves no inventory behind.
    if os.path.exists(args.out):
        os.remove(args.out)
    if not os.path.isfile(args.odb):
        print(f"FAIL  no database {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # SPARE CELLS
    spares = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = SPARE_NAME.match(inst.getName())
        if match is None:
            failures.append(f"{inst.getName()} breaks the name rule spare_<island>_<kind>_<n>")
            continue
        island, kind, index = match.group(1), match.group(2), int(match.group(3))
        if inst.getMaster().getName() != KINDS[kind]:
            failures.append(f"{inst.getName()} is a {inst.getMaster().getName()}, kind {kind} is {KINDS[kind]}")
        spares.append((island, list(KINDS).index(kind), index, kind, inst))
    if not spares and not failures:
        print(f"FAIL  no spare cells (spare_*) in {args.odb}")
        return 1
    spares.sort(key=lambda spare: spare[:3])

    # USED SPARES
    used = set()
    if args.used:
        try:
            listed = json.load(open(args.used))["spares"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL  no spare list in {args.used}: {error}")
            return 1
        if not isinstance(listed, list) or not all(isinstance(name, str) for name in listed):
            print(f"FAIL  'spares' in {args.used} is not a list of instance names")
            return 1
        used = set(listed)
        known = {spare[4].getName() for spare in spares}
        for name in sorted(used - known):
            failures.append(f"{name} is listed as used in {args.used} but is no spare cell of the database")

    # TIES AND OPEN OUTPUTS
    rows = []
    for island, _, _, kind, inst in spares:
        name = inst.getName()
        pins = []
        checked = len(failures)
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if kind == "tie" and is_output(iterm):
                tie = TIE_NET.match(net.getName()) if net else None
                if tie is None or tie.group(1) != island:
                    failures.append(f"{name}/{pin} drives {net.getName() if net else 'no net'}, not spare_{island}_low<n>")
                    continue
                strays = [f"{load.getInst().getName()}/{load.getMTerm().getName()}" for load in net.getITerms()
                          if is_input(load) and not load.getInst().getName().startswith(f"spare_{island}_")]
                strays += [bterm.getName() for bterm in net.getBTerms()]
                if strays:
                    failures.append(f"tie net {net.getName()} reaches {strays[0]} outside its island")
                if loads(net) > FANOUT_LIMIT:
                    failures.append(f"tie net {net.getName()} has {loads(net)} loads, more than {FANOUT_LIMIT}")
                pins.append(f"{pin}={net.getName()}")
            elif is_input(iterm):
                source = driver(net) if net else None
                tie = TIE_NET.match(net.getName()) if net else None
                if source is None or source.getMaster().getName() != KINDS["tie"]:
                    found = f"{source.getName()} ({source.getMaster().getName()})" if source else "nothing"
                    failures.append(f"{name}/{pin} is not on a tielo net ({net.getName() if net else 'no net'}, driven by {found})")
                elif tie is None or tie.group(1) != island:
                    failures.append(f"{name}/{pin} is on {net.getName()}, not spare_{island}_low<n>")
                pins.append(f"{pin}={net.getName() if net else '-'}")
            elif is_output(iterm) and net is not None:
                others = [other for other in net.getITerms()
                          if not (other.getInst().getName() == name and other.getMTerm().getName() == pin)]
                if others or net.getBTerms():
                    failures.append(f"{name}/{pin} drives net {net.getName()}")
        x, y = inst.getLocation()
        row = [name, inst.getMaster().getName(), kind, island, f"{x / units:.3f}", f"{y / units:.3f}", inst.getOrient()]

        # A used cell must have left its ties, and then lists every pin instead of the tie checks.
        if name in used:
            tied = len(failures) == checked
            del failures[checked:]
            if tied:
                failures.append(f"{name} is listed as used but is still tied off like a free spare")
            pins = [f"{iterm.getMTerm().getName()}={iterm.getNet().getName() if iterm.getNet() else '-'}"
                    for iterm in inst.getITerms() if is_input(iterm) or is_output(iterm)]
            row.append("used")
        elif args.used:
            row.append("free")
        rows.append(row + sorted(pins, key=lambda text: text.split("=")[0]))

    if failures:
        for message in failures[:20]:
            print(f"FAIL  {message}")
        if len(failures) > 20:
            print(f"FAIL  and {len(failures) - 20} more")
        return 1

    # CORE CLOCK LEAVES AND RESET NETS
    # Registers without reset sit on tie cells and the synchronizers' first stages on the raw
    # resets, so the core reset tree is taken as the root that most core registers share.
    gate_cache = {}
    lost = []
    leaves = defaultdict(list)
    leaf_gates = {}
    buffered = False
    resets = defaultdict(list)
    reset_roots = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not REGISTER.match(inst.getMaster().getName()):
            continue
        clock = [iterm for iterm in inst.getITerms() if is_input(iterm) and iterm.getMTerm().getSigType() == "CLOCK"]
        if not clock or clock[0].getNet() is None:
            continue
        net = clock[0].getNet()
        gate, passed = group_gate(net, gate_cache)
        if gate is False:
            lost.append(inst.getName())
            continue
        if gate is None:
            continue
        source = driver(net)
        if source is not None and TREE_CELL.match(source.getMaster().getName()):
            buffered = True
            # A leaf behind a functional gate would give a spare flop that bank's enable.
            if loads(net) < FANOUT_LIMIT and not passed:
                leaves[net.getName()].append(centre(inst, units))
                leaf_gates[net.getName()] = gate
        reset = inst.findITerm("RESET_B")
        if reset is not None and reset.getNet() is not None:
            resets[reset.getNet().getName()].append(centre(inst, units))
            if reset.getNet().getName() not in reset_roots:
                root = tree_root(reset.getNet())
                reset_roots[reset.getNet().getName()] = root.getName() if root else None
    if lost:
        print(f"FAIL  {len(lost)} registers reach no group gate through at most one functional gate, such as {lost[0]}")
        return 1
    for net_name in leaves:
        leaves[net_name].append(centre(driver(block.findNet(net_name)), units))
    root_counts = Counter(root for net_name, root in reset_roots.items() if root for _ in resets[net_name])
    core_root = root_counts.most_common(1)[0][0] if root_counts else None
    free_resets = {net_name: cells for net_name, cells in resets.items()
                   if core_root and reset_roots[net_name] == core_root and loads(block.findNet(net_name)) < FANOUT_LIMIT}

    # A net is offered to no more flops than it has loads to spare, so that every flop can be
    # hooked up at once. The hot islands come first and take the nearest nets.
    spare_loads = {net_name: FANOUT_LIMIT - loads(block.findNet(net_name)) for net_name in list(leaves) + list(free_resets)}
    hooks = {}
    for row, (_, _, _, kind, inst) in zip(rows, spares):
        if kind != "flop" or inst.getName() in used:
            continue
        point = centre(inst, units)
        clock = nearest(point, leaves, spare_loads)
        reset = nearest(point, free_resets, spare_loads)
        hooks[inst.getName()] = (clock, reset)
        if clock:
            row += [f"clock={clock[0]}", f"gate={leaf_gates[clock[0]]}",
                    f"clock_loads={loads(block.findNet(clock[0]))}", f"clock_um={clock[1]:.1f}"]
        else:
            row += ["clock=-", "gate=-"]
        if reset:
            row += [f"reset={reset[0]}", f"reset_loads={loads(block.findNet(reset[0]))}", f"reset_um={reset[1]:.1f}"]
        else:
            row += ["reset=-"]

    # INVENTORY FILE
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {block.getName()} in {os.path.basename(args.odb)}, generated by flow/spare_inventory.py\n")
        status = " <status>" if args.used else ""
        out.write(f"# <instance> <master> <kind> <island> <x> <y> <orientation>{status} <pin>=<net> ...\n")
        out.write("# x and y are the placement origin in um, the lower-left corner of the cell's box\n")
        if args.used:
            out.write(f"# Status is used for the cells listed in {os.path.basename(args.used)}, whose pins give every net\n")
            out.write("# ('-' where a pin is open), and free for the rest.\n")
        out.write("# Input pins give their tie net, and a tie cell gives the net that it drives.\n")
        flop = "A free flop" if args.used else "A flop"
        out.write(f"# {flop} adds the nearest core clock leaf and core reset net with fewer than {FANOUT_LIMIT} loads,\n")
        out.write("# with the leaf's group gate, each net's loads and the Manhattan distance in um from the flop's\n")
        out.write("# centre to the nearest cell on the net ('-' where the database has none). No net is offered\n")
        out.write("# to more flops than it has loads to spare, and no leaf behind a functional clock gate.\n")
        for row in rows:
            out.write(" ".join(str(field) for field in row) + "\n")

    # SUMMARY
    islands = defaultdict(list)
    for island, _, _, kind, inst in spares:
        islands[island].append((kind, centre(inst, units)))
    length = die.dx() / units
    regions = {name: [] for name in HOT_ISLANDS + ["grid west", "grid centre", "grid east"]}
    for island, cells in islands.items():
        if island in HOT_ISLANDS:
            regions[island].append(cells)
            continue
        x = sum(point[0] for _, point in cells) / len(cells) - die.xMin() / units
        third = min(int(3 * x / length), 2)
        regions[["grid west", "grid centre", "grid east"][third]].append(cells)

    flops = sum(1 for spare in spares if spare[3] == "flop")
    grid = sum(1 for island in islands if island not in HOT_ISLANDS)
    print(f"spare cells: {len(spares)} in {len(islands)} islands ({grid} on the grid, {len(islands) - grid} hot), "
          f"{flops} flops")
    if args.used:
        used_flops = sum(1 for spare in spares if spare[3] == "flop" and spare[4].getName() in used)
        print(f"used: {len(used)} cells in {os.path.basename(args.used)}, {used_flops} flops, "
              f"{len(spares) - len(used)} cells and {flops - used_flops} flops left free")
        flops -= used_flops
    print(f"{'master':<18} {'cells':>6}")
    for master, count in sorted(Counter(spare[4].getMaster().getName() for spare in spares).items()):
        print(f"{master:<18} {count:>6}")
    print(f"{'region':<18} {'islands':>7} {'cells':>6} {'flops':>6}")
    for region, members in regions.items():
        cells = sum(len(island) for island in members)
        region_flops = sum(1 for island in members for kind, _ in island if kind == "flop")
        print(f"{region:<18} {len(members):>7} {cells:>6} {region_flops:>6}")
    print(f"thirds of the die length: west below {length / 3:.0f} um, east from {2 * length / 3:.0f} um")
    for label, position in (("clock leaf", 0), ("reset net", 1)):
        found = sorted((hook[position][1], name) for name, hook in hooks.items() if hook[position])
        farthest = f", farthest {found[-1][0]:.1f} um ({found[-1][1]})" if found else ""
        print(f"{label} under {FANOUT_LIMIT} loads found for {len(found)} of {flops} flops{farthest}")
    if not buffered:
        print("no core clock leaf: the database has no clock tree")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
