#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files named in design.json")
    parser.add_argument("--work", default=os.path.join(os.environ.get("TMPDIR", "/tmp"), "manus_ra_xcheck"))
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL  {tool} is not installed")
            return 1
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(args.rtl, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in sources + MODELS if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  missing {' '.join(missing)}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    binary = os.path.join(args.work, "xcheck_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "xcheck_tb",
               os.path.join(HERE, "xcheck_tb.sv")] + sources + MODELS
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL  iverilog could not compile the RTL")
        return 1

    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    summary = [line for line in lines if line.endswith("failed") and "passed" in line]
    if result.returncode != 0 or not summary:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL  the simulation did not finish")
        return 1
    for line in lines:
        if " pass " in line or " FAIL " in line or line.startswith("traffic") or line == summary[-1]:
            print(line)
    return 0 if summary[-1].endswith(" 0 failed") else 1


if __name__ == "__main__":
    sys.exit(main())
