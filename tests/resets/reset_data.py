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
LIBERTY = [
    os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(PDK, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib"),
    os.path.join(PDK, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
    os.path.join(PDK, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
]

# Flops that may sample a reset as data, since they are the first stage of a synchronizer
VIEWS = {
    "u_apb.u_core_reset_view.first_stage": "core reset seen in pclk",
    "u_block.u_apb_reset_view.first_stage": "APB reset seen in clk_core",
}

FLOPS = {"$_DFF_P_", "$_DFF_N_", "$_ALDFF_PN_", "$_ALDFF_PP_", "$_DFF_PN0_", "$_DFF_PN1_", "$_DFF_PP0_", "$_DFF_PP1_"}
ASYNC_PINS = {"L", "AD", "R", "S"}
COMBINATIONAL = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
                 "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}


def elaborate(rtl, work):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in sources + LIBERTY if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"FAIL  missing {' '.join(missing)}")
    netlist = os.path.join(work, "gates.json")
    script = (f"read_liberty -lib {' '.join(LIBERTY)}; read_slang {' '.join(sources)} --top {design['top']}; "
              f"hierarchy -top {design['top']}; proc; flatten; chformal -remove; opt_clean; techmap; opt_clean; "
              f"write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise SystemExit(f"FAIL  yosys stopped, see {os.path.join(work, 'yosys.log')}")
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    return json.load(open(netlist)), design["top"], resets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files named in design.json")
    parser.add_argument("--work", default=os.path.join(os.environ.get("TMPDIR", "/tmp"), "manus_ra_reset_data"))
    args = parser.parse_args()

    if shutil.which("yosys") is None:
        print("FAIL  yosys is not installed")
        return 1
    os.makedirs(args.work, exist_ok=True)
    design, top, resets = elaborate(args.rtl, args.work)
    module = design["modules"][top]
    blackboxes = {name for name, body in design["modules"].items() if body.get("attributes", {}).get("blackbox")}

    # NET NAMES
    names = {}
    for name, net in module["netnames"].items():
        for bit_index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or (names[bit][0] and not net["hide_name"])):
                label = name if len(net["bits"]) == 1 else f"{name}[{bit_index + net.get('offset', 0)}]"
                names[bit] = (net["hide_name"], label)

    def label(bit):
        return names.get(bit, (1, f"net {bit}"))[1]

    # LOADS
    loads = {}
    unknown = set()
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if kind not in blackboxes and kind not in FLOPS and kind not in COMBINATIONAL:
                unknown.add(kind)
            if directions.get(pin, "input") != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((cell_name, pin))
    if unknown:
        print(f"FAIL  cells of no known kind: {' '.join(sorted(unknown))}")
        return 1

    # SOURCES
    # The raw reset pins, and the outputs of every flop that they clear
    ports = module["ports"]
    sources = {}
    for reset in resets:
        if reset not in ports:
            print(f"FAIL  reset port {reset} is not in {top}")
            return 1
        for bit in ports[reset]["bits"]:
            sources[bit] = reset
    raw = set(sources)
    synchronizers = 0
    for cell in module["cells"].values():
        if cell["type"] in FLOPS and any(bit in raw for pin in ASYNC_PINS for bit in cell["connections"].get(pin, [])):
            synchronizers += 1
            for bit in cell["connections"]["Q"]:
                sources[bit] = label(bit)
    if synchronizers == 0:
        print("FAIL  no flop is cleared by a reset port")
        return 1

    # FORWARD CONE
    failures = []
    viewed = set()
    for start, source in sorted(sources.items(), key=lambda item: item[1]):
        seen = {start}
        stack = [start]
        while stack:
            bit = stack.pop()
            for cell_name, pin in loads.get(bit, []):
                cell = module["cells"][cell_name]
                kind = cell["type"]
                if kind in FLOPS:
                    if pin in ASYNC_PINS:
                        continue
                    flop = label(cell["connections"]["Q"][0])
                    if pin == "D" and (flop in VIEWS or cell_in(cell, raw)):
                        viewed.add(flop)
                        continue
                    failures.append(f"{source} reaches pin {pin} of flop {flop}")
                elif kind in blackboxes:
                    failures.append(f"{source} reaches pin {pin} of {kind} {cell_name}")
                else:
                    for out_pin in ("Y", "Q"):
                        for out in cell["connections"].get(out_pin, []):
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                stack.append(out)
            for port, body in ports.items():
                if body["direction"] == "output" and bit in body["bits"]:
                    failures.append(f"{source} reaches output {port}")

    missing_views = sorted(set(VIEWS) - viewed)
    for view in missing_views:
        failures.append(f"synchronizer {view} ({VIEWS[view]}) samples no reset")
    for line in sorted(set(failures)):
        print(f"FAIL  {line}")
    print(f"reset data: {len(sources)} reset nets and synchronizer outputs traced, {synchronizers} synchronizer flops, "
          f"{len(viewed)} flops take them as data, {len(set(failures))} failures")
    print("PASS  no reset is read as data outside a synchronizer" if not failures else "FAIL  reset read as data")
    return 1 if failures else 0


def cell_in(cell, raw):
    # A synchronizer stage: a flop that the raw reset clears itself
    return any(bit in raw for pin in ASYNC_PINS for bit in cell["connections"].get(pin, []))


if __name__ == "__main__":
    sys.exit(main())
