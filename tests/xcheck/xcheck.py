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
MODELS = [
    os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x16_c2_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
]
FLOP = re.compile(r"^\s*(sg13g2_s?dfrbpq_\d+)\s+(\\\S+|\w+)\s*\(", re.M)
ANY_FLOP = re.compile(r"^\s*(sg13g2_\w*df\w*)\s", re.M)
CLOCK_TO_Q_NS = 0.1


def write_delays(flops, work):
    # One call per flop, because Icarus splits escaped names such as \u_egress.x at the dot inside an SDF file.
    annotation = os.path.join(work, "flop_delay.v")
    with open(annotation, "w") as out:
        out.write("module xcheck_delays;\n  initial begin\n")
        for master in sorted({master for master, _ in flops}):
            sdf = os.path.join(work, f"{master}.sdf")
            with open(sdf, "w") as delays:
                delays.write(f'(DELAYFILE (SDFVERSION "3.0") (TIMESCALE 1ns)\n (CELL (CELLTYPE "{master}") (INSTANCE)\n'
                             f'  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS}))))))\n')
            for name in (name for cell, name in flops if cell == master):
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
        # Kit flops have zero CLK to Q in Icarus and lose bits behind a deeper clock branch, so each gets 0.1 ns by SDF.
        netlist = open(args.netlist).read()
        flops = FLOP.findall(netlist)
        others = set(ANY_FLOP.findall(netlist)) - {master for master, _ in flops}
        if not flops:
            print(f"FAIL  no sdfrbpq or dfrbpq flops in {args.netlist}")
            return 1
        if others:
            print(f"FAIL  no CLK to Q delay for {' '.join(sorted(others))}")
            return 1
        annotation = write_delays(flops, args.work)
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
        print(f"FAIL  {len(sdf_errors)} SDF messages, so the flop delays are not all in place")
        return 1
    if args.netlist:
        print(f"netlist: {len(flops)} flops with {CLOCK_TO_Q_NS} ns from CLK to Q, {time.time() - start:.0f} s")
    for line in lines:
        if " pass " in line or " FAIL " in line or line.startswith("traffic") or line == summary[-1]:
            print(line)
    return 0 if summary[-1].endswith(" 0 failed") else 1


if __name__ == "__main__":
    sys.exit(main())
