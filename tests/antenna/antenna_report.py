"""Reads the marker database of the strict antenna deck (make antenna-gds) and judges it.

The deck is the kit's antenna deck with two changes, made at run time from the kit's copy: a
diode no longer lifts a net to the with-diode limit, and a layer's metal counts unless a diode
already joins the gate on that layer or one below it. A driver's diffusion is a diode to the
deck, so a driver counts only from the metal that joins it as well. Every marker is a gate whose
summed metal, over gate area, breaks the technology's ratio at some layer.

The check fails on any marker, on a missing rule category, on a value or item that it cannot
read, and on a database that is missing or not the deck's. With --cells it names the instance
that holds each marker, from a list of placed instance boxes.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

# The cumulative metal rule, one category for each layer from Metal1 to TopMetal2.
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
REQUIRED = ["Ant.a", "Ant.c"] + [f"Ant.b_{layer}" for layer in LAYERS]

# The deck's name for each layer's summed ratio, which it attaches to each marker.
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
TAG = re.compile(r"^\[#(\w+)\]\s*")
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


class ReportError(Exception):
    pass


def text(node, tag):
    child = node.find(tag)
    if child is None or child.text is None:
        raise ReportError(f"item without <{tag}>")
    return child.text.strip()


def parse_value(value):
    """Returns (tag, kind, content): kind 'shape' (points), 'float' or 'text'; tag or None."""
    tag = None
    match = TAG.match(value.strip())
    if match:
        tag = match.group(1)
        value = value.strip()[match.end():]
    kind, sep, body = value.partition(":")
    if not sep:
        raise ReportError(f"unread value: {value!r}")
    kind = kind.strip()
    body = body.strip()
    if kind in ("polygon", "box", "edge", "edge-pair", "path"):
        points = [(float(x), float(y)) for x, y in POINT.findall(body)]
        if not points:
            raise ReportError(f"unread {kind}: {value!r}")
        return (tag, "shape", points)
    if kind == "float":
        try:
            return (tag, "float", float(body))
        except ValueError:
            raise ReportError(f"unread float: {value!r}")
    if kind == "text":
        return (tag, "text", body.strip("'"))
    raise ReportError(f"unread value kind {kind!r}: {value!r}")


def read(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a marker database (root <{root.tag}>)")
    categories = set()
    top = root.find("categories")
    if top is None:
        raise ReportError("no <categories>")

    def walk(node, prefix):
        for category in node.findall("category"):
            name = prefix + text(category, "name").strip("'")
            categories.add(name)
            sub = category.find("categories")
            if sub is not None:
                walk(sub, name + ".")

    walk(top, "")
    items = []
    node = root.find("items")
    if node is None:
        raise ReportError("no <items>")
    for item in node.findall("item"):
        category = text(item, "category").strip("'")
        if category not in categories:
            raise ReportError(f"item in an unknown category {category!r}")
        shapes = []
        floats = {}
        values = item.find("values")
        for value in values.findall("value") if values is not None else []:
            tag, kind, content = parse_value(value.text or "")
            if kind == "shape":
                shapes.append(content)
            elif kind == "float" and tag is not None:
                floats[tag] = content
        if not shapes:
            raise ReportError(f"item in {category} without a shape")
        # A marker of the summed metal rule carries its layer's summed ratio.
        ratio = None
        layer = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
        if layer in SUMS:
            if SUMS[layer] not in floats:
                raise ReportError(f"marker in {category} without its ratio {SUMS[layer]}")
            ratio = floats[SUMS[layer]]
        items.append((category, shapes, ratio))
    return categories, items


def read_cells(path):
    """Lines of 'name x0 y0 x1 y1' in um; macros first is not needed."""
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                raise ReportError(f"{path}:{number}: unread line {line.rstrip()!r}")
            cells.append((fields[0], *map(float, fields[1:])))
    if not cells:
        raise ReportError(f"{path} lists no instance")
    return cells


def holder(cells, points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    cx = (min(xs) + max(xs)) / 2
    cy = (min(ys) + max(ys)) / 2
    found = [c for c in cells if c[1] <= cx <= c[3] and c[2] <= cy <= c[4]]
    # The smallest box that holds the centre: a cell before the halo or row it sits in.
    found.sort(key=lambda c: (c[3] - c[1]) * (c[4] - c[2]))
    return (found[0][0] if found else "no instance"), cx, cy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lyrdb")
    parser.add_argument("--cells", help="placed instance boxes, one 'name x0 y0 x1 y1' a line")
    args = parser.parse_args()
    try:
        categories, items = read(args.lyrdb)
        missing = [name for name in REQUIRED if name not in categories]
        if missing:
            raise ReportError(f"rule categories missing: {' '.join(missing)}")
        cells = read_cells(args.cells) if args.cells else []
    except ReportError as error:
        print(f"FAIL antenna report: {error}")
        return 1
    counts = {}
    for category, shapes, ratio in items:
        counts[category] = counts.get(category, 0) + 1
        where = ""
        if cells:
            name, cx, cy = holder(cells, shapes[0])
            where = f" in {name} at ({cx:.2f}, {cy:.2f})"
        figure = f", ratio {ratio:.1f}" if ratio is not None else ""
        print(f"marker {category}{where}{figure}")
    for name in sorted(categories):
        print(f"category {name}: {counts.get(name, 0)} markers")
    if items:
        gates = {tuple(shapes[0]) for _, shapes, _ in items}
        print(f"FAIL antenna report: {len(items)} markers on {len(gates)} gates in {len(counts)} rules")
        return 1
    print(f"ok antenna report: no marker in {len(categories)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
