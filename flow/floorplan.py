import argparse
import re
import sys

import odb

HALO = 40.0
PIN_PITCH = 1.92
PIN_DEPTH = 1.0
PIN_WIDTH = 0.2
PIN_MARGIN = 20.0
WEST_PIN_PITCH = 4.2
SLIVER = 20.0

NORTH_WEST = ["u_bitmap0_p01", "u_bitmap1_p01", "u_spare_rec"]
NORTH_EAST = ["u_spare_sol", "u_bitmap0_p23", "u_bitmap1_p23"]
SOUTH_WEST = ["u_count_p0", "u_count_p1"]
SOUTH_EAST = ["u_count_p2", "u_count_p3"]
EAST_MIDDLE = "u_badblock"


def fail(message):
    print(f"[ERROR FLOORPLAN] {message}", file=sys.stderr)
    sys.exit(1)


class Floorplan:
    def __init__(self, block):
        self.block = block
        self.units = block.getDbUnitsPerMicron()
        rows = list(block.getRows())
        if not rows:
            fail("the database has no rows")
        self.site_width = rows[0].getSite().getWidth()
        self.row_height = rows[0].getSite().getHeight()
        core = block.getCoreArea()
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.macros = {}
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                self.macros[inst.getName()] = inst

    def um(self, value):
        return int(round(value * self.units))

    def snap_x(self, x):
        return self.core[0] + (x - self.core[0]) // self.site_width * self.site_width

    def snap_y(self, y):
        return self.core[1] + (y - self.core[1]) // self.row_height * self.row_height

    def find(self, name):
        pattern = re.compile(rf"^{re.escape(name)}[./]u_macro$")
        found = [inst for full, inst in self.macros.items() if pattern.match(full)]
        if len(found) != 1:
            fail(f"expected one macro under {name}, found {len(found)}")
        return found[0]

    def size(self, inst, orient):
        master = inst.getMaster()
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            return master.getHeight(), master.getWidth()
        return master.getWidth(), master.getHeight()

    def place(self, inst, orient, x, y):
        inst.setOrient(orient)
        inst.setLocation(0, 0)
        box = inst.getBBox()
        inst.setLocation(x - box.xMin(), y - box.yMin())
        inst.setPlacementStatus("FIRM")

    def pin_side(self, inst):
        box = inst.getBBox()
        xs, ys = [], []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            rect = iterm.getBBox()
            xs.append((rect.xMin() + rect.xMax()) / 2)
            ys.append((rect.yMin() + rect.yMax()) / 2)
        x, y = sum(xs) / len(xs), sum(ys) / len(ys)
        distance = {
            "south": y - box.yMin(), "north": box.yMax() - y,
            "west": x - box.xMin(), "east": box.xMax() - x,
        }
        return min(distance, key=distance.get)

    def blockage(self, x0, y0, x1, y1):
        x0, y0 = max(x0, self.core[0]), max(y0, self.core[1])
        x1, y1 = min(x1, self.core[2]), min(y1, self.core[3])
        if x1 > x0 and y1 > y0:
            odb.dbBlockage_create(self.block, x0, y0, x1, y1)


def row_width(widths, halo_sides, gap, halo):
    return sum(widths) + halo_sides * halo + gap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    plan = Floorplan(block)
    um = plan.um
    core_x0, core_y0, core_x1, core_y1 = plan.core
    core_width = core_x1 - core_x0
    centre = (core_x0 + core_x1) // 2
    halo = um(HALO)

    # PIN GROUPS
    terms = {term.getName(): term for term in block.getBTerms()}

    def ports(pattern):
        found = sorted((name for name in terms if re.fullmatch(pattern, name)), key=port_key)
        if not found:
            fail(f"no port matches {pattern}")
        return found

    north_west = ports(r"rec_data\[(\d|[12]\d|3[01])\]") + ports(r"rec_valid") + ports(r"rst_core_n")
    north_east = ports(r"rec_ready") + ports(r"rec_data\[(3[2-9]|[4-6]\d)\]")
    south_west = ports(r"res_.*") + ports(r"presetn") + ports(r"apb_(psel|penable|pwrite|pready|pslverr)") + ports(r"apb_paddr\[\d+\]")
    south_east = ports(r"apb_pwdata\[\d+\]") + ports(r"apb_prdata\[\d+\]")
    west = ports(r"scan_in\[\d+\]") + ports(r"test_mode") + ports(r"test_clk") + ports(r"scan_en") + ports(r"scan_out\[\d+\]")
    placed_ports = set(north_west + north_east + south_west + south_east + west + ["clk_core", "pclk"])
    missing = sorted(set(terms) - placed_ports)
    if missing:
        fail(f"ports without an edge: {' '.join(missing)}")

    pitch = um(PIN_PITCH)
    north_gap = max(len(north_west), len(north_east)) * 2 * pitch + 2 * um(PIN_MARGIN)
    south_gap_needed = max(len(south_west), len(south_east)) * 2 * pitch + 2 * um(PIN_MARGIN)

    # NORTH ROW
    # Pins face south, toward the record path. The clusters meet the pin gap
    # at the centre, so the west and east ends stay free for logic.
    north = [plan.find(name) for name in NORTH_WEST + NORTH_EAST]
    north_widths = [plan.size(inst, "R0")[0] for inst in north]
    north_height = max(plan.size(inst, "R0")[1] for inst in north)
    north_row = row_width(north_widths, 4, north_gap, halo)
    print(f"north row {north_row / plan.units:.2f} um of {core_width / plan.units:.2f} um "
          f"(macros {sum(north_widths) / plan.units:.2f}, pin gap {north_gap / plan.units:.2f}, four halos)")
    if north_row > core_width:
        fail("the north row is wider than the core")
    north_y = plan.snap_y(core_y1 - north_height)
    x = plan.snap_x(centre - north_gap // 2 - halo - sum(north_widths[:3]))
    for inst, width in zip(north[:3], north_widths[:3]):
        plan.place(inst, "R0", x, north_y)
        x += width
    x = plan.snap_x(centre + north_gap // 2 + halo + plan.site_width - 1)
    for inst, width in zip(north[3:], north_widths[3:]):
        plan.place(inst, "R0", x, north_y)
        x += width

    # SOUTH ROW
    # Mirrored so that the pins face north. The clusters stand against the
    # core's west and east edges, and the result and APB pins use the gap.
    south = [plan.find(name) for name in SOUTH_WEST + SOUTH_EAST]
    south_widths = [plan.size(inst, "MX")[0] for inst in south]
    south_gap = core_width - sum(south_widths) - 2 * halo
    south_row = row_width(south_widths, 2, south_gap_needed, halo)
    print(f"south row {south_row / plan.units:.2f} um of {core_width / plan.units:.2f} um "
          f"(macros {sum(south_widths) / plan.units:.2f}, pin gap {south_gap_needed / plan.units:.2f}, two halos)")
    if south_row > core_width:
        fail("the south row is wider than the core")
    x = core_x0
    for inst, width in zip(south[:2], south_widths[:2]):
        plan.place(inst, "MX", x, core_y0)
        x += width
    x = plan.snap_x(core_x1 - sum(south_widths[2:]))
    for inst, width in zip(south[2:], south_widths[2:]):
        plan.place(inst, "MX", x, core_y0)
        x += width

    # BAD-BLOCK TABLE
    # Turned so that its pins face west, toward the allocator, and centred in
    # the band between the rows against the east edge.
    table = plan.find(EAST_MIDDLE)
    table_width, table_height = plan.size(table, "R270")
    south_top = core_y0 + max(plan.size(inst, "MX")[1] for inst in south)
    band = north_y - south_top
    print(f"middle band {band / plan.units:.2f} um for the table's {table_height / plan.units:.2f} um and two halos")
    if band < table_height + 2 * halo:
        fail("the bad-block table and its halos do not fit between the rows")
    table_y = plan.snap_y(south_top + (band - table_height) // 2)
    table_x = plan.snap_x(core_x1 - table_width)
    plan.place(table, "R270", table_x, table_y)

    # ORIENTATION CHECK
    for inst in north:
        if plan.pin_side(inst) != "south":
            fail(f"{inst.getName()} pins face {plan.pin_side(inst)}, not south")
    for inst in south:
        if plan.pin_side(inst) != "north":
            fail(f"{inst.getName()} pins face {plan.pin_side(inst)}, not north")
    if plan.pin_side(table) != "west":
        fail(f"{table.getName()} pins face {plan.pin_side(table)}, not west")

    # HALOS
    # One hard blockage per cluster covers the macros and their halo, so no
    # cell lands in front of the SRAM pins within 40 um.
    clusters = [north[:3], north[3:], south[:2], south[2:], [table]]
    for cluster in clusters:
        boxes = [inst.getBBox() for inst in cluster]
        x0 = min(box.xMin() for box in boxes)
        y0 = min(box.yMin() for box in boxes)
        x1 = max(box.xMax() for box in boxes)
        y1 = max(box.yMax() for box in boxes)
        plan.blockage(x0 - halo, y0 - halo, x1 + halo, y1 + halo)

    # SLIVERS
    # The strip between the north row and the core's top edge is less than a
    # row and is closed so that no cell lands above the macros.
    if core_y1 - (north_y + north_height) < um(SLIVER):
        plan.blockage(core_x0, north_y + north_height, core_x1, core_y1)

    # PINS
    layer_vertical = block.getTech().findLayer("Metal2")
    layer_horizontal = block.getTech().findLayer("Metal3")
    die_x0, die_y0, die_x1, die_y1 = plan.die
    depth = um(PIN_DEPTH)
    half = um(PIN_WIDTH) // 2
    track_x = um(0.48)
    track_y = um(0.42)

    def place_pin(name, layer, x0, y0, x1, y1):
        term = terms[name]
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, x0, y0, x1, y1)
        pin.setPlacementStatus("FIRM")

    def along_x(names, start, step, y_edge, top):
        for index, name in enumerate(names):
            x = (start + index * step) // track_x * track_x
            y0, y1 = (y_edge - depth, y_edge) if top else (y_edge, y_edge + depth)
            place_pin(name, layer_vertical, x - half, y0, x + half, y1)

    clock_x = centre // track_x * track_x
    along_x(["clk_core"], clock_x, 0, die_y1, True)
    along_x(list(reversed(north_west)), clock_x - pitch, -pitch, die_y1, True)
    along_x(north_east, clock_x + pitch, pitch, die_y1, True)
    along_x(["pclk"], clock_x, 0, die_y0, False)
    along_x(list(reversed(south_west)), clock_x - pitch, -pitch, die_y0, False)
    along_x(south_east, clock_x + pitch, pitch, die_y0, False)

    middle_y = (core_y0 + core_y1) // 2
    west_pitch = um(WEST_PIN_PITCH)
    first_y = middle_y - west.index("test_clk") * west_pitch
    for index, name in enumerate(west):
        y = (first_y + index * west_pitch) // track_y * track_y
        place_pin(name, layer_horizontal, die_x0, y - half, die_x0 + depth, y + half)

    odb.write_db(db, args.output)
    print(f"wrote {args.output}")


def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


if __name__ == "__main__":
    main()
