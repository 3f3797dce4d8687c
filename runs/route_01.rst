route-01: first pass through the clock tree, routing and GDS
============================================================

The placed design of the RTL at commit ``b56aba2`` (``SPARES`` = 16, before scan stitching
and before the die grew to 3,480 um) was taken through the clock tree, global and detailed
routing, fill and GDS, and then through the full sign-off run. It decided the clock-tree,
routing and antenna settings that are now in ``flow/config.mk`` and its hooks.

Clock tree. Built around the macro halos, the tree's branches detoured and spread the
``clk_core`` arrivals over 1.37 ns. Built without obstruction awareness and legalized, the
spread fell to 0.41 ns and no buffer moved more than 45 um. Under ``test_clk`` the APB tree was
1.28 ns shallower than the core's, so ``flow/post_cts.tcl`` now puts delay cells ahead of the
APB gate until the mean arrivals meet (two cells: 3.53 against 3.59 ns).

.. list-table::
   :header-rows: 1

   * - After the tree (slow / fast)
     - first tree
     - final settings
   * - func setup WNS / TNS (ns)
     - -0.484 / -32.1
     - -0.499 / -8.99
   * - func hold WNS (ns)
     - -0.068 / -0.338
     - +0.053 / +0.015
   * - shift hold WNS (ns)
     - -1.257 / -0.727
     - +0.047 / -0.029
   * - clk_core arrival spread (ns)
     - 1.14 / 0.83
     - 0.355 / 0.175
   * - test_clk arrival spread in shift, slow (ns)
     - 2.98
     - 0.41
   * - hold buffers, share of cell area
     - 2.41%
     - 0.83%

Routing. Global route had no overflow (Metal2 47%, Metal3 43%, 23.5% overall) with the
adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and above. Antenna repair after global
route added 41 jumpers and 39 diodes. Detailed route went from 9,917 violations to 0 in five
iterations (588 s), and the repair after it added 22 diodes. Fill without decaps goes in after
routing, because the diodes found no free site in rows that were already filled
(``DPL-0036``).

Sign-off on that build (``signoff run``, every check):

* pass: placement, structure, antenna, equiv, grid, parasitics, corners, bench, routing,
  constrained, clocks, sdc, exceptions, macros, coverage, lvs; DRC showed no marker in the
  main decks
* slack: func setup at slow -0.402 ns (63 endpoints), ``u_count_p0`` port B to
  ``u_block.rb_data``; hold at slow -0.168 ns on ``u_badblock`` ``A_BM``, at typical and fast
  about -0.11 ns on a counter macro's address, in shift -0.025 and -0.064 ns from input ports
* electrical: SRAM ``A_DOUT`` loads up to 95 fF against 64 fF, one slew of 0.604 ns against
  0.595 ns
* power, ir, gatesim, rtl: not judged, because the netlist was older than the RTL and bench
  cases (``SPARES`` 16 against 24)
* crossings: a chain end in the APB domain reached ``scan_out``

Global-route repair was skipped on the command line for the final route of this run
(``SKIP_INCREMENTAL_REPAIR=1``), which left the macro hold, load and slew misses that repair
there fixes. Fixes that followed: the counter readback registered at the lane, hold margin
0.15 ns for the typical corner that the flow does not repair, functional inputs timed for hold
against ``test_clk`` in the flow SDC, the chain-end crossing listed first, and the die grown to
3,480 x 870 um for the 55.4% utilization seen here.
