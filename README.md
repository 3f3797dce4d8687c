# Manus-RA

Manus-RA is the column-redundancy and bad-block analysis engine of a NAND wafer tester's
site controller. It reads the fail records of one four-plane die, one record per cycle at
120 MHz, keeps each block's failing columns in double-buffered bitmaps, and at each block end
retires planes whose tallies exceed their group's free spares, updates per-column fail counters
and assigns spare columns. Verdicts and spare assignments leave on a 32-bit stream, and an APB
port holds thresholds, budgets and readback of the bad-block table, pools and counters. It is
one flat block on IHP SG13G2, 3,480 x 870 um, with 11 SRAM macros, about 30,000 logic cells and
staggered-shift scan.

![Floorplan of release 1.3: SRAM macros, pin groups, placed cells and the spare islands (orange squares on the grid, magenta diamonds for the hot islands), run clean-06](runs/release_1_3_floorplan.png)

**Release 1.6 (antenna diodes at the SRAM pins) is commit 9546a79, and the design is signed off.** On
release 1.5's layout the kit's antenna deck, run on the GDS with a driver or diode counted only
from the metal that joins it, found two SRAM address inputs at ratios of 246.5 and 242.5 on
Metal3 against 200, which the sign-off tool's `antenna` check cannot see. Every SRAM input and
every cell input that an SRAM drives now has a diode beside it, the ECO adds diodes where the
routed ratio is near the limit, and `make signoff` runs that deck (`make antenna-gds`). Run
antenna-03 (`runs/release_1_6.rst`) ran the ECO of commit 29d0ffa on the routed database of run
antenna-02 and the pieces of `make signoff` on the working tree of 9546a79: SIGNOFF PASS on the
functional workload (every check, the kit's extra DRC rules and the record check included) and
on the shift workload, `--release` passes, and the project's own checks pass, the strict antenna
deck with no marker. `signoff/pending` holds two `tool:` rows (open items).
Release 1.6 is rebuilt from a clean checkout of 9546a79 with `make signoff` (build/ empty or
linked to an empty cache folder, `JOBS=8 NUM_CORES=8`); no run has yet done so from an empty
build folder (open items).

**Release 1.5 (the APB reset into the fetch, four-state check of the delivered netlist) is
commit dfaf82d, and the design is signed off.** The core reads the APB reset's assertion only
through a synchronizer, the APB side acknowledges a configuration snapshot one `pclk` cycle
after taking it, and `make signoff` runs the four-state reset check on the final netlist. Run
clean-16 (`runs/clean.rst`) built the flow up to routing from an empty build folder at fae7896,
whose flow inputs are the release commit's, built the ECO again at abb13cd, and ran
`make signoff` at dfaf82d: SIGNOFF PASS on the functional workload (every check, the kit's
extra DRC rules and the record check included) and on the shift workload, the project's own
checks pass on the same database, and `--release` passes. `signoff/pending` holds one row, the
`tool:` row for the crossings check (open items). Release 1.5 is rebuilt from a clean checkout of
dfaf82d with `make signoff` (build/ empty or linked to an empty cache folder,
`JOBS=8 NUM_CORES=8`, about two and a half hours beside other runs). Run clean-17 did
so from an empty build folder, from a clean checkout of abb13cd that pulled dfaf82d before its
sign-off began (the commits between hold the record and documents only), in 146 minutes:
SIGNOFF PASS on both workloads, every project check passed, and each of the sign-off's 150
figures but a simulation's run time equals clean-16's.

**Release 1.4 (clock gates for power) is commit b147720, and the design is signed off.** It
gates the idle register banks and draws 49.7 mW over the record stream against the 68.0 mW goal
(release 1.3: 81.2 mW). Run clean-14 (`runs/clean.rst`) signed it off, resuming from clean-13's
routed database. Run clean-15 then built b147720 from an empty build folder with
`make signoff JOBS=8 NUM_CORES=8` in 159 minutes: SIGNOFF PASS on the functional workload
(every check, the kit's extra DRC rules and the record check included) and on the shift workload
(power and IR), the project's own checks pass on the same database (shift simulation,
four-state reset check on the RTL, result register timing, clock report, hold report, views
with their read-back), and `signoff run signoff/manus_ra.toml --release` passes, with every
figure equal to clean-14's. Release 1.4 is rebuilt the same way from a clean checkout of
b147720. Its worst setup slack is +0.002 ns at the slow corner in `func`.

**Release 1.3 (result parity in the RTL, every layer built again) is commit 4355fe2, and the
design is signed off.** One `make signoff` from a clean checkout of that commit (run clean-06,
`runs/clean.rst`) gives SIGNOFF PASS on the functional workload (every check, the kit's extra
DRC rules and the record check included) and on the shift workload (power and IR), and the
project's own checks pass on the same database: shift simulation, four-state reset check (on the RTL),
result register timing, clock report, hold report, and the views with their read-back and the
spare inventory. `signoff run signoff/manus_ra.toml --release` also passes on that database,
and `signoff/pending` is empty. Release 1.3 is rebuilt from a clean checkout of 4355fe2 with
`make signoff` (build/ empty or linked to an empty cache folder, `JOBS=8 NUM_CORES=8`). Run
clean-08 did so in 91.5 minutes: SIGNOFF PASS with clean-06's figures (`runs/clean.rst`).

**Release 1.2 (result parity as a metal-only ECO) is commit 7389b8a. It is not signed off, and
is blocked.** No choice of taps and tree made of the release 1.1 spares met setup at 120 MHz:
three attempts missed by 2.9 to 3.8 ns at the slow corner (`runs/parity.rst`). Its ECO database
was built and signed off by run clean-05 at commit f2a0cf4, with the verdict and misses given in
its section below. It is built from a clean checkout of 7389b8a with `make signoff`
(`JOBS=8 NUM_CORES=8`), which builds release 1.1 and the ECO on it and signs off both. Run
clean-07 did so: release 1.1 was signed off again with clean-04's figures, and release 1.2 gave
SIGNOFF FAIL with its known misses (`runs/clean.rst`).

**Release 1.1 is commit 7e0382d, and the design is signed off.** One `make signoff` from a
clean checkout of that commit (run clean-04, `runs/clean.rst`) gives SIGNOFF PASS on both
workloads with the project's own checks, and `--release` passes; run clean-05 rebuilt the same
database at later commits. It is rebuilt from a clean checkout of 7e0382d with `make signoff`
(build/ empty or linked to an empty cache folder, `JOBS=8 NUM_CORES=8`).

**Release 1.0 is commit b889090**, signed off by run clean-02 in the same way. It is rebuilt
from a clean checkout of that commit with `make signoff` (build/ empty or linked to an empty
cache folder, `JOBS=8 NUM_CORES=8`), as clean-02 did.

**RTL freeze:** the RTL of commit e9d6bf4 is frozen for releases 1.0 to 1.2. Release 1.3
changes `rtl/ra_egress.sv` alone, for the reason that release 1.2's timing record gives
(`runs/parity.rst`): parity cannot be added behind the spare queue's read mux at 120 MHz. Later
RTL changes need a reason from a report, a review or a failing test. Release 1.5 changes
`rtl/ra_block.sv` and `rtl/ra_apb.sv`, for the fault in row 1 of the release 1.5 findings
(`doc/design_review.rst`): the fetch read the APB reset's assertion unsynchronized. Release
1.6 changes no RTL.

## Release 1.6

Release 1.6 protects the SRAM inputs, and the cell inputs that the SRAMs drive, against the
antenna rule as the kit's deck measures it on the GDS. The RTL, floorplan, outline, pins, grid,
spare rule, clock gates and constraints are release 1.5's. This section describes commit
9546a79, signed off by run antenna-03 (`runs/release_1_6.rst`).

- **Fault.** The sign-off tool's `antenna` check runs `check_antennas`, which sees of an SRAM
  only the values in its LEF. The kit's antenna deck reads the SRAMs' own wires and gates in the
  GDS, but lifts a gate to its with-diode limit once any diode or driver joins it, on any layer.
  With a driver or diode counted only from the metal that joins it, the deck found on release
  1.5's layout (run antenna-01) `B_ADDR[6]` and `A_ADDR[4]` of `u_bitmap1_p23` at 246.5 and
  242.5 on Metal3, against 200, and an input of `u_block.bad_word[4]` at 200.8 on Metal4
  (release 1.6 findings in `doc/design_review.rst`).
- **Diodes at the macros** (`flow/macro_diodes.tcl`). Before global routing, each of the
  2,468 SRAM inputs gets an `sg13g2_antennanp` in the halo beside its pin, and each of the 368
  cell inputs that an SRAM output drives gets one beside its cell. A diode keeps three sites
  from any other cell in the halo, since a cell's N-well reaches 0.24 um past its sides. Each
  ECO round joins every diode to its pin's net again where a buffer went in front of the pin,
  and adds diodes for the inputs of the ECO's SRAM output buffers.
- **Diodes near the limit** (`flow/eco.tcl`). After detailed routing in each ECO round, every
  cell input at 80% of its antenna limit or more gets a diode beside its cell, and its net is
  routed again: the deck read one scan input at 200.9 that `check_antennas` read at 198.5.
- **Check.** `make antenna-gds` runs in `make signoff`: the kit's antenna deck, changed at run
  time by `tests/antenna/strict_deck.sh`, on the ECO stage's GDS, and a reader that fails on any
  marker or on anything that it cannot read (`tests/antenna/antenna_report.py`). It fails on
  release 1.5's layout (antenna-01) with 28 markers on 6 gates. `make antenna-report-test` (CI)
  runs the reader on made-up marker databases. The row `macro_antenna:antenna` in
  `signoff/pending` (reason `tool:`) gives the tool's gap; this check stands in for it.

| Figure | Release 1.6 (antenna-03, 9546a79) | Release 1.5 (clean-16, dfaf82d) |
|---|---|---|
| Strict antenna deck on the final GDS (`make antenna-gds`) | no marker in 31 rules | 28 markers on 6 gates (antenna-01, same layout) |
| Antenna diodes in the final database | 3,121 (2,468 at SRAM pins, 486 at inputs that SRAMs drive, 68 near the limit, 99 from the router's repair) | 105, all from the router's repair (antenna-01, whose 39,236 placed cells equal clean-16's) |
| Power, functional workload, record stream, typical corner (goal at most 68.0 mW) | 48.4 mW: clock 20.0, sequential 10.7, combinational 2.8, macros 14.8 | 48.4 mW: 20.0, 10.7, 2.8, 14.8 |
| Setup, `func`, slow, typical, fast | +0.133, +0.972, +1.169 ns | +0.282, +0.960, +1.163 ns |
| Setup, `shift` and `capture`, slow | +0.428 ns | +0.356 ns |
| Hold, every mode, fast | +0.068 ns; no endpoint under 50 ps (hold report) | +0.065 ns |
| Skew within `clk_core`, slow and fast (clock report, limit 0.6 ns) | 0.481, 0.233 ns | 0.483, 0.225 ns |
| Skew within shift groups 0 to 3, slow | 0.325, 0.411, 0.344, 0.353 ns | 0.322, 0.470, 0.353, 0.362 ns |
| Gate enables, worst setup and hold (clock report, `func`) | +0.451 ns slow, +0.271 ns fast | +0.561 ns, +0.274 ns |
| Result register, slow, `func` (limit +0.25 ns) | D pins +2.367 ns, gate enable +1.337 ns | +2.326 ns, +1.457 ns |
| Four-state reset check, shift simulation | 5 of 5 on the final netlist; 16 of 16 chains | the same |
| Hold buffers | 4.93% (2,423 cells) | 5.03% (2,422 cells) |
| Static IR, functional and shift | 0.69% (8.3 mV), 0.46% (5.5 mV) at 29.9 mW | 0.69% (8.3 mV), 0.46% (5.5 mV) at 29.9 mW |
| Final cell area, placed cells, utilization | 802,758 um2; 42,285; 55.05% | 786,018 um2; 39,236; 54.48% |

The worst setup path, +0.133 ns, runs from `u_record.r2_buffer` to `B_MEN` of
`u_bitmap0_p23`; in `shift` and `capture` it is `apb_paddr[6]` to `u_apb.apb_prdata[2]`
(+0.428 ns). The least hold, +0.068 ns in `capture`, ends at `B_ADDR[3]` of `u_count_p2`.

![Routed layout of release 1.6 (`make final-image`), run antenna-03](runs/release_1_6_layout.png)

## Release 1.5

Release 1.5 mends two faults found in release 1.4 after its sign-off, and is laid out again on
release 1.4's floorplan, outline, pins, grid, spare rule, clock gates and flow. No port, word or
register changes, and every cycle is release 1.4's but the die start's fetch, which takes three
cycles more. This section describes commit dfaf82d, signed off by run clean-16
(`runs/release_1_5.rst`).

- **APB reset into the fetch.** The die-start state machine and `free_load` read
  `apb_rst_core_n`, the output of `u_apb_reset_in_core`, whose flops are cleared straight from
  `presetn`, so one reset edge could send the state flops, the configuration flops and the free
  counts their own ways. They now read it through `u_block.u_apb_reset_view`, two more flops on
  `clk_core`. The APB side raises `cfg_ack` one `pclk` cycle after the snapshot
  (`u_apb.cfg_taken`), so the core sees a reset that asserts as the snapshot is taken before it
  sees the acknowledge (specification, section Clocks, modes and resets).
- **Reset crossing entries.** The `presetn` and `rst_core_n` entries of the sign-off
  configuration name the four flops of their two synchronizers in place of every crossing from
  the pin. The tool's `crossings` check does not judge reset-domain crossings, so it passes with
  the narrowed entries on release 1.4 too; the row `reset_as_data:crossings` in
  `signoff/pending` gives that reason (`tool:`), and `make reset-data` stands in. It traces every
  reset and synchronizer output through the elaborated RTL and fails where one reaches a flop's
  D pin, a macro pin or an output outside a synchronizer: it passes on this RTL and fails with
  226 reset reads on the unmended fetch (`tests/resets/unsynchronized_fetch.patch`).
- **Fetch bench.** `make fetch-reset` (`tb/fetch_reset_tb.sv`, beside the locked testbench)
  asserts `presetn` in every cycle of FETCH, RELEASE and REFETCH after a die that leaves group 7
  without a free spare, and checks FREE_LO, FREE_HI and every result word of the next die
  against the model for whichever whole configuration it took (351 trials).
- **Four-state check of the delivered netlist.** `make signoff` runs the four-state reset check
  on the ECO stage's `6_final.v` (`make xcheck-final`), and the check now times every sequential
  cell of the netlist, the 509 clock gates and the lockup latch among them.
- **Shift group 1 in the ECO.** The APB gate's registers shift with group 1, and on the new
  layout they arrived 0.3 ns after `u_core_gate1`'s in shift (0.647 ns of skew in the clock
  report). The ECO now buffers the test input of the earlier side's clock mux until the group
  spreads at most 0.45 ns, which leaves functional timing alone.

| Figure | Release 1.5 (clean-16, dfaf82d) | Release 1.4 (clean-14 and clean-15, b147720) |
|---|---|---|
| Power, functional workload, record stream, typical corner (goal at most 68.0 mW) | 48.4 mW: clock 20.0, sequential 10.7, combinational 2.8, macros 14.8 | 49.7 mW: 21.4, 10.7, 2.7, 14.8 |
| Functional gates | 313 synthesized, 504 after the clones | 313, 562 |
| Setup, `func`, slow, typical, fast | +0.282, +0.960, +1.163 ns | +0.002, +0.928, +1.142 ns |
| Setup, `shift` and `capture`, slow | +0.356 ns | +0.714 ns |
| Hold, every mode, fast | +0.065 ns; no endpoint under 50 ps (hold report) | +0.098 ns |
| Skew within `clk_core`, slow and fast (clock report, limit 0.6 ns) | 0.483, 0.225 ns | 0.467, 0.206 ns |
| Skew within shift groups 0 to 3, slow | 0.322, 0.470, 0.353, 0.362 ns | 0.337, 0.370, 0.439, 0.238 ns |
| Gate enables, worst setup and hold (clock report, `func`) | +0.561 ns slow, +0.274 ns fast | +0.510 ns, +0.267 ns |
| Result register, slow, `func` (limit +0.25 ns) | D pins +2.326 ns, gate enable +1.457 ns | +2.329 ns, +2.368 ns |
| Four-state reset check | 5 of 5 on the final netlist | 4 of 4 on the RTL (5 of 5 on its final netlist, run afterwards) |
| Hold buffers | 5.03% (2,422 cells) | 4.81% (2,343 cells) |
| Static IR, functional and shift | 0.69% (8.3 mV), 0.46% (5.5 mV) at 29.9 mW | 0.76% (9.1 mV), 0.52% (6.3 mV) at 30.7 mW |
| Final cell area, placed cells, utilization | 786,018 um2; 39,236; 54.48% | 795,123 um2; 39,507; 54.79% |
| Die start's fetch (FETCH and RELEASE) | 19 cycles | 16 cycles |

The worst setup path, +0.282 ns, runs from `res_ready` to `u_egress.head_index[3]`; the next
are `u_badblock`'s read to `u_block.table_capture[26]` (+0.402 ns) and `res_ready` to
`u_egress.head_block[5]` (+0.418 ns). The least hold, +0.065 ns, is the SRAM input of
`u_count_p0` from `u_count_lane0.s5_word[0]`.

![Routed layout of release 1.5 (`make final-image`), run clean-16](runs/release_1_5_layout.png)

## Which netlist each check reads

| Check | Where it runs | What it reads |
|---|---|---|
| `signoff run` (every sign-off check) | `make signoff`; lock, design, bench, mutants and coverage also in CI | the final database, GDS and netlist of the ECO stage, the synthesized netlist and the RTL, as `signoff/manus_ra.toml` names them |
| bench runs, mutants, coverage | CI and `make signoff`, by `signoff run` | RTL |
| `make fetch-reset`, `make egress-bench`, `make broken-rtl`, `make reset-data`, `make xcheck` | CI | RTL |
| `make xcheck-final` (four-state reset check) | `make signoff` | final netlist (`eco/6_final.v`) |
| `make shift-sim-place`, `make shift-sim` | CI, `make signoff` | placed netlist (`3_place.v`), final netlist (`eco/6_final.v`) |
| `make result-slack-place`, `make result-slack` | CI, `make signoff` | placed database, final database with the ECO's last extraction |
| `make check-floorplan` | CI | placed database |
| `make clock-report`, `make hold-report`, `make views` | `make signoff` | final database with the ECO's last extraction |
| `make antenna-gds` (the kit's antenna deck, strict) | `make signoff` | final GDS (`eco/6_final.gds`) and database |
| `make antenna-report-test` | CI | made-up marker databases and the kit's antenna deck |
| `tests/gates/bad_inputs.sh` | by hand | a CTS or final database given to it |

## Release 1.4

Release 1.4 clocks the register banks that hold their value most of the time through functional
clock gates, to cut the power over the record stream to at most 68.0 mW. It is an all-layer
release of release 1.3's RTL on its floorplan, outline, pins, grid, spare rule and flow. No
port, word or cycle changes, and the testbench and the workload cases are release 1.3's. This
section describes commit b147720, signed off by run clean-14.

- **Gates from the enables.** The flow runs its own synthesis script (`flow/synth.tcl`): the
  stock steps, with Yosys `clockgate` on `sg13g2_slgcp_1` ahead of the flop mapping. A bank is
  gated when its enable groups average at least 8 flops and its enable is on in at most 30% of
  the record-stream cycles. `flow/clock_gates.tsv` holds the decisions, from an observer on
  every enable during the `workload` run (`make gate-activity`, `gate-check`, `gate-table`;
  Core microarchitecture note, section Clock gating). 313 gates serve 4,323 of the 5,943
  registers. The freeze enables, the running tally count, the record pin register,
  `current_free` and the captures load in most cycles and keep their hold muxes.
- **Scan and shift groups.** Each functional gate's test enable joins `scan_en`, so every
  functional gate is open in shift, while the group gates keep theirs low. After the group
  split, the stitch clones a gate once for every shift group its flops fall in, and again past
  300 um of spread, and places each clone at its flops' centre: 562 functional gates, 249 of
  them clones (integration notes, section Release 1.4 clock gates).
- **Clock tree.** The tree builder balances gated against free registers within each group
  gate's tree. After the tree the flow puts buffers ahead of the earlier core group gates until
  the four groups' mean arrivals meet (`flow/post_cts.tcl`), since clean-09 read 0.620 ns of
  `clk_core` skew without them.
- **Fanout tree.** A register whose buffered loads reach more than 1,500 um away gets a tree of
  compact clusters in place of global placement's chain (`flow/fanout_tree.tcl`). Only
  `freeze_group[2]` qualifies; its chain of 15 buffers missed setup by 0.362 ns in clean-09.
  The ECO also repairs setup again on each routing round's extraction.
- **Checks.** The clock report, hold report, floorplan check, chain and spare scripts walk
  through a functional gate to its group gate, and the clock report times every gate's enable.
  `tests/gates/bad_inputs.sh DATABASE` writes bad gated databases (a register on another group's
  gate, a gate off its tree, a gate behind a gate, a gate without its enable) and asks each
  script to fail on them. `make result-slack` also times the enable of the result register's
  gate. The power goal stands as a `[[goal]]` in `signoff/manus_ra.toml`.

- **Closure on the routed database.** The ECO stage (`flow/eco.tcl`) puts `sg13g2_buf_1` cells
  ahead of the gate or leaf of a `clk_core` branch whose registers arrive more than 0.5 ns ahead
  of the latest, sizes up the driver of a net over its slew or load limit after each routing
  round, and moves an SRAM pin buffer beside its pin also at the core's edge. In clean-12 a
  branch of nine registers gave 0.632 ns of skew and one net was 15 ps over its slew limit.

| Figure | Release 1.4 (clean-14, b147720) | Release 1.3 (clean-06) |
|---|---|---|
| Power, functional workload, record stream, typical corner (goal at most 68.0 mW) | 49.7 mW: clock 21.4, sequential 10.7, combinational 2.7, macros 14.8 | 81.2 mW: 33.7, 29.9, 2.7, 14.8 |
| Functional gates | 313 synthesized, 562 after the clones, over 4,323 of 5,943 registers | none |
| Setup, `func`, slow, typical, fast | +0.002, +0.928, +1.142 ns | +0.336, +0.827, +1.069 ns |
| Setup, `shift` and `capture`, slow | +0.714 ns | +0.311 ns |
| Hold, every mode, fast | +0.098 ns; no endpoint under 50 ps (hold report) | +0.083 ns |
| Skew within `clk_core`, slow and fast (clock report, limit 0.6 ns) | 0.467, 0.206 ns | 0.493, 0.229 ns |
| Skew within shift groups 0 to 3, slow | 0.337, 0.370, 0.439, 0.238 ns | 0.075, 0.299, 0.185, 0.186 ns |
| Gate enables, worst setup and hold (clock report, `func`) | +0.510 ns slow, +0.267 ns fast | (no gates) |
| Result register, slow, `func` (limit +0.25 ns) | D pins +2.329 ns, gate enable +2.368 ns | +1.333 ns |
| Hold buffers | 4.81% (2,343 cells) | 1.56% (731 cells) |
| Static IR, functional and shift | 0.76% (9.1 mV), 0.52% (6.3 mV) | 1.18% (14.1 mV), 0.39% (4.7 mV) |
| Final cell area, placed cells, utilization | 795,123 um2; 39,507; 54.79% | 764,318 um2; 44,278; 53.74% |

![Release 1.4: functional clock gates (dots) and group gates (rings) over the placed cells, run clean-14](runs/release_1_4_gates.png)

The run record is `runs/release_1_4.rst`. The worst setup path, +0.002 ns, runs from
`u_alloc.notice_assigned[7]` to the memory enable of `u_bitmap0_p01`; the next is +0.130 ns.

## Release 1.3

Release 1.3 gives both result words the even-parity bit of release 1.2, `PARITY` at bit 29
(interface note, section Result stream), in the RTL, and builds every layer again on the
release 1.1 floorplan, outline, pins, grid, spare rule and flow. Nothing else on any port
changes, and no cycle changes: every bench run sees release 1.1's words in release 1.1's order,
with bit 29 set by the parity rule.

- **Egress.** The parity is formed where the fields are written, and no XOR tree sits behind
  the late select. Each spare queue entry stores the parity of its block and slice at push, and
  each verdict entry keeps the parity of its fields, written at block end and again at resolve.
  The head entry lives in a head register beside the result register (block, slice, mask, index
  and the stored bit, with its own valid bit), and the result register loads the spare word from
  it with a short XOR over the index and head column. The head register loads from the push
  when the pushed entry becomes the head, from the entry behind the head when the head's last
  column leaves, and in place on a one-column take. The spare select and the take use its valid
  bit, and `spare_count` stays for the freeze and `idle` (review row 1 of the release 1.3
  review). The 32-to-1 read mux and its buffered select now feed only the head register (Core
  microarchitecture note, section Spare queue and result register).
- **Verification.** The model computes `PARITY`, and the testbench checks it on every word of
  every run, against the model and by the parity rule, and checks that `res_data` holds while
  `res_valid` is low. A new unit bench, `make egress-bench` (`tb/egress_tb.sv`), drives
  `ra_egress` beside release 1.1's queue with release 1.2's parity (`tb/egress_ref.sv`),
  compares every output each cycle and every word against an order model, and fails any
  directed case whose cover count stays zero: a push into an empty queue, a push on the last
  column's take with one entry left, a push and a take on the head in one cycle, a full queue, a
  hold by `res_ready` across a head move, an eight-column slice, a verdict resolved at the head,
  reset in mid-stream, and two seeds of random traffic. `make broken-rtl` shows that each of
  seven broken RTLs in `tests/broken/` fails the egress bench and the top bench.
- **Mutants.** The sign-off draw lands on the new logic: a stuck verdict block parity bit was
  caught by the `collide` run. A control mutant that rewrites one bit of a queue entry's block on
  every cycle but its push survived the first draw, since no case read an entry from the array
  while a later block stood at the allocator's output. The queue run gained the `queue_blocks`
  case for it, which fails that fault, and the fault is kept as `tests/broken/spare_write.patch`.
- **One design at the head.** CI and `make signoff` no longer apply release 1.2's patches or run
  its ECO (review row 2). `signoff/manus_ra_parity.toml`, its rows in `signoff/pending` and the
  patches are gone from the head. The metal-only scripts of release 1.2 that do not depend on
  parity stay in `eco/` as a documented tool (`eco/README.rst`, integration notes, section
  Metal-only changes). `res_data[29]` has left the constant-output allowance of
  `signoff/manus_ra.toml`.
- **Result register timing.** `flow/result_slack.tcl` times every D pin of the result register
  at the slow corner in `func` with the 5% derates, and fails under 0.25 ns. CI runs it on the
  placed database and `make signoff` on the final one with its extraction.

| Figure | Release 1.3 (clean-06) | Release 1.1 (clean-04) |
|---|---|---|
| Result register setup, slow, `func`, placed | +1.341 ns (`res_data[3]`, from `res_ready`); parity bit +1.844 ns | (not measured) |
| Result register setup, slow, `func`, signed off | +1.333 ns (`res_data[3]`, from `res_ready`); parity bit +1.844 ns | (not measured) |
| Worst setup, `func`, slow / typical / fast | +0.336 / +0.827 / +1.069 ns | +0.243 / +0.908 / +1.121 ns |
| Worst setup, `shift` and `capture`, slow | +0.311 ns (`apb_paddr[6]` to `u_apb.budget[13]`) | +0.752 ns |
| Worst hold, every mode, fast | +0.083 ns | +0.079 ns |
| `ra_egress` alone, Yosys `synth` and ABC on the slow library | 4,815 cells, 102,059 um2, 1,270 flops | 4,505 cells, 97,759 um2, 1,194 flops |
| Synthesized netlist (`synth_cells`, `logic_cells`, registers) | 41,938; 31,752; 5,943 | 40,308; 30,013; 5,867 |
| Final standard-cell area (sign-off's `cell_area_um2`), placed cells | 764,318 um2; 44,278 | 750,940 um2; 42,489 |

In the RTL the head register and the stored parity bits are 75 flops (32 entry parity bits,
8 verdict parity bits and 35 head-register bits), and both syntheses count 76 registers more
than release 1.1. The egress unit alone grows by 310 cells and 4,300 um2 in a plain Yosys
synthesis of each file (`synth -flatten`, `dfflibmap` and `abc` on the slow library, run beside
clean-06), less the logic that wrote each take back into the array. In the flow's own synthesis
the netlist grows by 1,630 cells, and the final cell area by 13,378 um2 (1.8%), with the ECO's
buffers and the tree included.

![Routed layout of release 1.3 (`make final-image`), run clean-06](runs/release_1_3_layout.png)

Closed: result parity in every layer with at least 0.25 ns of setup at the result register,
placed and signed off, every release 1.1 target held, and a clean `make signoff` and
`--release` with the figures below. Open: see the last section.

## Release 1.2

Release 1.2 gives both result words an even-parity bit, `PARITY` at bit 29 (interface note,
section Result stream), as a change to the metal layers alone on the release 1.1 layout. It is
not signed off: the parity path misses setup at the slow corner by about 3 ns, and the change is
not metal-only at 120 MHz. The function, the clock and every other target are kept. This
section describes commit 7389b8a: the patches, `signoff/manus_ra_parity.toml` and the `parity-*`
targets named below are not at the head since release 1.3, and the route, read-back and check
scripts stay in `eco/` as `metal_route.py`, `metal_read.py` and `metal_check.py`.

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

Release 1.6's figures (run antenna-03, commit 9546a79), release 1.5's (run clean-16, commit
dfaf82d) and release 1.4's (runs clean-14 and clean-15, commit b147720) are in their sections
above and in `runs/release_1_6.rst`, `runs/release_1_5.rst` and `runs/release_1_4.rst`; every
target of this table holds for all three. Release 1.3 figures come from
run clean-06 (commit 4355fe2), release 1.1 figures from run clean-04 (commit 7e0382d), unless
the row names another source. Release 1.0's figures (run
clean-02, commit b889090) are in `runs/clean.rst`.

| Target | Specification | Release 1.3 (clean-06) | Release 1.1 (clean-04) |
|---|---|---|---|
| Setup, `func`, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns (120 MHz) | +0.336 ns | +0.243 ns |
| Setup, `func`, typical and fast | no violation | +0.827 ns, +1.069 ns | +0.908 ns, +1.121 ns |
| Setup, `shift` and `capture` (10 ns), slow, typical, fast | no violation | +0.311, +1.044, +1.286 ns | +0.752, +1.125, +1.338 ns |
| Hold, `func` and `capture`, slow, typical, fast | no violation, also at fast (1.32 V, -40 C) | +0.219, +0.156, +0.083 ns | +0.159, +0.114, +0.079 ns |
| Hold, `shift`, slow, typical, fast | clean at both corners | +0.410, +0.234, +0.133 ns | +0.419, +0.203, +0.079 ns |
| Hold endpoints under 50 ps at the fast corner | (none asked) | none (hold report, every mode) | none |
| `pclk` | 50 MHz, asynchronous to `clk_core` | timed at 20 ns; every crossing passes the crossings check | the same |
| `test_clk` and stagger | 100 MHz, four groups once per frame, 10 ns apart | timed at 10 ns; groups enabled in turn by the phase counter (shift simulation) | the same |
| Modes | functional, shift, capture | each timed at slow, typical and fast | the same |
| Uncertainty | setup 3% of the period, hold 50 ps | 0.25, 0.6 and 0.3 ns setup; 0.05 ns hold (sdc check) | the same |
| Port budgets | records 3.3 ns, results 3.8 ns, APB 10 ns, scan 4.0 ns | held in the SDC against the mean register arrival; sdc, constrained and clocks checks pass; port register skew 0.332 ns | the same; 0.295 ns |
| Scan | 16 chains, four per group, lengths within 5% | 16 chains of 371 or 372 flops, no spare flop on a chain; shift simulation passes all 16 on the final netlist | 16 chains of 366 or 367 flops; all 16 pass |
| Skew within `clk_core` | 0.6 ns | 0.493 ns slow, 0.229 ns fast (project's clock report); the tool's `clock_skew_ns` is 0.856 ns (see below) | 0.501 ns slow, 0.248 ns fast; tool 0.667 ns |
| Skew within each shift group | 0.6 ns | groups 0 to 3: 0.075, 0.299, 0.185, 0.186 ns slow; 0.046, 0.099, 0.088, 0.093 ns fast | 0.162, 0.467, 0.167, 0.070 ns slow; 0.090, 0.273, 0.087, 0.054 ns fast |
| Hold buffers | under 8% of cell area | 1.56% (731 cells, 11,937 um2 of 764,318 um2) | 1.71% (785 cells, 12,819 um2 of 750,940 um2) |
| Outline | 4:1, 52% utilization | 3,480 x 870 um (4.0, 3.03 mm2); 53.74% with the spares (sign-off's `utilisation_pct`) | the same die; 53.28% |
| Spare cells | about 1.5% of standard-cell area, within about 150 um of every register | 975 cells in 44 islands, 11,344 um2, 1.48% of the final cell area; every register within 147 um of an island's centre (floorplan check) | 955 cells in 43 islands, 11,111 um2, 1.48%; within 144.9 um |
| Pin edges | records north, results and APB south, scan west | as specified (`flow/check_floorplan.py` in CI; `runs/release_1_3_floorplan.png`) | the same (`runs/floorplan.png`) |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes with Metal5 as top signal layer | the same |
| Static IR, functional peak | 2% at 1.25 times the peak (1.6% at its own power) | 1.18% (14.1 mV, `VSS`) at 81.2 mW over the record stream (9,472 to 88,095 ns), typical corner | 1.14% (13.7 mV) at 80.0 mW |
| Static IR, shift | the same | 0.39% (4.7 mV) at 25.1 mW, typical corner | 0.39% (4.6 mV) at 24.7 mW |
| Throughput | one record per cycle, stalls only for notices | 61 stall cycles against 63 notice slices (bench `test=workload`) | the same |
| Verdict latency | at most 270 cycles after a block's last record | 268 cycles at worst over every bench run (notice-edge case of `test=latency`), 265 in `test=workload` | the same |
| Spares per group | planned 16, accepted 12 to 24 | 24 (`runs/sizing.rst`) | the same |
| DRC | clean | 0 markers, main and extra rules (862 rules, 2,279 s on 8 threads) | 0 markers (1,903 s on 8 threads) |
| LVS, antennas | clean | LVS passes (142,037 instances, 44,847 nets, 222 ports); no antenna violation, 49 diodes | LVS passes (140,077 instances); 80 diodes |

IR, shift hold and the shift simulation are described in `doc/ir_shift_hold.rst`, the clock
figures in `doc/clock_report.rst`. Every timing figure rests on the kit's characterized SRAM
views at its corner. The power and IR figures use the SRAMs' typical views, which carry no
leakage, so they are estimates in that part.

### Worst endpoints

The five worst setup endpoints at the slow corner in `func` in release 1.3 (sign-off's setup
report, clean-06) are three reads of the bad-block table, `u_badblock` `A_DOUT[n]` to
`u_block.table_capture[n]` for n = 27 (+0.336 ns), 17 (+0.344 ns) and 14 (+0.364 ns), the
output `rec_ready` from `rec_data[53]` (+0.407 ns), and `u_record.tally[215]` from
`u_alloc.current_free[3]` (+0.407 ns). On the worst, the SRAM's clock arrives at 2.529 ns, the
macro's read access takes 6.786 ns of the 8.333 ns period and 0.546 ns of buffered wire and the
capture mux take the data to the register, whose clock arrives at 2.361 ns; the setup time
(0.336 ns) and uncertainty (0.25 ns), less 0.087 ns of reconvergence pessimism, take the rest.
The result register's worst D pin has +1.333 ns and the parity bit +1.844 ns, both on the path
from `res_ready` through the load select (`make result-slack`). The worst `shift` and `capture`
endpoint is `u_apb.budget[13]` from `apb_paddr[6]` (+0.311 ns), an APB input timed on
`test_clk`. No hold endpoint of any mode is under 50 ps at the fast corner: the least is
+0.083 ns, the SRAM input `u_count_p0` `B_DIN[2]` behind one hold cell (hold report).

In release 1.1 (clean-04) the five worst were all reads of the bad-block table, n = 14 and 29
(+0.243 ns), 23 (+0.273 ns), 25 (+0.283 ns) and 24 (+0.286 ns), and the least hold was
+0.079 ns, a register-to-register path of `clk_core` and of `test_clk`.

## Cell counts

The requirements estimate about 30,000 cells. Release 1.3's egress change adds 1,630 cells to
the synthesized netlist; releases 1.0 and 1.1 share one synthesis.

| Count | Release 1.3 (clean-06) | Release 1.1 (clean-04) |
|---|---|---|
| synthesized netlist, every cell (`synth_cells`) | 41,938 | 40,308 |
| synthesized netlist without buffers, delay cells and ties (`logic_cells`), registers included | 31,752, of which 5,943 registers | 30,013, of which 5,867 registers |
| final placed standard cells (`placed_cells`, fill excluded) | 44,278, of which 975 spare cells | 42,489, of which 955 spare cells |

The flow synthesis of release 1.1 without the buffers that ABC inserts and the floorplan
removes, at `SPARES` = 24, gave 30,069 cells (`runs/sizing.rst`). Release 1.0 placed 41,304
cells (clean-02).

By kind (`flow/cell_counts.py` on the final database):

| Kind | Release 1.3 | Release 1.1 |
|---|---|---|
| logic gates | 22,874 | 21,727 |
| flops and latches (the lockup latch included) | 5,944 | 5,868 |
| repair buffers and inverters (the ECO's SRAM pin buffers included) | 10,098 | 9,525 |
| clock-tree cells | 1,566 | 1,507 |
| hold buffers | 731 | 785 |
| tie cells | 2,041 | 2,042 |
| antenna diodes | 49 | 80 |
| spare cells (gates, flops and their tie cells) | 975 | 955 |
| total | 44,278 | 42,489 |

The script counts the tree builder's buffers and the ECO's SRAM clock delay buffers as
clock-tree cells. The specification's limits set `cells = 60000`, a ceiling at twice the
estimate, and the size check lets the synthesized netlist hold 1.5 times that.

## Skew figures

The specification's 0.6 ns applies within `clk_core` in `func` and within each shift group in
`shift`, at both corners, and the project's clock report measures exactly those sets
(`doc/clock_report.rst`). The sign-off tool's `clock_skew_ns` is the widest spread of sink
arrivals over every mode, corner and clock that it times: 0.856 ns in clean-06, 0.667 ns in
clean-04 and 0.678 ns in clean-02. In clean-06 it is the spread of all `test_clk` sinks at the
slow corner in `shift` and `capture`, from `u_block.table_capture[17]` (2.850 ns) to the ungated
shift-phase counter `u_shift_phase.phase[0]` (3.706 ns), read from the sink arrivals of
sign-off's timing runs. It spans the four groups and the counter, which the specification does
not hold together; within a group the spread is at most 0.299 ns.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `manus_ra` |
| `tb/` | self-checking top-level testbench, the egress unit bench with its reference, the APB reset fetch bench, and their make fragments |
| `model/` | Python reference model, its tests, and the generators of `tests/cases/` and `tests/fetch_reset/` |
| `tests/` | bench cases and the fetch bench's dies, broken RTLs of the egress unit, the shift simulation, the four-state check, the reset-as-data check, the views' read-back, and the strict antenna deck with its report |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and the flow's own |
| `flow/` | ORFS settings by stage, Tcl hooks, floorplan, power grid, ECO and view scripts, reports |
| `eco/` | scripts for a change in the metal layers alone (route only the changed nets, read back, check), with a make fragment and a usage note |
| `signoff/` | the sign-off configuration (`manus_ra.toml`), its shared settings, the specification's locked limits and the open items |
| `doc/` | specification, interface, integration notes, microarchitecture, review table, IR and shift-hold note, clock report |
| `runs/` | run table, run records, recorded sign-off figures and the layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only its SIGNOFF PASS
signs the design off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the
built-in slang front end, Verilator 5, Icarus Verilog, KLayout, GNU make, GNU patch, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

```
make test
```

This is what CI runs (`.ci/run`): the model's unit tests, the antenna report's tests, a check that `tests/cases/` equals
what the model generates, the egress unit bench, the broken RTLs against the egress and top
benches, the APB reset fetch bench, the four-state check on the RTL, the reset-as-data check,
`signoff run --only lock,design,bench,mutants,coverage`,
synthesis, floorplan and placement, the floorplan check, the result register's setup on the
placed database, the shift simulation on the placed netlist, and `signoff run --early` on the
placed database (17.3 minutes at 29d0ffa, beside an ECO run). Build results go to
`build/`, which may be a link to a cache folder.

Other targets: `make bench` (all testbench runs), `make egress-bench`, `make broken-rtl`,
`make egress-ref-check` (that `tb/egress_ref.sv` is release 1.1's queue with release 1.2's
parity patch, read from those commits, so it needs the repository's history), `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make final` (GDS included),
`make eco` (the timing and electrical ECO on the routed database, which gives the final
database), `make result-slack-place` and `make result-slack` (the result register's setup,
placed and final), `make shift-sim` (every chain on the final netlist), `make xcheck`
and `make xcheck-final` (four-state reset check on the RTL and on the final netlist),
`make fetch-reset` (the APB reset fetch bench; `make fetch-reset-cases` writes its dies from
the model into `tests/fetch_reset/`), `make reset-data` (no reset read as data outside a
synchronizer, on the RTL and on a broken copy), `make clock-report` (skew, insertion and hold-buffer share),
`make hold-report` (hold by path class), `make antenna-gds` (the kit's antenna deck with a
driver or diode counted only from the metal that joins it, on the final GDS; 6 to 12 minutes on 8
threads), `make views` (GDS, LEF, Liberty with supply pins and
SPEF per corner, netlist, chain description, spare-cell inventory, SDC per mode, with a
read-back check), `make floorplan-image`, and `make signoff`, which builds everything and runs
the sign-off tool on both workloads and the project's own checks (104 minutes on 8 threads in
clean-06, beside other runs, of which the DRC deck with its extra rules took 38).
`make gate-activity` runs the workload on the synthesized banks with an observer on each
enable and writes the table of gated banks to `build/gates/`; `make gate-check` compares it
with `flow/clock_gates.tsv`, and `make gate-table` replaces that file (about seven minutes, most
of it the Verilator build; not part of CI).
`make gates-image` draws the functional and group clock gates over the placed cells.
`flow/cell_counts.py` counts the placed cells of a database by kind
(`openroad -python -exit flow/cell_counts.py --odb DB`), and `flow/power_groups.py` ranks the
instance groups of a sign-off power report (`python3 flow/power_groups.py
build/signoff/full/power/instances.tsv`). `tests/gates/bad_inputs.sh DATABASE` writes bad gated
databases and checks that the clock report, hold report, floorplan check, chain and spare
scripts fail on them (about five minutes on a routed database; not part of CI). A change in the metal layers alone
uses the scripts in `eco/` (`eco/README.rst`).

## Open items

- The sign-off tool's `antenna` check runs `check_antennas`, which sees of an SRAM only the
  values in its LEF; it passed on release 1.5, where the kit's deck with a driver or diode
  counted only from the metal that joins it found two SRAM inputs at 246.5 and 242.5 and a flop
  input at 200.8. The item stays open in `signoff/pending` (`macro_antenna:antenna`, reason
  `tool:`), and `make antenna-gds` stands in for it. Its report names the instance that holds a
  marked gate, not the net or pin.
- Release 1.6 has not been built from an empty build folder. Run antenna-03 ran the ECO on the
  routed database of run antenna-02, whose route stage placed its diodes with a clearance of two
  sites; with the three-site rule of release 1.6 the route stage places the same 2,836 diodes on
  the same CTS database (`runs/release_1_6.rst`), and the flow up to routing is otherwise the
  release commit's.
- `check_antennas` and the kit's deck disagree by about 1% on some cell inputs (198.5 against
  200.9 on one scan input). The ECO gives a diode to every cell input at 80% of the limit or
  more after detailed routing, once a round; inputs still at 80% after that pass are printed,
  not repaired again in that round. The deck's view of the route stage's own result is not
  checked: `make antenna-gds` reads the final GDS only.
- The halo cuts around the 2,468 pin diodes leave about 2,400 hard blockages in the database.
- The ECO's log line "protect a pin that is gone" counts diodes whose cell input an SRAM no
  longer drives because an output pin buffer stands in between; those diodes stay on their
  inputs' nets.
- The sign-off tool's `crossings` check does not judge reset-domain crossings, so it cannot
  show a reset read as data. It passed on release 1.4, whose fetch read the APB reset's
  assertion straight, both with the old `presetn` entry and with the narrowed one. The item
  stays open in `signoff/pending` (`reset_as_data:crossings`, reason `tool:`), and
  `make reset-data` stands in for it.
- The order of the APB reset and the configuration acknowledge in release 1.5 rests on a timing
  argument (`runs/release_1_5.rst`, section Cause and fix). No simulation shows a synchronizer
  resolve late, and the fetch bench also passes release 1.4's RTL.
- `make reset-data` does not follow a reset through the flops that it clears. A register cleared
  by one reset and sampled by a register that the reset leaves alone (the APB registers and the
  configuration hold registers, whose snapshot the delayed acknowledge covers, and others not
  listed) is not reported.
- Release 1.4's worst setup slack at the slow corner in `func` is +0.002 ns, from
  `u_alloc.notice_assigned[7]` to `u_bitmap0_p01`'s `A_MEN`, after +0.264 ns on the ECO's first
  routing round (clean-14, and clean-15 from an empty build folder). Four more paths into the
  bitmaps lie under +0.33 ns. They were not traced further.
- The ECO repairs setup to a 0.4 ns margin before each reroute, and reroutes every net, yet
  the worst setup after its rounds read +0.231, -0.046, +0.041 and +0.250 ns in clean-13 and
  +0.264 and +0.002 ns in clean-14: the margin does not hold through a full reroute, and why was
  not traced.
- The tree builder's latency balancing put 205 `sg13g2_buf_16` delay cells on the ungated part
  of the clock trees (173 on `clk_core`), which switch on every edge and draw 4.43 mW of
  the functional power (`flow/power_groups.py`). Smaller delay cells, or balancing below the
  group gates, were not tried.
- The shift workload's power rose from 25.1 to 30.7 mW (clean-14), since every functional gate is
  open in shift. Its IR drop stays under the limit.
- In shift, 1,883 D-pin paths crossed shift groups or trees on the release 1.4 CTS database of
  cts-01 (release 1.3: 167). They meet hold in every mode and corner, and were not traced.
- The spare inventory no longer offers gated leaves to spare flops, so the nearest free leaf of
  a spare flop lies up to 771 um away on clean-14's layout (`flow/spare_inventory.py`; release
  1.1: 609 um to any leaf with a free load).
- `tests/gates/bad_inputs.sh` is not part of CI. It was run on the CTS database of clean-09 and
  on the final databases of clean-12 and clean-14, where each script failed as expected.
- The fanout tree (`flow/fanout_tree.tcl`) was judged at placement with ideal clocks and on
  clean-12's routed result. Its threshold of 1,500 um picks only `freeze_group[2]`; the other
  registers with long chains (`freeze_group[1]` at 1,163 um, three readback hold registers at
  about 1,100 um) keep global placement's chains.
- The sign-off draw of mutants on the release 1.3 RTL leaves release 1.1's survivors, four of
  the full draw and one control, believed unobservable: an SRAM read enable held on, two
  registers without reset that are reloaded within every reset, an R0 hold term that the pin
  gate makes redundant, and the die-start clear of the S7 pool stage, which the drain leaves
  empty. A control mutant of the new egress logic (a queue entry's block bit rewritten on every
  cycle but its push) survived the first draw and is caught since the `queue_blocks` case.
- `make broken-rtl` asks each broken RTL to fail the egress bench and at least one run of the
  top bench. The top bench's `workload` run passes `spare_write.patch`, which only the `queue`
  run fails, and before the queue case was extended no queue case had a verdict with an odd
  count of retired and late planes, so the `queue` run passed `resolve_parity.patch`.
- The egress bench's reference (`tb/egress_ref.sv`) is release 1.1's queue with release 1.2's
  parity patch, so a fault that both share would pass it; the order model and the top bench
  check the words independently. `make egress-ref-check` reads the two commits from the
  repository's history and is not part of CI.
- Setup in `shift` and `capture` fell from +0.752 ns to +0.311 ns. The worst path is the APB
  address input `apb_paddr[6]`, timed on `test_clk` in those modes with a 4.0 ns input delay,
  through three hold delay cells that the flow put on that input, to `u_apb.budget[13]`. It
  passes, and was not traced further.
- Release 1.2 is blocked and not signed off (its section above), and its misses stand in its
  own commit: the parity path missed setup by 3.127 ns in `func` and 1.511 ns in `shift` and
  `capture` (run clean-05), three rerouted nets broke the antenna rule (ratios 209 to 290), the
  tap of bit 23 carried a ninth load, `runs/signoff.csv` had no `manus_ra_parity` figures, and
  its `--release` failed. It changed Metal5 and Via4 as well as Metal1 to Metal4 and Via1 to
  Via3. The rebuild at 7389b8a (clean-07) repeated the ECO and missed setup by 2.930 ns in
  `func` and 1.313 ns in `shift` and `capture`, and its `electrical` check failed because the
  ninth load on the tap of bit 23 also breaks the fanout limit in `shift` and `capture`, which
  the pending row of that commit (`fanout/func/*`) does not name.
- The metal-only scripts in `eco/` last ran at commit 7389b8a (release 1.2), as
  `eco/parity_route.py`, `eco/parity_read.py` and `eco/parity_check.py`. They were renamed and
  made independent of parity in release 1.3 and have not been run since (`eco/README.rst` gives
  their known limits). Release 1.5 needs no metal-only change.
- The kit's density rules are not enabled (`[decks] density`), so they have not been run; the
  block has filler cells but no metal or Activ fill.
- `signoff run --release` leaves out the kit's extra DRC rules for a release of over 10,000
  cells, as the tool documents; they are run by the `signoff run` of every `make signoff`
  (clean-04: 862 rules, no marker).
- A spare flop's nearest clock leaf with a free load can be far away, because the tree builder
  fills most leaves to the fanout limit of 8: on the clean-04 layout (release 1.1; not measured
  again on release 1.3) the median distance is
  68 um, 18 of the 48 spare flops have theirs more than 150 um away, and the farthest 609 um
  (inventory of `make views`). A fix there takes the longer clock wire or moves a register
  between leaves, and must be timed.
- The spare flops' `CLK`, `RESET_B`, `SCE`, `SCD` and `D` pins are tied low, so a flop used by a
  fix must have each pin cut from its tie in metal; the release does not include a patch script
  or a frozen-layer check for such a fix.
- Utilization moved from 52.78% (release 1.0) to 53.28% (1.1) with the spares and the ECO's
  pin buffers, and to 53.74% (1.3) with the egress change; the die is unchanged.
- The ECO moves SRAM pin buffers into the macro halos, where the placer does not put cells,
  and cuts the halo blockage around each; the first trial of that step broke NW.b between two
  such buffers one site apart, and the slots were spaced to clear it. In release 1.1 (clean-04)
  it moved 32, and in release 1.3 30 of 31; one buffer more than 60 um away found no free slot
  in each and stays where the placer put it. Both pass DRC.
  The ECO still routes every net again, which moves each routed wire; its margins rest on the
  growth measured in clean-03.
