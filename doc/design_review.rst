Manus-RA design review
======================

The plan was reviewed before design work against the requirements alone, and again after the
fixes of each round, by working concrete cases through it cycle by cycle and recomputing its
budgets. Each row gives the failing case, its severity, the fix or the reason for none, and the
run that covers it. Runs named ``test=...`` are runs of the top-level testbench
(``tb/manus_ra_tb.sv``), and their cases come from ``model/make_cases.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Plane 0 fails columns 100 and 1500 on every page. A record's R2 write of word 12 lands in
       the cycle in which the record after next reads word 12, the read is undefined, and
       column 100 is counted again until plane 0 is retired for one column.
     - high
     - The bypass covers every write not landed before the read, including the one landing in
       its cycle, and a read that meets a write on one word is dropped.
     - ``test=collide``
   * - 2
     - Blocks of 256 records: the scan started at +3 and cleared each word after S5, so the
       buffer was busy until +264 while the block after next wanted it from +257, and the
       ingress lost 6 to 8 cycles every second block.
     - high
     - Slice 0 is read in the cycle after the last R0 with the last writes forwarded, each word
       is cleared two cycles after its read, and a word read but not cleared reads as zero.
     - ``test=hidden``, stall and notice figures
   * - 3
     - A spare assigned at slice 250 of block N after N+1 counted the column and N+2 began:
       the notice read the wrong buffer and one tally set mixed N+1 and N+2, so N+1 retired a
       plane that resolving in order keeps.
     - high
     - One tally set per buffer, notices to the block recording behind the scan, final-window
       flags corrected by the allocator.
     - ``test=notice``
   * - 4
     - A one-record block after a full block waited for the solver and got its verdict 520
       cycles after its record, and a run of blocks with a spare in slice 255 drifted to +272.
     - high
     - Clean blocks skip the scan, the ``last`` gate starts every block's scan on time, and the
       final-window flags make the retire mask ready in the cycle after the last allocation.
     - ``test=latency``, verdict latency figure
   * - 5
     - Only the core tree had shift-group gates, so APB flops pulsed on every ``test_clk`` edge
       and every chain holding them failed to shift.
     - high
     - The APB flops form part of group 1, with their own gate on the same phase enable,
       balanced to that group's core branch, and lockup latches between the trees.
     - shift simulation through every chain on the final netlist
   * - 6
     - A core reset between dies cleared the core's copy of the configuration and nothing sent
       it again, and without a reset the next die inherited counters and has-spare bits.
     - high
     - A die start, on START and after every core reset, clears every memory and fetches the
       configuration before ``rec_ready`` rises.
     - ``test=dies``, ``test=reset_traffic``
   * - 7
     - A core reset cleared the readback data while the APB side still saw the acknowledge, so a
       bad-block read returned zero without error, and an APB reset during a fetch mixed
       programmed and default fields.
     - medium
     - Each side sees the other's reset through a synchronizer, and crossing data sit in hold
       registers that their own reset does not clear.
     - ``test=reset_handshake``
   * - 8
     - An early SRAM clock of 0.3 to 0.4 ns grew to 0.56 ns at the slow corner, which with a
       0.27 ns flop spread broke the 0.6 ns skew limit, and left address hold at -0.07 ns at the
       fast corner.
     - high
     - SRAM clocks at the flops' latency, delay cells on about 700 SRAM inputs, the rest of the
       8% hold-buffer limit kept for shift.
     - hold at both corners and the hold-buffer share from the routed design
   * - 9
     - Four counter macros (2,811 um) and the turned bad-block table (191 um) left 147 um of a
       3,150 um core for 117 pins, three halos and a channel.
     - high
     - ``u_badblock`` moves to the middle band at the east edge, and the floorplan script checks
       each row's width against the core.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The record port is registered, so it cannot refuse a ``last`` record that arrives while a
       scan runs. A one-record block after a full block then waits about 520 cycles for its
       verdict.
     - high
     - ``rec_ready`` is gated at the pins by ``rec_data[53]`` and a registered last-allowed
       flag, within 1.48 ns from pin to pin.
     - ``test=latency``, and the port budget in sign-off timing
   * - 2
     - A full spare queue stopped the scan after its buffer had been promised to the records of
       the block after next, which then overran the uncleared words.
     - high
     - One freeze stops the solver, the clears, the notices and R0 to R3 together.
     - ``test=queue``
   * - 3
     - A START during a running die cleared the memories while spare words of the previous die
       were queued, so they were lost or mixed with the new die.
     - high
     - The die start drains every completed block and result before it clears, and
       ``STATUS.STARTING`` shows it.
     - ``test=dies``
   * - 4
     - The notice of slice 249 and the final-window write of slice 250 met on port B of
       ``u_spare_rec`` in one cycle.
     - medium
     - Every ``u_spare_rec`` write goes through one register issued one cycle after S5, and the
       record path bypasses that register.
     - ``test=notice``, collision assertions in ``ra_record``
   * - 5
     - Whether a plane late-retired in mid-scan still takes counters and spares in later slices
       was undefined.
     - medium
     - The retire mask formed at block end governs the whole scan, and a late retirement changes
       only the verdict and the table.
     - ``test=notice`` (late-retirement case)

Third review
------------

This review took the second review's fixes (the combinational ``last`` gate, the freeze, the
drain at die start, the verdict-order queue for clean blocks, the has-spare write register and
the retire mask formed at the first S5) and worked cases through them. The figures of finding 1
follow from the spare queue's fill and its drain of one word a cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``SPARES`` = 16, ``res_ready`` always high. In one block, slices 30 and 31 assign eight
       spares each (group 0, 16 columns) and slices 32 to 47 one each (group 1). An eight-entry
       spare queue then holds up to 15 pending slices and freezes for 9 cycles. The ingress
       stalls 9 cycles beyond the notices, and the verdict comes at +274, over the 270 bound.
     - high
     - The spare queue holds 32 slice entries, so it fills only while ``res_ready`` is low
       (a cycle model peaks at ``SPARES + 1``).
     - ``test=latency`` (spare-burst case at ``SPARES`` = 24, this pattern and then whole
       pools, ingress stalls no more than the notices, latency 265), and a stress run at
       ``SPARES`` 12, 16 and 24 outside the testbench
   * - 2
     - Blocks of 256 to 260 records back to back keep a counter read at S1 or a write-back at S5
       in every cycle, so a COUNTER_DATA read that waits for a cycle without either never
       completes and ``apb_pready`` stays low until the records pause.
     - medium
     - The readback reads port B of the selected counter macro in a cycle without a write-back
       to it, and the lane registers the word.
     - ``test=apb`` (counter reads meeting heavy write-back, then every counter in use)
   * - 3
     - The plan let the S1 and R1 captures run during a freeze while S2 and R2 hold. In
       the first frozen cycle the read issued in the cycle before overwrites the slice or record
       already captured, which is lost.
     - medium
     - Every capture holds during a freeze, and no read is issued on a frozen port, since the
       macro keeps its output until the next read.
     - ``test=queue``
   * - 4
     - The gate lets a clean block's ``last`` record pass whenever the verdict-order queue has
       room, but whether the ``last`` record itself fails is not known at the pins. After a full
       block, a one-record block whose record has bit count 100 is taken at cycle 1 as clean,
       cannot start its scan before +258, and gets its verdict about 520 cycles after the
       transfer.
     - medium
     - The gate applies to every ``last`` record. A clean one-record block after a scanned block
       then waits up to 255 cycles at the pins, which the throughput rule allows.
     - ``test=latency`` (one-record blocks after full blocks)
   * - 5
     - The block-end budget put the verdict at +265. With blocks of 256 records back to back and
       spares in slices 247, 248 and 249 of block N, the three notices take N+1's R0 slots -1, 0
       and +1, its ``last`` reaches R0 at +4, and its verdict comes at +268.
     - low
     - None in the design, since the bound of 270 holds. The budget in the Manus-RA
       specification (section Budgets) now counts these notices.
     - ``test=latency`` (notice-edge case, latency exactly 268)

Fourth review: the R3 tally stage
---------------------------------

After run route-02 the tally update moved from R2 into a new stage R3, with the final-window
correction taking the step that waits at R3 (see the microarchitecture note, section Notices and
final window). The review worked these cases through the RTL and the specification and ran the
testbench with probes on the tallies that the retire compares read, against the single-stage
design:

* a final-window decision at S5 in cycle ``t`` against a record of the same column at R2 in
  ``t - 2``, ``t - 1``, ``t`` and ``t + 1``, in both sets, slices 250 to 255
* a notice and a record step for one set and group in consecutive cycles
* a freeze in the cycle in which a step waits at R3, one cycle earlier and later, for 1, 2 and 5
  cycles, and freezes from a full spare queue
* a set's clear, and a die start, with a step at R2 or R3
* the retire compares at S4 and S5 of slice 0 with blocks of exactly 256 records back to back
  and the latest notice of the previous scan one slot before the last record
* the 9-bit range of a tally

In every case the compares read the same tallies in the same cycles as before, and no tally
exceeded 256 or wrapped. The margin between a block's last step and its S4 compare is now one
cycle instead of two.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - No testbench run freezes while a step waits at R3: over the 12 runs the freeze meets a
       waiting step in 0 cycles, although ``test=queue`` freezes 29 times. The claim that one
       freeze holds R0 to R3 together is therefore untested.
     - low
     - None in the design. A case in which the block behind a scan with a full spare queue
       counts a column in nearly every record gives 134 to 335 such cycles.
     - ``test=queue`` (case ``queue_tally``, in which each of 19 freezes holds a step at R3,
       1,254 cycles in all)

Fifth review: the S7 pool write and the final-window mask
---------------------------------------------------------

After run route-03 the pool entries moved from S6 to a new stage S7, and the final-window
slices' assigned mask was formed from the registered union and prefix counts only (see the
microarchitecture note, section Solver). The review worked these cases through the RTL and ran
the testbench at ``SPARES`` 24 and 12, with assertions in a copy of ``ra_alloc`` that the
final-window mask equals the shared one whenever it is used (4,080 such cycles a bench pass, 0
failures) and that every pool entry equals the one that the S6 write would have given:

* a POOL read captured in the cycle of the S7 write, one cycle before and one cycle after
* two slices of one group in a row, one at S7 and the next at S6
* a freeze of 1 or 2 cycles with an assigning slice at S6, and a freeze while its entries wait
  at S7
* a die start with an entry waiting at S7
* a final-window slice at S5 together with ``s5_first``, which the slice decode rules out

Every case held. An entry is written once in a die, since the free count only falls between die
starts, and a read in the cycle of its write returns 0.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The testbench reads the pools only at idle checkpoints, so no POOL read meets an entry
       waiting at S7. The promise that an entry reads as 0 or its final value is then held only
       by the assertions above, outside the testbench.
     - low
     - None in the design. POOL reads during a running die, timed to the spares that the model
       assigns, would reach S7.
     - ``test=apb`` (case ``pool_read``, with POOL reads throughout the die, 24 of them taken
       in the S6 or S7 cycle of their entry)

Release 1.1 review: hand-off of release 1.0
-------------------------------------------

Release 1.0 was read as a chip team reads a block at hand-off, for what a fix after tape-out,
the kit's full rule deck and the chip's own flows would need from it. The RTL is unchanged by
every fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fix after tape-out needs one gate more in the result path. Release 1.0 has no spare
       cell in its base layers, so the fix must be made in every layer.
     - medium
     - 43 islands of spare gates and scan flops on a 240 x 170 um grid over the logic and at
       the result path, the APB registers and the allocator, inputs tied and outputs open (see
       the integration notes, section Spare cells).
     - floorplan check in CI (mix, ties, share, reach, no spare on a chain), the spare
       inventory of ``make views``, run clean-04
   * - 2
     - The sign-off configuration set ``extra_rules = false``, so the kit's extra DRC rules had
       never run on the block, and a marker of theirs would not have failed sign-off.
     - medium
     - The setting is removed, so every sign-off run checks the extra rules.
     - run drc-extra-01 (release 1.0 database, 862 rules, no marker, 1,547 s on 8 threads), run
       clean-04
   * - 3
     - The functional power window held the configuration, the die-start clear and the drain as
       well as the 9,434 record cycles, so the signed-off drop (1.07%) was the mean over 11,980
       cycles and below the record stream's own. The bound of 1.36% given for the stream rested
       on the SRAM energy staying within the stream, which the measured window does not bear
       out (14.8 mW of SRAM power in the stream against 9.5 mW over the whole run).
     - low
     - The bench's window runs from the first record to the last verdict.
     - run ir-window-01 (release 1.0 database: 79.9 mW, 1.13%), run clean-04
   * - 4
     - A chip flow that reads the Liberty models for supply connectivity found ``VDD`` and
       ``VSS`` as plain input pins and no related supply on any signal pin.
     - low
     - Each corner's model gets ``pg_pin`` groups for ``VDD`` and ``VSS``, a voltage map and
       ``related_power_pin`` and ``related_ground_pin`` on every signal pin and bus
       (``flow/liberty_supply.py``).
     - the views' read-back of ``make views``, which fails on a model without them, run
       clean-04

Release 1.2 review: result parity as a metal-only change
--------------------------------------------------------

The plan for release 1.2 was read against the requirements and the release 1.1 documents, RTL
and sign-off configuration, and cases were worked through the change. Three faults were shown.
The release 1.2 runs are recorded in ``runs/parity.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every D net of the result register is ``load ? next : Q`` with the hold term behind
       ``res_ready``, which arrives 3.8 ns after the clock. A tree of 29 XOR stages on those
       nets takes 3.7 to 4.2 ns at the slow corner before any of the release 1.1 logic, and no
       cell can be resized.
     - high
     - The taps are the loaded word ahead of the hold select, found by evaluating each D cone
       with the hold term at 0, and the tree ends in a spare ``mux2`` on the hold term with the
       flop's Q on its hold input. The RTL takes the same form. The fix does not close timing:
       the loaded word itself reaches the taps 5.1 to 6.4 ns after the clock, and three choices
       of taps and tree missed setup by 2.9 to 3.8 ns, so release 1.2 is not metal-only at
       120 MHz.
     - the ECO's timing at every corner (runs parity-01 to parity-03), the equivalence check of
       its sign-off (passed), ``signoff/pending``
   * - 2
     - ``res_data[29]`` is constant in release 1.1 and has no port buffer. Driven from the
       flop's Q, it fails the electrical check and loads Q with the pin wire and the next chain
       flop.
     - medium
     - A spare ``buf_2`` of the ``result_out`` island drives the pin, and the tie that drove it
       is cut from the pin net.
     - the electrical check of the ECO's sign-off (passed)
   * - 3
     - A per-group scan enable does not exist. The only per-group signal is the shift-phase
       enable, which is high outside shift, so a flop with ``SCE`` on it loads its chain
       neighbour in functional mode.
     - high
     - ``SCE`` joins a net of the ``scan_en`` tree, like every chain flop.
     - the equivalence check of the ECO's sign-off (passed), the shift simulation of the ECO's
       netlist (16 of 16 chains)

Release 1.3 review: result parity in all layers
-----------------------------------------------

The plan for release 1.3 was read against the requirements, release 1.2's record and the egress
RTL, model and documents, and cases were worked through the change. The stored-parity and
head-register scheme held in normal traffic, multi-column slices, resolve writes, a full queue,
holds and reset. Two faults were shown, and three lesser points were carried by the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a cycle between a push and the head register holding the entry, and the spare
       select and take still on ``spare_count``, a push into an empty queue sends the spent
       head entry (mask 0) with a matching parity, advances the head and loses the pushed
       entry. A push in the cycle of the last column's take with one entry left does the same.
     - high
     - The head register has its own valid bit, which the spare select and the take use, and a
       pushed entry that becomes the head is written straight into the head register, so no
       cycle is added. ``spare_count`` serves only the freeze and ``idle``.
     - ``make egress-bench``: cases ``push_empty`` and ``push_last_take``, each word against the
       release 1.1 queue and the order model, and ``head_valid`` against ``spare_count`` every
       cycle; ``make broken-rtl``: ``stale_push`` and ``push_last_take`` fail the egress bench
       and the top bench's ``queue`` and ``workload`` runs
   * - 2
     - CI runs release 1.2's patched model test and bench, and ``make signoff`` its ECO and
       sign-off. The patches do not apply to the release 1.3 egress RTL, so CI and
       ``make signoff`` would fail, and the ECO looks for the ``res_data[29]`` tie.
     - high
     - The parity targets leave ``ci`` and ``signoff`` with ``signoff/manus_ra_parity.toml``, its
       pending rows and the patches. The generic metal-only scripts stay in ``eco/`` under new
       names, and release 1.2 is built from commit 7389b8a.
     - CI and the clean ``make signoff`` of run clean-06
   * - 3
     - Release 1.2's tree served a 28-input parity (27 XOR units of 37 spare cells, 45 spares
       in all), not a 22-input one, and ``res_data[29]`` stayed in the constant-output
       allowance, which would pass a parity bit stuck at a constant.
     - low
     - The integration notes record the spare-mix finding. ``res_data[29]`` leaves the
       allowance in ``signoff/manus_ra.toml``.
     - the structure check of clean-06's sign-off
   * - 4
     - The model has no cycles, so a delay from push to the first spare word would show only in
       the bench's word order, and the queue sizing would change (peak 26 of 32).
     - low
     - No cycle is added, so the word order and the sizing table of the microarchitecture note
       are unchanged.
     - the 12 top bench runs on every word; the egress bench compares each cycle with the
       release 1.1 queue

Release 1.4 review: clock gating for power
------------------------------------------

The plan for release 1.4 was read against the requirements, the release 1.3 RTL's enables, the
scan stitch and the clock and hold reports, and cases were worked through the change. The push
and pool enables settle early in the cycle (registered S6 and S7 signals and ``spare_tail``),
the crossing hold registers are gated on synchronizer outputs, an asynchronous reset behind a
gate acts as it did behind the hold mux, and the power goal is within reach with about 3,150
mostly idle flops gated. Two faults were shown, and three lesser points were carried by the
plan:

* The result register's check also times the enable pins of its gates, which ``res_ready``
  reaches against an earlier clock.
* Banks that load in almost every cycle (record pin register, running tally count,
  ``current_free``) stay as muxes.
* The scan step selects the functional gates by name, since the group gates and the APB gate
  must keep their test enable low.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``clockgate`` makes one gate for each clock and enable, however many flops share it.
       ``!freeze_group[1]`` enables about 456 flops (``u_record`` R1 to R3, ``u_scan`` S1 and
       S2, ``u_count_lane1`` S3 to S5) from the west counters to the north centre. Kept whole in
       the group split, such a bank moves up to 455 flops across a cut, which gives groups of
       about 1,940 and 1,030 flops and chains of about 485 and 258 against 372, where 5% is
       about 18 flops. Split by flop under one gate, the flops in the other group pulse in the
       gate's phase and the stagger is lost.
     - high
     - The flop stays the unit of the split. After it, the stitch gives each gate one instance
       for every shift group of its flops, and more where they spread over 300 um, each clocked
       from its group gate and placed at its flops' centre (integration notes, section Release
       1.4 clock gates). The freeze-enable banks stay as muxes by the bank rule.
     - run clean-09 (313 gates and 249 clones, chains of 371 or 372 flops, the floorplan check
       with every functional gate in one group and within 34 um of its registers' centre, the
       shift simulation 16 of 16 on the placed netlist and on the final netlist), run clean-12
       (the floorplan check and the clock report), run clean-14 (the floorplan check on its
       placed database, the clock report, the shift simulation 16 of 16 on the final netlist)
   * - 2
     - Release 1.3's ``clk_core`` skew is 0.493 ns at the slow corner. A gated flop passes one
       ``sg13g2_slgcp_1`` stage more than a free flop (0.26 to 0.36 ns slow, 0.12 to 0.17 ns
       fast, from the kit's Liberty), and the tree builder balances gated against free branches
       to 270 to 330 ps at about 17,000 cells, so a skew of about 0.76 ns is to be expected.
     - high
     - The plan had the flow equalize gated and free latency, by padding the free leaf nets of
       each group after the tree or by one gate stage for every register. As built, the tree
       builder's own latency balancing does it (173 delay buffers on ``clk_core`` in clean-09),
       and the flow adds no padding below the group gates. The four group gates' trees still
       came out up to 0.25 ns apart in mean arrival, and clean-09 read 0.620 ns of ``clk_core``
       skew after routing, so the flow now puts buffers ahead of the earlier group gates after
       the tree until each group's mean arrival meets the latest group's. The clock report walks
       through the functional gates, gives the gated and free mean arrival under each group
       gate, and runs on the CTS database of every development run.
     - clock report on clean-09's CTS database with placement parasitics, an estimate
       (``clk_core`` 0.517 ns slow and 0.237 ns fast, shift groups at most 0.400 ns, gated and
       free means within 0.06 ns, hold buffers 4.42%), and on its final database (0.620 ns
       slow, failed), run clean-12 with the group balance (clock report at both corners and
       every group: ``clk_core`` 0.632 ns slow, which fails, and 0.255 ns fast, shift groups at
       most 0.480 ns, gated less free between -0.122 and +0.046 ns; hold report in shift, no
       endpoint under 50 ps), where nine registers behind one gate arrived 0.15 ns early after
       routing; run clean-14 with the ECO's branch delay (``clk_core`` 0.467 ns slow and 0.206 ns
       fast, shift groups at most 0.439 ns, gated less free between -0.117 and +0.047 ns; hold
       report in every mode, no endpoint under 50 ps). Closed.

Release 1.5 findings: the APB reset into the fetch
--------------------------------------------------

Two faults were found in release 1.4 after its sign-off, by working cases through the reset
paths and by reading what ``make signoff`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``apb_rst_core_n`` falls at any point of a ``clk_core`` cycle, since the flops of
       ``u_apb_reset_in_core`` are cleared straight from ``presetn``. The die-start state
       machine branched on it in FETCH, RELEASE and REFETCH, and ``free_load`` carried it to the
       free counts and to the configuration bank's gate enable. A die assigns all 24 spares of
       group 7, and START is written. ``presetn`` falls inside the setup and hold window of the
       edge that ends FETCH: the three state flops can choose REFETCH and RELEASE separately, so
       RUN can follow without ``free_load``, and each configuration flop can take the old value
       or the snapshot. The die then runs with ``free[7]`` at 0 and retires every plane with
       one new failing column of group 7, with READY at 1.
     - high
     - The core reads the APB reset through ``u_block.u_apb_reset_view``, two flops on
       ``clk_core``, and the APB side raises ``cfg_ack`` one ``pclk`` cycle after the snapshot,
       so that a snapshot taken as the reset asserts is never latched. The crossing entries of
       both resets name only their synchronizer flops.
     - ``make reset-data`` (fails on the unmended fetch with 226 reset reads, passes on release
       1.5), ``make fetch-reset`` (351 trials on release 1.5; it passes release 1.4's RTL too),
       run clean-16. The tool's ``crossings`` check cannot show this case (``signoff/pending``).
   * - 2
     - ``make signoff`` ran the four-state reset check on the RTL, so the 562 functional clock
       gates, their latches without reset and the stitched chains of the delivered netlist were
       never simulated from reset. The netlist path of the check took only cells with ``df`` in
       their names and skipped every latch without saying so.
     - medium
     - ``make signoff`` runs the check on the ECO stage's ``6_final.v``, and the check classes
       every cell by the kit's model and fails on a cell that it cannot class.
     - release 1.4's ECO netlist (clean-15, 5 of 5; a copy with one reset tied off fails all
       five control outputs), run clean-16

Release 1.6 findings: antennas at the SRAM pins
-----------------------------------------------

One fault was found in release 1.5's layout after its sign-off, by running the kit's antenna deck
on the final GDS with a driver or diode counted only from the metal that joins it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The sign-off tool's ``antenna`` check runs ``check_antennas``, which sees of an SRAM only
       the values in its LEF. Two address inputs of ``u_bitmap1_p23`` (``B_ADDR[6]`` and
       ``A_ADDR[4]``) reach their drivers only above Metal3, and with the SRAM's own wire and
       gate their summed metal stands at 246.5 and 242.5 times the gate area on Metal3, against
       200. An input of ``u_block.bad_word[4]`` stands at 200.8 on Metal4, where the router reads
       it under 200. Each such gate can be damaged while the wafer is processed.
     - high
     - A diode in the halo beside each of the 2,468 SRAM inputs and beside each of the 368 cell
       inputs that an SRAM drives, before global routing and again in each ECO round; after
       detailed routing, a diode beside each cell input at 80% of the limit or more.
     - ``make antenna-gds`` in ``make signoff`` (fails on release 1.5's layout, run antenna-01).
       The tool's ``antenna`` check cannot show this case (``signoff/pending``).
