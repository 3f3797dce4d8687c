# Manus-RA

Manus-RA is the column-redundancy and bad-block analysis engine of a NAND wafer tester's
site controller. It reads the fail records of one four-plane die, one record per cycle at
120 MHz, keeps each block's failing columns in double-buffered bitmaps, and at each block end
retires planes whose tallies exceed their group's free spares, updates per-column fail counters
and assigns spare columns. Verdicts and spare assignments leave on a 32-bit stream, and an APB
port holds thresholds, budgets and readback of the bad-block table, pools and counters. It is
one flat block on IHP SG13G2, 3,480 x 870 um, with 11 SRAM macros, about 30,000 logic cells and
staggered-shift scan.

![Floorplan of the final design: SRAM macros, pin groups and placed cells, run clean-02](runs/floorplan.png)

**Release 1.0 is commit b889090, and the design is signed off.** One `make signoff` from a
clean checkout of that commit (run clean-02, `runs/clean.rst`) gives SIGNOFF PASS on the
functional workload (every check) and on the shift workload (power and IR), and the project's
own checks pass on the same database: shift simulation, four-state reset check, clock report
and hold report. `signoff run signoff/manus_ra.toml --release` also passes on that database.
`signoff/pending` is empty. Later commits change documents and run records only.

**RTL freeze:** the RTL of commit e9d6bf4 is frozen. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Every figure comes from run clean-02 (commit b889090) unless the row names another source.

| Target | Specification | Measured |
|---|---|---|
| Setup, `func`, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns (120 MHz) | +0.159 ns |
| Setup, `func`, typical and fast | no violation | +0.847 ns, +1.081 ns |
| Setup, `shift` and `capture` (10 ns) | no violation | +0.650 ns slow, +1.064 ns typical, +1.298 ns fast |
| Hold, `func` and `capture` | no violation, also at fast (1.32 V, -40 C) | +0.077 ns slow, +0.058 ns typical, +0.041 ns fast |
| Hold, `shift` | clean at both corners | +0.328 ns slow, +0.217 ns typical, +0.107 ns fast |
| `pclk` | 50 MHz, asynchronous to `clk_core` | timed at 20 ns; every crossing passes the crossings check |
| `test_clk` and stagger | 100 MHz, four groups once per frame, 10 ns apart | timed at 10 ns; groups enabled in turn by the phase counter (shift simulation) |
| Modes | functional, shift, capture | each timed at slow, typical and fast |
| Uncertainty | setup 3% of the period, hold 50 ps | 0.25, 0.6 and 0.3 ns setup; 0.05 ns hold (sdc check) |
| Port budgets | records 3.3 ns, results 3.8 ns, APB 10 ns, scan 4.0 ns | held in the SDC against the mean register arrival; sdc, constrained and clocks checks pass; port register skew 0.306 ns |
| Scan | 16 chains, four per group, lengths within 5% | 16 chains of 366 or 367 flops; shift simulation passes all 16 on the final netlist |
| Skew within `clk_core` | 0.6 ns | 0.549 ns slow, 0.265 ns fast (project's clock report, `doc/clock_report.rst`); the tool's `clock_skew_ns` is 0.678 ns (see below) |
| Skew within each shift group | 0.6 ns | groups 0 to 3: 0.179, 0.447, 0.160, 0.062 ns slow; 0.095, 0.273, 0.084, 0.047 ns fast |
| Hold buffers | under 8% of cell area | 1.72% (777 cells) |
| Outline | 4:1, 52% utilization | 3,480 x 870 um (4.0, 3.03 mm2); 52.78% |
| Pin edges | records north, results and APB south, scan west | as specified (`flow/check_floorplan.py` in CI; `runs/floorplan.png`) |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer |
| Static IR, functional peak | 2% at 1.25 times the peak (1.6% at its own power) | 1.07% (12.9 mV) at 73.7 mW, typical corner, the mean over the workload's window; at most 1.36% if the window's energy is taken over its record cycles alone (`doc/ir_shift_hold.rst`) |
| Static IR, shift | the same | 0.40% (4.8 mV) at 24.6 mW, typical corner |
| Throughput | one record per cycle, stalls only for notices | 61 stall cycles against 63 notice slices (bench `test=workload`) |
| Verdict latency | at most 270 cycles after a block's last record | 268 cycles at worst over every bench run (notice-edge case of `test=latency`), 265 in `test=workload` |
| Spares per group | planned 16, accepted 12 to 24 | 24 (`runs/sizing.rst`) |
| DRC, LVS, antennas | clean | 0 DRC markers (main rules), LVS and antenna checks pass |

IR, shift hold and the shift simulation are described in `doc/ir_shift_hold.rst`. Every timing
figure rests on the kit's characterized SRAM views at its corner. The power figures use the
SRAMs' typical views, which carry no leakage.

## Cell counts

The requirements estimate about 30,000 cells. The counts that compare with it are:

| Count | Cells | Source |
|---|---|---|
| synthesized netlist, every cell (`synth_cells`) | 40,308 | sign-off, clean-02 |
| synthesized netlist without buffers, delay cells and ties (`logic_cells`), registers included | 30,013, of which 5,867 registers | sign-off, clean-02 |
| flow synthesis without the buffers that ABC inserts and the floorplan removes, at `SPARES` = 24 | 30,069 | `runs/sizing.rst` |
| final placed standard cells (`placed_cells`, fill excluded) | 41,304 | sign-off, clean-02 |

The final cells are 21,729 logic gates, 5,868 flops and latches (the lockup latch included),
9,395 repair buffers and inverters, 1,430 clock-tree cells, 777 hold buffers, 2,042 tie cells and
63 antenna diodes. The specification's limits set `cells = 60000`, a ceiling at twice the
estimate, and the size check lets the synthesized netlist hold 1.5 times that.

## Skew figures

The specification's 0.6 ns applies within `clk_core` in `func` and within each shift group in
`shift`, at both corners, and the project's clock report measures exactly those sets
(`doc/clock_report.rst`). The sign-off tool's `clock_skew_ns` of 0.678 ns is the widest spread
of sink arrivals over every mode, corner and clock that it times. It comes from `shift` and
`capture` at the slow corner, on `test_clk` across all 5,868 sinks of the four groups, the APB
registers and the ungated phase counter, which the specification does not hold together.
Within `clk_core` in `func` the tool's sinks spread 0.560 ns at the slow corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `manus_ra` |
| `tb/` | self-checking top-level testbench and its make fragment |
| `model/` | Python reference model, its tests, and the generator of `tests/cases/` |
| `tests/` | bench cases, the shift simulation, the four-state check and the views' read-back |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and the flow's own |
| `flow/` | ORFS settings by stage, Tcl hooks, floorplan, power grid, ECO and view scripts, reports |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, microarchitecture, review table, IR and shift-hold note, clock report |
| `runs/` | run table, run records, recorded sign-off figures and the layout pictures |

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
what the model generates, the four-state check, `signoff run signoff/manus_ra.toml --only
lock,design,bench,mutants,coverage`, synthesis, floorplan and placement, the floorplan check, the
shift simulation on the placed netlist, and `signoff run --early` on the placed database. Build
results go to `build/`, which may be a link to a cache folder.

Other targets: `make bench` (all testbench runs), `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final` (GDS included), `make eco` (the timing and electrical
ECO on the routed database, which gives the final database), `make shift-sim` (every chain on the
final netlist), `make xcheck` (four-state reset check), `make clock-report` (skew, insertion
and hold-buffer share), `make hold-report` (hold by path class), `make views` (GDS, LEF,
Liberty and SPEF per corner, netlist, chain description, SDC per mode, with a read-back check),
`make floorplan-image`, and `make signoff`, which builds everything and runs the sign-off tool
on both workloads and the project's own checks (about 70 minutes on 8 threads).

## Open items

- The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as the sign-off tool
  does for a release of over 10,000 cells, and its density rules are not enabled
  (`[decks] density`), so neither has been run.
- Four mutants of the full draw survive and are believed unobservable: an SRAM read enable held
  on, two registers without reset that are reloaded within every reset, and an R0 hold term
  that the pin gate makes redundant. One control mutant survives for the same kind of reason
  (the die-start clear of the S7 pool stage, which the drain leaves empty).
- Hold at the fast corner is under 50 ps on two SRAM inputs (`u_badblock` `A_BM[3]` at
  +0.041 ns and `A_BM[23]` at +0.049 ns), set by the clock delay that the ECO puts on the SRAM
  clock pins (`doc/ir_shift_hold.rst`).
