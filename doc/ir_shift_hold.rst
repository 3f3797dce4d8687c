Manus-RA static IR and shift hold
=================================

This note gives the static IR drop of Manus-RA in its two workloads and its hold timing in scan
shift, as the requirements ask. The figures come from run clean-02, the ``make signoff`` of
commit b889090 from a clean checkout (``runs/clean.rst``), except those of the functional record
window, which come from run ir-window-01, the release 1.0 database with the bench's record window.

Release 1.1 (run clean-04, commit 7e0382d) signs off the functional workload on the record
window: 80.0 mW, with a worst drop of 13.7 mV (1.14%) on ``VSS`` at
``clkbuf_leaf_147_core_clock_g1_regs`` (1,504 um, 147 um) and 13.4 mV (1.12%) on ``VDD``. The
shift workload draws 24.7 mW, with 4.6 mV (0.39%) on ``VSS`` and 4.6 mV (0.39%) on ``VDD``. The
spare cells, whose inputs are tied and which never switch, add leakage only.

Release 1.3 (run clean-06, commit 4355fe2) draws 81.2 mW on the same window, with 14.1 mV
(1.18%) on ``VSS`` at ``clkload118`` (2,018 um, 139 um) and 13.8 mV (1.15%) on ``VDD``. Its
shift workload draws 25.1 mW, with 4.7 mV (0.39%) on each rail. The hold report finds no shift
endpoint under 50 ps at either corner, the least being +0.133 ns at the fast corner. The tables
below are those of release 1.0.

Release 1.4 gates the idle register banks. Its signed-off build is run clean-14 (commit
b147720). On the same window it draws 49.7 mW, with 9.1 mV (0.76%) on ``VSS`` and 8.6 mV (0.71%)
on ``VDD``. The shift workload draws more than before, 30.7 mW with 6.3 mV (0.52%) on ``VSS``,
because ``scan_en`` holds every functional gate open in shift, so the gated branches of the tree
switch with the rest. Both drops stay under 1.6% of each workload's own power. The hold report
finds no shift endpoint under 50 ps, the least being +0.098 ns at the
fast corner. The first full build of release 1.4 (clean-09) gave 0.72% at 49.6 mW and 0.52% at
30.7 mW in shift, and clean-12 the same figures as clean-14.

Static IR
---------

The requirement is a static drop of at most 2% of the 1.2 V supply on each rail at 1.25 times
each peak. Static drop is linear in current, so we hold each workload's drop at its own power to
2% / 1.25 = 1.6% (19.2 mV). The sign-off tool computes the power of the final netlist with its
extracted parasitics at the typical corner (1.20 V, 25 C), from the activity of a testbench run
over a stated window, and solves the grid from the five taps per rail on TopMetal1. The taps are
ideal sources at mid-height (y = 435 um), at x = 348, 1,044, 1,740, 2,436 and 3,132 um, where the
chip's TopMetal2 straps land.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Workload
     - Activity
     - Window
     - Power
   * - functional
     - ``test=workload``: a full record stream of 32 blocks of 256 to 339 records, offered one
       a cycle, with every block-end scan, notice and result word, ``clk_core`` at 120 MHz
     - 9,472 to 88,095 ns (9,434 ``clk_core`` cycles), run ir-window-01
     - 79.9 mW
   * - functional, whole run
     - the same run, with the configuration, the die-start clear and the final drain around the
       record stream
     - 4,664 to 104,492 ns (11,980 ``clk_core`` cycles), run clean-02
     - 73.7 mW
   * - shift
     - ``test=shift``: random scan data in every chain, the four groups clocked 10 ns apart,
       ``test_clk`` at 100 MHz
     - 4,670 to 44,670 ns (1,000 shift frames)
     - 24.6 mW

The sign-off tool takes the mean power over the window. The functional window is the record
stream, from the clock edge at which the first record is taken at ``rec_*`` to the one at which
the last verdict is taken at ``res_*``. The bench prints these times as ``workload_start_ns``
and ``workload_end_ns``. Release 1.0 was signed off on the whole run of the case, whose mean
power is 8% below that of the record stream. Both functional windows were measured on the
release 1.0 database. The shift window is shifting throughout. Of the functional power in the
record window, 32.8 mW is in the clock network and 14.8 mW in the SRAMs. Of the shift power,
7.7 mW is in the clock network.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 28 22

   * - Workload
     - Rail
     - Worst drop
     - Share
     - Place
     - Margin to 1.6%
   * - functional
     - ``VDD``
     - 13.4 mV
     - 1.11%
     - x = 1,509 um, y = 84 um
     - 0.49 points (5.8 mV)
   * - functional
     - ``VSS``
     - 13.6 mV
     - 1.13%
     - x = 1,509 um, y = 87 um
     - 0.47 points (5.6 mV)
   * - functional, whole run
     - ``VDD``
     - 12.6 mV
     - 1.05%
     - x = 1,509 um, y = 84 um
     - 0.55 points (6.6 mV)
   * - functional, whole run
     - ``VSS``
     - 12.9 mV
     - 1.07%
     - x = 1,509 um, y = 87 um
     - 0.53 points (6.3 mV)
   * - shift
     - ``VDD``
     - 4.8 mV
     - 0.40%
     - x = 1,436 um, y = 439 um
     - 1.20 points (14.4 mV)
   * - shift
     - ``VSS``
     - 4.6 mV
     - 0.39%
     - x = 1,509 um, y = 87 um
     - 1.21 points (14.6 mV)

In both functional windows the worst drop lies on the clock buffer
``clkbuf_5_8_0_core_clock_g1_regs`` in the south gap between the counter macros, where the
result and APB logic is dense. It is 231 um along the length from the middle tap (x = 1,740 um)
and 350 um below the taps' height, so its current runs along the TopMetal1 straps and the
Metal5 mesh. The drop falls towards both ends, where the SRAMs and the sparse logic draw little,
and it does not dip at the taps, because the straps carry the current along the height.

Worst drop (mV) in each tenth of the length, from ``flow/ir_profile.py`` on the sign-off tool's
node voltages of run clean-02:

.. list-table::
   :header-rows: 1

   * - Workload, rail
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - functional, whole run, ``VDD``
     - 7.38
     - 9.85
     - 10.73
     - 12.20
     - 12.64
     - 12.30
     - 11.65
     - 10.00
     - 8.31
     - 6.60
   * - functional, whole run, ``VSS``
     - 7.25
     - 9.87
     - 10.84
     - 12.34
     - 12.89
     - 12.73
     - 11.94
     - 9.91
     - 8.78
     - 6.54
   * - shift, ``VDD``
     - 2.36
     - 3.27
     - 3.69
     - 4.75
     - 4.79
     - 4.43
     - 4.01
     - 3.24
     - 2.67
     - 2.06
   * - shift, ``VSS``
     - 2.33
     - 3.33
     - 3.71
     - 4.48
     - 4.63
     - 4.57
     - 4.04
     - 3.21
     - 2.80
     - 2.05

Not analysed: dynamic drop, the capture cycle (every group clocked on one edge, a few cycles
per pattern), and drop at the slow or fast corner. The kit's SRAM views carry no leakage, which
is a small share at the typical corner.

Hold in shift
-------------

In ``shift`` the SDC holds ``test_mode`` and ``scan_en`` at 1, and every flop takes its scan
input. The timer clocks every group on every ``test_clk`` edge, since the group gates are
enables that it cannot sequence. That is the worst case for hold. In the chip each group is
clocked once in a four-cycle frame, 10 ns after the group before.

The sign-off tool gives a worst hold slack in ``shift`` of +0.328 ns at the slow corner and
+0.107 ns at the fast corner, with no endpoint under 50 ps. By path class (``make
hold-report``, whose worst figures equal the sign-off tool's to within 1 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Class
     - Endpoints
     - Slow (ns)
     - Fast (ns)
     - Under 50 ps
   * - scan data within a group
     - 5,848
     - +0.425
     - +0.136
     - 0
   * - scan data through the lockup latch
     - 2
     - +0.960
     - +0.295
     - 0
   * - from ``scan_in``
     - 16
     - +0.462
     - +0.153
     - 0
   * - to ``scan_out``
     - 16
     - +0.652
     - +0.216
     - 0
   * - functional data pins, within a group
     - 5,578 (slow), 5,551 (fast)
     - +0.452
     - +0.157
     - 0
   * - functional data pins, between groups
     - 191 (slow), 238 (fast)
     - +0.328
     - +0.107
     - 0
   * - functional data pins, from input ports
     - 91 (slow), 71 (fast)
     - +0.465
     - +0.130
     - 0
   * - functional output ports
     - 65
     - +0.476
     - +0.113
     - 0
   * - ``rec_data[53]`` to ``rec_ready``
     - 1
     - +0.859
     - +0.296
     - 0
   * - clock-gate enables
     - 5
     - +2.671
     - +1.059
     - 0
   * - phase counter (ungated ``test_clk``)
     - 2
     - +1.001
     - +0.385
     - 0

* No scan path crosses between groups. Every chain stays in its group, and the one lockup latch
  (``scan_lockup_7_0``) joins the core tree and the APB tree within group 1's phase.
* The worst endpoints are functional data pins on paths from one group to another (for example
  ``u_alloc.push_block[4]`` in group 0 to ``u_block.bad_word[1]`` in group 1). In shift the flop
  takes its scan input, so these paths carry nothing. The timer still times them at the same
  edge, where the capturing group's clock arrives up to 0.3 ns after the launching group's. In
  the chip the capturing group is clocked 10, 20 or 30 ns away from the launching one, which
  adds at least 10 ns to their hold margin.
* The margin of the paths that shift data is set by clock skew within a group and by the scan
  ports' zero minimum delay.

Shift simulation
~~~~~~~~~~~~~~~~

``make shift-sim`` runs every chain of the final netlist in Icarus Verilog with the kit's cell
models and no delays. After a reset in test mode, each chain receives a flush pattern (0011
repeated), then random bits, then the flush pattern again, with the four groups clocked in turn
exactly as the phase counter allows, and every bit at ``scan_out`` is compared. All 16 chains pass, each of 366 or 367 flops (chain 7 with its lockup latch), with
758 or 759 bits compared on each chain.

What was run
------------

* ``signoff run`` on the functional workload (every check) and on the shift workload (power and
  IR), run clean-02.
* ``make shift-sim``, ``make clock-report`` and ``make hold-report`` on the same database, all
  within that ``make signoff``.
* ``signoff run --only power,ir`` on the database of clean-02 with the bench's record window,
  run ir-window-01. The database was not rebuilt.
* Not run: a timing simulation of shift with back-annotated delays, and an analysis of shift at
  the chip level with the chip's clock tree ahead of ``test_clk``.
