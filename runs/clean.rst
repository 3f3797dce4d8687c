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
tree, so ``lock`` had no locked copy beside it to compare and printed N/A. Clean-02 runs from a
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

clean-03 (commit 1a0c499): spares, full DRC deck, new IR window
---------------------------------------------------------------

Clean-03 cloned commit ``1a0c499`` beside the working tree and ran ``make signoff JOBS=8
NUM_CORES=8`` once. An earlier start of a clean run of commit ``34c144d`` was cut off by a
restart of the machine before it reached sign-off and left no result. Clean-03 took 84.6
minutes: 24.5 for synthesis to GDS (detailed route 14.0), 21.5 for the ECO with its report and
GDS, and the rest for sign-off, in which the kit's full DRC deck took 1,760 s. It ended with
SIGNOFF FAIL on one check::

    FAIL  electrical   22 of 28 items passed, 178 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_spare_sol.u_macro/B_WEN 0.5958 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_count_p3.u_macro/A_DOUT[29] 65.95 fF (at most 64)
    SIGNOFF FAIL manus_ra (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The same two pins fail in ``shift`` and ``capture``. Every other check passed, the DRC deck with
the extra rules included (862 rules, no marker), and so did the shift workload's power and IR
(24.7 mW, 0.39%) and the project's own checks: shift simulation (16 of 16 chains), four-state
check (4 of 4), clock report (``clk_core`` 0.499 ns slow, 0.250 ns fast; groups 0.163, 0.484,
0.162, 0.058 ns slow), hold report (no endpoint under 50 ps) and the views' read-back.

The ECO buffered both pins' nets only from 80% of the limits, and its full reroute moved them
past the limits:

* ``u_spare_sol`` ``B_WEN`` is driven by a ``sg13g2_buf_1`` 238 um away. Its wire went from
  48.2 to 66.7 fF, and its slew from 0.443 to 0.596 ns.
* ``u_count_p3`` ``A_DOUT[29]`` drives a buffer at (3218, 199), 200 um west of the pin, because
  the channel between ``u_count_p3`` and ``u_badblock`` is a placement blockage over its whole
  230 um width. Its load went from 40.9 to 65.9 fF. The ECO's own buffer for such a pin is
  legalized just as far away, so it does not help: a trial with a bound of 55% put 216 buffers
  in and still read 74.6 fF on this pin after routing.

Over all SRAM pins whose nets the ECO left alone, the reroute changed an input's slew by up to
1.56 times and an output's load by up to 1.69 times (median 1.01 and 0.99).

Fixes, in the next commit: the ECO buffers SRAM pins from 55% of their limits (0.33 ns,
35.2 fF); a pin buffer that the placer puts more than 60 um from its pin is moved into the
blockage, onto a row 6 to 20 um from the pin, fixed there, and the blockage is cut around it;
and after routing, any SRAM pin over 95% of its limit gets a buffer and the design is routed
again, at most twice, before the stage fails.

clean-04 (commit 7e0382d): release 1.1
--------------------------------------

Clean-04 cloned commit ``7e0382d`` beside the working tree and ran ``make signoff JOBS=8
NUM_CORES=8`` once. It ended with exit status 0 after 91.2 minutes::

    PASS  drc          3 of 3 items passed, 1903 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ...
    PASS  power        5 of 5 items passed, 104 s
    PASS  ir           2 of 2 items passed, 205 s

The ECO log of the run::

    ECO: 216 SRAM pin buffers
    ECO: 11 SRAM clock pins delayed, latest register at 3.132 ns
    ECO: 33 SRAM pin buffers more than 60 um from their pins, 32 moved beside them
    ECO: 0 SRAM pins over 95% of their limits after routing round 1
    worst slack max 0.243
    worst slack min 0.079

The same ECO, run beforehand on the same routed database in the working tree, gave the same
figures, and the sign-off tool's ``drc``, ``lvs``, ``electrical``, ``antenna``, ``placement``
and ``routing`` passed on it; the trial before it (commit ``1624ec4``) failed ``drc`` on NW.b,
five markers between pin buffers one site apart, which the slots of ``7e0382d`` clear.

``signoff run signoff/manus_ra.toml --release`` on the clean-04 database, from the same clone,
passed with nothing open (30 checks). It was started while the ``make signoff`` was in its
sign-off, so the two shared the machine for 30 minutes. At a release of over 10,000 cells the
tool leaves out the kit's extra rules, which the ``make signoff`` run checked::

    PASS  drc          3 of 3 items passed, 468 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
   * - synthesis to GDS (detailed route 15.6)
     - 27.5
   * - ECO (``flow/eco.tcl``), report and GDS
     - 20.6
   * - ``signoff run``, functional workload (DRC 31.7)
     - 31.9
   * - ``signoff run``, shift workload power and IR
     - 4.1
   * - shift simulation, four-state check, clock report, hold report, views with read-back
     - 7.1

Figures beside release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-02 (release 1.0)
     - clean-04 (release 1.1)
   * - Setup, ``func`` slow / typical / fast (ns)
     - +0.159 / +0.847 / +1.081
     - +0.243 / +0.908 / +1.121
   * - Setup, ``shift`` and ``capture`` slow / typical / fast (ns)
     - +0.650 / +1.064 / +1.298
     - +0.752 / +1.125 / +1.338
   * - Hold, ``func`` and ``capture`` slow / typical / fast (ns)
     - +0.077 / +0.058 / +0.041
     - +0.159 / +0.114 / +0.079
   * - Hold, ``shift`` slow / typical / fast (ns)
     - +0.328 / +0.217 / +0.107
     - +0.419 / +0.203 / +0.079
   * - Port register skew (ns)
     - 0.306
     - 0.295
   * - Skew within ``clk_core``, slow / fast (ns, clock report)
     - 0.549 / 0.265
     - 0.501 / 0.248
   * - Skew within shift groups 0 to 3, slow (ns)
     - 0.179, 0.447, 0.160, 0.062
     - 0.162, 0.467, 0.167, 0.070
   * - Skew within shift groups 0 to 3, fast (ns)
     - 0.095, 0.273, 0.084, 0.047
     - 0.090, 0.273, 0.087, 0.054
   * - Tool's ``clock_skew_ns`` (ns)
     - 0.678
     - 0.667
   * - Hold buffers
     - 1.72% (777 cells)
     - 1.71% (785 cells)
   * - Chains, shift simulation
     - 16 of 16 pass, 366 or 367 flops
     - 16 of 16 pass, 366 or 367 flops
   * - Die, utilization
     - 3,480 x 870 um (aspect 4.0), 52.78%
     - 3,480 x 870 um (aspect 4.0), 53.28%
   * - Cell area (um2), spare cells
     - 736,429, none
     - 750,940, of which 11,111 in 955 spare cells
   * - Power and IR, functional
     - 73.7 mW, 1.07% (12.9 mV), whole run
     - 80.0 mW, 1.14% (13.7 mV), record stream
   * - Power and IR, shift
     - 24.6 mW, 0.40% (4.8 mV)
     - 24.7 mW, 0.39% (4.6 mV)
   * - Cells: synthesized / logic / placed
     - 40,308 / 30,013 / 41,304
     - 40,308 / 30,013 / 42,489 (955 spares)
   * - DRC markers, LVS, antennas
     - 0 (main rules), pass, pass
     - 0 (main and extra rules), pass, pass
   * - Coverage lines / branches; mutants full / control
     - 98.9% / 98.4%; 26 of 30 / 19 of 20
     - 98.9% / 98.4%; 26 of 30 / 19 of 20

The five worst setup endpoints at the slow corner in ``func`` and their cause are given in the
README (section Worst endpoints). No hold endpoint is under 50 ps at the fast corner in any mode
(``make hold-report``: least +0.079 ns).

clean-05 (commits 8f33f96 to f2a0cf4): release 1.1 rebuilt, release 1.2 ECO
------------------------------------------------------------------------------

Clean-05 cloned commit ``8f33f96`` beside the working tree and ran ``make signoff JOBS=8
NUM_CORES=8``, which builds release 1.1, then signs it off while it builds and signs off the
release 1.2 ECO. While release 1.1 was being built, the clone was fast-forwarded to
``8787f62`` and then ``d922327``, which change only ``eco/``, ``signoff/manus_ra_parity.toml``
and ``signoff/pending``, none of which the release 1.1 build or its sign-off reads.

Release 1.1 rebuilt to the same figures as clean-04 and was signed off again, with the
sign-off settings now split between ``signoff/manus_ra.toml`` and
``signoff/manus_ra.common.toml``::

    ECO: 0 SRAM pins over 95% of their limits after routing round 1
    worst slack max 0.243
    worst slack min 0.079
    ...
    PASS  drc          3 of 3 items passed, 2128 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  power        5 of 5 items passed, 121 s
    PASS  ir           2 of 2 items passed, 231 s

The shift simulation passed 16 of 16 chains, the four-state check 4 of 4, and the clock
report, the hold report (worst fast-corner hold endpoint +0.079 ns) and the views' read-back
passed. Setup +0.243 ns, hold +0.079 ns, 80.0 mW, IR 1.14% and shift IR 0.39% at 24.7 mW equal
clean-04's.

The release 1.2 stage of this first build routed the patch, checked it with the router's checker
and released the held nets named in its markers for a new route of the whole patch, as the
sign-off of the dev build (parity-04) had shown 18 spacing markers and a short that the scratch
route had not seen. Each new route brought new markers (19, then 21 after 42 nets were
released), so the stage was stopped after 40 minutes. The ``make signoff`` therefore ended with
exit status 2 after 92 minutes, with release 1.1 signed off. Commit ``f2a0cf4`` routes only the
nets of the checker's markers on the spliced DEF, and the same clone ran
``make signoff-parity JOBS=8 NUM_CORES=8`` at that commit on the same build.

clean-06 (commit 4355fe2): release 1.3
--------------------------------------

Clean-06 cloned commit ``4355fe2`` beside the working tree, linked ``build/`` to an empty cache
folder and ran ``make signoff JOBS=8 NUM_CORES=8``. It ran for 104 minutes, beside the local CI
run, a ``--release`` sign-off of the development build and the rebuild of release 1.2, and ended
with exit status 0::

    ECO: 31 SRAM pin buffers more than 60 um from their pins, 30 moved beside them
    ECO: 0 SRAM pins over 95% of their limits after routing round 1
    worst slack max 0.336
    worst slack min 0.083
    ...
    PASS  mutants      2 of 2 items passed, 916 s
    PASS  drc          3 of 3 items passed, 2279 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  power        5 of 5 items passed, 145 s
    PASS  ir           2 of 2 items passed, 272 s

The shift simulation passed 16 of 16 chains (371 or 372 flops), the four-state check 4 of 4,
the result register check (+1.333 ns, parity bit +1.844 ns), the clock report, the hold report
(no endpoint under 50 ps, the least +0.083 ns) and the views' read-back. Every figure of the
sign-off equals that of the development build rel13-01 except those of the queue run, whose
``queue_blocks`` case was added after it (61 full-queue stalls against 49), and the control
mutants, 19 of 20 caught against 18, since the new case catches control mutant 106. The
figures and targets are in ``release_1_3.rst``.

``signoff run signoff/manus_ra.toml --release`` on the clean-06 database, run in the clone after
``make signoff`` on 6 threads, also passed::

    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

clean-07 (commit 7389b8a): release 1.2 rebuilt
----------------------------------------------

Clean-07 cloned the repository beside the working tree, checked out ``7389b8a``, linked
``build/`` to an empty cache folder and ran ``make signoff JOBS=8 NUM_CORES=8``, which builds
release 1.1, repeats the release 1.2 ECO on it and signs off both side by side. It ran beside
clean-06's last checks and its ``--release`` run.

Release 1.1 was signed off again with clean-04's figures (setup +0.243 ns, hold +0.079 ns,
750,940 um2, 80.0 mW)::

    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 failed as recorded in clean-05, with the open items of that commit::

    FAIL  electrical   19 of 28 items passed, 170 s
            fail fanout/shift/slow_1p08V_125C: 1 pins over; worst place18268/X 9 (at most 8)
    OPEN  slack        54 of 57 items passed, 171 s
    OPEN  antenna      0 of 1 items passed, 64 s
    PASS  drc          3 of 3 items passed, 1954 s
    SIGNOFF FAIL manus_ra_parity (not signed off): 27 passed; failed: electrical, record; open: antenna, slack; not applicable: rebuilt, levels, faults

The ECO repeated at this commit routed the patch differently from clean-05, whose release 1.2
stage had been stopped and run again on the same build. The parity flop missed setup by
2.930 ns in ``func`` and 1.313 ns in ``shift`` and ``capture`` (clean-05: 3.127 and 1.511 ns). The
ninth load on the tap of bit 23 fails the fanout limit in every mode; the pending row of that
commit names ``fanout/func/*`` only, so the ``shift`` and ``capture`` items fail rather than stay
open. ``runs/signoff.csv`` at that commit has no ``manus_ra_parity`` figures, so ``record`` fails.

clean-08 (commit 4355fe2): release 1.3 rebuilt
----------------------------------------------

Clean-08 cloned the repository beside the working tree, checked out ``4355fe2``, linked
``build/`` to an empty cache folder and ran ``make signoff JOBS=8 NUM_CORES=8`` (91.5 minutes,
beside development runs of release 1.4). The exit status was 0, and every figure equals
clean-06's: setup +0.311 ns, hold +0.083 ns, 81.2 mW and 1.18% of IR drop on the functional
workload, 25.1 mW and 0.39% on the shift workload::

    PASS  drc          3 of 3 items passed, 1978 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on the same database: 16 of 16 chains in the shift simulation,
the result register at +1.333 ns with the parity bit at +1.844 ns, the clock report
(``clk_core`` skew 0.493 ns slow and 0.229 ns fast), the hold report, and the views with their
read-back.

clean-09 (commits f4dd9d7 and 6252595): release 1.4, first full build
---------------------------------------------------------------------

Clean-09 cloned ``f4dd9d7``, the first commit with the clock gates, linked ``build/`` to an empty
cache folder and ran ``make signoff JOBS=8 NUM_CORES=8``. A stop of the machine ended it in
detailed routing. The clone was then brought to ``6252595``, whose changes touch no stage's
inputs, and the same command resumed from global routing (139 minutes in all for the second
part, beside other runs). Sign-off failed on setup and on ``record``, whose figures are release
1.3's::

    FAIL  slack        56 of 57 items passed, 343 s
            fail setup/func/slow_1p08V_125C: -0.36165 ns (at least 0), freeze_group[2]$_DFF_PN0_/Q to u_alloc.s5_has[1]$_DFFE_PN0N_/D; 20 of 13150 endpoints miss, by 2.229 ns in all
    PASS  drc          3 of 3 items passed, 2246 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL manus_ra (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, the power goal among them: 49.6 mW on the functional workload
against 68.0 mW (release 1.3: 81.2 mW), with 0.72% of IR drop, and 30.7 mW with 0.52% on the
shift workload. The shift simulation passed 16 of 16 chains on the final netlist, the
four-state check 4 of 4, and the result register +2.364 ns with its gate's enable at +2.415 ns.
The clock report failed at the slow corner in ``func``::

    FAIL  clk_core                      5756 registers  skew 0.620 ns  insertion 2.812 to 3.433 ns, mean 3.171 ns

The make stopped there, so the hold report and the views were run afterwards on the same
database with ``make -k hold-report views``: the hold report found no endpoint under 50 ps
(the least +0.094 ns), and the views passed their read-back.

All 20 setup misses start at ``freeze_group[2]``, which drives 431 loads through a chain of 15
buffers that global placement built from the register's place at the east end of its loads.
The path read +0.47 ns on the CTS database with placement parasitics, -0.166 ns after detailed
routing, +0.405 ns after the ECO's repair, and -0.362 ns after the ECO's full reroute. The skew
comes from the four group gates' trees, whose mean arrivals lay up to 0.25 ns apart, while no
shift group spread over more than 0.417 ns at the slow corner. Both are addressed in the flow
by commits 1f44c2d (a fanout tree for that register, and setup repair in each of the ECO's
routing rounds) and 0a5322c (buffers ahead of the earlier group gates), described in
``release_1_4.rst``.

clean-12 (commit 0a5322c): release 1.4 with the fanout tree and the group balance
---------------------------------------------------------------------------------

Clean-12 cloned ``0a5322c`` beside the working tree, linked ``build/`` to an empty cache folder
and ran ``make signoff JOBS=8 NUM_CORES=8`` (169 minutes, beside a CI run and trials). The ECO
started from -0.559 ns (``u_count_lane3.reached[4]`` from ``u_block.block_threshold[2]``),
repaired and rerouted twice, the second time for two SRAM pins over 95% of their limits, and
ended at +0.279 ns of setup and +0.093 ns of hold on its own extraction. The sign-off::

    FAIL  electrical   25 of 28 items passed, 321 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _28633_/A2 2.522 ns (at most 2.507), _28631_/Y 2.522 ns (at most 2.507)
    PASS  slack        57 of 57 items passed, 323 s
    PASS  drc          3 of 3 items passed, 2414 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       30 of 35 items passed, 0 s
    SIGNOFF FAIL manus_ra (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Setup and hold pass in every mode and corner (+0.279 ns and +0.097 ns). The ``electrical``
failure is one net 15 ps over its slew limit, and ``record`` fails because
``runs/signoff.csv`` holds release 1.3's figures. Power is 49.7 mW against the 68.0 mW goal,
with 0.76% of IR drop. The shift workload drew 30.7 mW with 0.52% of IR drop, and both power
checks passed. The shift simulation passed 16 of 16 chains on the final netlist, the four-state
check 4 of 4, and the result register +2.343 ns, with its gate's enable at +2.395 ns. The clock
report failed at the slow corner in ``func`` (``clk_core`` 0.632 ns), so the make stopped
before the hold report and the views. The hold report was then run separately on the same
database (no endpoint under 50 ps in any mode, the least +0.097 ns), and so was the spare
inventory script (a free clock leaf for each of the 46 spare flops, the farthest 771 um away).
The views were not written. Both misses stand in ``signoff/pending``, and
``runs/release_1_4.rst`` gives their causes.

clean-13 (commit 249869d): release 1.4 with the ECO's branch delay and slew repair
---------------------------------------------------------------------------------

Clean-13 cloned ``249869d`` beside the working tree, linked ``build/`` to an empty cache folder
and ran ``make signoff JOBS=8 NUM_CORES=8``. The stages up to the routed database took 56
minutes. The ECO's first phase read 0.634 ns of ``clk_core`` spread on the routed extraction
and put two ``sg13g2_buf_1`` ahead of ``clock_gate_184`` (0.209 ns) and one ahead of
``clock_gate_202`` (0.126 ns), for 0.478 ns. It then rerouted four times and stopped with an
error (``SRAM pins over 95% of their limits after three more rounds of routing``), since an SRAM
pin stayed over 95% of its limit::

    ECO: 1 SRAM pins over 95% of their limits after routing round 4
    ECO:   load u_count_p3.u_macro/B_DOUT[31]
    ECO: worst setup 0.250 ns after routing round 4
    ECO: clk_core arrivals 3.045 to 3.533 ns, spread 0.488 ns after routing round 4

``B_DOUT[31]`` sits on the top edge of ``u_count_p3``, 2 um inside the core's east edge. The
step that moves a far pin buffer beside its pin asked for a row that reaches a cell width past
the pin on both sides, which no row there does, so each new buffer stayed where the placer put
it, north of the channel blockage: 364 um away and 66.9 fF on the pin after round 2, against
64 fF. The slot test also asked for one hard blockage to hold the slot and its margins, which
the blockages cut by earlier pin buffers no longer do. Commit da66052 accepts a row that reaches
the pin and a slot that the blockages cover together; on round 2's database the buffer moved to
19 um from the pin. The make failed (rc 2) after 201 minutes, and no sign-off ran.

clean-14 (commits da66052 and b147720): release 1.4 signed off
---------------------------------------------------------------

Clean-14 cloned ``da66052`` beside the working tree and linked ``build/`` to an empty cache
folder. It copied clean-13's results, logs, objects and reports of the flow up to the routed
database, whose inputs are the same at both commits, and ran ``make signoff JOBS=8
NUM_CORES=8``, which built the ECO stage and everything after it (123 minutes). It did not
start from an empty build folder. The ECO's first phase repeated clean-13's (three branch
buffers, spread 0.634 to 0.478 ns), moved all 46 far SRAM pin buffers beside their pins and
rerouted twice, the second time for ``u_spare_rec`` ``B_ADDR[1]`` at over 95% of its slew limit.
It ended with no SRAM pin over 95%, no slew or load violator, +0.002 ns of setup and 0.467 ns of
``clk_core`` spread on its own extraction. The sign-off failed only on the pending rows that the
run had closed::

    FAIL  electrical   28 of 29 items passed, 254 s
            fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row manus_ra:electrical:slew/*/slow_1p08V_125C: remove the row
    PASS  drc          3 of 3 items passed, 2206 s

The project's own checks passed on the same database: shift simulation 16 of 16 on the final
netlist, four-state check 4 of 4, result register +2.329 ns with its gate's enable at
+2.368 ns, clock report at both corners in ``func`` and ``shift`` (``clk_core`` 0.467 and
0.206 ns, shift groups at most 0.439 ns, gate enables +0.510 ns setup and +0.267 ns hold), hold
report in every mode and corner (no endpoint under 50 ps, the least +0.098 ns), and the views
with their read-back. ``signoff run --record`` with every check but ``drc``, ``lvs``,
``mutants``, ``gatesim`` and ``equiv`` wrote ``runs/signoff.csv`` from the same database, and
commit ``b147720`` holds it with ``signoff/pending`` emptied. That record ran beside the first
sign-off's DRC, so the first sign-off's ``record`` check, which ran last, read the new file and
passed. The floorplan check on the placed database (``flow/check_floorplan.py``) gave 0
failures: 41 spare islands with every register within 147 um of one, chains of 371 and 372
flops, every functional gate within 33 um of its registers' centre.

The same clone then pulled ``b147720`` and ran ``make signoff JOBS=8 NUM_CORES=8`` again, which
left the ECO's results as they were and ran the sign-off and the project's checks (41 minutes).
It gave SIGNOFF PASS on the functional workload, the kit's extra DRC rules and ``record``
included::

    PASS  electrical   28 of 28 items passed, 217 s
    PASS  drc          3 of 3 items passed, 1964 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

and on the shift workload (power 30.7 mW, IR 0.52%), and every project check passed with the
figures above (make exit 0). Beside it, ``signoff run signoff/manus_ra.toml --release -j 8`` on
the same database gave SIGNOFF PASS (30 passed, 18 minutes), with ``signoff/pending`` empty.

clean-15 (commit b147720): release 1.4 from an empty build folder
-----------------------------------------------------------------

Clean-15 cloned ``b147720``, linked ``build/`` to an empty cache folder and ran ``make signoff
JOBS=8 NUM_CORES=8`` (159 minutes, beside other runs). The flow and the ECO repeated clean-14's
steps exactly: three branch buffers (spread 0.634 to 0.478 ns), all 46 far SRAM pin buffers
moved beside their pins, two routing rounds. It gave SIGNOFF PASS on the functional workload,
the kit's extra DRC rules and ``record`` included, so every recorded figure matches clean-14's
within the record's tolerance::

    PASS  lvs          12 of 12 items passed, 737 s
    PASS  drc          3 of 3 items passed, 1894 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

and on the shift workload (30.71 mW, IR 0.52%). The figures read from the reports equal
clean-14's to the last digit: power 49.72 mW, setup +0.002 ns, hold +0.098 ns, cell area
795,123 um2, functional IR 0.76%. The project's own checks passed with clean-14's figures: shift
simulation 16 of 16 on the final netlist, four-state check 4 of 4 on the RTL (the check that
``b147720`` runs), result register +2.329 ns and its gate +2.368 ns, clock report (``clk_core``
0.467 and 0.206 ns, shift groups at most 0.439 ns), hold report (least +0.098 ns, no endpoint
under 50 ps) and the views with their read-back (make exit 0). ``signoff run
signoff/manus_ra.toml --release -j 8`` on the same database gave SIGNOFF PASS (30 passed, 25 minutes, beside two other runs).

clean-16 (commits fae7896, abb13cd and dfaf82d): release 1.5 signed off
-----------------------------------------------------------------------

Clean-16 cloned ``fae7896``, the mended RTL, linked ``build/`` to an empty cache folder and ran
``make eco JOBS=8 NUM_CORES=8`` (synthesis to the ECO's final database). It then pulled
``2b16c8e`` and ran ``make signoff``; the commits between change tests and documents only, so no
stage of the flow ran again. The sign-off failed only on ``record``, whose figures were release
1.4's, and the clock report failed on shift group 1 (0.647 ns at the slow corner, the APB
registers late against those of ``u_core_gate1``; ``runs/release_1_5.rst``, section Closure).

At ``abb13cd`` the ECO balances shift group 1, and ``make eco`` built the ECO stage again on the
same routed database (63 minutes): two buffers on ``u_core_clock_mux``'s test input, spread
0.626 to 0.444 ns, two routing rounds, +0.253 ns of setup and a group 1 spread of 0.470 ns on
its own extraction. ``signoff run --record`` with every check but ``drc``, ``lvs``, ``mutants``,
``gatesim`` and ``equiv`` wrote ``runs/signoff.csv`` (every one of those checks passed), and
commit ``dfaf82d`` holds it. The same clone then pulled ``dfaf82d`` and ran ``make signoff
JOBS=8 NUM_CORES=8`` (48 minutes), which left the ECO's results as they were::

    PASS  drc          3 of 3 items passed, 2106 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

The shift workload passed (29.9 mW, IR 0.46%), and every project check passed (make exit 0):
shift simulation 16 of 16 and the four-state check 5 of 5 on the final netlist, result register
+2.326 ns, clock report (``clk_core`` 0.483 and 0.225 ns, shift groups at most 0.470 ns), hold
report (least +0.065 ns, no endpoint under 50 ps) and the views with their read-back.
``signoff run signoff/manus_ra.toml --release -j 8`` on the same database gave SIGNOFF PASS
(30 passed, 20 minutes). The build inputs of ``fae7896`` and ``abb13cd`` are those of
``dfaf82d`` stage by stage; clean-17 built them from an empty build folder.

clean-17 (commits abb13cd and dfaf82d): release 1.5 from an empty build folder
------------------------------------------------------------------------------

Clean-17 cloned ``abb13cd``, linked ``build/`` to an empty cache folder and ran ``make signoff
JOBS=8 NUM_CORES=8`` (146 minutes, beside other runs). While its flow was still routing, the
clone pulled ``dfaf82d``, whose changes from ``abb13cd`` are the record and documents only, so
the sign-off read release 1.5's ``runs/signoff.csv``. The ECO printed clean-16's lines exactly,
and the sign-off gave::

    PASS  drc          3 of 3 items passed, 2058 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the shift workload passing too. Of the 150 figures in its report, all but the RTL
simulation's run time equal clean-16's, and the clock and hold reports' lines are the same. The
project's own checks passed (make exit 0). ``--release`` was not run on this database; clean-16
ran it on an identical one.
