#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
SRAM_MODELS = [
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x16_c2_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
]
MODELS = CELL_MODELS + SRAM_MODELS
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
PORTS = re.compile(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([\w\s,]+);", re.M)
STATE = re.compile(r"\b(ihp_dff\w*|ihp_latch\w*)\s*\(|\balways\b|^\s*reg\s+(?!notifier\b)", re.M)
DELAY_NS = 0.1


# CELL CLASSES
def read_models():
    models = {}
    for path in MODELS:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in MODULE.findall(source):
            ports = {"input": set(), "output": set()}
            for direction, names in PORTS.findall(body):
                ports[direction].update(port.strip() for port in names.split(","))
            state = STATE.search(body)
            models[name] = {"sram": path in SRAM_MODELS, "state": state and (state.group(1) or state.group(0).strip()),
                            **ports}
    return models


def timing_arcs(model):
    inputs, outputs, state = model["input"], sorted(model["output"]), model["state"]
    if model["sram"]:
        return "SRAM", []
    if not state:
        return None, []
    if state.startswith("ihp_dff") and "CLK" in inputs:
        return "flop", [f"(posedge CLK) {output}" for output in outputs]
    if state.startswith("ihp_latch") and outputs == ["GCLK"]:
        return "clock gate", []
    if state.startswith("ihp_latch") and "D" in inputs and inputs & {"GATE", "GATE_N"}:
        enable = "(posedge GATE)" if "GATE" in inputs else "(negedge GATE_N)"
        return "latch", [f"{source} {output}" for source in (enable, "D") for output in outputs]
    return "unknown", []


def write_delays(cells, arcs, work):
    # One call per instance, because Icarus splits escaped names such as \u_egress.x at the dot inside an SDF file.
    annotation = os.path.join(work, "cell_delay.v")
    with open(annotation, "w") as out:
        out.write("module xcheck_delays;\n  initial begin\n")
        for master in sorted(master for master in arcs if arcs[master]):
            sdf = os.path.join(work, f"{master}.sdf")
            paths = " ".join(f"(IOPATH {path} ({DELAY_NS}) ({DELAY_NS}))" for path in arcs[master])
            with open(sdf, "w") as delays:
                delays.write(f'(DELAYFILE (SDFVERSION "3.0") (TIMESCALE 1ns)\n (CELL (CELLTYPE "{master}") (INSTANCE)\n'
                             f'  (DELAY (ABSOLUTE {paths}))))\n')
            for name in (name for cell, name in cells if cell == master):
                scope = f"{name} " if name.startswith("\\") else name
                out.write(f'    $sdf_annotate("{sdf}", xcheck_tb.dut.{scope});\n')
        out.write("  end\nendmodule\n")
    return annotation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files named in design.json")
    parser.add_argument("--netlist", help="gate-level netlist of manus_ra, simulated instead of the RTL")
    parser.add_argument("--work", default=os.path.join(os.environ.get("TMPDIR", "/tmp"), "manus_ra_xcheck"))
    args = parser.parse_args()
    start = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL  {tool} is not installed")
            return 1
    if args.netlist:
        sources = [args.netlist]
    else:
        design = json.load(open(os.path.join(ROOT, "design.json")))
        sources = [os.path.join(args.rtl, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in sources + MODELS if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  missing {' '.join(missing)}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # COMPILE
    binary = os.path.join(args.work, "xcheck_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "xcheck_tb"]
    if args.netlist:
        cells = [(master, name) for master, name in INSTANCE.findall(open(args.netlist).read()) if master != "module"]
        models = read_models()
        unmodelled = sorted({master for master, _ in cells if master not in models})
        if unmodelled:
            print(f"FAIL  no model for {' '.join(unmodelled)}")
            return 1

        # The kit's cell models have zero delay. Flops and latches get 0.1 ns to Q by SDF, or they lose bits behind
        # a deeper clock branch. Clock gates stay at zero like the rest of the clock tree, so that a gated branch is
        # not later than a free one. The SRAM models load DOUT by nonblocking assignment, once every branch has settled.
        arcs = {}
        classes = {}
        for master in sorted({master for master, _ in cells}):
            kind, arcs[master] = timing_arcs(models[master])
            if kind:
                classes.setdefault(kind, set()).add(master)
        if "unknown" in classes:
            print(f"FAIL  no CLK to Q delay for the sequential cells {' '.join(sorted(classes['unknown']))}")
            return 1
        if "flop" not in classes:
            print(f"FAIL  no flops in {args.netlist}")
            return 1
        counts = {kind: sum(1 for master, _ in cells if master in masters) for kind, masters in classes.items()}
        annotation = write_delays(cells, arcs, args.work)
        command += ["-gspecify", "-DNETLIST", "-s", "xcheck_delays", annotation]
    command += [os.path.join(HERE, "xcheck_tb.sv")] + sources + MODELS
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print(f"FAIL  iverilog could not compile the {'netlist' if args.netlist else 'RTL'}")
        return 1

    # SIMULATE
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    summary = [line for line in lines if line.endswith("failed") and "passed" in line]
    if result.returncode != 0 or not summary:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL  the simulation did not finish")
        return 1
    sdf_errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("SDF ")]
    if sdf_errors:
        print("\n".join(sdf_errors[:10]))
        print(f"FAIL  {len(sdf_errors)} SDF messages, so the cell delays are not all in place")
        return 1
    if args.netlist:
        for kind, label in (("flop", "flops"), ("latch", "latches"), ("clock gate", "clock gates"), ("SRAM", "SRAMs")):
            if kind in classes:
                delay = f"{DELAY_NS} ns to Q" if kind in ("flop", "latch") else "no SDF"
                print(f"{label:12s} {counts[kind]:5d}  {delay:12s} {' '.join(sorted(classes[kind]))}")
        print(f"netlist: {args.netlist}, {time.time() - start:.0f} s")
    for line in lines:
        if " pass " in line or " FAIL " in line or line.startswith("traffic") or line == summary[-1]:
            print(line)
    return 0 if summary[-1].endswith(" 0 failed") else 1


if __name__ == "__main__":
    sys.exit(main())
