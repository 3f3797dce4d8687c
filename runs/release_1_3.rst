Release 1.3: result parity in the RTL
=====================================

Release 1.3 moves the spare queue's head entry into a head register beside the result register
and keeps a parity bit with every queue entry, so that ``PARITY`` (bit 29) is loaded with its
word from registers and a short XOR. Only ``rtl/ra_egress.sv`` changes. The block was built
again with the release 1.1 floorplan, outline, pins, grid, spare rule, flow settings and ECO,
at a pinned 8 threads.

Runs
----

* rel13-01 is the development build, ``make eco`` and then ``make signoff`` in the working tree,
  with the RTL of ``9216fb7`` and the flow of ``0e6b8c3``. No later commit up to ``4355fe2``
  changes the RTL, the constraints or a flow stage's inputs. Its sign-off passed every check but
  ``record``, whose figures were those of release 1.1, and was then recorded with
  ``signoff run --record``. ``signoff run signoff/manus_ra.toml --release`` then passed on its
  database (30 checks, the main DRC deck in 982 s on 6 threads).
* clean-06 cloned ``4355fe2`` beside the working tree, linked ``build/`` to an empty cache folder
  and ran ``make signoff JOBS=8 NUM_CORES=8`` (``runs/clean.rst``): SIGNOFF PASS on both
  workloads, every own check passed, and every figure equal to rel13-01's but those of the
  extended queue run. ``--release`` then passed on its database as well. The figures below
  hold for both runs.

Result register
---------------

Every D pin of the result register keeps more than the 0.25 ns asked, at the slow corner in
``func`` with the 5% derates (``make result-slack-place`` on the placed database with estimated
wires, ``make result-slack`` on the final database with the ECO's slow extraction)::

    parasitics: estimated from placement
    result register: worst setup 1.341 ns at u_egress.res_data[3]$_DFFE_PN0P_/D
    parity bit: setup 1.844 ns

    parasitics: .../eco/eco_after_slow.spef
    result register: worst setup 1.333 ns at u_egress.res_data[3]$_DFFE_PN0P_/D
    parity bit: setup 1.844 ns
    ok  every result register D pin has at least 0.250 ns

Both worst paths start at ``res_ready``, whose 3.8 ns budget reaches the register through the
load select and its four buffers; the parity bit's path leaves that tree after the first
buffer. The spare word itself now comes from the head register, so the read mux that cost
release 1.2 its timing no longer reaches the result register. Its paths end at the head
register instead, whose worst at the typical and fast corners again starts at ``res_ready``
(``head_block``, +2.018 and +2.848 ns); at the slow corner none of the head register's pins is
among the five worst endpoints below.

Worst endpoints
---------------

The five worst setup endpoints at the slow corner in ``func`` (sign-off's setup report)::

    0.3362  u_badblock.u_macro/A_DOUT[27] -> u_block.table_capture[27]
    0.3438  u_badblock.u_macro/A_DOUT[17] -> u_block.table_capture[17]
    0.3637  u_badblock.u_macro/A_DOUT[14] -> u_block.table_capture[14]
    0.4067  rec_data[53] -> rec_ready
    0.4072  u_alloc.current_free[3] -> u_record.tally[215]

The bad-block table read binds as in release 1.1 (+0.243 ns there). The worst ``shift`` and
``capture`` endpoint is ``u_apb.budget[13]`` from ``apb_paddr[6]`` (+0.311 ns, against +0.752 ns
in release 1.1): in those modes the APB inputs are timed on ``test_clk`` with 4.0 ns of input
delay, and this input carries three hold delay cells (1.98 ns). It was not traced further.

Cost
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.1
   * - ``ra_egress`` alone, Yosys ``synth -flatten``, ``dfflibmap`` and ``abc`` on the slow library
     - 4,815 cells, 102,059 um2, 1,270 flops
     - 4,505 cells, 97,759 um2, 1,194 flops
   * - synthesized netlist (``synth_cells``), registers
     - 41,938; 5,943
     - 40,308; 5,867
   * - final standard-cell area, placed cells
     - 764,318 um2; 44,278
     - 750,940 um2; 42,489

The RTL adds 75 flops: a parity bit in each of the 32 spare entries, two in each of the 4
verdict entries and the 35 bits of the head register. The take no longer writes the mask and
index back into the array, which saves the write decode of the head entry. The unit synthesis
was run on both files beside clean-06, outside the flow, so its cell counts compare the two
files with each other and not with the flow's netlist.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
     - Release 1.1 (clean-04)
   * - Setup, ``func``, slow, typical, fast
     - +0.336, +0.827, +1.069 ns
     - +0.243, +0.908, +1.121 ns
   * - Setup, ``shift`` and ``capture``, slow, typical, fast
     - +0.311, +1.044, +1.286 ns
     - +0.752, +1.125, +1.338 ns
   * - Hold, ``func`` and ``capture``, slow, typical, fast
     - +0.219, +0.156, +0.083 ns
     - +0.159, +0.114, +0.079 ns
   * - Hold, ``shift``, slow, typical, fast
     - +0.410, +0.234, +0.133 ns
     - +0.419, +0.203, +0.079 ns
   * - Skew within ``clk_core``, slow and fast (clock report)
     - 0.493, 0.229 ns
     - 0.501, 0.248 ns
   * - Skew within shift groups 0 to 3, slow
     - 0.075, 0.299, 0.185, 0.186 ns
     - 0.162, 0.467, 0.167, 0.070 ns
   * - Hold buffers
     - 731 cells, 1.56% of cell area
     - 785 cells, 1.71%
   * - Utilization (sign-off's ``utilisation_pct``), die
     - 53.74%, 3,480 x 870 um
     - 53.28%, the same
   * - Scan chains
     - 16 of 371 or 372 flops, shift simulation 16 of 16
     - 16 of 366 or 367 flops, 16 of 16
   * - Spare cells
     - 975 in 44 islands, 11,344 um2, every register within 147 um of an island
     - 955 in 43 islands, 11,111 um2, within 144.9 um
   * - Static IR, functional (typical corner)
     - 1.18% (14.1 mV) at 81.2 mW
     - 1.14% (13.7 mV) at 80.0 mW
   * - Static IR, shift
     - 0.39% (4.7 mV) at 25.1 mW
     - 0.39% (4.6 mV) at 24.7 mW
   * - DRC with the extra rules, LVS, antennas
     - 0 markers; LVS passes (142,037 instances); 0 antenna violations, 49 diodes
     - 0 markers; LVS passes (140,077 instances); 0, 80 diodes
   * - Verdict latency, stalls beyond notices
     - 268 cycles at worst; -2
     - the same

The spare grid places an island over each 240 x 170 um cell of the grid that holds registers,
so the new placement gave one island more than release 1.1. The clock tree and the ECO were
run as in release 1.1; the ECO buffered 184 SRAM pins, moved 30 of the 31 pin buffers that lay
more than 60 um from their pins, and took setup from +0.218 to +0.336 ns and hold from
+0.041 to +0.083 ns on its own extraction before the final report.

Not checked
-----------

* The spare flops' distance to a clock leaf with a free load was not measured again.
* ``make egress-ref-check`` was run in the working tree, not in CI.
