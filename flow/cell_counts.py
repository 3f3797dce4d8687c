"""Placed standard cells of a database by kind, for the run records.

Usage: openroad -python -exit flow/cell_counts.py --odb DB

Fill cells are left out, as in the sign-off tool's placed_cells figure. A cell falls in the first
kind that matches, in this order: spare cells (spare_*), fill, tie cells, antenna diodes, flops
and latches, clock-tree cells (clkbuf_*, clkload*, delaybuf_* of the tree builder, and the ECO's
sram_clock_delay_* buffers), hold buffers (hold*), repair buffers and inverters (any other buffer,
inverter or delay cell), and logic (the rest). The script fails if the database has no cells.
"""
import argparse
import collections
import sys

import odb
from openroad import Design, Tech


def kind(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return "fill"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master.startswith(("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_sdfb", "sg13g2_dll", "sg13g2_dlh",
                          "sg13g2_sdf", "sg13g2_dfrbp", "sg13g2_edf")):
        return "flop or latch"
    if name.startswith(("clkbuf_", "clkload", "delaybuf_", "sram_clock_delay_")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
        return "repair buffer or inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        counts[kind(inst.getName(), master.getName())] += 1
    placed = sum(n for k, n in counts.items() if k != "fill")
    if placed == 0:
        print("cell counts: no standard cells in the database")
        sys.exit(1)
    for k in ("logic", "flop or latch", "repair buffer or inverter", "clock tree", "hold buffer",
              "tie", "antenna", "spare"):
        print(f"{k:28s} {counts[k]:7d}")
    print(f"{'placed, fill excluded':28s} {placed:7d}")
    print(f"{'placed without spares':28s} {placed - counts['spare']:7d}")


main()
