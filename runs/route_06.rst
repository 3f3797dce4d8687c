route-06: wire RC by corner, and the ECO to sign-off
====================================================

Route-06 rebuilt the RTL of commit ``e9d6bf4`` (RTL freeze) with each corner's wire RC as
sign-off reads it (``flow/layer_rc.tcl``, see ``route_05.rst``), ``SETUP_SLACK_MARGIN`` = 0.05,
``CAP_MARGIN`` = 10 and ``SLEW_MARGIN`` = 10. Repair at global route ended at +0.052 ns with no
violating endpoint. Sign-off on the routed database now agreed with the flow to within a few
picoseconds::

    fail setup/func/slow_1p08V_125C: -0.006533 ns (at least 0), u_record.r2_buffer$_DFFE_PN0N_/Q
         to u_bitmap1_p23.u_macro/B_MEN; 1 of 12436 endpoints miss, by 0.006533 ns in all
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_spare_sol.u_macro/B_BM[5] 0.6503 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_count_p0.u_macro/B_DOUT[27] 65.95 fF (at most 64)

ECO (``make eco``, ``flow/eco.tcl``)
------------------------------------

The ECO reads the routed database, extracts it with the kit's OpenRCX rules and sign-off's via
resistances, and reads the result at the slow and fast corners with 12% more and less
capacitance. Its starting figures equal sign-off's (-0.007 ns, the same four SRAM pins). It then
buffers SRAM pins within 10% of their slew or load limit beside the pin, resizes cells on the
failing paths (``repair_timing`` with sizing moves, then buffering), repairs hold, legalizes
only the new and resized cells, and routes again.

* The first version routed only the touched nets. The detailed router stopped on a jog of an
  untouched tie net that it read back (``[ERROR DRT-1010] Unsupported non-orthogonal wire``), so
  every signal wire is now removed and routed again on a fresh global route.
* Its first full run met setup (+0.104 ns) and hold (+0.098 ns) at sign-off, but left three SRAM
  input slews (0.68 ns at worst), one SRAM output load (67.6 fF) and one antenna net (ratio 774),
  because ``repair_design`` judged the nets that it buffered without their wires, and antennas
  were only repaired after detailed routing. The SRAM pin buffers and an antenna repair after the
  global route were added. That run inserted 11 pin buffers and resized or added 7 other cells.

Sign-off of that database (commit ``1afcb4b``) was SIGNOFF PASS with 29 checks, setup +0.253 ns
and hold +0.096 ns, but the project's clock report gave a ``clk_core`` spread of 0.601 ns at the
slow corner against 0.6 ns (0.604 ns before the ECO). The latest sinks were tally registers on
the leaves of clock group 1 (3.099 ns), and the eleven earliest were SRAM clock pins (2.498 to
2.512 ns), 39 ps ahead of the first register (2.551 ns). The ECO now puts a ``sg13g2_buf_1``
in front of each SRAM clock pin more than 0.5 ns ahead of the latest register, with arrivals
taken in functional mode, before its timing repair. The first version took arrivals with
``test_mode`` free, where ``test_clk`` edges gave a latest arrival of 11.2 ns, and was stopped.

Sign-off (``signoff run``, every check, on the final ECO database): **SIGNOFF PASS**, 29 checks
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - first ECO
     - final ECO
   * - Setup WNS, func slow / typical / fast (ns)
     - -0.007 / not recorded / not recorded
     - +0.253 / +0.847 / +1.080
     - +0.159 / +0.847 / +1.081
   * - Setup WNS, shift and capture slow (ns)
     - not recorded
     - +0.650
     - +0.650
   * - Hold WNS, worst mode and corner (ns)
     - +0.093
     - +0.096
     - +0.041 (func and capture fast)
   * - SRAM pins over a slew or load limit
     - 4
     - 0
     - 0
   * - ``clk_core`` spread, slow / fast (ns, project's clock report)
     - 0.604 / not recorded
     - 0.601 / 0.283
     - 0.555 / 0.261
   * - Cell area (um2) / utilization
     - not recorded
     - 736,351 / 52.78%
     - 736,429 / 52.78%
   * - Power (typical, workload) / IR drop on each rail
     - not recorded
     - 73.7 mW / 1.07%
     - 73.7 mW / 1.07% (12.9 mV); shift 0.40% (4.8 mV)

The project's own checks on the final ECO database pass: the shift simulation passes all 16
chains (366 or 367 flops), the four-state check passes 4 of 4, and the clock report gives shift
groups of 0.058 to 0.468 ns at the slow corner, ``pclk`` 0.124 ns, and hold buffers of 1.72% of
the cell area. The tool's clock_skew_ns reads 0.678 ns. Mutants: 26 of 30 of the full draw and
19 of 20 control mutants are caught.

The SRAM clock delay costs the SRAM output paths about 0.1 ns of setup and the SRAM input paths
the same in hold, which the ECO's hold repair covers with 0.041 ns left at the fast corner.
