place-03: the tally step at R3
==============================

Route-02 signed off at -0.763 ns on 114 tally endpoints, and its placed database already read
-0.947 ns on the same path::

    -0.947  u_record.r2_bypass[1]$_DFFE_PN0N_/Q -> u_record.tally[359]$_DFF_PN0_/D

The tally register of each set, plane and group took, in one cycle from the R2 merge, the
record's new-bit decision (bypass mux and 16:1 bit select), the notice's popcount, the shared
adder and the group-7 final-window subtraction, whose popcount also counted the bit being set
by R2. In the 3,480 um die the tally registers and the R2 registers are further apart than in
the 3,300 um die of place-02b (-0.357 ns on the same RTL), so the depth no longer fitted.

Fix (``rtl/ra_record.sv``, commit ``37eace3``): R2 registers each set's and plane's step, and a
new R3 stage adds it. The final-window correction counts the flags and the step waiting at R3.
A record at R2 in the cycle of a final-window decision that spares its column does not count,
which leaves the same tally as counting and correcting it in one cycle. A clear drops the step
decided in its cycle. The retire compares at S4 and S5 read the tallies at least two cycles
after the last step lands, so the verdicts do not change (testbench: 12 of 12 runs pass,
verdict latency 265 cycles, 61 stalls against 63 notice slices, as before). With the
``r2_spared`` term removed, ``test=notice`` fails on a verdict, so the bench sees the bypass.

Placed with ``make place`` on the same floorplan (func mode, slow corner, placement
parasitics, ideal clocks)::

    wns max -0.29
    tns max -0.41
    -0.285  u_alloc.s5_valid$_DFFE_PN0N_/Q  -> u_count_p3.u_macro/B_MEN
    -0.072  u_alloc.s5_buffer$_DFFE_PN0N_/Q -> u_record.tally[430]$_DFFE_PN0P_/D
    -0.053  u_alloc.s5_buffer$_DFFE_PN0N_/Q -> u_record.tally[431]$_DFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02 placed
     - place-03
   * - Setup WNS / TNS (ns)
     - -0.947 / -9.71
     - -0.285 / -0.41
   * - Failing endpoints
     - 114 at sign-off
     - 3
   * - Hold WNS at fast (ns, before repair)
     - not recorded
     - -0.185
   * - Standard cells, area (um2)
     - not recorded
     - 39,577, 656,149

The worst path left is the counter write enable of lane 3 at the east end, driven by
``s5_valid`` through unrepaired placement buffers (1.37 ns slew on a ``sg13g2_buf_1`` at
218 fF), which repair after the tree is expected to mend. The tally path now starts at the
allocator's S5 (``fw_assigned`` into the group-7 correction), 40 levels with -0.07 ns. The
stage target of -0.42 ns is met.
