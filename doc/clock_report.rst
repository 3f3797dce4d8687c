Manus-RA clock report
=====================

The specification holds skew to 0.6 ns within ``clk_core`` in the ``func`` mode and within each
shift group in the ``shift`` mode, at the slow and the fast corner. The sign-off tool does not
measure skew by domain or shift group, so ``make clock-report`` (``flow/clock_report.tcl``)
measures it on the final database. It also gives the insertion delay and the share of cell
area taken by hold buffers, whose limit is 8%.

Method
------

* One OpenROAD session for each corner and mode, with only that corner's Liberty loaded: the
  standard cells at slow (1.08 V, 125 C) or fast (1.32 V, -40 C), and the SRAMs at slow
  (1.08 V, 125 C) or fast (1.32 V, -55 C).
* The mode's own SDC (``func`` or ``shift``), with propagated clocks and its case analysis.
* Parasitics extracted from the final layout by the ECO stage's last extraction, with the wire
  capacitance scaled to 1.12 times nominal at the slow corner and 0.88 times at the fast one,
  as sign-off reads them.
* The arrival at each sink is the latest rising-edge arrival at its clock pin. The SDC's 5%
  late derate on cells and wires is in it, so the spread is about 5% wider than without
  derates. Clock uncertainty and reconvergence pessimism are left out.
* ``func``: every register and SRAM clock pin on ``clk_core`` (5,658 flops, the lockup latch and
  the 21 SRAM clock pins), and apart from it every register on ``pclk``.
* ``shift``: every register on ``test_clk``, grouped by the shift-group gate that its clock net
  is traced back to. The APB registers shift in group 1's phase from a gate of their own, so
  they count with group 1. The two flops of the phase counter run on ungated ``test_clk`` and
  are listed apart.
* The trace from a clock pin runs back through the tree's buffers and delay cells, and through
  a functional clock gate where there is one, to the group gate (``u_core_gate0`` to
  ``u_core_gate3`` or ``u_apb_gate``). A register behind a functional gate is gated, the others
  are free. For each group gate's tree the report gives the count and mean arrival of the gated
  and of the free registers and the difference of the two means. These lines carry no limit of
  their own, because the skew limit covers them.
* The shift group of a flop is also taken from its scan chain (chains 0 to 3 are group 0, and
  so on), traced from ``scan_in`` through buffers, delay cells and lockup latches, so it does
  not rest on the clock trace.
* Skew is the latest arrival less the earliest within the set. Hold buffers are the cells that
  hold repair names ``hold*``, against the area of every standard cell except fill.

The report fails on a set with no registers, on a missing parasitics file, and on any figure
over its limit. It also fails when:

* a register other than a spare flop or the phase counter reaches no group gate,
* a register is behind more than one functional gate,
* a functional gate or one of its clones clocks flops of two shift groups, or flops of a group
  other than its own group gate's,
* a register under a group gate gets no edge of the mode's clock, as behind a gate whose enable
  the timer takes as constant,
* a scan chain cannot be traced from ``scan_in`` to ``scan_out``.

Without ``MANUS_SPEF`` the parasitics are estimated from placement, so the report also runs on
the CTS database. The first three checks have been seen to fail on the databases that
``tests/gates/bad_inputs.sh`` writes. The last two have not yet been seen to fail.

Results
-------

Run clean-02 (commit b889090), ``make clock-report``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Set
     - Sinks
     - Skew, slow (ns)
     - Skew, fast (ns)
     - Insertion, slow (ns)
     - Insertion, fast (ns)
   * - ``clk_core``, ``func``
     - 5,680
     - 0.549
     - 0.265
     - 2.610 to 3.160
     - 1.104 to 1.368
   * - ``pclk``, ``func``
     - 207
     - 0.125
     - 0.057
     - 2.715 to 2.841
     - 1.096 to 1.153
   * - shift group 0
     - 1,468
     - 0.179
     - 0.095
     - 3.078 to 3.258
     - 1.327 to 1.423
   * - shift group 1, APB registers included
     - 1,475
     - 0.447
     - 0.273
     - 3.178 to 3.625
     - 1.313 to 1.586
   * - shift group 2
     - 1,475
     - 0.160
     - 0.084
     - 3.076 to 3.236
     - 1.321 to 1.405
   * - shift group 3
     - 1,469
     - 0.062
     - 0.047
     - 3.126 to 3.188
     - 1.339 to 1.386

Hold buffers are 777 cells, 12,688 um2 of 736,429 um2, or 1.72%.

Run clean-04 (commit 7e0382d, release 1.1), ``make clock-report``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Set
     - Sinks
     - Skew, slow (ns)
     - Skew, fast (ns)
     - Insertion, slow (ns)
     - Insertion, fast (ns)
   * - ``clk_core``, ``func``
     - 5,680
     - 0.501
     - 0.248
     - 2.612 to 3.113
     - 1.101 to 1.349
   * - ``pclk``, ``func``
     - 207
     - 0.127
     - 0.057
     - 2.643 to 2.770
     - 1.074 to 1.130
   * - shift group 0
     - 1,468
     - 0.162
     - 0.090
     - 3.098 to 3.260
     - 1.342 to 1.432
   * - shift group 1, APB registers included
     - 1,475
     - 0.467
     - 0.273
     - 3.119 to 3.586
     - 1.295 to 1.568
   * - shift group 2
     - 1,475
     - 0.167
     - 0.087
     - 3.085 to 3.252
     - 1.321 to 1.407
   * - shift group 3
     - 1,469
     - 0.070
     - 0.054
     - 3.115 to 3.185
     - 1.332 to 1.386

Hold buffers are 785 cells, 12,819 um2 of 750,940 um2, or 1.71%. The spare flops are no sinks:
their clock pins are tied low. ``clk_core`` spreads 0.048 ns less at the slow corner than in
release 1.0; this run's report does not show which sinks moved.

The latest sinks of ``clk_core`` are registers on the leaves of group 1, and in shift group 1
also takes the APB registers from their own tree, so it has the widest spread. The SRAM clock pins lie
inside the register spread, because the ECO delays each one that is more than 0.5 ns ahead of
the latest register.

The sign-off tool's ``clock_skew_ns`` is the widest spread of sink arrivals over every mode,
corner and clock that it times. It reads 0.678 ns in run clean-02. That figure comes
from ``shift`` and ``capture`` at the slow corner, on ``test_clk`` across all 5,868 sinks at
once: the four groups, the APB registers and the two flops of the phase counter, from
``u_block.block_threshold[0]`` at 2.929 ns to ``u_shift_phase.phase[1]`` at 3.607 ns. The
specification does not hold those sets together. In capture every group is clocked on the same
edge, and the spread between groups is timed as setup and hold on the paths between them. The
tool's own sinks within ``clk_core`` in ``func`` spread 0.560 ns at the slow corner and 0.268 ns
at the fast one, against the clock report's 0.549 and 0.265 ns. The tool leaves the SRAM clock
pins out of that set and takes each arrival midway between its early and late value, where the
clock report takes the late value with its 5% derate.

Run clean-06 (commit 4355fe2, release 1.3), ``make clock-report``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Set
     - Sinks
     - Skew, slow (ns)
     - Skew, fast (ns)
     - Insertion, slow (ns)
     - Insertion, fast (ns)
   * - ``clk_core``, ``func``
     - 5,756
     - 0.493
     - 0.229
     - 2.477 to 2.971
     - 1.056 to 1.285
   * - ``pclk``, ``func``
     - 207
     - 0.138
     - 0.065
     - 2.932 to 3.070
     - 1.224 to 1.289
   * - shift group 0
     - 1,487
     - 0.075
     - 0.046
     - 3.196 to 3.271
     - 1.382 to 1.428
   * - shift group 1, APB registers included
     - 1,494
     - 0.299
     - 0.099
     - 3.316 to 3.615
     - 1.439 to 1.538
   * - shift group 2
     - 1,494
     - 0.185
     - 0.088
     - 3.044 to 3.229
     - 1.319 to 1.407
   * - shift group 3
     - 1,488
     - 0.186
     - 0.093
     - 2.993 to 3.178
     - 1.295 to 1.388

Hold buffers are 731 cells, 11,937 um2 of 764,318 um2, or 1.56%. The egress change adds 76
registers to ``clk_core``, 19 in each shift group.
