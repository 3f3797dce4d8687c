route-08: the route-07 fixes, and two ECO misses left for the next run
======================================================================

Route-08 (commit ``1635613``) rebuilt placement to GDS and the ECO with the fixes of route-07:
spare supply pins joined before ``dont_touch``, SRAM pins buffered within 20% of their limits,
and setup repaired to 0.4 ns before the ECO's reroute. It ran on 8 threads.

Detailed route ended with no violation in 11.5 minutes, and global route had no overflow. After
the ECO, sign-off read setup at the slow corner in ``func`` as +0.233 ns and hold at the fast
corner as +0.054 ns. The project's own checks passed on the ECO database: the shift simulation (16 of 16
chains), the four-state check (4 of 4), the clock report, the hold report (no endpoint under
50 ps) and the views' read-back. The clock report gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - skew within ``clk_core`` (ns)
     - 0.508
     - 0.252
   * - skew within shift groups 0 to 3 (ns)
     - 0.161, 0.489, 0.161, 0.062
     - 0.089, 0.283, 0.083, 0.049
   * - hold buffers
     - 785 cells, 1.71% of cell area
     -

A full ``signoff run`` on this database passed every check but two:

* ``antenna``: net ``net18601`` had a ratio of 452 after the ECO's reroute. The ECO ran one
  round of antenna repair and did not check what was left.
* ``electrical``: four SRAM inputs, ``u_count_p2`` ``B_BM[8]`` to ``B_BM[11]``, had a slew of
  0.635 ns against the limit of 0.596 ns. They share one net with ``B_BM[12]`` to ``B_BM[15]``.
  The ECO judged the pins one at a time and inserted a buffer for the first pin over the bound;
  the shared net then read without its wire, so the other pins passed the bound and were left.

Fixes, in commit ``34c144d``:

* The ECO measures every SRAM pin before it inserts any buffer.
* Antenna repair runs up to three rounds, and the stage fails if a violation remains.

The figures of ``runs/signoff.csv`` were recorded from this database, since the spares, the
stage changes and the bench's new workload window changed them from release 1.0.
