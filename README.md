# Manus-RA

Manus-RA is the column-redundancy and bad-block analysis engine of a NAND wafer tester's
site controller. It reads the fail records of one four-plane die, one record per cycle at
120 MHz, keeps each block's failing columns in double-buffered bitmaps, and at each block end
retires planes whose tallies exceed their group's free spares, updates per-column fail counters
and assigns spare columns. Verdicts and spare assignments leave on a 32-bit stream, and an APB
port holds thresholds, budgets and readback of the bad-block table, pools and counters. It is
one flat block on IHP SG13G2 with 11 SRAM macros, about 30,000 cells and staggered-shift scan.

![Placed design, place-02b](runs/place_02.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow through placement
are in place; the clock tree, routing, GDS and the full sign-off run are the open work listed
below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns), slow corner with OCV | placed WNS -0.357 ns, TNS -4.44 ns (estimate before the tree) | place-02b |
| Throughput | one record per cycle, stalls only for notices | 61 stall cycles against 63 notice slices in the workload | bench `test=workload` |
| Verdict latency | at most 270 cycles after the block's last record | 265 cycles | bench `test=workload` |
| Cells | about 30,000 | 30,069 without synthesis buffers at SPARES = 24 | runs/sizing.rst |
| SPARES | 12 to 24, planned 16 | 24 | runs/sizing.rst |
| Utilization | 52% | 55.6% placed, before tree and repair | place-02b |
| Outline | 4:1 | 3,300 x 825 um die | place-02b |
| Pin sides | records north, results and APB south, scan west | held by `flow/check_floorplan.py` | place-02b |
| Setup and hold in func, shift, capture at slow and fast | no violation | not run | |
| Port budgets | records 3.3 ns, results 3.8 ns, APB 10 ns, scan 4.0 ns | in the SDC; judged only by a full sign-off run | |
| Skew in clk_core and each shift group | 0.6 ns | not run | |
| Hold buffers | under 8% of cell area | not run | |
| Scan | 16 chains, four per group, lengths within 5% | not run | |
| Static IR | 2% at 1.25 times each peak (1.6% at the workload's power) | not run | |

Figures come from commit 26b5eff and the runs named in `runs/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `manus_ra` |
| `tb/` | self-checking top-level testbench and its make fragment |
| `model/` | Python reference model, its tests, and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and the flow's own |
| `flow/` | ORFS settings by stage, Tcl hooks, floorplan and power grid scripts, floorplan check |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, microarchitecture, review table |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only its SIGNOFF PASS
signs the design off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the
built-in slang front end, Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

```
make test
```

This is what CI runs (`.ci/run`): the model's unit tests, a check that `tests/cases/` equals
what the model generates, `signoff run signoff/manus_ra.toml --only lock,design,bench,mutants`,
synthesis, floorplan and placement, the floorplan check, and `signoff run --early` on the placed
database. Build results go to `build/`, which may be a link to a cache folder.

Other targets: `make bench` (all testbench runs, about two minutes), `make synth`, `make
floorplan`, `make place`, `make cts`, `make route`, `make final`, and `make signoff` (the whole
flow to GDS and the full sign-off run, hours).

## Open items

- Clock tree, routing, GDS and the full sign-off run in every mode and at both corners.
- Scan chains, the shift simulation through every chain and the four-state reset check.
- The utilization is above 52% after placement; the die grows once the routed area is known.
- The locked limits give `cells = 60000` as the planned size, twice the requirements' figure of
  about 30,000; `SPARES` was set against 30,000.
