route-03: repair at global route on the R3 design
=================================================

The placed database of place-03 (commit ``37eace3``) went on through the clock tree and global
route with repair enabled. After the tree the repair met setup (-0.629 ns to +0.002 ns). Global
route had no overflow, and its repair started from -0.778 ns (global-route parasitics) and
ended 15 minutes later, short of zero::

       0* |   0 |   0 |  0 | 0 |  0 | +0.0% | -0.778 | -233.8 | -203.0 | 855 | u_alloc.pool_offset\[753\]$_DFFE_PN0P_/D
    final |   4 | 114 | 48 | 0 | 75 | +0.1% | -0.293 | -214.4 |   -6.0 |  34 | u_record.tally\[575\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The two endpoint families left were:

* ``u_record.tally``: the final-window correction of group 7 took the allocator's shared
  assigned mask, which for slice 0 is formed from the retire compare of that same cycle. The
  path ran from ``u_alloc.s5_buffer`` through the tally select, the group-7 compare, the union,
  the prefix counts and the served mask into the correction's popcount and subtraction, about 50
  levels, although a final-window slice is never a slice 0.
* ``u_alloc.pool_offset``: at S6 each of the 8 x 24 pool registers took its column from the
  slice's assigned mask through the priority pick, the rank subtraction and an 8:1 select, with
  the S6 registers fanning out over the whole pool array, which is spread along the allocator's
  part of the core.

Fix (commit ``e9d6bf4``): the final-window mask is formed from the registered union and prefix
counts only, and the pools are written at a new stage S7 from a column picked per entry position
at S6. Both changes were reviewed (design review record, fifth review). The run was stopped in
detailed routing once route-04 had passed global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
     - route-04
   * - Setup WNS after repair at global route (ns)
     - -0.293 (34 endpoints)
     - +0.019 (0)
   * - Repair time at global route
     - 15 min
     - under 1 min
