#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from shift_sim import CHAINS, PASSING, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LATCH = re.compile(r"sg13g2_dll")
CLOCK_ROOT = re.compile(r"^(core_clock_g(\d)|apb_clock_g)$")
SCAN_PORT = re.compile(r"^\s*(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;", re.M)


def trace(loads, outputs, alias, index):
    # As in the shift simulation, buffers, delay cells and latches are searched depth first from
    # each flop's output, and every cell passed on the way is kept, so that lockup latches are
    # listed where they sit.
    target = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    order = []
    while True:
        stack = [(net, [])]
        found = None
        while stack and found is None:
            current, through = stack.pop()
            if current == target or alias.get(current) == target:
                order += [("lockup", name) for master, name in through if LATCH.match(master)]
                return order, None
            for master, name, pin in loads.get(current, []):
                if pin == "SCD":
                    found = (master, name, through)
                    break
            if found is None and len(through) < 8:
                for master, name, pin in loads.get(current, []):
                    if PASSING.match(master) and pin in ("A", "D") and outputs.get(name):
                        stack.append((outputs[name], through + [(master, name)]))
        if found is None:
            return order, f"no scan flop or scan_out after {len(order)} cells at net {net}"
        master, name, through = found
        if not SCAN_FLOP.match(master):
            return order, f"SCD of {name} ({master}) is not a scan flop pin"
        order += [("lockup", cell) for cell_master, cell in through if LATCH.match(cell_master)]
        order.append(("flop", name))
        net = outputs[name]


def clock_root(name, inputs, drivers, gates):
    # Follow a flop's clock up through buffers and functional gates to its group gate's net, and
    # return that net (or the net where the walk stopped) with the functional gates passed.
    net = inputs[name]["CLK"]
    passed = []
    for _ in range(64):
        if CLOCK_ROOT.match(net):
            break
        if net in gates and "CLK" in inputs[gates[net]]:
            passed.append(gates[net])
            net = inputs[gates[net]]["CLK"]
            continue
        driver = drivers.get(net)
        if driver is None or "A" not in inputs[driver]:
            break
        net = inputs[driver]["A"]
    return net, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="JSON file whose 'spares' list names the spare cells that an ECO has wired in")
    args = parser.parse_args()

    used = set()
    if args.used:
        try:
            used = set(json.load(open(args.used))["spares"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL  no spare list in {args.used}: {error}")
            return 1

    text = open(args.netlist).read()
    widths = {port: int(high) + 1 for _, high, port in SCAN_PORT.findall(text)}
    if widths != {"scan_in": CHAINS, "scan_out": CHAINS}:
        print(f"FAIL  scan ports {widths}, expected {CHAINS} scan_in and {CHAINS} scan_out")
        return 1

    # NETLIST
    loads, outputs, alias = read_netlist(args.netlist)
    masters = {}
    inputs = defaultdict(dict)
    for net, pins in loads.items():
        for master, name, pin in pins:
            masters[name] = master
            inputs[name][pin] = net
    drivers = {net: name for name, net in outputs.items() if net}
    # The netlist reader takes GCLK for an input pin, so a clock gate is found on its output net here.
    gates = {net: name for net, pins in loads.items() for master, name, pin in pins if pin == "GCLK"}
    # Free spare flops stay off the chains, and a spare flop that an ECO has wired in joins one.
    scan_flops = {name for name, master in masters.items()
                  if SCAN_FLOP.match(master) and (not name.startswith("spare_") or name in used)}

    # CHAINS
    failures = []
    chains = []
    seen = {}
    for index in range(CHAINS):
        order, problem = trace(loads, outputs, alias, index)
        if problem:
            failures.append(f"chain {index}: {problem}")
        flops = [name for kind, name in order if kind == "flop"]
        for name in flops:
            if name in seen:
                failures.append(f"chain {index}: {name} already met in chain {seen[name]}")
            seen.setdefault(name, index)
        walks = [clock_root(name, inputs, drivers, gates) for name in flops]
        roots = {root for root, _ in walks}
        doubled = [name for name, (_, passed) in zip(flops, walks) if len(passed) > 1]
        if doubled:
            failures.append(f"chain {index}: {len(doubled)} flops behind more than one functional gate, "
                            f"such as {doubled[0]}")
        core_groups = {int(CLOCK_ROOT.match(root).group(2)) for root in roots
                       if CLOCK_ROOT.match(root) and CLOCK_ROOT.match(root).group(2)}
        strays = sorted(root for root in roots if not CLOCK_ROOT.match(root))
        if strays:
            failures.append(f"chain {index}: flops clocked from {strays[:3]}, not from a group gate")
        if len(core_groups) != 1:
            failures.append(f"chain {index}: core flops in shift groups {sorted(core_groups)}")
        # APB flops shift with group 1, whose test clock also reaches the APB gate.
        if "apb_clock_g" in roots and core_groups != {1}:
            failures.append(f"chain {index}: APB flops outside shift group 1")
        group = min(core_groups) if core_groups else -1
        chains.append((index, group, order))
    spares_on_chains = sorted(name for name in seen if name.startswith("spare_") and name not in used)
    if spares_on_chains:
        failures.append(f"{len(spares_on_chains)} spare flops on chains, such as {spares_on_chains[0]}")
    missing = sorted(scan_flops - set(seen))
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # CHAIN FILE
    with open(args.out, "w") as out:
        out.write(f"# Scan chains of manus_ra traced in {os.path.basename(args.netlist)}, shift order from scan_in to scan_out\n")
        out.write("# chain <index> <scan_in port> <scan_out port> group <shift group> length <flops> lockups <latches>\n")
        out.write("# followed by one line per cell in shift order, 'flop <position> <instance>' or 'lockup <instance>'\n")
        for index, group, order in chains:
            flops = sum(1 for kind, _ in order if kind == "flop")
            lockups = [name for kind, name in order if kind == "lockup"]
            out.write(f"chain {index} scan_in[{index}] scan_out[{index}] group {group} length {flops} lockups {len(lockups)}\n")
            position = 0
            for kind, name in order:
                if kind == "flop":
                    position += 1
                    out.write(f"  flop {position} {name}\n")
                else:
                    out.write(f"  lockup {name}\n")
            out.write("end\n")

    print(f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'group':>5} {'length':>6}  lockups")
    for index, group, order in chains:
        flops = sum(1 for kind, _ in order if kind == "flop")
        lockups = [name for kind, name in order if kind == "lockup"]
        print(f"{index:>5}  scan_in[{index}]{'':<{3 - len(str(index))}} scan_out[{index}]{'':<{3 - len(str(index))}} "
              f"{group:>5} {flops:>6}  {' '.join(lockups) or '-'}")
    print(f"scan flops: {len(scan_flops)} in the netlist, {len(seen)} on chains")
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
