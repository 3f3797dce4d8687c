route-07: spare islands, and the ECO's reroute margins
======================================================

Route-07 (commit ``6509afc``) was the first run with spare islands. It rebuilt placement to GDS
and the ECO from the release 1.0 synthesis and floorplan, on 8 threads. ``flow/spares.tcl``
placed the islands after global placement::

    Spare islands: 43 (38 on the grid), 955 cells, 48 flops, 11111 um2, 1.69% of 657265 um2 of logic
    Spare islands: farthest register 144.9 um from an island

Global route had no overflow, and detailed route ended with no violation in 10.8 minutes. The
design area was 1,556,965 um2, 53% of the core. Before the ECO, setup at the slow corner was
+0.015 ns and hold +0.047 ns, better than the -0.007 ns of route-06. After the ECO, which
routes every net again, setup was -0.210 ns, and four SRAM inputs and one SRAM output broke
their slew and load limits::

    after the ECO
    worst slack max -0.210
    worst slack min 0.075
    u_count_p2.u_macro/B_BM[14]             0.60    0.64   -0.04 (VIOLATED)
    u_spare_sol.u_macro/B_WEN               0.60    0.60   -0.00 (VIOLATED)
    u_count_p0.u_macro/B_DOUT[22]           0.06    0.07   -0.01 (VIOLATED)

The failing path runs from ``u_alloc.notice_assigned[6]`` to ``u_bitmap0_p23``'s ``A_MEN``. Its
last wire, from ``place17299`` to ``place17298``, is 667 um long in both routes and lies on
Metal5 for 614 um. The reroute moved it one track, beside a Metal5 supply strap, and its
extracted load rose from 0.092 to 0.168 pF. The path went from +0.107 to -0.210 ns. The same
reroute raised the slew at ``u_count_p2`` ``B_BM[12]`` to ``B_BM[14]`` from 0.538 to 0.636 ns,
while the ECO buffered only pins over 0.536 ns (within 10% of the 0.596 ns limit).

Route-07 also showed that ``global_connect`` skips cells marked ``dont_touch``, so 1,814 of the
1,910 supply pins of the spare cells were left unconnected (``[WARNING ODB-0383]``). Sign-off
was not run on this database.

Fixes for the next run:

* ``flow/spares.tcl`` joins each island's supply pins before it sets ``dont_touch``.
* The ECO buffers SRAM pins within 20% of their slew and load limits (0.477 ns, 51.2 fF).
* The ECO repairs setup to a margin of 0.4 ns before its reroute. Only nine endpoints lay under
  0.35 ns before the ECO, all SRAM inputs of the north-east macros and two table capture
  registers, so the cost is small.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-06 ECO
     - route-07, before ECO
     - route-07, after ECO
   * - setup, slow (ns)
     - +0.159
     - +0.015
     - -0.210
   * - hold, fast (ns)
     - +0.041
     - +0.047
     - +0.075
   * - SRAM pins over their limits
     - 0
     - 0
     - 5
