Manus-RA runs
=============

Every run that decided something has a record beside this table. Timing is the slow corner
(1.08 V, 125 C) in the ``func`` mode with 5% derates, estimated from placement unless the stage
says otherwise. Hold is the fast corner. Area is standard cells, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-01
     - e90ccfd
     - global placement
     - -0.394
     - -7.81
     - -0.55
     - not run
     - not run
     - 465,000
     - ``place_01.rst``
   * - place-02a
     - b56aba2
     - detailed placement
     - -0.746
     - -44.28
     - -0.456
     - not run
     - not run
     - 586,764
     - ``place_02.rst``
   * - place-02b
     - 7e4a457
     - detailed placement
     - -0.357
     - -4.44
     - -0.447
     - not run
     - not run
     - 650,568
     - ``place_02.rst``
   * - route-01
     - b56aba2
     - GDS, full sign-off
     - -0.402 (sign-off)
     - -5.98
     - -0.168 (slow, SRAM pin)
     - 0
     - 0 (main decks)
     - not recorded
     - ``route_01.rst``
   * - route-02
     - 6cd8306
     - GDS, full sign-off
     - -0.763 (sign-off)
     - -28.44
     - -0.053 (fast, scan input)
     - 0
     - 0
     - 741,547
     - ``route_02.rst``
   * - place-03
     - 37eace3
     - detailed placement
     - -0.285
     - -0.41
     - -0.185
     - not run
     - not run
     - 656,149
     - ``place_03.rst``
   * - route-03
     - 37eace3
     - global route (stopped in detailed route)
     - -0.293 (global route)
     - -6.0
     - met with 0.15 ns margin (global route)
     - 0
     - not run
     - not recorded
     - ``route_03.rst``
   * - route-04
     - e9d6bf4
     - GDS, full sign-off
     - -0.085 (sign-off)
     - -0.285
     - met (all modes and corners)
     - 0
     - 0
     - 725,958
     - ``route_04.rst``
   * - route-05
     - e9d6bf4
     - GDS, full sign-off
     - -0.395 (sign-off)
     - -2.44
     - met (all modes and corners)
     - 0
     - 0
     - 727,860
     - ``route_05.rst``
   * - route-06
     - 63c73c6
     - GDS, timing and electrical checks
     - -0.007 (sign-off)
     - -0.007
     - met (all modes and corners)
     - 0
     - not run
     - not recorded
     - ``route_06.rst``
   * - route-06 ECO
     - 7f7f714
     - GDS, full sign-off, SIGNOFF PASS
     - +0.159 (sign-off)
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 736,429
     - ``route_06.rst``
   * - clean-01
     - fc0d6aa
     - ``make signoff`` from a clean checkout; SIGNOFF FAIL on ``record`` only
     - +0.159 (sign-off)
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 736,429
     - ``clean.rst``
   * - clean-02
     - b889090
     - ``make signoff`` from a clean checkout; SIGNOFF PASS on both workloads, release 1.0
     - +0.159 (sign-off)
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 736,429
     - ``clean.rst``
   * - route-07
     - 6509afc
     - GDS and ECO (spare islands); sign-off not run
     - -0.210 (ECO extraction)
     - not recorded
     - +0.075
     - 0
     - 0 (router)
     - not recorded
     - ``route_07.rst``
   * - route-08
     - 1635613
     - GDS and ECO; full sign-off failed on ``antenna`` and ``electrical``
     - +0.233 (sign-off)
     - 0
     - +0.054 (fast)
     - 0
     - 0 (router)
     - 748,351
     - ``route_08.rst``
   * - clean-03
     - 1a0c499
     - ``make signoff`` from a clean checkout; SIGNOFF FAIL on ``electrical`` (two SRAM pins)
     - +0.231 (sign-off)
     - 0
     - +0.054 (fast)
     - 0
     - 0 (extra rules included)
     - 748,516
     - ``clean.rst``
   * - clean-04
     - 7e0382d
     - ``make signoff`` from a clean checkout; SIGNOFF PASS on both workloads and ``--release``,
       release 1.1
     - +0.243 (sign-off)
     - 0
     - +0.079 (fast)
     - 0
     - 0 (extra rules included)
     - 750,940
     - ``clean.rst``
   * - parity-01
     - 8f33f96 (``--tree partner``)
     - parity ECO routed with held nets; timed on its extraction
     - -2.901 (parity flop)
     - -2.901
     - not timed
     - 0
     - not checked
     - 750,940
     - ``parity.rst``
   * - parity-02
     - 8f33f96 (``--tree huffman``)
     - the same
     - -3.172 (parity flop)
     - -3.172
     - not timed
     - 0
     - not checked
     - 750,940
     - ``parity.rst``
   * - parity-03
     - 8f33f96 (``--tap-point ahead-of-buffers``)
     - the same
     - -3.800 (parity flop)
     - -3.800
     - not timed
     - 0
     - not checked
     - 750,940
     - ``parity.rst``
   * - parity-04
     - 8f33f96 (``--tap-point below-metal5``)
     - parity ECO to GDS, full sign-off of ``manus_ra_parity``: SIGNOFF FAIL
     - -3.324 (sign-off)
     - -6.55
     - +0.079 (fast)
     - 0
     - 17 (M2.b), 19 router markers
     - 750,940
     - ``parity.rst``
   * - clean-05
     - 8f33f96 to f2a0cf4
     - ``make signoff`` from a clean checkout; release 1.1 SIGNOFF PASS on both workloads;
       release 1.2 stage rerun at f2a0cf4
     - +0.243 (sign-off, release 1.1)
     - 0
     - +0.079 (fast)
     - 0
     - 0 (extra rules included)
     - 750,940
     - ``clean.rst``
   * - rel13-01
     - 9216fb7 to 4355fe2
     - release 1.3 to GDS, full sign-off: every check passed but ``record``, then recorded
     - +0.311 (sign-off)
     - 0
     - +0.083 (fast)
     - 0
     - 0 (extra rules included)
     - 764,318
     - ``release_1_3.rst``
   * - clean-06
     - 4355fe2
     - ``make signoff`` from a clean checkout; release 1.3 SIGNOFF PASS on both workloads
     - +0.311 (sign-off)
     - 0
     - +0.083 (fast)
     - 0
     - 0 (extra rules included)
     - 764,318
     - ``clean.rst``, ``release_1_3.rst``
   * - clean-07
     - 7389b8a
     - ``make signoff`` from a clean checkout of release 1.2; release 1.1 SIGNOFF PASS,
       release 1.2 SIGNOFF FAIL (electrical, record; antenna and slack open)
     - -2.930 (sign-off, parity flop); +0.243 (release 1.1)
     - not read
     - +0.079 (fast)
     - 0
     - 0 (extra rules included)
     - 750,940
     - ``clean.rst``
   * - clean-08
     - 4355fe2
     - ``make signoff`` from a clean checkout of release 1.3; SIGNOFF PASS, figures equal to
       clean-06
     - +0.311 (sign-off)
     - 0
     - +0.083 (fast)
     - 0
     - 0 (extra rules included)
     - 764,318
     - ``clean.rst``
   * - cts-01
     - f4dd9d7 (before the group gate centring)
     - clock tree of release 1.4 in the development build; clock report only
     - +0.051 (flow, after repair)
     - not read
     - +0.150 (flow margin)
     - not routed
     - not run
     - 790,071
     - README open items
   * - clean-09
     - f4dd9d7, resumed at 6252595
     - ``make signoff`` of release 1.4's first full build; SIGNOFF FAIL (slack, record), clock
       report failed on ``clk_core`` skew (0.620 ns)
     - -0.362 (sign-off)
     - not read
     - +0.094 (fast)
     - 0
     - 0 (extra rules included)
     - 793,428
     - ``clean.rst``, ``release_1_4.rst``
   * - clean-12
     - 0a5322c
     - ``make signoff`` from a clean checkout of release 1.4; SIGNOFF FAIL (electrical: one net 15 ps over its slew limit; record),
       clock report failed on ``clk_core`` skew (0.632 ns)
     - +0.279 (sign-off)
     - 0
     - +0.097 (fast)
     - 0
     - 0 (extra rules included)
     - 795,326
     - ``clean.rst``, ``release_1_4.rst``
   * - clean-13
     - 249869d
     - ``make signoff`` from a clean checkout of release 1.4 with the ECO's branch delay and slew
       repair; the ECO stopped after four routing rounds (an SRAM pin buffer that could not move
       beside its pin), no sign-off
     - +0.250 (ECO's own extraction)
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``clean.rst``
   * - clean-14
     - da66052, then b147720
     - ``make signoff`` on clean-13's routed database (ECO onward); SIGNOFF FAIL on the stale
       pending row alone, then after the record at b147720 SIGNOFF PASS on both workloads and
       ``--release``, release 1.4
     - +0.002 (sign-off)
     - 0
     - +0.098 (fast)
     - 0
     - 0 (extra rules included)
     - 795,123
     - ``clean.rst``, ``release_1_4.rst``
   * - clean-15
     - b147720
     - ``make signoff`` from a clean checkout of release 1.4 and an empty build folder; SIGNOFF
       PASS on both workloads, project checks pass, ``--release`` PASS; every figure equal
       to clean-14's
     - +0.002 (sign-off)
     - 0
     - +0.098 (fast)
     - 0
     - 0 (extra rules included)
     - 795,123
     - ``clean.rst``
   * - clean-16
     - fae7896 to dfaf82d
     - ``make eco`` from an empty build folder on the mended RTL; the clock report failed on shift
       group 1 (0.647 ns); ECO again with the shift group step at abb13cd; ``make signoff`` at
       dfaf82d: SIGNOFF PASS on both workloads, project checks and ``--release`` pass, release 1.5
     - +0.282 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - 0 (extra rules included)
     - 786,018
     - ``clean.rst``, ``release_1_5.rst``
   * - clean-17
     - abb13cd, then dfaf82d
     - ``make signoff`` from an empty build folder, the release 1.5 record pulled before the
       sign-off; SIGNOFF PASS on both workloads, project checks pass; figures equal to clean-16's
     - +0.282 (sign-off)
     - 0
     - +0.065 (fast)
     - 0
     - 0 (extra rules included)
     - 786,018
     - ``clean.rst``
   * - antenna-01
     - 1219ba2
     - ``make eco`` from an empty build folder (release 1.5's flow); the kit's antenna deck with a
       driver or diode counted only from the metal that joins it found 28 markers on 6 gates of
       the final GDS (two SRAM inputs at 246.5 and 242.5, one flop input at 200.8); sign-off not
       run
     - +0.253 (ECO's extraction)
     - 0
     - not read
     - 0
     - not run
     - not read
     - ``release_1_6.rst``
   * - antenna-02
     - 5ab2ced
     - flow from the floorplan on antenna-01's synthesis, with 2,836 macro diodes; the strict
       deck found one scan input at 200.9 on the ECO's GDS; SIGNOFF FAIL on ``drc`` alone (16
       NW.b markers between ECO pin buffers and their diodes)
     - +0.293 (sign-off)
     - 0
     - +0.054 (fast)
     - 0
     - 16 NW.b
     - 802,444
     - ``release_1_6.rst``
   * - antenna-03
     - 29d0ffa, 9546a79
     - ECO on antenna-02's routed database with the three-site clearance and the near-limit
       diodes; strict deck: no marker; SIGNOFF PASS on both workloads, ``--release`` PASS, project checks pass; release 1.6
     - +0.133 (sign-off)
     - 0
     - +0.068 (fast)
     - 0
     - 0 (extra rules included)
     - 802,758
     - ``release_1_6.rst``
