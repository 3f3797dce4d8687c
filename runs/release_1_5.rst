Release 1.5: APB reset into the fetch, four-state check of the delivered netlist
================================================================================

Release 1.5 mends the way the core reads the APB reset, and runs the four-state reset check on
the final netlist. The RTL change is two flops in ``ra_block`` and one in ``ra_apb``. The block
keeps release 1.4's floorplan, outline, pins, grid, spare rule, clock gates and flow, at a
pinned 8 threads, with one more ECO step for shift group 1. Release 1.5 is commit ``dfaf82d``,
signed off by run clean-16.

.. image:: release_1_5_layout.png
   :alt: Routed layout of clean-16

Cause and fix
-------------

``u_apb_reset_in_core`` is cleared straight from ``presetn``, so its output
``apb_rst_core_n`` falls at any point of a ``clk_core`` cycle. The die-start state machine
branched on it in FETCH, RELEASE and REFETCH, and ``free_load`` carried it to ``free``,
``current_free``, ``late_acc`` and, through synthesis, to the enable of the configuration
bank's clock gate. One reset edge near a clock edge could therefore send the three state flops,
the 60 configuration flops and the 49 flops behind ``free_load`` their own ways. A die could
then run with a configuration mixed bit by bit, or with free counts not loaded (a group left at
zero by the die before retires every plane with one new failing column).

The core now reads the APB reset only through ``u_block.u_apb_reset_view``, a two-flop
synchronizer behind ``u_apb_reset_in_core``, and the state machine and ``free_load`` use its
output. With both paths two flops deep, a snapshot taken as the APB reset asserts (a mix of old
values and defaults) could be acknowledged before the core sees that reset. The APB side
therefore raises ``cfg_ack`` one ``pclk`` cycle after the snapshot (``u_apb.cfg_taken``). The
core then sees the reset within three ``clk_core`` periods (25 ns) of ``presetn`` falling, and
the acknowledge of a snapshot taken at or after that edge no earlier than 36.7 ns after it
(one ``pclk`` period and two ``clk_core`` periods), so the state machine takes REFETCH first.
This rests on that timing argument; no simulation shows a synchronizer resolve late. The fetch
of a die start takes 19 cycles (FETCH 11, RELEASE 8) against 16 before.

Checks
------

* **Crossings.** The ``presetn`` and ``rst_core_n`` entries now name the four flops of their two
  synchronizers. The sign-off tool's ``crossings`` check still passes on release 1.4's placed
  database with the narrowed entries (14 of 14, run on clean-15's ``3_place.odb``), since it
  does not judge reset-domain crossings and sees ``presetn`` reach only those flops. The row
  ``reset_as_data:crossings`` in ``signoff/pending`` says so.
* **Reset as data.** ``make reset-data`` (``tests/resets/reset_data.py``, in CI) elaborates the
  RTL with Yosys and traces each reset pin and synchronizer output forward through logic. A
  reset that reaches a flop's D pin, a macro pin or an output fails, unless the flop is a
  synchronizer stage or one of the two view synchronizers. It passes on the release 1.5 RTL and
  fails on it with ``tests/resets/unsynchronized_fetch.patch`` (the fetch reading
  ``u_apb_reset_in_core`` straight): 226 reset reads, ``u_block.state``, ``free``, ``budget``
  and ``current_free`` among them.
* **Fetch bench.** ``make fetch-reset`` (``tb/fetch_reset_tb.sv``, in CI) asserts ``presetn``
  in every cycle of FETCH, RELEASE and REFETCH at three points of the cycle, after a die that
  leaves group 7 without a free spare. It reads FREE_LO and FREE_HI to tell which whole
  configuration the next die took and checks every result word against the model's die for
  that configuration: 351 trials pass. It fails on four broken copies of ``ra_block.sv``, but it
  also passes on release 1.4's RTL (235 trials), because a zero-delay simulation cannot split
  the flops on one edge.
* **Four-state check.** ``make signoff`` now runs ``tests/xcheck/xcheck.py`` on the ECO stage's
  ``6_final.v`` (``make xcheck-final``); CI keeps the RTL run. The netlist path used to take only
  cells with ``df`` in their names and skipped the clock gates and the lockup latch without
  saying so. It now classes each cell by the kit's model (flops and latches 0.1 ns to Q by SDF,
  clock gates and SRAMs none) and fails on a cell it cannot class. On release 1.4's ECO netlist
  (clean-15) it passes 5 of 5, and a copy with ``RESET_B`` of ``u_egress.res_valid`` tied high
  fails all five control outputs.

Closure
-------

The flow up to routing ran from an empty build folder on the mended RTL (``fae7896``), and its
ECO repeated release 1.4's steps: no SRAM clock pin or early ``clk_core`` branch needed a buffer
(spread 0.483 ns), 39 of 40 far SRAM pin buffers moved beside their pins, and two routing rounds
ended at +0.378 ns of setup on the ECO's own extraction. The sign-off passed every check but
``record``, whose figures were release 1.4's, and the clock report failed on one set::

    FAIL  shift group 1                 1495 registers  skew 0.647 ns  insertion 3.442 to 4.090 ns, mean 3.798 ns

Shift group 1 holds the registers of ``u_core_gate1`` and of the APB gate, which shifts in the
same phase. In shift the APB registers arrived at 3.983 to 4.090 ns and those of
``u_core_gate1`` at 3.442 to 3.845 ns. Both trees start at ``test_clk`` within 1 ps of each
other at their clock muxes (0.698 ns), but the APB tree's root from its mux to the APB gate took
1.90 ns against 1.41 ns in release 1.4 (clean-15), since the tree builder sizes it for ``pclk``.

The ECO (``abb13cd``) now buffers the test input of the earlier side's clock mux until group 1
spreads at most 0.45 ns, and checks the group again after each routing round. That input carries
``test_clk`` alone, so functional timing is unchanged, and the other shift groups move as one.
The ECO was built again on the same routed database::

    ECO: shift group 1, u_core_gate1 at 3.461 to 3.841 ns, u_apb_gate at 3.993 to 4.087 ns, spread 0.626 ns
    ECO: u_core_clock_mux.u_mux/A1 delayed by 2 buffers, 0.177 ns; shift group 1 spread 0.444 ns
    ECO: worst setup -1.188 ns after routing round 1
    ECO: shift group 1 spread 0.479 ns after routing round 1
    ECO: worst setup 0.253 ns after routing round 2
    ECO: clk_core arrivals 2.880 to 3.363 ns, spread 0.483 ns after routing round 2
    ECO: shift group 1 spread 0.470 ns after routing round 2

The first round's miss is on the flow's constraints, which leave ``scan_en`` free (its worst
endpoint at the start of repair was the scan enable of ``u_record.capture[0]``); sizing repaired
it, and the second round met setup. One far SRAM pin buffer found no free slot beside its pin
and stays where the placer put it; no SRAM pin is over 95% of its limits after routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (clean-16)
     - Release 1.4 (clean-15)
   * - ``power_mw``, functional workload (clock, sequential, combinational, macros)
     - 48.36 (20.01, 10.74, 2.77, 14.85)
     - 49.72 (21.44, 10.72, 2.72, 14.85)
   * - setup, ``func``, slow, typical, fast (ns)
     - +0.282, +0.960, +1.163
     - +0.002, +0.928, +1.142
   * - setup, ``shift`` and ``capture``, slow (ns)
     - +0.356
     - +0.714
   * - hold, fast (ns)
     - +0.065
     - +0.098
   * - ``clk_core`` skew, slow and fast (ns)
     - 0.483, 0.225
     - 0.467, 0.206
   * - shift group skew, slow (ns)
     - 0.322, 0.470, 0.353, 0.362
     - 0.337, 0.370, 0.439, 0.238
   * - functional gates after the stitch
     - 504
     - 562
   * - hold buffers
     - 5.03% (2,422 cells)
     - 4.81% (2,343 cells)
   * - shift workload power, IR
     - 29.89 mW, 0.46%
     - 30.71 mW, 0.52%
   * - functional IR
     - 0.69% (8.3 mV)
     - 0.76% (9.1 mV)
   * - cell area, placed cells, utilization
     - 786,018 um2, 39,236, 54.48%
     - 795,123 um2, 39,507, 54.79%
   * - four-state check on the final netlist
     - 5 of 5
     - 5 of 5 (run afterwards on clean-15's netlist)

``make signoff`` at ``dfaf82d`` on clean-16's database gave SIGNOFF PASS on the functional
workload, the kit's extra DRC rules and ``record`` included::

    PASS  lvs          12 of 12 items passed, 653 s
    PASS  drc          3 of 3 items passed, 2106 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

and on the shift workload. The project's own checks passed on the same database: shift
simulation 16 of 16 and the four-state check 5 of 5 on the final netlist, result register
+2.326 ns with its gate's enable at +1.457 ns, clock report in ``func`` and ``shift`` at both
corners, hold report in every mode and corner (no endpoint under 50 ps), and the views with
their read-back (make exit 0, 48 minutes). ``signoff run signoff/manus_ra.toml --release -j 8`` on the
same database gave SIGNOFF PASS (30 passed, 20 minutes). Run clean-17 built the same database from an empty
build folder (``runs/clean.rst``), and its sign-off figures and clock and hold reports equal
clean-16's.

On the new placement the stitch made 191 clones of the 313 synthesized gates (release 1.4:
249), and the clock power is 1.43 mW lower. Neither was traced further. The setup in ``shift`` and ``capture``
(+0.356 ns) is on the APB input ``apb_paddr[6]`` to ``u_apb.apb_prdata[28]``, timed on
``test_clk``.

Not checked
-----------

* No simulation shows the mended crossing work under metastability. The order of the reset and
  the acknowledge rests on the timing argument above, and the fetch bench would pass the
  unmended RTL too.
* ``reset_data.py`` does not follow a reset through the flops that it clears. A register cleared
  by one reset and read by a register that the reset leaves alone, such as the APB registers
  and the configuration hold registers, is a reset-domain crossing that it does not report.
  The hold registers are covered by the acknowledge's delay; the other such pairs were not
  listed.
