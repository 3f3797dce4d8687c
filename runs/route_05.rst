route-05: repair margins alone
==============================

Route-05 rebuilt route-04's RTL (commit ``e9d6bf4``) with ``SETUP_SLACK_MARGIN`` = 0.1 and
``CAP_MARGIN`` = 10. Repair at global route ended at +0.065 ns. Sign-off on the result was worse
than route-04::

    fail setup/func/slow_1p08V_125C: -0.39486 ns (at least 0), u_record.r2_bypass[1]$_DFFE_PN0N_/Q
         to u_bitmap1_p23.u_macro/B_MEN; 34 of 12436 endpoints miss, by 2.439 ns in all
    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_count_p3.u_macro/B_WEN 0.7993 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_count_p3.u_macro/B_DOUT[28] 74.14 fF (at most 64)

A margin only moves the point at which repair stops, so the cause had to be a difference in how
the two tools see the wires. Timing the route-04 database with the kit's extraction rules in
plain OpenSTA gave +0.096 ns, and sign-off's own parasitics gave -0.085 ns on the same paths.
Sign-off's slow-corner SPEF carries ``*C_UNIT 1.12 PF`` and its fast-corner SPEF
``*C_UNIT 0.88 PF``: the slow corner is timed at maximum RC, 12% more wire capacitance than
nominal, and the fast corner at minimum RC. The flow had used the platform's nominal values at
both corners, at every stage.

Fix (``flow/layer_rc.tcl``, ``LAYER_PARASITICS_FILE``): each corner gets its own copy of the
platform's wire RC, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one. At placement of route-04's database this moved the estimate from -0.221 ns to -0.322 ns,
and hold at the fast corner from -0.459 ns to -0.447 ns. Route-06 was built with it and
``SETUP_SLACK_MARGIN`` = 0.05, ``CAP_MARGIN`` = 10, ``SLEW_MARGIN`` = 10.

Note that the route-04 database was rebuilt in place with the route-05 settings by a later make
call, so the route-04 figures come from the sign-off report written before that.
