# Manus-RA

Manus-RA is the column-redundancy and bad-block analysis engine of a NAND wafer tester's
site controller. It reads the fail records of one four-plane die, one record per cycle at
120 MHz, keeps each block's failing columns in double-buffered bitmaps, and at each block end
retires planes whose tallies exceed their group's free spares, updates per-column fail counters
and assigns spare columns. Verdicts and spare assignments leave on a 32-bit stream, and an APB
port holds thresholds, budgets and readback of the bad-block table, pools and counters. It is
one flat block on IHP SG13G2 with 11 SRAM macros, about 30,000 cells and staggered-shift scan.

![Routed design, run route-06 after its ECO](runs/route_06.png)

The design is **signed off**: `signoff run signoff/manus_ra.toml` gives SIGNOFF PASS with 29
checks passed on run route-06 after its ECO (commit 7f7f714), with setup and hold met in `func`,
`shift` and `capture` at the slow, typical and fast corners, DRC and LVS clean and static IR
within its limit. The project's own checks (shift simulation, four-state reset check, clock
report) pass on the same database, and `signoff/pending` is empty.

**RTL freeze:** the RTL of commit e9d6bf4 is frozen. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner with OCV | 8.333 ns (120 MHz), no violation | +0.159 ns | route-06 ECO |
| Setup, func typical and fast | no violation | +0.847 ns, +1.081 ns | route-06 ECO |
| Setup, shift and capture | no violation | +0.650 ns at slow | route-06 ECO |
| Hold, every mode and corner | no violation | +0.041 ns at worst (func and capture, fast) | route-06 ECO |
| Hold in shift, slow and fast | no violation | +0.328 ns slow, +0.107 ns fast | route-06 ECO |
| Port budgets | records 3.3 ns, results 3.8 ns, APB 10 ns, scan 4.0 ns | held in the SDC against the mean register arrival; the sdc, constrained and clocks checks pass; port register skew 0.306 ns | route-06 ECO |
| Skew within clk_core | 0.6 ns | 0.555 ns slow, 0.261 ns fast (register and SRAM clock arrivals); the tool's clock_skew_ns reads 0.678 ns | route-06 ECO, `make clock-report` |
| Skew within each shift group | 0.6 ns | 0.174, 0.468, 0.153, 0.058 ns slow (group 1 with the APB registers) | route-06 ECO, `make clock-report` |
| Hold buffers | under 8% of cell area | 1.72% | route-06 ECO, `make clock-report` |
| Scan | 16 chains, four per group, lengths within 5% | 366 to 367 flops; shift simulation passes 16 of 16 chains on the final netlist | route-06 ECO, `make shift-sim` |
| Throughput | one record per cycle, stalls only for notices | 61 stall cycles against 63 notice slices | bench `test=workload` |
| Verdict latency | at most 270 cycles | 265 cycles (268 in the notice-edge case) | bench `test=workload`, `test=latency` |
| Static IR, functional peak | 2% at 1.25 times the peak (1.6% at its own power) | 1.07% (12.9 mV) at 73.7 mW (typical corner) | route-06 ECO |
| Static IR, shift | the same | 0.40% (4.8 mV) | route-06 ECO (`-D workload=shift -D power_mode=shift`) |
| Cells | about 30,000 | 30,013 logic cells, 5,867 registers | route-06 ECO |
| SPARES | 12 to 24, planned 16 | 24 | runs/sizing.rst |
| Utilization | 52% | 52.78% | route-06 ECO |
| Outline | 4:1 | 3,480 x 870 um | route-06 ECO |
| Pin sides | records north, results and APB south, scan west | held by `flow/check_floorplan.py` in CI | CI |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer | route-06 ECO |

Figures come from the runs named in `runs/README.rst`. Route-06 was built from commit 63c73c6
(RTL of e9d6bf4) and its ECO from commit 7f7f714; its sign-off figures are in
`runs/signoff.csv`. Figures at the typical corner and the power figures rest on the SRAMs'
typical views and are estimates.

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

Other targets: `make bench` (all testbench runs), `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final` (GDS included), `make eco` (the timing and electrical
ECO on the routed database, which gives the final database), `make shift-sim` (every chain on the
final netlist), `make xcheck` (four-state reset check), `make clock-report` (skew, insertion
and hold-buffer share), `make views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), and
`make signoff`, which builds everything and runs the sign-off tool and the project's own
checks (about an hour and a half on 8 cores).

## Open items

- The specification's limits give `cells = 60000` as the planned size, twice the requirements'
  figure of about 30,000; `SPARES` was set against 30,000.
- The kit's extra DRC rules are left to release runs (`[decks] extra_rules = false`).
- Four mutants of the full draw survive and are believed unobservable: an SRAM read enable held
  on, two registers without reset that are reloaded within every reset, and an R0 hold term
  that the pin gate makes redundant. One control mutant survives for the same kind of reason
  (the die-start clear of the S7 pool stage, which the drain leaves empty).
- `make signoff` has not yet been run end to end from a clean checkout. Its stages were run one
  by one on one build folder (`make final`, `make eco`, `signoff run`, `make shift-sim
  clock-report xcheck`).
