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

**Release 1.2 (result parity as a metal-only ECO) is commit 7389b8a. It is not signed off, and
is blocked.** The
function is built and verified, but no choice of taps and tree made of the release 1.1 spares
meets setup at 120 MHz: three attempts missed by 2.9 to 3.8 ns at the slow corner
(`runs/parity.rst`). Its ECO database was built and signed off by run
clean-05 at commit f2a0cf4 (`runs/clean.rst`, `runs/parity.rst`); the state of release 1.2 is
described in its section below.

**Release 1.1 is commit 7e0382d, and the design is signed off.** One `make signoff` from a
clean checkout of that commit (run clean-04, `runs/clean.rst`) gives SIGNOFF PASS on the
functional workload (every check, the kit's extra DRC rules included) and on the shift workload
(power and IR), and the project's own checks pass on the same database: shift simulation,
four-state reset check, clock report, hold report and the views' read-back.
`signoff run signoff/manus_ra.toml --release` also passes on that database. Later commits
rebuild the same release 1.1 database (run clean-05), and `make signoff` at those commits signs
it off again beside the release 1.2 ECO. It is rebuilt from a clean checkout of 7e0382d with
`make signoff` (build/ empty or linked to an empty cache folder, `JOBS=8 NUM_CORES=8`).

**Release 1.0 is commit b889090**, signed off by run clean-02 in the same way. It is rebuilt
from a clean checkout of that commit with `make signoff` (build/ empty or linked to an empty
cache folder, `JOBS=8 NUM_CORES=8`), as clean-02 did.

**RTL freeze:** the RTL of commit e9d6bf4 is frozen. Release 1.1 changes no RTL. Later RTL
changes need a reason from a report, a review or a failing test.

## Release 1.2

Release 1.2 gives both result words an even-parity bit, `PARITY` at bit 29 (interface note,
section Result stream), as a change to the metal layers alone on the release 1.1 layout. It is
not signed off: the parity path misses setup at the slow corner by about 3 ns, and the change is
not metal-only at 120 MHz. The function, the clock and every other target are kept.

- **Function.** The RTL, model and testbench changes are patches in `eco/` that `make` applies
  to copies under `build/parity/src` (`make parity-src`); release 1.1's files are unchanged.
  The result register loads bit 29 with the parity of the word that it loads and holds it
  otherwise, the form that the gate patch takes. The patched testbench checks `PARITY` on every
  word of every run, against the model and by the parity rule. CI runs the patched design's
  lock, design, bench, mutants and coverage beside the base ones.
- **Gate patch.** `make parity` copies the release 1.1 final database and finds by query the
  hold term, the word select and the loaded word's taps (by evaluating the result register's D
  cones), the `res_data[29]` tie, and spares by name rule, kind and distance
  (`eco/parity_patch.py`). The patch uses 45 spares of 9 islands within 300 um of the result
  register: an XOR tree of 27 units, a `nor2` that masks the spare word's high bits with the
  word select, a `mux2` on the hold term, the `result_out` island's scan flop and a `buf_2` that
  drives the pin. The flop's `CLK` joins a `clk_core` leaf of shift group 1 with 4 loads, chosen
  for an arrival 10 ps from the result register's, `RESET_B` the result register's reset net,
  `SCE` a `scan_en` net, and the flop sits in chain 4 between two adjacent flops of group 1,
  which grows from 366 to 367 flops. No cell is added, removed, moved or resized.
- **Routing.** Only the patch's nets are routed, in a scratch session where every other net is
  special wiring, and spliced into the DEF (`eco/parity_route.py`). Held nets that block a pin,
  or that the router's checker names once every net is regular again (`eco/parity_check.py`),
  are released or routed again: in clean-05, 114 nets of the patch, 18 released held nets and 32 nets named by the checker's markers.
- **Masks.** Metal1 to Metal5 and Via1 to Via4 change, against the target of Metal1 to Metal4 and
  Via1 to Via3: seven of the patch's nets (six taps and the word select) and one released net had Metal5
  wires in release 1.1 and are routed below it. TopMetal1 and TopVia1 and every base layer are unchanged (`frozen` check).
- **Sign-off.** `signoff/manus_ra_parity.toml` includes the same locked limits, with a `[frozen]`
  table against the release 1.1 final database (base layers, placement, pins, pin order,
  outline, ports and clock tree, with the parity flop excepted, and TopMetal1 and TopVia1).
  `files.synth` is the flow's synthesis of the patched RTL (`make parity-synth`), with scan
  inserted at layout as in release 1.1.

| Figure | Release 1.2 (clean-05) | Release 1.1 (clean-05) |
|---|---|---|
| Setup, `func`, slow corner with 5% OCV | -3.127 ns at the parity flop; +0.243 ns at every other endpoint | +0.243 ns |
| Setup, `shift` and `capture`, slow | -1.511 ns at the parity flop | +0.752 ns |
| Parity flop: hold at the fast corner, `res_data[29]` port budget (slow) | +0.212 ns; +3.251 ns | (constant pin) |
| Skew within `clk_core`, slow and fast | 0.504 ns, 0.248 ns | 0.501 ns, 0.248 ns |
| Skew within shift group 1 (the parity flop's), slow | 0.470 ns | 0.467 ns |
| Hold, `shift`, slow (hold report) | +0.418 ns, no endpoint under 50 ps | +0.419 ns |
| Scan | chain 4 has 367 flops with the parity flop; shift simulation passes 16 of 16 | 16 chains of 366 or 367 flops; 16 of 16 |
| Cells | none added, removed, moved or resized (`frozen`: 10 of 10 items) | 42,489 placed |
| Function | gate simulation of the patched testbench on the ECO netlist passes (24 of 24); `equiv` and `rtl` pass against the patched RTL; four-state check on the ECO netlist 5 of 5 (`res_data[29]` known after each reset) | the same checks on release 1.1 |
| Electrical | fanout 9 on `place18268/X`, the tap of bit 23 (limit 8) | pass |
| Antennas | three rerouted nets at ratios 209 to 290 (limit 200) | pass, 80 diodes |
| Static IR, functional and shift | 1.14% (13.7 mV) at 80.1 mW; 0.39% at 24.7 mW | 1.14% at 80.0 mW; 0.39% at 24.7 mW |
| Hold, `func`, fast | +0.078 ns | +0.079 ns |
| Routing, LVS, DRC | pass; DRC 0 markers with the extra rules (1,977 s) | pass |
| Sign-off verdict | SIGNOFF FAIL: antenna, electrical and record failed, slack open, 27 checks passed | SIGNOFF PASS, 30 checks |

The five worst setup endpoints at the slow corner in `func` are the parity flop's D (-3.127 ns,
from `u_egress.spare_head[0]` through the spare queue's read mux, the loaded word and an XOR tree
of depth 8) and `u_block.table_capture[14]`, `[29]`, `[23]` and `[25]` (+0.243 to +0.283 ns,
from `u_badblock`'s SRAM read, as in release 1.1). The tool's `clock_skew_ns` (0.668 ns in
both releases) is the spread of all `test_clk` sinks at the slow corner in `shift` and
`capture`, from `u_block.clear_count[2]` (2.947 ns) to the ungated shift-phase counter
`u_shift_phase.phase[1]` (3.615 ns); it spans the four groups and the counter, so it is not the
skew within a group.

`signoff run signoff/manus_ra_parity.toml --release` fails, since the three setup items are open
in `signoff/pending`. Hand-off views of release 1.2 come from `make parity-checks` (GDS, LEF,
Liberty, netlist, SPEF, SDC, chain description, and the spare inventory with the used spares
marked `used`) in `build/parity/views`. The layout picture of the ECO (`runs/parity.png`, from
`make parity-image`) shows the used spares and the patch's wires over the release 1.1 cells.

![Release 1.2 ECO: used spares (red) and the patch's wires over the release 1.1 cells, run clean-05](runs/parity.png)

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
| `eco/` | release 1.2: patches of the RTL, model and testbench, the patched design's `design.json`, and the metal-only ECO scripts with their make fragments |
| `signoff/` | sign-off configurations of releases 1.1 (`manus_ra.toml`) and 1.2 (`manus_ra_parity.toml`), their shared settings, the specification's locked limits and the open items |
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

This is what CI runs (`.ci/run`): the model's unit tests on the release 1.1 and the patched
release 1.2 model, a check that `tests/cases/` equals what the model generates, the four-state
check, `signoff run --only lock,design,bench,mutants,coverage` of both `signoff/manus_ra.toml`
and `signoff/manus_ra_parity.toml`, synthesis, floorplan and placement, the floorplan check, the
shift simulation on the placed netlist, and `signoff run --early` on the placed database
(24 minutes at d922327, on a machine that was running a clean run beside it). Build
results go to `build/`, which may be a link to a cache folder.

Other targets: `make bench` (all testbench runs), `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final` (GDS included), `make eco` (the timing and electrical
ECO on the routed database, which gives the final database), `make shift-sim` (every chain on the
final netlist), `make xcheck` (four-state reset check), `make clock-report` (skew, insertion
and hold-buffer share), `make hold-report` (hold by path class), `make views` (GDS, LEF,
Liberty with supply pins and SPEF per corner, netlist, chain description, spare-cell inventory,
SDC per mode, with a read-back check),
`make floorplan-image`, the release 1.2 targets `make parity-src`, `make parity-bench`,
`make parity-synth`, `make parity` (the metal-only ECO), `make parity-timing`,
`make parity-checks` (the project's own checks and views on the ECO database, in
`build/parity`) and `make parity-image`, and `make signoff`, which builds everything and runs
the sign-off tool on both releases and workloads and the project's own checks (91 minutes on 8 threads in clean-04, of which
the DRC deck with its extra rules took 32). `flow/cell_counts.py` counts the placed cells of a
database by kind (`openroad -python -exit flow/cell_counts.py --odb DB`).

## Open items

- Release 1.2 is blocked and not signed off. The parity path misses setup at the slow corner
  (-3.127 ns in `func`, -1.511 ns in `shift` and `capture`, run clean-05), since the loaded
  word reaches the taps 5.1 to 6.4 ns after the clock and three choices of taps and tree missed
  by 2.9 to 3.8 ns (`runs/parity.rst`). The three items stand in `signoff/pending`.
- On the release 1.2 database three rerouted nets break the antenna rule (ratios 209 to 290
  against 200) and the tap of bit 23 carries a ninth load (fanout limit 8). Both stand in
  `signoff/pending`; the patch checks neither, and neither fix was run.
- `runs/signoff.csv` has no figures of `manus_ra_parity`, so its `record` check errors; they
  would be recorded once the release can be signed off. `signoff run
  signoff/manus_ra_parity.toml --release` fails on the open items.
- Release 1.2 changes Metal5 and Via4 as well as Metal1 to Metal4 and Via1 to Via3, because
  seven of the patch's nets and one released net had Metal5 wires in release 1.1.
- In clean-05 the release 1.2 stage was stopped and run again at commit f2a0cf4 on the same
  build with `make signoff-parity`, after the first build's marker loop did not converge.
  Commit 7389b8a changes documents, `signoff/pending` and the summary lines of
  `eco/parity_timing.tcl`, which `make parity` names as an input, so `make` at 7389b8a repeats
  the ECO; that rebuild has not been run.
- No mutant of the draw landed on the parity logic. Three broken RTLs (odd parity, parity
  recomputed on an empty load, parity recomputed every cycle) each failed every patched bench
  run, and stand in for it.
- The interface note now also states that `res_data` keeps the last word while `res_valid` is
  low. Every release behaves so, and the patched testbench checks it.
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
