Parity ECO runs: release 1.2 on the release 1.1 layout
======================================================

Release 1.2 adds ``PARITY`` (bit 29 of both result words) with spare cells only, on the final
database of release 1.1 as ``make`` rebuilds it (commit 7e0382d's flow, rebuilt in this session
with the same figures as clean-04: setup +0.243 ns at ``u_block.table_capture[14]``). The ECO is
``make parity`` (``eco/layout.mk``). Timing in this record is the slow corner in ``func`` with
5% derates, read with ``eco/parity_timing.tcl`` on the ECO's own extraction. It gives the same
+0.243 ns as sign-off on the release 1.1 database.

Taps on the release 1.1 database
--------------------------------

``eco/parity_patch.py`` finds the hold term by evaluating every D cone of the result register
with the Liberty functions. The root of ``res_ready``'s cone that gives D = Q at 1 and frees D of
Q at 0 is ``_06140_`` (an ``o21ai``). The net that zeroes bits 27:20 when it is 1 is the word
select ``net18661`` (verdict ready). With the hold term at 0, each of bits 19:0 is one net (or
the NAND of two, bit 11), and each of bits 27:20 is one or two nets gated by the word select.
The high bits' parity is therefore masked by a ``nor2`` on the word select before it joins the
rest. The timing of the taps on the release 1.1 database, before any spare was chosen:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock arrival at the result register (mean)
     - 3.08 ns
   * - taps of bits 19:0 (loaded word, after the word select)
     - 8.02 to 9.49 ns, that is 4.9 to 6.4 ns after the clock
   * - taps of bits 27:20 (spare word only)
     - 6.69 to 8.24 ns
   * - required at the parity flop's D
     - 10.65 ns

The late bits come from the spare queue's 32 to 1 read mux. Its select is decoded from
``spare_head`` and fanned out through chains of up to eight ``buf_1`` from placement repair, which
take it from 4.1 to 7.6 ns, and a ``buf_1`` then drives each bit's 150 fF wire to the result
register (0.8 ns). For a tree of two-input XOR gates with 0.30 ns a stage, no wire, and the hold
mux at 0.30 ns, the best tree for these arrivals (combining the two earliest inputs each time)
ends at -0.04 ns. Each real stage between islands 100 to 300 um apart took 0.3 to 1.3 ns. Taps
ahead of the word select were tried as well: synthesis merged the select into the verdict and
spare muxes of every bit but bit 11, so no bit but that one separates into two taps.

Three choices of taps and tree
------------------------------

Each attempt was routed with every other net held and timed on its extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Taps
     - Tree
     - Depth
     - Setup at the parity flop (ns)
     - Worst path
   * - parity-01
     - first nets ahead of the hold select
     - earliest node paired with the partner and unit that give the earliest output
     - 7
     - -2.901
     - ``spare_head[0]`` to ``_53134_`` (9.23 ns), then ``xnor2`` 0.72, ``o21ai`` on 85 fF 1.29,
       ``xor2`` on 70 fF 0.85 ns
   * - parity-02
     - as parity-01
     - the two earliest nodes always paired (Huffman order)
     - 7
     - -3.172
     - ``spare_head[0]`` to ``_53891_`` (8.99 ns), then an ``xnor2`` on 91 fF 1.28 ns at the
       top of the tree
   * - parity-03
     - each tap taken ahead of its buffers
     - as parity-01
     - 9
     - -3.800
     - the tap ``_34525_`` (a ``nor4``) took 96 fF of new wire and 2.11 ns

Parity-03 also shows the hazard of deeper taps: an internal gate of the release 1.1 logic
that gains a long wire slows its own path. A fourth build, with taps that stay below Metal5
(parity-04), gave -3.324 ns and broke four ``u_egress.spare_index`` endpoints by up to
-0.160 ns through the extra load on the word select. All four miss by far more than any
placement of the spares can recover, so release 1.2 is not metal-only at 120 MHz, and the
three setup items of ``manus_ra_parity`` stand in ``signoff/pending``. The function and the
clock are kept. ``make parity`` builds the parity-01 choice, which misses least.

Routing with held nets
----------------------

The patch's nets (every net whose pins changed, 114 to 116 of them) lose their wires and are
routed in a scratch session read from the DEF, where every other net is turned into special
wiring shape for shape (``eco/parity_route.py``), on Metal2 to Metal4. Two kinds of marker were
met, and both are handled by releasing the held nets that they name, which are then routed
with the patch:

* Pins of the patch whose access was covered by a held wire left shorts that the router could
  not mend (18 to 21 markers in the first route of every attempt, 12 to 15 nets released over
  three to four routes).
* The router holds regular wires to fewer rules against special wiring. The sign-off of
  parity-04 found 18 Metal2 spacing markers and one short (``net18255`` against the tap
  ``net18497`` at ``_40003_``), which the scratch route had not reported, and the same short in
  LVS. ``eco/parity_check.py`` now reads the spliced database back with every net regular and
  runs the router's checker around the patch. Releasing the held nets in its markers for a new
  route of the whole patch did not converge (19, then 21 markers in the first clean-05 build),
  so the nets in the markers are now routed again alone on the spliced DEF, with every other net
  held. In clean-05 that took three passes: 19 markers, then 1, then none.

In parity-04 four of the patch's nets (taps on bits 11, 21, 24 and 26) and one released net had
Metal5 wires in release 1.1, and in clean-05 seven (six taps and the word select) and one
released net, so Metal5 and Via4 change. The parity-04 sign-off also showed two antenna
violations on long Metal3 runs of rerouted nets (ratios 290 and 213 against 200). A trial of
the global router's jumper repair (``repair_antennas -jumper_only``) in the scratch session, with
margins of 10 and 80% and with Metal5 open, found none of them, and they stayed after detailed
routing, so the step was not kept.

Not checked
-----------

* The attempts' timing is ours (``eco/parity_timing.tcl``), not sign-off's. Sign-off of
  parity-04 read -3.324 ns, equal to ours.
* No attempt moved the parity flop, which the plan places in the ``result_out`` island.

clean-05: the ECO of the release 1.2 build
------------------------------------------

``make signoff-parity JOBS=8 NUM_CORES=8`` at commit ``f2a0cf4``, on the clean-05 build of
release 1.1, took the parity-01 choice of taps and tree (``--tree partner``, first taps). The
tree came out one level deeper than in parity-01 (8), since the last unit of each tree is now
chosen with the polarity that the root needs. The patch used 45 spares of 9 islands:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - ``xnor2``, ``xor2``
     - 10, 7
   * - ``oai21`` with ``nand2``, ``aoi21`` with ``nor2`` (XNOR and XOR)
     - 6 and 6, 4 and 4
   * - ``nand2`` and ``or2`` for two-tap bits, ``nor2`` for the word-select mask
     - 3 and 1, 1
   * - ``mux2`` (hold), ``sdfrbpq_1`` (parity flop), ``buf_2`` (pin)
     - 1, 1, 1

By island: ``result_out`` 15, ``x06_y0`` 6, ``x06_y1`` 6, ``x04_y1`` 5, ``x05_y1`` 5,
``result_queue`` 3, ``x03_y1`` 3, ``x04_y2`` 1, ``x05_y2`` 1. The flop's ``CLK`` went to
``clknet_leaf_158_core_clock_g1_regs`` (4 loads before, arrival 3.086 ns against the result
register's mean of 3.076 ns), ``RESET_B`` to ``net20375`` and ``SCE`` to ``net23163``, and the
flop sits in chain 4 between ``u_egress.verdict_retired[7]`` and ``u_count_lane0.reached[5]``.
The tie ``_68481__2`` that drove ``res_data[29]`` lost its pin net. Routing took 114 nets of the
patch, 18 released held nets and 32 nets of the checker's markers, all on Metal2 to Metal4::

    markers: 19 in 586 -29 2017 698 um
    nets to route again: ...
    markers: 1 in 586 -29 2017 698 um
    nets to route again: 2: _05631_ _06547_
    markers: 0 in 586 -29 2017 698 um

Sign-off of ``manus_ra_parity`` on that database::

    FAIL  antenna      0 of 1 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  frozen       10 of 10 items passed, 147 s
    FAIL  electrical   19 of 28 items passed, 174 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst place18268/X 9 (at most 8)
    OPEN  slack        54 of 57 items passed, 175 s
            fail setup/func/slow_1p08V_125C: -3.1275 ns (at least 0), u_egress.spare_head[0]$_DFFE_PN0P_/Q to spare_result_out_flop_0/D
    PASS  routing      6 of 6 items passed, 350 s
    PASS  gatesim      24 of 24 items passed, 529 s
    PASS  lvs          12 of 12 items passed, 561 s
    PASS  drc          3 of 3 items passed, 1977 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for manus_ra_parity: run once with --record, and commit it
    SIGNOFF FAIL manus_ra_parity (not signed off): 27 passed; failed: antenna, electrical, record; open: slack; not applicable: rebuilt, levels, faults

The antenna and fanout misses were listed in ``signoff/pending`` after this run (commit
``7389b8a``), so a run at that commit would give them as open.

The fanout miss is the tap of bit 23 (``net18251``), which had 8 loads in release 1.1; the patch
does not yet check its taps against the fanout limit. Parity-04 took that tap ahead of its
buffer and had no such miss. The project's own checks on the ECO database passed: shift
simulation 16 of 16 chains (chain 4 with 367 flops), the four-state check on the patched RTL
(4 of 4) and on the ECO netlist (5 of 5, every ``res_data`` bit known after each reset), the
clock report (``clk_core`` 0.504 ns slow, group 1 0.470 ns), the hold report (no endpoint under
50 ps) and the views' read-back, with the inventory marking the 45 spares ``used``.
