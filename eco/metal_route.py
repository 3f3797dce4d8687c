import argparse
import json
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--top-layer", default="Metal4")
parser.add_argument("--end-iteration", type=int, default=20)
parser.add_argument("--release", required=True)
parser.add_argument("--nets", help="route these nets in place of the plan's, on a spliced DEF")
args = parser.parse_args()

plan = json.load(open(args.plan))
changed = set(plan["changed_nets"])
if args.nets:
    changed = {line.strip() for line in open(args.nets) if line.strip()}
released = []
if os.path.exists(args.release):
    released = [line.strip() for line in open(args.release) if line.strip()]
os.makedirs(args.work, exist_ok=True)

# SCRATCH SESSION
# Only the DEF gives a session in which held nets can be made special without a crash.
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
tech = Tech()
tech.readLef(f"{platform}/lef/sg13g2_tech.lef")
tech.readLef(f"{platform}/lef/sg13g2_stdcell.lef")
for macro in ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"):
    tech.readLef(os.environ["PDK_ROOT"] + f"/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{macro}.lef")
design = Design(tech)
design.readDef(args.def_file)
scratch = design.getBlock()
tcl = design.evalTclString

# HELD NETS
# Every net but the patch's is turned into special wiring, shape for shape, so that the router
# keeps away from it and never moves it.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, shape.getViaXY()))
            else:
                shapes.append(("wire", shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def shape_layers(shapes):
    layers = set()
    for kind, item, _ in shapes:
        if kind == "via":
            layers |= {item.getTopLayer().getName(), item.getBottomLayer().getName()}
        else:
            layers.add(item.getName())
    return layers


held = {}
held_layers = {}
for name in changed:
    net = scratch.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
for net in scratch.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    if net.getName() in released:
        odb.dbWire_destroy(wire)
        held_layers[net.getName()] = "Metal5" in shape_layers(shapes)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for kind, item, place in shapes:
        if kind == "via":
            odb.dbSBox_create(swire, item, place[0], place[1], "NONE")
        else:
            odb.dbSBox_create(swire, item, *place, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held[net.getName()] = "Metal5" in shape_layers(shapes)
unrouted = [net.getName() for net in scratch.getNets() if not net.isSpecial() and net.getWire() is None
            and net.getName() not in changed and net.getName() not in released and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    sys.exit(f"FAIL  {len(unrouted)} held nets have no wires, for example {unrouted[:5]}")
print(f"held nets: {len(held)}; nets to route: {len(changed)} of the patch and {len(released)} released")

# ROUTE
# The router cannot move a held net, so a pin of the patch whose access is covered by one can
# keep a short for good. The held nets named in the router's markers are then added to the
# release list, nets without Metal5 first, and the stage is run again from the DEF.
tcl(f"set_thread_count {args.threads}")
tcl(f"set_routing_layers -signal Metal2-{args.top_layer}")
tcl(f"set_global_routing_layer_adjustment Metal2-{args.top_layer} 0.3")
tcl(f"global_route -guide_file {args.work}/route.guide -congestion_report_file {args.work}/congestion.rpt")
report_file = f"{args.work}/drc_{len(released)}.rpt"
tcl(f"detailed_route -output_drc {report_file} -droute_end_iter {args.end_iteration} -verbose 0")

# The router writes no marker file when it ends clean.
count = int(tcl("detailed_route_num_drvs"))
markers = []
if os.path.exists(report_file):
    with open(report_file) as report:
        for line in report:
            if line.strip().startswith("srcs:"):
                markers.append([item.split(":", 1)[1] for item in line.split()[1:] if item.startswith("net:")])
if len(markers) != count:
    sys.exit(f"FAIL  the router gives {count} violations and its report {len(markers)}")
print(f"markers: {len(markers)}")
if markers:
    blocking = sorted({name for names in markers for name in names if name in held})
    if not blocking:
        sys.exit(f"FAIL  {len(markers)} markers left between the patch's own nets")
    plain = [name for name in blocking if not held[name]]
    chosen = plain or blocking
    with open(args.release, "a") as out:
        out.write("".join(f"{name}\n" for name in chosen))
    print(f"released {len(chosen)} held nets for the next run: {' '.join(chosen)}")
    sys.exit(3)
print(f"released nets: {len(released)}, of which {sum(held_layers[name] for name in released)} had Metal5")

# SPLICE
# The routed entries of the patch's nets and of the released nets replace theirs in the patched
# DEF, whose other nets keep the wires of the start.
wanted = changed | set(released)
odb.write_def(scratch, f"{args.work}/scratch.def")


def net_entries(path):
    entries = {}
    with open(path) as text:
        inside = False
        entry = []
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                return entries
            entry.append(line)
            if line.rstrip().endswith(";"):
                entries[entry[0].split()[1]] = "".join(entry)
                entry = []
    sys.exit(f"FAIL  {path} has no complete NETS section")


routed = net_entries(f"{args.work}/scratch.def")
if not wanted <= set(routed):
    sys.exit(f"FAIL  {len(wanted - set(routed))} nets are missing from the scratch DEF")
spliced = 0
with open(args.def_file) as text, open(args.out, "w") as out:
    inside = False
    entry = []
    for line in text:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside:
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                if name in wanted:
                    out.write(routed[name])
                    spliced += 1
                else:
                    out.write("".join(entry))
                entry = []
            continue
        out.write(line)
if spliced != len(wanted):
    sys.exit(f"FAIL  {spliced} of {len(wanted)} routed nets were spliced")
print(f"wrote {args.out}: {len(changed)} patch nets and {len(released)} released nets spliced")
