route-04: the S7 design to GDS and sign-off
===========================================

The RTL of commit ``e9d6bf4`` went from synthesis to GDS with ``make final`` in 35 minutes on 8
threads. Repair after the tree ended at -0.103 ns on the bad-block table capture, repair at
global route at +0.019 ns with no violating endpoint, and hold repair at both corners inserted
674 and 58 buffers with a margin of 0.15 ns. Global route had no overflow, and detailed route
ended with 0 violations.

Sign-off (``signoff run`` with every check, on the bench of commit ``f99e135``): SIGNOFF FAIL
with 27 checks passed. Hold passes in every mode and corner, so the pending row for hold is
gone. Two items are left::

    fail setup/func/slow_1p08V_125C: -0.085025 ns (at least 0), freeze_group[2]$_DFF_PN0_/Q to
         u_record.tally[488]$_DFFE_PN0P_/D; 6 of 12436 endpoints miss, by 0.285 ns in all
    fail capacitance/capture/fast_1p32V_m40C: 1 pins over; worst
         u_bitmap1_p01.u_macro/A_DOUT[0] 65.56 fF (at most 64)

The setup misses are six endpoints: two tally registers behind the freeze copy of group 2,
which reaches every tally enable through weak gates (a ``sg13g2_nand2_1`` driving 117 fF at
1.09 ns slew, a ``sg13g2_nor2_1`` driving 72 fF), a bitmap macro input from
``notice_assigned``, one tally from ``s5_slice`` and the table capture from the bad-block
macro. Repair at global route had judged all of them met, so the estimate there is about 0.1 ns
kinder than sign-off's extraction. The SRAM output load is 2% over its limit at the fast corner
only.

Fix in the flow settings (``flow/config.mk``): ``SETUP_SLACK_MARGIN`` = 0.1 and ``CAP_MARGIN``
= 10, so that setup and loads are repaired with that difference in hand (run route-05).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02
     - route-04
   * - Setup WNS, func slow (ns)
     - -0.763 (114 endpoints)
     - -0.085 (6 endpoints)
   * - Hold WNS, all modes and corners (ns)
     - -0.053
     - met
   * - SRAM pins over their load or slew limit
     - 25
     - 1
   * - Logic cells / registers
     - 30,933 / not recorded
     - 30,013 / 5,867
   * - Cell area (um2) / utilization
     - 741,547 / 52.96%
     - 725,958 / 52.43%
   * - Power (typical, workload) / IR drop
     - 73.1 mW / 1.09%
     - 71.9 mW / 1.07%
   * - Coverage, lines / branches
     - 98.9% / 98.3%
     - 98.9% / 98.4%

The project's own checks on this database pass: the shift simulation passes all 16 chains (366
or 367 flops each), the four-state check passes 4 of 4, and the clock report gives a
``clk_core`` register spread of 0.498 ns slow and 0.232 ns fast, shift groups of 0.075 to
0.255 ns slow, and hold buffers of 1.65% of the cell area. The tool's clock_skew_ns reads
0.566 ns.

Mutants: 26 of 30 killed, and 18 of 20 control mutants. The two new control survivors are in the
S7 pool write: an inverted write condition, which the pool window read in ``test=apb`` should
see and is being checked, and a clear of ``s7_taken`` at die start, which the drain makes
redundant since a die start waits until ``s7_taken`` is empty.
