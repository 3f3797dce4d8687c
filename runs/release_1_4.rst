Release 1.4: clock gates for power
==================================

Release 1.4 clocks the register banks that hold their value most of the time through functional
clock gates below the four group gates and the APB gate. The RTL, the testbench and the workload
cases are release 1.3's. The gates come from the RTL's load enables in the flow's own synthesis
(``flow/synth.tcl``), on the banks that ``flow/clock_gates.tsv`` selects, and the scan stitch
clones each gate per shift group and per 300 um of spread. The block keeps release 1.3's
floorplan, outline, pins, grid, spare rule and flow, at a pinned 8 threads.

The power goal is met with a wide margin: 49.7 mW against 68.0 mW (release 1.3: 81.2 mW).
Release 1.4 is commit ``b147720``, signed off by run clean-14: SIGNOFF PASS on both workloads,
the project's own checks and ``--release``, with ``signoff/pending`` empty. Clean-14 resumed
from the routed database of clean-13 (``Runs`` below). The worst setup slack is +0.002 ns.

.. image:: release_1_4_gates.png
   :alt: Functional clock gates (dots) and group gates (rings) over the placed cells of clean-14

.. image:: release_1_4_layout.png
   :alt: Routed layout of clean-14

Runs
----

* clean-09 built the gated design from a clean checkout of ``f4dd9d7`` and resumed at
  ``6252595`` after a machine stop (``runs/clean.rst``). Power fell to 49.6 mW, and every
  sign-off check but ``slack`` and ``record`` passed. Setup missed by 0.362 ns at 20 endpoints
  of one register, and the clock report read 0.620 ns of ``clk_core`` skew at the slow corner.
* clean-12 cloned ``0a5322c``, which carries the fixes below, linked ``build/`` to an empty cache
  folder and ran ``make signoff JOBS=8 NUM_CORES=8``. Setup and hold now pass in every mode and
  corner, but ``clk_core`` read 0.632 ns of skew at the slow corner and one net was 15 ps over
  its slew limit.
* clean-13 cloned ``249869d``, which adds the ECO steps for both, and built from an empty cache
  folder. Its ECO stopped after four routing rounds on an SRAM pin buffer that could not move
  beside its pin at the core's edge (``runs/clean.rst``).
* clean-14 cloned ``da66052``, which fixes that step, took clean-13's routed database (the flow
  up to routing is the same at both commits) and ran ``make signoff JOBS=8 NUM_CORES=8``, which
  built the ECO and everything after it. After the record of its figures (``b147720``) the same
  clone ran ``make signoff`` again and ``signoff run signoff/manus_ra.toml --release``. No run
  built ``b147720`` from an empty build folder. The figures below are clean-14's unless a row
  names another run.

Closure
-------

The first miss of clean-09 was a fanout chain. ``freeze_group[2]`` drives 431 loads from the
west of the record path to the east counters. Global placement put the register at the east end
of them and buffered its net as a chain of 15 buffers whose clusters were not compact, so that
each stage's net ran to 200 fF. The path took 7 ns. It read +0.47 ns on the CTS database with
placement parasitics, -0.166 ns after detailed routing, +0.405 ns after the ECO's repair and
-0.362 ns after the ECO's full reroute.

``flow/fanout_tree.tcl`` now runs after global placement. A register whose buffered loads reach
more than 1,500 um from it (only ``freeze_group[2]``, 1,674 um) has its chain removed and a tree
built in its place. A ``buf_16`` sits beside the register, and below it three levels of
bisection along the longer side of the loads' box give eight parts a level, with a buffer at each
part's centre. At placement, with ideal clocks, the arrival at ``u_alloc.s5_has[1]`` went from
7.45 to 2.13 ns. The SRAM enables that the same register reaches through 6 ns of logic lost
0.5 ns there, and the repair after the tree recovered it: at global routing every endpoint met
the flow's 0.05 ns margin. The ECO now also repairs setup by sizing on each routing round's
extraction. On clean-09's routed database, as a trial at 4 threads, that took the worst setup
from -0.334 to +0.252 ns in one round.

The second miss was skew. The tree builder balanced gated against free registers within each
group gate's tree, but the four group gates' trees came out up to 0.25 ns apart in mean arrival.
``flow/post_cts.tcl`` now puts ``sg13g2_buf_2`` cells ahead of the earlier group gates until each
group's mean arrival meets the latest group's::

    core group 0: 1487 registers, 3 buffers, mean arrival 3.070 to 3.375 ns against 3.398 ns
    core group 1: 1287 registers, 1 buffers, mean arrival 3.316 to 3.424 ns against 3.398 ns
    core group 2: 1494 registers, 0 buffers, mean arrival 3.398 to 3.398 ns against 3.398 ns
    core group 3: 1488 registers, 1 buffers, mean arrival 3.263 to 3.374 ns against 3.398 ns

On the CTS database with placement parasitics the clock report's ``clk_core`` skew fell from
0.517 to 0.417 ns. After routing, the groups' means lie within 0.1 ns, but nine registers of one
pool entry arrive 0.15 ns ahead of every other register, and the skew reads 0.632 ns::

    early 2.865 ns  u_alloc.pool_offset[944] to [951], pool_valid[118] (clock_gate_184)
    early 3.017 ns  u_block.table_capture[14]
    late  3.497 ns  u_alloc.pool_offset[731]
    FAIL  clk_core   5756 registers  skew 0.632 ns  insertion 2.865 to 3.497 ns, mean 3.267 ns

``clock_gate_184`` sits at (2,411, 514) um and is clocked from a leaf buffer of group 3 at
(2,964, 287) um. The registers were not early on the CTS database, so the routed 780 um branch
is faster than the placement estimate that the tree builder balanced against; the branch's
layers and delay were not traced further. Without those nine registers the spread is 0.480 ns.

The ECO stage (``flow/eco.tcl``) now delays such a branch on the routed database. A branch is
the registers behind one functional gate, or behind one leaf buffer that drives registers only.
A branch whose earliest register is more than 0.5 ns ahead of the latest ``clk_core`` register
gets ``sg13g2_buf_1`` cells ahead of its gate or leaf, each buffer's delay read from the timer,
until the branch is within 0.45 ns, and after each routing round a spread over 0.55 ns is
treated again. In clean-13 and clean-14 (same routed database)::

    ECO: clk_core arrivals 2.905 to 3.538 ns, spread 0.634 ns
    ECO: branch clock_gate_184, 9 registers at 2.905 to 2.909 ns against 3.538 ns: 2 buffers, 0.209 ns added
    ECO: branch clock_gate_202, 32 registers at 3.035 to 3.049 ns against 3.538 ns: 1 buffers, 0.126 ns added
    ECO: clk_core arrivals 3.060 to 3.538 ns, spread 0.478 ns after 3 branch buffers

After clean-14's two routing rounds the ECO read 0.467 ns, and the clock report on the final
database reads the same: ``clk_core`` 0.467 ns at the slow corner, 3.034 to 3.502 ns.

The ``electrical`` miss of clean-12 is the net from the ``nor4`` ``_28631_`` to ``_28633_/A2``:
2.522 ns of slew against 2.507 ns. The ECO's ``repair_design`` ran before its reroutes, and no
routing round checked slew again. Each routing round now reads the timer's slew and load
violators on its extraction and sizes the driver up by one drive, or puts a ``sg13g2_buf_4``
beside it; a macro pin is left to the SRAM pin check. In clean-13 round 2 left the same net over
again, and the ECO sized ``_28631_`` to ``sg13g2_nor4_2``. In clean-14 no round left a slew or
load violator, and the sign-off ``electrical`` check passes.

The step that moves an SRAM pin buffer beside its pin asked for a row reaching a cell width past
the pin on both sides, and for one hard blockage to hold the slot. ``B_DOUT[31]`` of
``u_count_p3`` lies 2 um inside the core's east edge, so its buffers stayed 364 um away, the pin
read 66.9 fF against 64 fF, and clean-13's ECO failed after four rounds. Since ``da66052`` a row
need only reach the pin, and the blockages may cover a slot together; in clean-14 all 46 far
pin buffers moved beside their pins, and the ECO needed two routing rounds::

    ECO: worst setup 0.264 ns after routing round 1
    ECO: 0 SRAM pins over 95% of their limits after routing round 2
    ECO: worst setup 0.002 ns after routing round 2
    ECO: 0 pins over their slew or load limits after routing round 2
    ECO: clk_core arrivals 3.034 to 3.502 ns, spread 0.467 ns after routing round 2

Power
-----

The sign-off tool's power check on the functional workload over the record stream (9,472 to
88,095 ns), typical corner:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4 (clean-14)
     - Release 1.4 (clean-09)
     - Release 1.3 (clean-06)
   * - ``clock_power_mw``
     - 21.44
     - 21.34
     - 33.67
   * - ``sequential_power_mw``
     - 10.72
     - 10.72
     - 29.90
   * - ``combinational_power_mw``
     - 2.72
     - 2.71
     - 2.74
   * - ``macro_power_mw``
     - 14.85
     - 14.85
     - 14.85
   * - ``power_mw``
     - 49.72
     - 49.61
     - 81.16

The sequential part falls by two thirds, because a gated flop's clock pin no longer toggles while
its bank holds. The clock part falls by a third. The tree still switches every branch down to the
562 gates, and the tree builder's 205 latency-balancing buffers (``sg13g2_buf_16``) switch on
every edge. The ten largest instance groups of clean-14's power report
(``python3 flow/power_groups.py build/signoff/full/power/instances.tsv``)::

    total 49.72 mW over 126652 instances
       15.79 mW   31.8%    1089  clock tree ahead of functional gates
        9.51 mW   19.1%       4  SRAM u_count_pN
        4.43 mW    8.9%     205  clock latency balancing buffers
        3.90 mW    7.8%       4  SRAM u_bitmapN_pN
        1.75 mW    3.5%    6273  repair and port buffers
        1.57 mW    3.1%    1536  registers u_alloc.pool_offset
        1.29 mW    2.6%       1  SRAM u_spare_sol
        1.02 mW    2.0%     562  functional clock gates
        0.81 mW    1.6%   17928  synthesized logic
        0.44 mW    0.9%     576  registers u_record.tally

The same script on release 1.3 (clean-08's report) gives 32.31 mW for the whole clock tree
(1,503 cells), 7.82 mW for the pools' registers and 2.96 mW for the tally registers. The SRAM
models are typical-only and carry no leakage, so the macro part is an estimate. The shift
workload draws 30.7 mW with 0.52% of IR drop in clean-14 (release 1.3: 25.1 mW and 0.39%), since every
functional gate is open in shift and the gated branches switch with the rest.

Gates
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (clean-14)
   * - synthesized gates, registers behind them
     - 313, 4,323 of 5,943 registers (72.7%)
   * - functional gates after the stitch (clones)
     - 562 (249)
   * - registers per functional gate, smallest, median, largest
     - 1, 8, 32 (4 gates with one register, 144 with 2 to 4, 134 with 5 to 8, 254 with 9 to 16,
       26 with more)
   * - registers per synthesized gate, with its clones
     - 8, 9, 60
   * - banks kept as hold muxes
     - 49 enable groups, 1,459 flops
   * - worst enable slack at a gate's ``GATE`` pin (clock report, final extraction)
     - setup +0.510 ns slow in ``func`` (``clock_gate_218_4``), hold +0.267 ns fast
       (``clock_gate_54``); five group gate enables are constant in ``func``
   * - result register gate's enable, slow, ``func`` (``make result-slack``)
     - +2.368 ns (``clock_gate_209``); the register's D pins +2.329 ns, the parity bit +2.684 ns

Skew and hold
-------------

The project's clock report on clean-14's final database, with the ECO's extraction of each
corner:

.. list-table::
   :header-rows: 1

   * - Set
     - Slow
     - Fast
   * - ``clk_core``
     - 0.467 ns (clean-12: 0.632 ns)
     - 0.206 ns
   * - shift groups 0 to 3
     - 0.337, 0.370, 0.439, 0.238 ns
     - 0.149, 0.165, 0.186, 0.112 ns
   * - ``pclk``
     - 0.125 ns
     - 0.055 ns
   * - gated less free mean arrival, per group gate
     - -0.117 to +0.047 ns
     - -0.045 to +0.009 ns

Hold passes in every mode and corner: the least is +0.098 ns at the fast corner (the output
``apb_prdata[28]`` in ``capture`` and ``shift``; +0.101 ns in ``func``), and the hold report
finds no endpoint under 50 ps in any mode. Hold buffers are 2,343 cells, 38,260 um2 of
795,123 um2 (4.81%), against
731 cells and 1.56% in release 1.3. Where the new hold cells sit was not traced.

Cost
----

By kind (``flow/cell_counts.py`` on each final database):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.4 (clean-14)
     - Release 1.3 (clean-06)
   * - logic gates
     - 16,027
     - 22,874
   * - flops and latches
     - 5,944
     - 5,944
   * - repair buffers and inverters
     - 9,046
     - 10,098
   * - clock-tree cells (the 562 functional gates included)
     - 3,071
     - 1,566
   * - hold buffers
     - 2,343
     - 731
   * - tie cells, antenna diodes, spare cells
     - 2,041, 120, 915
     - 2,041, 49, 975
   * - placed cells, fill excluded
     - 39,507
     - 44,278
   * - final standard-cell area (``cell_area_um2``), utilization
     - 795,123 um2, 54.79%
     - 764,318 um2, 53.74%

The logic gates fall by 6,847, most of them the hold muxes of the gated banks. Clock-tree
cells grow by 1,505, the 562 gates among them, and hold buffers by 1,612. The area grows by
30,805 um2 (4.0%). The synthesized netlist has 26,413 cells against 41,938 in release 1.3; the
cause of that difference was not traced. The placement gave 41 spare islands (release 1.3: 44),
every register within 147 um of one (floorplan check on clean-12's placed database). The
spare inventory on clean-14's final database finds a clock leaf with a free load for each of
the 46 spare flops, the farthest 771 um away, since it no longer offers a leaf behind a functional gate.

Worst endpoints
---------------

The five worst setup paths at the slow corner in ``func`` (sign-off's setup report, one path
per group) end at the memory enables of the bitmaps or come from the record path::

    0.0023  u_alloc.notice_assigned[7] -> u_bitmap0_p01.u_macro (A_MEN)
    0.1296  u_alloc.notice_assigned[4] -> u_bitmap0_p23.u_macro
    0.1781  u_alloc.notice_assigned[4] -> u_bitmap1_p23.u_macro
    0.2558  u_record.r2_buffer -> u_bitmap1_p23.u_macro
    0.3254  u_alloc.notice_assigned[4] -> u_bitmap1_p23.u_macro

The worst path ends at ``A_MEN``, whose clock arrives through ``u_core_gate1`` and five delay
buffers of the tree builder's balancing. In
clean-12 the worst endpoints were the S7 stage of the allocator at +0.279 ns. The ECO's last
reroute moved the worst slack from +0.264 to +0.002 ns; this was not traced further. Setup in
``shift`` and ``capture`` is +0.714 ns at the slow corner (release 1.3: +0.311 ns).

Not checked
-----------

* No ``make signoff`` built ``b147720`` from an empty build folder. Clean-14 took the routed
  database of clean-13 (a clean checkout of ``249869d``); the commits between change only the
  ECO stage and the records, which clean-14 built again.
* The cause of the last reroute's setup loss (+0.264 to +0.002 ns) was not traced, and the
  ECO does not repair setup after its last round.
* ``tests/gates/bad_inputs.sh`` ran on clean-09's CTS database and on the final databases of
  clean-12 and clean-14, where every script failed on every bad case as expected. It is not
  part of CI.
