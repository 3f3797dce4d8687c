import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--repair", required=True)
args = parser.parse_args()

# ROUTED DESIGN RULES AROUND THE PATCH
# The router does not hold regular wires to every rule against special wiring, so the spliced
# database is checked again with every net regular, over the box of the routed nets' cells and a
# margin for detours. The nets in its markers are then routed again, alone.
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
bounds = None
for name in (line.strip() for line in open(args.nets)):
    if not name:
        continue
    net = block.findNet(name)
    if net is None:
        sys.exit(f"FAIL  net {name} is missing from {args.odb}")
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        edges = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        bounds = edges if bounds is None else (min(bounds[0], edges[0]), min(bounds[1], edges[1]),
                                               max(bounds[2], edges[2]), max(bounds[3], edges[3]))
if bounds is None:
    sys.exit("FAIL  none of the routed nets has a cell")
margin = 40 * units
area = [bounds[0] - margin, bounds[1] - margin, bounds[2] + margin, bounds[3] + margin]

grid = block.getGCellGrid()
if grid is None:
    sys.exit("FAIL  the database has no gcell grid")
design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in area)}}} "
                     f"-output_file {args.report} -marker_name metal")
category = block.findMarkerCategory("metal")
count = category.getMarkerCount() if category is not None else 0
print(f"markers: {count} in {area[0] / units:.0f} {area[1] / units:.0f} {area[2] / units:.0f} {area[3] / units:.0f} um")
if count == 0:
    sys.exit(0)

# Every net named in the markers is routed again on the spliced DEF, with all others held.
named = set()
with open(args.report) as report:
    for line in report:
        if line.strip().startswith("srcs:"):
            named |= {item.split(":", 1)[1] for item in line.split()[1:] if item.startswith("net:")}
if not named:
    sys.exit(f"FAIL  {count} markers name no net, see {args.report}")
with open(args.repair, "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(named)))
print(f"nets to route again: {len(named)}: {' '.join(sorted(named))}")
sys.exit(3)
