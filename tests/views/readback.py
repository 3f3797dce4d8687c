#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
from liberty_supply import LibertyError, only_cell, parse

CORNERS = ["slow", "typ", "fast"]
SUPPLY = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
PG_PINS = {"VDD": {"voltage_name": "VDD", "pg_type": "primary_power"},
           "VSS": {"voltage_name": "VSS", "pg_type": "primary_ground"}}
# A model figure may differ from the flat design's by 20 ps or 2%, whichever is larger.
TOLERANCE = 0.020
RELATIVE = 0.02
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def write_wrapper(netlist, path):
    text = open(netlist).read()
    start = text.index("module manus_ra")
    body = text[start:text.index("endmodule", start)]
    declarations = DECLARATION.findall(body)
    if not declarations:
        raise RuntimeError(f"no ports of manus_ra in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module manus_ra_top ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append("  manus_ra u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(tool, check, environment, log):
    command = [tool, "-no_init", "-exit", os.path.join(HERE, "readback.tcl")]
    if tool == "openroad":
        command.insert(1, "-no_splash")
    result = subprocess.run(command, env={**os.environ, **environment, "MANUS_CHECK": check},
                            capture_output=True, text=True)
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    figures = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["figure"] and len(fields) == 4:
            figures[(fields[1], fields[2])] = float(fields[3])
    passed = result.returncode == 0 and f"done {check}" in result.stdout
    summary = [line for line in result.stdout.splitlines() if line.startswith(("lef:", "liberty:", "FAIL"))]
    return passed, figures, summary


def supply_check(path, corner):
    try:
        library = parse(open(path).read())
        cell = only_cell(library)
        voltages = {entry.args[0]: float(entry.args[1]) for entry in library.complexes("voltage_map")}
    except (OSError, LibertyError, IndexError, ValueError) as error:
        return [f"{path}: {error}"], f"supply: {os.path.basename(path)} does not parse"
    faults = []
    name = os.path.basename(path)
    if set(voltages) != {"VDD", "VSS"} or abs(voltages["VDD"] - SUPPLY[corner]) > 1e-6 or voltages["VSS"] != 0:
        faults.append(f"{name}: voltage map {voltages}, expected VDD {SUPPLY[corner]} V and VSS 0 V")
    pg_pins = {pin.name: {child.keyword: child.value for child in pin.children if child.kind == "simple"}
               for pin in cell.groups("pg_pin")}
    if pg_pins != PG_PINS:
        faults.append(f"{name}: pg_pin groups {pg_pins}, expected {PG_PINS}")

    # Every signal pin and bus, and every pin of a bus, names both supply pins.
    signals = []
    for group in cell.groups():
        if group.keyword in ("pin", "bus"):
            signals.append(group)
            signals += group.groups("pin")
    unrelated = []
    for signal in signals:
        if signal.name in PG_PINS:
            faults.append(f"{name}: {signal.name} is a signal pin")
        related = {child.keyword: child.value for child in signal.children if child.kind == "simple"}
        if related.get("related_power_pin") != "VDD" or related.get("related_ground_pin") != "VSS":
            unrelated.append(signal.name)
    if not signals:
        faults.append(f"{name}: no signal pins")
    if unrelated:
        faults.append(f"{name}: {len(unrelated)} of {len(signals)} signal pins and buses lack related_power_pin VDD "
                      f"or related_ground_pin VSS ({', '.join(unrelated[:4])}{', ...' if len(unrelated) > 4 else ''})")
    voltage_text = ", ".join(f"{key} {value:.2f} V" for key, value in sorted(voltages.items())) or "none"
    summary = (f"supply: {name} voltage map {voltage_text}; pg_pin {', '.join(sorted(pg_pins)) or 'none'}; "
               f"{len(signals) - len(unrelated)} of {len(signals)} signal pins and buses related")
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--db", required=True)
    args = parser.parse_args()
    views = os.path.abspath(args.views)
    work = os.path.join(views, "logs", "readback")
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, "manus_ra_top.v")
    write_wrapper(os.path.join(views, "manus_ra.v"), wrapper)

    # The model is written from the func SDC without its driving cell, and the nominal flat
    # figures are taken from the same constraints.
    func_sdc = os.path.join(views, "manus_ra_func.sdc")
    model_sdc = os.path.join(work, "manus_ra_model.sdc")
    text, count = re.subn(r"^set_driving_cell .*$", "", open(func_sdc).read(), flags=re.M)
    if count == 0:
        raise RuntimeError(f"{func_sdc} sets no driving cell")
    with open(model_sdc, "w") as out:
        out.write(text)

    # SESSIONS
    base = {"MANUS_VIEWS": views, "MANUS_DB": os.path.abspath(args.db), "MANUS_WRAPPER": wrapper}
    jobs = {"lef": ("openroad", "lef", base), "liberty": ("openroad", "liberty", base)}
    for corner in CORNERS:
        jobs[f"model {corner}"] = ("sta", "model", {**base, "MANUS_CORNER": corner})
        jobs[f"nominal {corner}"] = ("sta", "flat", {**base, "MANUS_CORNER": corner, "MANUS_SDC": model_sdc, "MANUS_NOMINAL": "1"})
        jobs[f"signoff {corner}"] = ("sta", "flat", {**base, "MANUS_CORNER": corner, "MANUS_SDC": func_sdc, "MANUS_NOMINAL": "0"})
    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(run, tool, check, environment, os.path.join(work, name.replace(" ", "_") + ".log"))
                   for name, (tool, check, environment) in jobs.items()}
        results = {name: future.result() for name, future in futures.items()}

    # COMPARISON
    failures = []
    lines = [f"Read-back of the hand-off views in {views}", "",
             "Columns: the model in OpenSTA, the flat design under the same constraints (func SDC",
             "without driving cell, OCV derates at 1.0), the model less the flat figure, its verdict",
             f"against {TOLERANCE * 1000:.0f} ps or {RELATIVE:.0%}, then the flat design under the func SDC as signed off",
             "(driving cell and 5% OCV) and the model less that figure.", ""]
    for name in ("lef", "liberty"):
        passed, _, summary = results[name]
        lines += summary
        if not passed:
            failures.append(f"{name} read-back failed, log in {work}")
    for corner in CORNERS:
        faults, summary = supply_check(os.path.join(views, f"manus_ra_{corner}.lib"), corner)
        lines.append(summary)
        failures += faults
    for corner in CORNERS:
        model_ok, model, _ = results[f"model {corner}"]
        flat_ok, flat, _ = results[f"nominal {corner}"]
        signoff_ok, signoff, _ = results[f"signoff {corner}"]
        if not model_ok:
            failures.append(f"manus_ra_{corner}.lib does not read or time in OpenSTA, log in {work}")
        if not flat_ok or not signoff_ok:
            failures.append(f"the flat design does not time at {corner}, log in {work}")
        lines += ["", f"Corner {corner} (ns)",
                  f"{'port':<24} {'arc':<16} {'model':>8} {'sta':>8} {'diff':>8}  {'result':<6} {'signoff':>8} {'diff':>8}"]
        for key in sorted(set(model) | set(flat) | set(signoff)):
            port, arc = key
            if key not in model or key not in flat or key not in signoff:
                failures.append(f"{corner} {port} {arc}: figure missing from a session")
                continue
            difference = model[key] - flat[key]
            limit = max(TOLERANCE, RELATIVE * abs(flat[key]))
            verdict = "ok" if abs(difference) <= limit else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{corner} {port} {arc}: model {model[key]:.4f} ns, sta {flat[key]:.4f} ns")
            lines.append(f"{port:<24} {arc:<16} {model[key]:>8.4f} {flat[key]:>8.4f} {difference:>+8.4f}  {verdict:<6} "
                         f"{signoff[key]:>8.4f} {model[key] - signoff[key]:>+8.4f}")
    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append("views read back: " + ("FAIL" if failures else "pass"))
    report = "\n".join(lines) + "\n"
    with open(os.path.join(views, "readback.rpt"), "w") as out:
        out.write(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
