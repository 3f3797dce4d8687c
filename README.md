# Manus-RA

Manus-RA is the column-redundancy and bad-block analysis engine of a NAND wafer tester's
site controller. It reads the fail records of one four-plane die, one record per cycle at
120 MHz, keeps each block's failing columns in double-buffered bitmaps, and at each block end
retires planes whose tallies exceed their group's free spares, updates per-column fail counters
and assigns spare columns. Verdicts and spare assignments leave on a 32-bit stream, and an APB
port holds thresholds, budgets and readback of the bad-block table, pools and counters. It is
one flat block on IHP SG13G2 with 11 SRAM macros, about 30,000 cells and staggered-shift scan.

![Routed design, run route-02](runs/route_02.png)

The design is **not signed off**. The whole flow reaches a DRC- and LVS-clean GDS, and the last
full sign-off run (route-02) ends in SIGNOFF FAIL on setup at the slow corner, a 53 ps hold miss
and SRAM pin loads, listed in `signoff/pending`. The RTL is not frozen, because the setup miss
needs a pipeline stage in `ra_record`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner with OCV | 8.333 ns (120 MHz), no violation | -0.763 ns, 114 endpoints (tally update in `ra_record`) | route-02 |
| Setup, func fast and typical; shift and capture at all corners | no violation | +0.73 ns or better | route-02 |
| Hold, every mode and corner | no violation | -0.053 ns at worst (one scan input, fast) | route-02 |
| Hold in shift, slow and fast | no violation | -0.018 ns slow, -0.053 ns fast (the same scan input) | route-02 |
| Port budgets | records 3.3 ns, results 3.8 ns, APB 10 ns, scan 4.0 ns | held in the SDC; the sdc check passes, and port paths meet setup | route-02 |
| Skew within clk_core | 0.6 ns | 0.49 ns slow, 0.23 ns fast (register arrivals); the tool's clock_skew_ns reads 0.78 ns | route-02, `make clock-report` |
| Skew within each shift group | 0.6 ns | 0.06, 0.53, 0.20, 0.16 ns slow (group 1 with the APB registers) | route-02, `make clock-report` |
| Hold buffers | under 8% of cell area | 1.54% | route-02, `make clock-report` |
| Scan | 16 chains, four per group, lengths within 5% | 360 to 361 flops; shift simulation passes 16 of 16 chains on the final netlist | route-02, `make shift-sim` |
| Throughput | one record per cycle, stalls only for notices | 61 stall cycles against 63 notice slices | bench `test=workload` |
| Verdict latency | at most 270 cycles | 265 cycles | bench `test=workload` |
| Static IR, functional peak | 2% at 1.25 times the peak (1.6% at its own power) | 1.09% at 73.1 mW (typical corner) | route-02 |
| Static IR, shift | the same | 0.39% at 24.4 mW (`-D workload=shift -D power_mode=shift`) | route-02 |
| Cells | about 30,000 | 30,933 logic cells | route-02 |
| SPARES | 12 to 24, planned 16 | 24 | runs/sizing.rst |
| Utilization | 52% | 52.96% | route-02 |
| Outline | 4:1 | 3,480 x 870 um | route-02 |
| Pin sides | records north, results and APB south, scan west | held by `flow/check_floorplan.py` in CI | CI |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer | route-02 |

Figures come from the runs named in `runs/README.rst`. Route-02 was built from commit 6cd8306;
its sign-off figures are in `runs/signoff.csv`.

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
`make cts`, `make route`, `make final` (GDS included), `make shift-sim` (every chain on the
final netlist), `make xcheck` (four-state reset check), `make clock-report` (skew, insertion
and hold-buffer share), `make views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), and
`make signoff`, which builds everything and runs the sign-off tool and the project's own
checks (about an hour on 8 cores).

## Open items

- Setup at the slow corner: the tally update of `ra_record` needs a pipeline stage. Until then
  repair after global routing cannot converge, so that run skipped it, which leaves the hold
  and SRAM load misses of `signoff/pending`.
- RTL freeze waits for that change.
- The specification's limits give `cells = 60000` as the planned size, twice the requirements' figure of
  about 30,000; `SPARES` was set against 30,000.
- The kit's extra DRC rules are left to release runs (`[decks] extra_rules = false`).
