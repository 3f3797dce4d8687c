Release 1.6: antenna diodes at the SRAM pins
============================================

Release 1.6 protects the SRAM inputs, and the cell inputs that the SRAMs drive, against the
antenna rule as the kit's deck measures it on the GDS, and adds that measurement to
``make signoff``. The RTL, floorplan, outline, pins, grid, spare rule, clock gates and constraints
are release 1.5's; the flow adds diodes before global routing and in the ECO. Release 1.6 is
commit 9546a79, signed off by run antenna-03.

.. image:: release_1_6_layout.png
   :alt: Routed layout of antenna-03

Fault
-----

The sign-off tool's ``antenna`` check runs ``check_antennas``, which sees of an SRAM only the
values in its LEF. The kit's antenna deck (``antenna.drc``) reads the GDS with the SRAMs' own
wires and gates, but it lifts a gate to the with-diode limit of 20,000 once any diode or driver
diffusion joins it on any layer. Run with a driver or diode counted only from the metal that
joins it, and with each layer's metal counted until one does (``tests/antenna/strict_deck.sh``
makes that deck from the kit's at run time), it found on release 1.5's layout (run antenna-01,
``make eco`` from an empty build folder at 1219ba2, whose flow is release 1.5's)::

    marker Ant.b_Metal3 in u_bitmap1_p23.u_macro at (2889.65, 765.77), ratio 246.5
    marker Ant.b_Metal3 in u_bitmap1_p23.u_macro at (2916.68, 770.22), ratio 242.5
    marker Ant.b_Metal4 in u_block.bad_word\[4\]$_DFFE_PN0P_ at (1893.13, 312.78), ratio 200.8
    FAIL antenna report: 28 markers on 6 gates in 5 rules

The first two are the gates of ``B_ADDR[6]`` and ``A_ADDR[4]`` of ``u_bitmap1_p23`` (two gates
each), whose routes reach their drivers only above Metal3; the SRAM's own wire on an input pin
takes up to 41% of the limit of 200. The third is a flop input that ``check_antennas`` reads
under 200. Each marker repeats on every higher layer, since the ratio is summed.

Fix
---

* **Diodes at the macros** (``flow/macro_diodes.tcl``). Before global routing
  (``flow/global_route_start.tcl``) each of the 2,468 SRAM inputs gets an ``sg13g2_antennanp``
  in the halo beside its pin, in the nearest free slot of the rows within 19 um, and the halo is
  cut around it. Slots lie on a grid of one diode width from the core's west edge and keep two
  sites from any other cell and from the halo's edge in their own and the neighbouring rows, and
  2 um from the macro. Each of the 368 cell inputs that an SRAM output drives gets a diode beside
  its cell, legalized with every other cell locked. Each diode records the pin that it protects;
  each ECO round joins it to that pin's net again where a buffer has gone in front of the pin, and
  adds diodes for new inputs that an SRAM drives (the ECO's output pin buffers).
* **Diodes near the limit** (``flow/eco.tcl``). After detailed routing in each ECO round,
  every cell input whose summed ratio on the routes is at 80% of its limit or more, without a
  diode or driver joined, gets a diode beside its cell, and those nets are routed again. In run
  antenna-02, which had the macro diodes alone, the deck found one such input at 200.9 on
  Metal4 (``u_alloc.free[0]``'s scan data input), which ``check_antennas`` read at 198.5; 46
  inputs read 80% or more there.
* **Check** (``make antenna-gds``, in ``make signoff``). The strict deck runs on the ECO stage's
  GDS on 8 threads, and ``tests/antenna/antenna_report.py`` fails on any marker, on a missing rule
  category, and on a value or line that it cannot read, and names the instance that holds each
  marker. ``make antenna-report-test`` (CI) runs it on made-up marker databases and checks that
  the deck differs from the kit's in its three lines and the script path alone.
* **Open item.** The row ``macro_antenna:antenna`` in ``signoff/pending`` (reason ``tool:``)
  says why the tool's check cannot show the fault; ``make antenna-gds`` stands in.

Runs
----

* **antenna-01** (``1219ba2``, release 1.5's flow): ``make eco JOBS=8 NUM_CORES=8`` from an
  empty build folder, then the strict deck on the ECO stage's GDS (11 minutes on 6 threads): 28
  markers on 6 gates, as quoted above. The ECO printed release 1.5's lines (39 of 40 far SRAM pin
  buffers moved, +0.253 ns after the second routing round). The sign-off was not run on it.
* **antenna-02** (``5ab2ced``): the flow from the floorplan on, with the macro diodes,
  reusing antenna-01's synthesis (same RTL and script). The route stage placed 2,836 diodes
  (2,468 in halo slots, 368 beside their cells), and the global router's repair then found 59
  violations against 89 in antenna-01. The ECO added 118 diodes for the inputs of its SRAM
  output buffers (27 in halo slots) and joined 164 diodes to their pins' new nets. On the route
  stage's GDS the strict deck found nothing; on the ECO's it found one scan data input::

      marker Ant.b_Metal4 in u_alloc.free\[0\]$_DFFE_PN0P_ at (1676.49, 187.78), ratio 200.9
      FAIL antenna report: 8 markers on 2 gates in 4 rules

  ``check_antennas -verbose`` read that input (``SCD``, net ``net20038``) at 198.49 on Metal4
  against 200, with its driver joined only on Metal5, and 46 cell inputs at 80% of the limit or
  more. The sign-off passed every check but ``drc``::

      FAIL  drc          3 of 4 items passed, 2366 s
              fail rule/NW.b: 16 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (3388.80, 159.58) ...

  Each marker lies between an ECO pin buffer fixed in a halo and the diode of its input, two
  sites (0.96 um) apart: with the N-well reaching 0.24 um past each cell's side, the wells stood
  0.48 um apart. None lies at a route-stage diode.
* **antenna-03** (``29d0ffa``): the ECO again on antenna-02's routed database, with the
  three-site clearance and the ECO's pass for inputs near the limit. On antenna-02's CTS
  database the three-site rule places the same 2,836 route-stage diodes, at the same places, as
  the two-site rule did, so the routed database stands for this commit's. The ECO
  repeated antenna-02's first steps (41 of 43 far SRAM pin buffers moved, 118 diodes added for
  the inputs of its output buffers, 27 of them in halo slots), and gave 50 diodes near the limit
  after the first routing round and 18 after the second, with none and two inputs left at 80% or
  more (``clock_gate_220/GATE`` at 173.2 and ``clock_gate_211_3/GATE`` at 188.5 on Metal3)::

      ECO: worst setup -1.102 ns after routing round 1
      ECO: worst setup 0.133 ns after routing round 2
      ECO: 0 pins over their slew or load limits after routing round 2

  The first round's miss is on the flow's constraints, which leave ``scan_en`` free, as in
  release 1.5. The pieces of ``make signoff`` then ran side by side on the same database, on the
  working tree of commit 9546a79 (the record of this run): ``signoff run --record`` on every
  check but the decks, the simulations and the record, then the full ``signoff run``, the shift
  workload's power and IR, ``--release``, and ``make shift-sim xcheck-final result-slack
  clock-report hold-report antenna-gds views``. The sign-off gave::

      PASS  drc          3 of 3 items passed, 2116 s
      PASS  record       35 of 35 items passed, 0 s
      SIGNOFF PASS manus_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

  with the shift workload's power and IR passing (29.90 mW, 0.46%) and ``--release`` giving
  SIGNOFF PASS (30 passed). Every project check passed: 16 of 16 chains, 5 of 5 four-state
  outputs on the final netlist, the result register, the clock and hold reports, the views with
  their read-back, and ``make antenna-gds``::

      ok antenna report: no marker in 31 rules

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (antenna-03)
     - Release 1.5 (clean-16)
   * - strict antenna deck on the final GDS
     - no marker in 31 rules (11 minutes on 8 threads)
     - 28 markers on 6 gates (antenna-01)
   * - antenna diodes in the final database
     - 3,121: 2,468 at SRAM pins, 486 at inputs that SRAMs drive, 68 near the limit, 99 from the
       router's repair
     - 105, from the router's repair (antenna-01)
   * - ``power_mw``, functional workload (clock, sequential, combinational, macros)
     - 48.38 (20.03, 10.74, 2.77, 14.85)
     - 48.36 (20.01, 10.74, 2.77, 14.85)
   * - setup, ``func``, slow, typical, fast (ns)
     - +0.133, +0.972, +1.169
     - +0.282, +0.960, +1.163
   * - setup, ``shift`` and ``capture``, slow (ns)
     - +0.428
     - +0.356
   * - hold, fast (ns)
     - +0.068; no endpoint under 50 ps in any mode or corner (hold report)
     - +0.065
   * - ``clk_core`` skew, slow and fast (ns)
     - 0.481, 0.233
     - 0.483, 0.225
   * - shift group skew, slow (ns)
     - 0.325, 0.411, 0.344, 0.353
     - 0.322, 0.470, 0.353, 0.362
   * - result register, D pins and gate enable, slow (ns)
     - +2.367, +1.337
     - +2.326, +1.457
   * - hold buffers
     - 4.93% (2,423 cells)
     - 5.03% (2,422 cells)
   * - shift workload power, IR
     - 29.90 mW, 0.46%
     - 29.89 mW, 0.46%
   * - functional IR
     - 0.69% (8.3 mV)
     - 0.69% (8.3 mV)
   * - cell area, placed cells, utilization
     - 802,758 um2; 42,285; 55.05%
     - 786,018 um2; 39,236; 54.48%

The worst setup path in ``func`` runs from ``u_record.r2_buffer`` to ``B_MEN`` of
``u_bitmap0_p23`` (+0.133 ns). The power figures use the SRAMs' typical views, which carry no leakage, so their macro part is an
estimate.

Not done
--------

* No run has built release 1.6 from an empty build folder; antenna-03 reused antenna-02's
  routed database, as above.
* ``make antenna-gds`` reads the final GDS only, and names the instance that holds a marked gate,
  not its net or pin.
* The near-limit pass runs once in each ECO round; the two inputs left at 80% or more after the
  second round were not given diodes, and the deck passes them.
