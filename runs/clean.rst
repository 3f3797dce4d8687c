Clean runs: make signoff from a fresh checkout
==============================================

Each clean run clones the repository, links ``build/`` to an empty cache folder and runs
``make signoff JOBS=8 NUM_CORES=8`` once. That builds synthesis to GDS, the ECO stage, the full
``signoff run`` on the functional workload, ``signoff run --only power,ir`` on the shift workload
(``-D workload=shift -D power_mode=shift``), the shift simulation, the four-state check, the
clock report and the views.

clean-01 (commit fc0d6aa)
-------------------------

The run took 66.9 minutes on 8 threads and rebuilt route-06 and its ECO to the last digit:
the ECO log starts from the same -0.007 ns, makes the same 28 cell changes, and every sign-off
figure equals the route-06 ECO's. Every check passed except ``record``::

    FAIL  record       33 of 34 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
    SIGNOFF FAIL manus_ra (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The new ``die_aspect_ratio`` goal of the specification's limits gives a figure that
``runs/signoff.csv`` did not hold. We recorded the figures of this database with
``signoff run signoff/manus_ra.toml --record`` (SIGNOFF PASS, 29 checks, ``lock`` compared in
the working tree) and committed the file (b889090). The shift workload's power and IR passed
(24.6 mW, 0.40%), and the project's own checks passed. The clone stood outside the working
tree, so ``lock`` had no ``../shared/lock`` to compare and printed N/A. Clean-02 runs from a
clone beside the working tree, where it does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis
     - 0.5
   * - floorplan
     - 0.3
   * - placement
     - 3.3
   * - clock tree
     - 1.8
   * - global route
     - 3.5
   * - detailed route
     - 18.1
   * - finish and GDS
     - 2.2
   * - ECO (``flow/eco.tcl``), report and GDS
     - 18.6
   * - ``signoff run``, functional workload
     - 11.7
   * - ``signoff run``, shift workload power and IR
     - 4.0
   * - shift simulation, four-state check, clock report
     - 1.8
   * - views
     - 1.2

clean-02 (commit b889090): release 1.0
--------------------------------------

Clean-02 cloned commit b889090, which holds the recorded figures, beside the working tree, and
ran ``make signoff JOBS=8 NUM_CORES=8`` once. It ended with exit status 0 after 60.0 minutes::

    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ...
    PASS  power        5 of 5 items passed, 108 s
    PASS  ir           2 of 2 items passed, 210 s

The ECO started from the same -0.007 ns and made the same 28 cell changes as in clean-01 and
route-06, and every figure below equals the route-06 ECO's. ``lock`` compared the limits this
time. ``signoff run signoff/manus_ra.toml --release`` on the same database, from the same
clone, then passed with nothing open::

    PASS  drc          3 of 3 items passed, 435 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules at this size, and the density rules are
not enabled in the configuration, so neither was run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis
     - 0.5
   * - floorplan
     - 0.3
   * - placement
     - 3.3
   * - clock tree
     - 1.5
   * - global route
     - 2.4
   * - detailed route
     - 15.3
   * - finish and GDS
     - 1.8
   * - ECO (``flow/eco.tcl``), report and GDS
     - 16.0
   * - ``signoff run``, functional workload
     - 9.9
   * - ``signoff run``, shift workload power and IR
     - 3.6
   * - shift simulation, four-state check, clock report
     - 1.7
   * - hold report
     - 1.7
   * - views with read-back
     - 2.2

Figures of the README's target table:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-06 ECO
     - clean-02
   * - Setup, ``func`` slow / typical / fast (ns)
     - +0.159 / +0.847 / +1.081
     - +0.159 / +0.847 / +1.081
   * - Setup, ``shift`` and ``capture`` slow / typical / fast (ns)
     - +0.650 / +1.064 / +1.298
     - +0.650 / +1.064 / +1.298
   * - Hold, ``func`` and ``capture`` slow / typical / fast (ns)
     - +0.077 / +0.058 / +0.041
     - +0.077 / +0.058 / +0.041
   * - Hold, ``shift`` slow / typical / fast (ns)
     - +0.328 / +0.217 / +0.107
     - +0.328 / +0.217 / +0.107
   * - Port register skew (ns)
     - 0.306
     - 0.306
   * - Skew within ``clk_core``, slow / fast (ns, clock report)
     - 0.555 / 0.261 (nominal wire capacitance)
     - 0.549 / 0.265 (each corner's wire capacitance)
   * - Skew within shift groups 0 to 3, slow (ns)
     - 0.174, 0.468, 0.153, 0.058 (nominal)
     - 0.179, 0.447, 0.160, 0.062
   * - Skew within shift groups 0 to 3, fast (ns)
     - 0.097, 0.264, 0.085, 0.049 (nominal)
     - 0.095, 0.273, 0.084, 0.047
   * - Tool's ``clock_skew_ns`` (ns)
     - 0.678
     - 0.678
   * - Hold buffers
     - 1.72%
     - 1.72%
   * - Chains, shift simulation
     - 16 of 16 pass, 366 or 367 flops
     - 16 of 16 pass, 366 or 367 flops
   * - Die, utilization
     - 3,480 x 870 um, 52.78%
     - 3,480 x 870 um (aspect 4.0), 52.78%
   * - Power and IR, functional
     - 73.7 mW, 1.07% (12.9 mV)
     - 73.7 mW, 1.07% (12.9 mV)
   * - Power and IR, shift
     - 0.40% (4.8 mV), power not recorded
     - 24.6 mW, 0.40% (4.8 mV)
   * - Verdict latency, worst over the bench (cycles)
     - 268
     - 268
   * - Stall cycles against notice slices
     - 61 / 63
     - 61 / 63
   * - Cells: synthesized / logic / placed
     - 40,308 / 30,013 / 41,304
     - 40,308 / 30,013 / 41,304
   * - DRC markers, LVS, antennas
     - 0, pass, pass
     - 0, pass, pass
   * - Coverage lines / branches; mutants full / control
     - 98.9% / 98.4%; 26 of 30 / 19 of 20
     - 98.9% / 98.4%; 26 of 30 / 19 of 20

The clock report of the route-06 ECO read nominal wire capacitance at both corners. It now reads
the ECO stage's last extraction with each corner's capacitance, which moves the spreads by up
to 21 ps.

Margins
~~~~~~~

Hold at the fast corner is under 50 ps on two endpoints only, the same in ``func`` and
``capture``: ``u_block.bad_bits[3]`` to ``u_badblock`` pin ``A_BM[3]`` (+0.041 ns) and
``u_block.bad_bits[23]`` to ``A_BM[23]`` (+0.049 ns). The bad-block table asks for 0.326 ns of
hold on its bit-mask pins at the fast corner, and its clock pin sits behind the delay buffer
that the ECO adds to SRAM clock pins (``sram_clock_delay_*``, 1.143 ns), while the launching
registers are on group 3's branch (1.047 ns). Hold repair put one ``sg13g2_dlygate4sd3_1`` on
each path, aiming at 0.05 ns with the ECO's own extraction, and the final routing left 9 ps and
1 ps less. Every other endpoint of every mode has at least 50 ps at every corner
(``make hold-report``).

Views
~~~~~

``make views`` built every view, and the read-back check passed. The LEF reads with 222 pins,
3,480 x 870 um, and 122 and 121 Metal5 straps and 117 TopMetal1 straps on ``VDD`` and ``VSS``.
The three Liberty files read in OpenROAD and OpenSTA with 229 pins each. Each model's port
setup, hold, clock-to-output and the ``rec_data[53]`` to ``rec_ready`` arc agree with the flat
netlist's STA at its corner within 7.3 ps::

    port                     arc                 model      sta     diff  result
    apb_psel                 setup              0.5381   0.5454  -0.0073  ok
    apb_psel                 hold               1.6781   1.6708  +0.0073  ok
    rec_data[53]->rec_ready  combinational      0.9784   0.9754  +0.0030  ok
    rec_ready                clock_to_output    3.9163   3.9164  -0.0001  ok

The APB figures differ by 7.3 ps at slow, 4.7 ps at typical and 3.1 ps at fast, setup and hold
in opposite directions, which is a shift of the APB clock arrival. The netlist that the flat
STA reads has no antenna diodes, and one of them (``ANTENNA_21``) sits on the APB clock net in
the database from which the models are written. The ``rec_data[53]`` differences of up to 4 ps
were not traced. Against the func SDC as signed off, with its driving cell and 5% derate, the
models read 25 to 370 ps lower, since they leave both to the chip.
