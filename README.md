# Manus-RA

Manus-RA is the column-redundancy and bad-block analysis engine of a NAND wafer tester's
site controller. It reads the fail records of one four-plane die, one record per cycle at
120 MHz, keeps each block's failing columns in double-buffered bitmaps, and at each block end
retires planes whose tallies exceed their group's free spares, updates per-column fail counters
and assigns spare columns. Verdicts and spare assignments leave on a 32-bit stream, and an APB
port holds thresholds, budgets and readback of the bad-block table, pools and counters. It is
one flat block on IHP SG13G2, 3,480 x 870 um, with 11 SRAM macros, about 30,000 logic cells and
staggered-shift scan.

![Floorplan of release 1.1: SRAM macros, pin groups, placed cells and the spare islands (orange squares on the grid, magenta diamonds for the hot islands), run clean-04](runs/floorplan.png)

**Release 1.1 is commit 7e0382d, and the design is signed off.** One `make signoff` from a
clean checkout of that commit (run clean-04, `runs/clean.rst`) gives SIGNOFF PASS on the
functional workload (every check, the kit's extra DRC rules included) and on the shift workload
(power and IR), and the project's own checks pass on the same database: shift simulation,
four-state reset check, clock report, hold report and the views' read-back.
`signoff run signoff/manus_ra.toml --release` also passes on that database. `signoff/pending`
is empty. Later commits change documents and run records only.

**Release 1.0 is commit b889090**, signed off by run clean-02 in the same way. It is rebuilt
from a clean checkout of that commit with `make signoff` (build/ empty or linked to an empty
cache folder, `JOBS=8 NUM_CORES=8`), as clean-02 did.

**RTL freeze:** the RTL of commit e9d6bf4 is frozen. Release 1.1 changes no RTL. Later RTL
changes need a reason from a report, a review or a failing test.

## Release 1.1

Release 1.1 is an all-layer release of the same RTL. It prepares the block for fixes in the
metal layers alone after tape-out and closes three hand-off gaps of release 1.0
(`doc/design_review.rst`, section Release 1.1 review).

- **Spare cells.** 43 islands, 955 cells (672 gates, 48 scan flops of the chains' kind, 235 tie
  cells, 11,111 um2): 38 islands on a 240 x 170 um grid over the cells that hold registers, and
  five of twice the mix at the result queue, the result output register, the APB registers and
  the allocator's two halves. Inputs are tied low, outputs open, gates and ties `dont_touch`,
  flops free and off the 16 chains. Names match `spare_*`. `make views` writes the inventory
  `manus_ra.spares` (`flow/spare_inventory.py`); the mix, grid, ties, naming rule and counts are
  in the integration notes, section Spare cells. The floorplan check in CI holds the mix, the
  ties, the share and every register within 150 um of an island.
- **The kit's full DRC deck.** `[decks] extra_rules = false` is gone from
  `signoff/manus_ra.toml`, so every `signoff run` but a `--release` checks the extra rules,
  split over the run's threads: 1,903 s on 8 threads in clean-04, no marker.
- **Functional IR window.** The bench's functional window runs from the first record to the last
  verdict (9,472 to 88,095 ns, 9,434 cycles), so the signed-off drop is the record stream's own.
  Both windows are given in `doc/ir_shift_hold.rst`.
- **Supply pins in the timing models.** Each corner's Liberty model has `pg_pin` groups for `VDD`
  and `VSS`, a voltage map and related supply pins on every signal pin (`flow/liberty_supply.py`),
  and the read-back check fails on a model without them.
- **ECO.** The ECO on the routed database now buffers every SRAM pin from 55% of its slew or
  load limit, moves a pin buffer that the placer puts more than 60 um from its pin into the
  halo beside it, checks the routed SRAM pins at 95% of their limits, repairs setup to 0.4 ns
  before its reroute, and repeats antenna repair up to three rounds, failing if a violation is
  left (runs route-07, route-08 and clean-03 in `runs/`).

Closed: the spare cells, the full DRC deck, the IR window, the supply pins, and closure with a
clean `make signoff` and `--release`, with the figures below. Open: see the last section.

## Targets and results

Release 1.1 figures come from run clean-04 (commit 7e0382d), release 1.0 figures from run
clean-02 (commit b889090), unless the row names another source.

| Target | Specification | Release 1.1 (clean-04) | Release 1.0 (clean-02) |
|---|---|---|---|
| Setup, `func`, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns (120 MHz) | +0.243 ns | +0.159 ns |
| Setup, `func`, typical and fast | no violation | +0.908 ns, +1.121 ns | +0.847 ns, +1.081 ns |
| Setup, `shift` and `capture` (10 ns), slow, typical, fast | no violation | +0.752, +1.125, +1.338 ns | +0.650, +1.064, +1.298 ns |
| Hold, `func` and `capture`, slow, typical, fast | no violation, also at fast (1.32 V, -40 C) | +0.159, +0.114, +0.079 ns | +0.077, +0.058, +0.041 ns |
| Hold, `shift`, slow, typical, fast | clean at both corners | +0.419, +0.203, +0.079 ns | +0.328, +0.217, +0.107 ns |
| Hold endpoints under 50 ps at the fast corner | (none asked) | none (hold report, every mode) | two SRAM bit-mask inputs of `u_badblock` |
| `pclk` | 50 MHz, asynchronous to `clk_core` | timed at 20 ns; every crossing passes the crossings check | the same |
| `test_clk` and stagger | 100 MHz, four groups once per frame, 10 ns apart | timed at 10 ns; groups enabled in turn by the phase counter (shift simulation) | the same |
| Modes | functional, shift, capture | each timed at slow, typical and fast | the same |
| Uncertainty | setup 3% of the period, hold 50 ps | 0.25, 0.6 and 0.3 ns setup; 0.05 ns hold (sdc check) | the same |
| Port budgets | records 3.3 ns, results 3.8 ns, APB 10 ns, scan 4.0 ns | held in the SDC against the mean register arrival; sdc, constrained and clocks checks pass; port register skew 0.295 ns | the same; 0.306 ns |
| Scan | 16 chains, four per group, lengths within 5% | 16 chains of 366 or 367 flops, no spare flop on a chain; shift simulation passes all 16 on the final netlist | 16 chains of 366 or 367 flops; all 16 pass |
| Skew within `clk_core` | 0.6 ns | 0.501 ns slow, 0.248 ns fast (project's clock report); the tool's `clock_skew_ns` is 0.667 ns (see below) | 0.549 ns slow, 0.265 ns fast; tool 0.678 ns |
| Skew within each shift group | 0.6 ns | groups 0 to 3: 0.162, 0.467, 0.167, 0.070 ns slow; 0.090, 0.273, 0.087, 0.054 ns fast | 0.179, 0.447, 0.160, 0.062 ns slow; 0.095, 0.273, 0.084, 0.047 ns fast |
| Hold buffers | under 8% of cell area | 1.71% (785 cells, 12,819 um2 of 750,940 um2) | 1.72% (777 cells) |
| Outline | 4:1, 52% utilization | 3,480 x 870 um (4.0, 3.03 mm2); 53.28% with the spares (sign-off's `utilisation_pct`) | the same die; 52.78% |
| Spare cells | about 1.5% of standard-cell area, within about 150 um of every register | 955 cells, 11,111 um2, 1.48% of the final 750,940 um2; every register within 144.9 um of an island's centre (floorplan check) | none |
| Pin edges | records north, results and APB south, scan west | as specified (`flow/check_floorplan.py` in CI; `runs/floorplan.png`) | the same |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer | the same |
| Static IR, functional peak | 2% at 1.25 times the peak (1.6% at its own power) | 1.14% (13.7 mV, `VSS`) at 80.0 mW over the record stream (9,472 to 88,095 ns), typical corner | 1.07% (12.9 mV) at 73.7 mW over the whole run; 1.13% at 79.9 mW over the record stream (run ir-window-01 on the 1.0 database) |
| Static IR, shift | the same | 0.39% (4.6 mV) at 24.7 mW, typical corner | 0.40% (4.8 mV) at 24.6 mW |
| Throughput | one record per cycle, stalls only for notices | 61 stall cycles against 63 notice slices (bench `test=workload`) | the same |
| Verdict latency | at most 270 cycles after a block's last record | 268 cycles at worst over every bench run (notice-edge case of `test=latency`), 265 in `test=workload` | the same |
| Spares per group | planned 16, accepted 12 to 24 | 24 (`runs/sizing.rst`) | the same |
| DRC | clean | 0 markers, main and extra rules (862 rules, 1,903 s on 8 threads) | 0 markers, main rules only; the extra rules on the 1.0 database: 0 markers (run drc-extra-01) |
| LVS, antennas | clean | LVS passes (140,077 instances, 43,027 nets, 222 ports); no antenna violation, 80 diodes | pass; 63 diodes |

IR, shift hold and the shift simulation are described in `doc/ir_shift_hold.rst`, the clock
figures in `doc/clock_report.rst`. Every timing figure rests on the kit's characterized SRAM
views at its corner. The power and IR figures use the SRAMs' typical views, which carry no
leakage, so they are estimates in that part.

### Worst endpoints

The five worst setup endpoints at the slow corner in `func` (sign-off's setup report, clean-04)
are all reads of the bad-block table: `u_badblock` `A_DOUT[n]` to `u_block.table_capture[n]`,
for n = 14 (+0.243 ns), 29 (+0.243 ns), 23 (+0.273 ns), 25 (+0.283 ns) and 24 (+0.286 ns). On the
worst, the SRAM's clock arrives at 2.635 ns (0.181 ns of it in the ECO's delay buffer on the
clock pin), the macro's read access takes 6.775 ns of the 8.333 ns period, and 0.712 ns of
buffered wire and the capture mux take the data from the macro at the east edge to the register;
the capture clock arrives at 2.481 ns, and the setup time (0.331 ns) and uncertainty (0.25 ns),
less 0.131 ns of reconvergence pessimism, take the rest. No hold endpoint of any
mode is under 50 ps at the fast corner: the least is +0.079 ns, a register-to-register path of
`clk_core` and of `test_clk` (hold report). Release 1.0 had two SRAM inputs under 50 ps; in
release 1.1 the SRAM inputs hold at least +0.083 ns.

## Cell counts

The requirements estimate about 30,000 cells. The counts that compare with it are the same in
both releases, since the RTL and synthesis are unchanged, except the placed cells:

| Count | Cells | Source |
|---|---|---|
| synthesized netlist, every cell (`synth_cells`) | 40,308 | sign-off, clean-04 and clean-02 |
| synthesized netlist without buffers, delay cells and ties (`logic_cells`), registers included | 30,013, of which 5,867 registers | sign-off, clean-04 and clean-02 |
| flow synthesis without the buffers that ABC inserts and the floorplan removes, at `SPARES` = 24 | 30,069 | `runs/sizing.rst` |
| final placed standard cells (`placed_cells`, fill excluded), release 1.1 | 42,489, of which 955 spare cells | sign-off, clean-04 |
| final placed standard cells, release 1.0 | 41,304 | sign-off, clean-02 |

By kind (`flow/cell_counts.py` on the clean-04 database, and as given for clean-02 in release
1.0):

| Kind | Release 1.1 | Release 1.0 |
|---|---|---|
| logic gates | 21,727 | 21,729 |
| flops and latches (the lockup latch included) | 5,868 | 5,868 |
| repair buffers and inverters (the ECO's SRAM pin buffers included) | 9,525 | 9,395 |
| clock-tree cells | 1,507 | 1,430 |
| hold buffers | 785 | 777 |
| tie cells | 2,042 | 2,042 |
| antenna diodes | 80 | 63 |
| spare cells (gates, flops and their tie cells) | 955 | none |
| total | 42,489 | 41,304 |

The release 1.0 split was counted before `flow/cell_counts.py` existed, and its rule for
clock-tree cells may differ: the script counts the tree builder's buffers and the ECO's SRAM
clock delay buffers. The specification's limits set `cells = 60000`, a ceiling at twice the
estimate, and the size check lets the synthesized netlist hold 1.5 times that.

## Skew figures

The specification's 0.6 ns applies within `clk_core` in `func` and within each shift group in
`shift`, at both corners, and the project's clock report measures exactly those sets
(`doc/clock_report.rst`). The sign-off tool's `clock_skew_ns` is the widest spread of sink
arrivals over every mode, corner and clock that it times: 0.667 ns in clean-04 and 0.678 ns in
clean-02. In clean-02 it came from `shift` and `capture` at the slow corner, on `test_clk`
across all 5,868 sinks of the four groups, the APB registers and the ungated phase counter,
which the specification does not hold together. The sinks behind the clean-04 figure were not
traced.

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
Liberty with supply pins and SPEF per corner, netlist, chain description, spare-cell inventory,
SDC per mode, with a read-back check),
`make floorplan-image`, and `make signoff`, which builds everything and runs the sign-off tool
on both workloads and the project's own checks (91 minutes on 8 threads in clean-04, of which
the DRC deck with its extra rules took 32). `flow/cell_counts.py` counts the placed cells of a
database by kind (`openroad -python -exit flow/cell_counts.py --odb DB`).

## Open items

- The kit's density rules are not enabled (`[decks] density`), so they have not been run; the
  block has filler cells but no metal or Activ fill.
- `signoff run --release` leaves out the kit's extra DRC rules for a release of over 10,000
  cells, as the tool documents; they are run by the `signoff run` of every `make signoff`
  (clean-04: 862 rules, no marker).
- A spare flop's nearest clock leaf with a free load can be far away, because the tree builder
  fills most leaves to the fanout limit of 8: on the clean-04 layout the median distance is
  68 um, 18 of the 48 spare flops have theirs more than 150 um away, and the farthest 609 um
  (inventory of `make views`). A fix there takes the longer clock wire or moves a register
  between leaves, and must be timed.
- The spare flops' `CLK`, `RESET_B`, `SCE`, `SCD` and `D` pins are tied low, so a flop used by a
  fix must have each pin cut from its tie in metal; the release does not include a patch script
  or a frozen-layer check for such a fix.
- Utilization moved from 52.78% to 53.28% with the spares and the ECO's pin buffers; the die is
  unchanged.
- Four mutants of the full draw survive and are believed unobservable: an SRAM read enable held
  on, two registers without reset that are reloaded within every reset, and an R0 hold term
  that the pin gate makes redundant. One control mutant survives for the same kind of reason
  (the die-start clear of the S7 pool stage, which the drain leaves empty).
- The ECO moves 32 SRAM pin buffers into the macro halos, where the placer does not put cells,
  and cuts the halo blockage around each; the first trial of that step broke NW.b between two
  such buffers one site apart, and the slots were spaced to clear it (clean-04 passes DRC).
  One buffer more than 60 um away found no free slot and stays where the placer put it.
  The ECO still routes every net again, which moves each routed wire; its margins rest on the
  growth measured in clean-03.
