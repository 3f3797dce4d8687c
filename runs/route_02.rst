route-02: the whole flow to GDS and the full sign-off run
=========================================================

The RTL of commit ``6cd8306`` (``SPARES`` = 24, scan inserted, 3,480 x 870 um die) went from
synthesis to GDS with ``make final`` and then through ``signoff run`` with every check. The
first attempt stopped at global route: the repair there ran 320 iterations on the tally path
of ``ra_record`` without getting past -0.90 ns (global-route parasitics)::

    317* |  37 |  78 |  70 |  0 | 104 | +0.0% | -0.903 | -258.2 | -96.7 | 371 | u_record.tally\[359\]$_DFF_PN0_/D

We stopped it and routed from the clock-tree database with ``SKIP_INCREMENTAL_REPAIR=1``.
Global route had no overflow (22.7% of the resources), detailed route converged to 0
violations, and antenna checks found nothing.

Sign-off verdict: SIGNOFF FAIL, 26 checks passed. Passing among them: drc (0 markers, extra
rules left to release runs), lvs, routing, antenna, grid, ir (1.09% on each rail against 1.6%,
at 73.1 mW of the workload), power, equiv, rtl, structure, crossings, clocks, sdc, constrained,
exceptions, placement (utilization 52.96%), bench, coverage (98.9% lines, 98.3% branches),
mutants (26 of 30, 20 of 20 control) and goals (verdict latency 265 cycles, ingress stalls 2
below the notice slices).

Failing:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup func slow
     - -0.763 ns, 114 endpoints, TNS -28.4 ns
     - ``u_record.r2_bypass`` to ``u_record.tally``: the record's new-bit decision, the
       notice's popcount, the tally adder and the group-7 final-window subtraction in one cycle
   * - slack, hold (all modes)
     - -0.053 ns at fast, one or two endpoints
     - ``scan_in[7]`` to a scan input; repair after global route was skipped
   * - electrical
     - SRAM ``A_DOUT`` up to 93 fF against 64 fF; SRAM input slew 0.617 ns against 0.595 ns
     - repair after global route was skipped
   * - gatesim, final netlist, ``test=shift``
     - every start
     - the bench judged the result port while the chains shifted scan data through the
       result register; with the bench fixed, gatesim on the same database passes 24 of 24

The shift workload, run as a variant of the same configuration
(``-D workload=shift -D power_mode=shift``), draws 24.4 mW and drops 0.39% on each rail. The
hand-off views (``make views``) were written from this database.

Setup passes in the other modes and corners (func fast +1.13 ns, shift and capture slow
+0.73 ns). The project's own checks on this database: the shift simulation passes all 16
chains (360 or 361 flops each), the four-state check passes, and ``flow/clock_report.tcl``
gives at the slow corner a ``clk_core`` register spread of 0.49 ns, shift groups of 0.06 to
0.53 ns (group 1 holds the APB registers), insertion 2.46 to 2.96 ns, and hold buffers of
1.54% of the cell area. The tool's own clock_skew_ns figure reads 0.78 ns.

The placed database of this run reads -0.947 ns (TNS -9.71 ns) at the slow corner on the same
tally path, with placement parasitics and ideal clocks, against -0.357 ns in place-02b with the
same ``ra_record`` in the 3,300 um die. The stage target of -0.42 ns is therefore not met by
the current design.

Next: a pipeline stage on the tally update (register the record's and the notice's step at
R2 and add it a cycle later, with the retire compare taking the pending step into account),
after which repair at global route can run again and mend the hold, load and slew misses.

.. image:: route_02.png
