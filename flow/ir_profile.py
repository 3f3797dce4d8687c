import argparse
import csv
import pathlib
import sys

SUPPLY = 1.2
TAPS_X = [348.0, 1044.0, 1740.0, 2436.0, 3132.0]
DIE_LENGTH = 3480.0
BINS = 10


def read_rail(path, rail):
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            voltage = float(row["Voltage"])
            drop = SUPPLY - voltage if rail == "VDD" else voltage
            nodes.append((drop, float(row["X location"]), float(row["Y location"]), row["Instance"]))
    if not nodes:
        raise ValueError(f"{path}: no nodes")
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", type=pathlib.Path)
    args = parser.parse_args()

    for rail in ("VDD", "VSS"):
        path = args.ir_folder / f"{rail}.voltage.csv"
        if not path.exists():
            print(f"FAIL  {path} is missing")
            return 1
        nodes = read_rail(path, rail)
        drop, x, y, instance = max(nodes)
        tap = min(TAPS_X, key=lambda tap_x: abs(tap_x - x))
        print(f"{rail}  worst drop {1000 * drop:.2f} mV ({100 * drop / SUPPLY:.3f}%) at "
              f"x {x:.1f} um, y {y:.1f} um ({instance}), {abs(x - tap):.0f} um from the tap at "
              f"x {tap:.0f} um; {len(nodes)} nodes")

        # PROFILE ALONG THE LENGTH
        worst = [0.0] * BINS
        for node_drop, node_x, _, _ in nodes:
            index = min(BINS - 1, max(0, int(node_x / DIE_LENGTH * BINS)))
            worst[index] = max(worst[index], node_drop)
        cells = " ".join(f"{1000 * value:5.2f}" for value in worst)
        print(f"{rail}  worst drop (mV) by tenth of the length: {cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
