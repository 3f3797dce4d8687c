#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

CHAINS = 16
HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram", "verilog")
SRAM_LIBERTY = os.path.join(PDK, "sg13g2_sram", "lib")
SRAM_NAMES = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
SRAMS = [
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]
# Cells that pass scan data from input to output unchanged
PASSING = re.compile(r"sg13g2_(buf|dlygate|dllrq)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    loads = defaultdict(list)
    outputs = {}
    alias = {}
    for match in ASSIGN.finditer(text):
        alias[clean(match.group(2))] = clean(match.group(1))
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        output = next((pins[pin] for pin in ("Q", "X", "Y") if pin in pins), None)
        outputs[name] = output
        for pin, net in pins.items():
            if net != output:
                loads[net].append((master, name, pin))
    return loads, outputs, alias


def trace(loads, outputs, alias, index):
    # Walk from scan_in[k] to scan_out[k], counting scan flops. Buffers, delay
    # cells and lockup latches are searched depth first, since a flop's output
    # also feeds its functional loads through buffers.
    target = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    length = 0
    visited = set()
    while True:
        stack = [(net, 0)]
        found = None
        while stack and found is None:
            current, depth = stack.pop()
            if alias.get(current) == target or current == target:
                return length, None
            for master, name, pin in loads.get(current, []):
                if pin == "SCD":
                    found = name
                    break
            if found is None and depth < 8:
                for master, name, pin in loads.get(current, []):
                    if PASSING.match(master) and pin in ("A", "D") and outputs.get(name):
                        stack.append((outputs[name], depth + 1))
        if found is None:
            return length, f"broken after {length} flops at net {net}"
        if found in visited:
            return length, f"loop at {found}"
        visited.add(found)
        length += 1
        net = outputs[found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(os.environ.get("TMPDIR", "/tmp"), "manus_ra_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL  {tool} is not installed")
            return 1
    if not os.path.isfile(args.netlist):
        print(f"FAIL  {args.netlist} does not exist")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # CHAINS
    loads, outputs, alias = read_netlist(args.netlist)
    lengths = []
    broken = {}
    for index in range(CHAINS):
        length, problem = trace(loads, outputs, alias, index)
        lengths.append(0 if problem else length)
        if problem:
            broken[index] = problem

    # SIMULATION MODEL
    # Cells come from Liberty and the clock gate from its own model, which
    # read_liberty leaves out. The SRAMs stay black boxes here and take the
    # kit's models in Icarus.
    model = os.path.join(args.work, "netlist_sim.v")
    script = (f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
              f"read_verilog {os.path.join(HERE, 'sg13g2_slgcp_1.v')}; "
              f"read_verilog -defer {args.netlist}; "
              f"hierarchy -top manus_ra; proc; write_verilog -noattr {model}")
    for sram in SRAM_NAMES:
        script = f"read_liberty -lib {os.path.join(SRAM_LIBERTY, sram + '_typ_1p20V_25C.lib')}; " + script
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL  yosys could not build the simulation model")
        return 1

    binary = os.path.join(args.work, "shift_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "shift_tb", os.path.join(HERE, "shift_tb.sv"), model]
    command += [os.path.join(SRAM_MODELS, sram) for sram in SRAMS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL  iverilog could not compile the testbench")
        return 1

    # SHIFT
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)] + [f"+seed={args.seed}"]
    result = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    rows = [line for line in lines if line.startswith("chain ")]
    if result.returncode != 0 or len(rows) != CHAINS:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL  the simulation did not finish")
        return 1
    passed = failed = 0
    for index, row in enumerate(rows):
        if index in broken:
            row = f"chain {index:2d}  group {index // 4}  FAIL  {broken[index]}"
        print(row)
        if " pass " in row:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
