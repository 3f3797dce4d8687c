Core microarchitecture
======================

The clk_core side of Manus-RA is a record pipeline (``ra_ingress``, ``ra_record``) that
fills one of two bitmap buffers, and a solver pipeline (``ra_scan``, four ``ra_count_lane``,
``ra_alloc``) that scans the other buffer one slice per cycle. ``ra_block`` sequences blocks
and die starts, and ``ra_egress`` orders the results. Outcomes equal the sequential semantics
of the specification under any stall, freeze or result backpressure. This note gives the
cycle-level design and how each hazard is handled.

Cycle numbers below count from the cycle in which a block's ``last`` record sits in the pin
register (cycle 0).

Record path
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - pin
     - ``rec_data`` fields registered; page field dropped, reserved bits ORed into one flop
   * - decode
     - mark test (bit count >= BIT_THRESHOLD and nonzero), skid buffer of two entries
   * - R0
     - issue: bitmap word ``c/8`` of the recording buffer's pair macro and ``u_spare_rec``
       word ``c/8`` on port A
   * - R1
     - macro output captured in a register at the macro
   * - R2
     - merge bypasses, test the bit, write it with a bit mask on port B if it is new, decide
       the tally step (+1 if the column is new and has no spare, or a notice's count)
   * - R3
     - add the step to the tally of its set, plane and group, set the final-window flag

A record that marks nothing does not enter R1, so it costs no macro access. ``rec_ready`` is
registered and leaves room for the record in the pin register and one more in flight, so the
skid buffer never overflows.

Each R0 read is checked against the R2 stage, whose write lands at the end of the read's own
cycle. A read that meets that write on one word is dropped (the macro has no collision
handling) and the R2 record's merged word with its own bit takes its place. At R1 the record
checks the R2 stage once more, which by then holds the record directly ahead. The nearest
earlier writer of the word wins, so the merged word at R2 always holds every earlier record's
bit.

The has-spare lookup follows the same scheme with the allocator's write register (see
`Notices and final window`_). The write register carries the complete has-spare byte of its
word, so a dropped read is served from it without losing older spares. At R2 the record has
seen every spare decided at S5 up to the cycle before its R2.

Solver
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle (slice s)
     - Work
   * - S0
     - 2 + s
     - read the scanned buffer's two bitmap macros and ``u_spare_sol`` at word s
   * - S1
     - 3 + s
     - capture at the macros; read the four counter macros at word s
   * - S2
     - 4 + s
     - merge forwarded bits, clear bitmap word s on port B, carry bits to the lanes and the
       has-spare byte to the allocator
   * - S3
     - 5 + s
     - counter capture; per lane, saturating increment of failing columns and threshold compare
   * - S4
     - 6 + s
     - reached bits to the allocator; union, prefix counts and late candidates precomputed
   * - S5
     - 7 + s
     - allocation, free count, counter write-back with the nibble mask of failing columns of
       kept planes
   * - S6
     - 8 + s
     - ``u_spare_sol`` and ``u_spare_rec`` writes, notice, spare queue entry, column of each
       pool entry picked
   * - S7
     - 9 + s
     - pool entries written

The counters are read one cycle after the bitmaps, so their capture register holds the word
until S3 without a copy. Each lane carries the incremented word through S4 and S5, because the
retire mask that gates the write-back is first known at S5 of slice 0.

The free count of the slice entering S5 is kept in ``current_free``. When the next slice is in
the same group it takes the new count directly, so a group's update takes one cycle. Columns
of a slice are served lowest first: a column is assigned while its rank among the needing
columns is below the free count. The first pool index of the slice is the group's budget minus
``current_free``. At S6 each of the ``SPARES`` entry positions picks its column from the
slice's assigned mask and first index, so only one set of index decoders is needed for all
eight groups, and at S7 the group's entries are written. The S7 register was added after run
route-03, where the pick and the write in one cycle from S6 to the 8 x ``SPARES`` pool
registers were among the worst paths at global route (-0.31 ns). Pool readback returns an entry as 0 or its final
value either way.

The final-window slices (250 to 255) are never a block's first slice, so their assigned mask
for the tally correction is formed from the registered union and prefix counts only. Formed
from the shared mask, the correction also carried the path from the retire compare of slice 0
(``s5_buffer`` to the tally registers, about 50 levels) that can never be taken with it.

From slice 1 on, the retire mask is known at S4, so the union over planes, the prefix counts
and the per-plane late candidates are registered ahead of S5. Only slice 0 forms them in S5
from the mask of that same cycle.

Scan start and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

Slice 0 is read in the cycle after the ``last`` record's R0 (cycle 2). The block's last two
records may still be writing: the one at R2 lands in the read's own cycle and the one at R1
one cycle later. S0 compares both with its word. A hit at R2 drops the read and takes that
record's merged word with its bit; a hit at R1 ORs its bit into the data. Slices 0 and 1 are
the only ones affected.

The scanned word is cleared on port B at S2. The next block in the same buffer (the block
after next) starts recording no earlier than cycle 258, while the last clear lands at cycle
259. Its R0 reads therefore treat a word at S1 or S2 of the scan as zero and drop the read if
the clear lands in that cycle. All of its writes come after the last clear.

Retire decision
~~~~~~~~~~~~~~~

The retire mask of a block is formed at S5 of its slice 0, which is one cycle after the
previous block's last S5 when scans run back to back. Tallies and free counts of groups 0 to 6
are final one cycle earlier and are compared at S4. Group 7 is compared at S5, after the
previous scan's final-window correction has landed. The mask is registered as ``kept_q`` and
governs counters, allocation and late retirement for the whole scan. The block's tally set and
flags are cleared in the same cycle.

A late retirement is recorded when a kept plane reaches the threshold in a column that has no
spare and finds the pool empty. The accumulated mask is final at the last S6.

Notices and final window
------------------------

When S5 of slice s (cycle t) assigns spares, the recording block may already have counted the
new spare columns. Two mechanisms correct its tallies.

- Slices 0 to 249: a notice takes the R0 slot of cycle t + 1 and the waiting record is held for
  that cycle. The notice reads word s of both pair macros of the recording buffer and, at R2,
  subtracts per plane the assigned columns whose bits are set. Records whose R2 was at t or
  earlier counted and have landed, so the raw word is right. If the read meets the R2 write of
  t + 1, the R2 record's merged word without its own bit is used, because that record already
  knows the decision. Records behind the notice know it too and are not bypassed.
- Slices 250 to 255 (columns 2000 to 2047, all in group 7): notices would reach R0 after the
  next buffer's block has started, so each tally set keeps a flag per plane and column, set
  when a record's step is added at R3. At S5 the allocator subtracts, from group 7 of both
  sets, the assigned columns whose flag is set or whose record's step waits at R3. A record
  at R2 in that cycle has not yet seen the decision; it does not count a column that the
  decision spares, which leaves the tally as if it had counted and been corrected.

The allocator's writes to ``u_spare_rec`` are registered and issued at S6, the notice slot, so
a notice and a final-window write never meet on port B. Notices only ever target the
recording buffer: the latest notice slot is cycle 257, and the block after next reaches R0 at
cycle 258 at the earliest. One tally register per set, plane and group takes the step
registered at R2 (+1 from a record or minus a notice count) one cycle later at R3, and group 7
also takes the final-window count in that cycle, with one shared adder per set and plane.

The R3 stage was added after run route-02, where the update in one cycle from the R2 merge
(merge mux, 16:1 bit select, adder and final-window popcount) missed the 8.333 ns period by
0.76 ns at the slow corner. Steps are one cycle later for every source alike, except the
final-window correction, which the R3 bypass above keeps exact. The last step of a block
lands at R3 two cycles after its slice 0 is read, and the last notice of the scan before it
three cycles before the retire compare at S4, so the compares read the same tallies as
before. A clear of a set also drops the step that R2 decides for it in that cycle, as a clear
did to an R2 update before.

Freeze
------

The spare queue holds 32 slice entries. When it could not take the entry of the slice now
at S5, the freeze enable stops S0 issue, S1 to S6, the bitmap clears, the
notices, the write register, R0 issue and the R1 to R3 stages in the same cycle. Relative
timing of the two pipelines is kept, so every bypass and notice rule above still holds. The
ingress keeps accepting into its skid buffer until ``rec_ready`` drops.

``ra_egress`` gives the freeze condition, and each of the four clock groups registers its own
copy of the enable in ``manus_ra``, so that one register does not drive every stage across the
length of the block. The copies sit on different gated clocks, so synthesis keeps them apart.

Macro captures wait through a freeze: a read issued before the freeze is captured in the first
cycle after it, which is correct because the macro holds its output until the next read of
that port and no port is read while frozen. Result pops are left out of the freeze decision so
that ``res_ready`` does not reach the freeze tree, at the cost of one entry of queue space.

The depth is chosen so that the queue never freezes while ``res_ready`` has been high since the
die start. Spare words that a stall of ``res_ready`` leaves queued can still freeze the solver
after ``res_ready`` rises. The worst
burst is a group that hands out its last spares eight to a slice, followed by the next group
handing out one spare in each of its first slices. The queue drains one word a cycle, so the
eight-word entries pile up the single ones behind them. A cycle model of the queue (entries
visible one cycle after S6, up to four verdicts taking output cycles, freeze at entries plus
push reaching the depth) over these bursts and random spreads gives these peaks:

.. list-table::
   :header-rows: 1

   * - ``SPARES``
     - 12
     - 16
     - 20
     - 24
   * - peak entries, push included
     - 13
     - 17
     - 21
     - 25

Release 1.3 adds no cycle from a push to the first spare word, so these peaks still hold (one
cycle more there would have given 26 of 32 entries at ``SPARES`` = 24).

One depth of 32 covers every ``SPARES`` from 12 to 24 and keeps the pointers in powers of two.
The queue costs about 1,090 flops (34 bits an entry with the stored parity bit below), and the
head register 35 more. With ``res_ready`` held low the queue fills and the freeze stops both
pipelines as above.

Spare queue and result register
-------------------------------

``ra_egress`` keeps the four-entry verdict queue, the 32-entry spare queue and the result
register by the south pins. A spare entry holds one slice that assigned spares: its block,
slice, mask of assigned columns, first pool index and a fixed-field parity bit, the XOR of block
and slice. Entries are written at push only, at S6 of their slice. The entry at the head of the
queue is copied into a head register beside the result register, and a take of a column changes
that register and never the array.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``head_valid``
     - 1
     - the queue holds an entry, and the head register holds the oldest
   * - ``head_block``
     - 12
     - block whose scan assigned the spares
   * - ``head_slice``
     - 8
     - slice of the entry
   * - ``head_mask``
     - 8
     - columns of the slice not yet sent
   * - ``head_index``
     - 5
     - pool index of the next column to send
   * - ``head_fixed_parity``
     - 1
     - stored parity bit of the entry (block and slice)
   * - ``spare_next``
     - 5
     - queue position of the entry behind the head

The head register loads in three cases, in this order of priority:

* From the push, when the pushed entry becomes the head. That happens when the queue is empty
  (``head_valid`` low), or when the last column of the only entry leaves in the same cycle. The
  push data are written into the head register and into the array at the same edge.
* From the entry at ``spare_next``, when the head's last column leaves and another entry stands
  behind it. ``spare_next`` then advances. With no entry behind it and no push, ``head_valid``
  falls.
* In place, on a take of one column from a head that has more. The column is cleared from
  ``head_mask`` and ``head_index`` is incremented.

The spare select at the result register and the take use ``head_valid``, which is written in the
same branches as the head fields, so that neither acts on a head that does not hold its entry
yet. ``spare_count`` still counts the entries, the head included, and serves only the freeze and
``idle``. The head's slot in the array stays occupied until its last column leaves, so the depth
and the freeze rule above are unchanged.

Each verdict entry keeps two parity bits. ``verdict_block_parity``, the XOR of the block
number, is written at block end. ``verdict_parity``, the XOR of the block and both masks, is
written at block end with the block's parity, since both masks are zero then, and again at
resolve from ``verdict_block_parity`` and the resolved masks.

Exactly one type bit is set in either word, so ``PARITY`` is the XNOR of the payload. For a
verdict the result register takes the inverted ``verdict_parity`` of the head entry. For a spare
word it takes the XNOR of ``head_fixed_parity`` with a short XOR over ``head_index`` and
``head_column`` (the lowest set bit of ``head_mask``), the only fields that change with each take.
All of its inputs come from the head register.

In release 1.1 the result register loaded the spare word straight from the array through a 32
to 1 read mux. Its select was decoded from the head pointer and fanned out through the buffer
chains that placement repair built, and on the release 1.1 layout the word reached the register
4.9 to 6.4 ns after the clock, which left no room for a parity tree behind it. The read mux, now
selected by ``spare_next``, feeds only the head register, which has the whole cycle. The mux and
its buffered select are therefore off the result register's path, whose D inputs now see the head
register, the column encoder and the short XOR ahead of the word and hold selects. A take also no
longer writes the mask and index back into the array through a decode of the head pointer.

Block sequencing
----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``last`` in the pin register
     - 0
   * - R0 of the ``last`` record
     - 1
   * - S0 of slice 0
     - 2
   * - S0 of slice 255
     - 257
   * - S5 of slice 255
     - 262
   * - resolve and bad-block write request (S6)
     - 263
   * - verdict in the output register
     - 265

A block that marked no column is clean. It takes no buffer and no scan, and its verdict entry
is pushed resolved. Every block end pushes an entry into the four-entry verdict queue in
arrival order. Scans resolve in the same order, each into the oldest unresolved entry, and the
output register takes the head only when it is resolved. Verdicts take priority over spare
words.

``rec_ready`` is the ready register ANDed with ``~rec_data[53] | last_allowed``. The
registered ``last_allowed`` is set when the running scan will have no read left after cycle 2
of a block end entering now, the verdict queue has room, and no other ``last`` record is
between the pins and R0. The pin gate cannot see whether a block is clean, so every ``last``
is gated this way. R0 also holds a dirty ``last`` while the scan still has reads to issue, as a
guard that the gate makes redundant.

The bad-block table gets one masked write per dirty block with a retired or late plane. The
write has priority over readback reads of the single port.

Die start
---------

A die start begins after every core reset and on an APB START in the running state. The core
echoes ``start_req`` to ``start_ack`` in every state, so a START that arrives during a die start
completes its handshake and is ignored.

1. Drain. ``rec_ready`` falls. Records already taken are processed normally, so completed
   blocks are resolved, and the records of an unfinished block only write the buffer and tally
   set that the clear discards. The state waits until every unit is idle, the bad-block write
   has landed and every result word has been taken.
2. Clear. 512 cycles write zero to every word of the bad-block table and to words 0 to 255 of
   the ten two-port macros on port B. Tallies, flags, pools, late masks and FORMAT_ERROR are
   cleared.
3. Fetch. ``cfg_req`` is raised and the configuration is latched when ``cfg_ack`` is seen, with
   each budget limited to ``SPARES``. If the APB reset is seen at any time before ``cfg_ack``
   falls, the request is withdrawn and the fetch restarts once that reset has ended, so it
   fetches the defaults. The state machine and ``free_load`` see the APB reset only through
   ``u_apb_reset_view``, two flops behind ``u_apb_reset_in_core``, so one reset edge moves
   them all alike.
4. Run. The free counts are loaded from the budgets, READY rises and ``rec_ready`` follows.

STATUS.STARTING is 1 from step 1 to step 3.

Readback
--------

FREE and POOL reads are answered from flops in one cycle. POOL entries at or above ``SPARES``
read 0. A BAD_BLOCK read waits for a pending table write. Reads outside the running state end
with ``rb_error``. ``rb_data`` and ``rb_error`` have no reset, so an answer already acknowledged
stays complete through a core reset.

A COUNTER_DATA read uses port B of the selected plane's counter macro, so port A is left to the
scan. ``ra_block`` raises the lane's request, and the lane reads in the first cycle in which
S5 holds no write-back for it. The test uses registered S5 signals only (``s5_valid``, the
lane's failing mask, ``freeze`` and ``kept_q``). Slice 0 counts as busy when it has failing
columns, because its kept bit comes from the retire compare of the same cycle. A kept plane
fails in at most ``SPARES`` columns of a group, so every group of a scan leaves at least eight
free cycles, and the read completes within about 50 cycles even when 256-record blocks arrive
back to back.

The lane registers the word in the cycle after its port B read, next to the macro, and
``rb_data`` takes it from that register a cycle later. The south row is far from the readback
register, and the macro's output comes late in the cycle, so the word is not carried across the
block in the cycle it appears. A bad-block read is captured the same way before it reaches
``rb_data``.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Handling
   * - R0 read meets the landing R2 write on one word
     - read dropped, R2 merged word with its bit used
   * - R1 record writes the word after the read
     - its bit merged at R1 from the record then at R2
   * - scan read of slice 0 or 1 meets the last records' writes
     - dropped at R2 hit, ORed at R1 hit
   * - block after next reads a word read but not yet cleared
     - zero bypass, read dropped when the clear lands in that cycle
   * - record read of ``u_spare_rec`` meets the write register
     - read dropped, complete has-spare byte from the write register
   * - notice read meets an R2 write
     - R2 merged word without its bit
   * - spare decided after the recording block counted the column
     - notice (slices 0 to 249) or final-window flags (slices 250 to 255)
   * - scan and record path on port A of one buffer
     - excluded by the ``last`` gate; checked by an assertion
   * - counter readback and the S5 write-back on port B
     - read only in a cycle in which the lane does not write back
   * - spare queue full
     - freeze of both pipelines together
   * - push into an empty spare queue, or while the last column of the only entry leaves
     - push data written straight into the head register
   * - clean block behind a scanning block
     - verdict queue keeps arrival order

Assertions in ``ra_record`` check that no port A read meets a port B write on one word of a
bitmap or has-spare macro, that the scan and the record path never use port A of one buffer
together, and that a scan clear never meets a record write.

Clock gating
------------

From release 1.4 the banks that hold their value most of the time take their clock through a
functional gate instead of a hold mux. The RTL is that of release 1.3, and the gates come from
its load enables in synthesis.

Bank rule
~~~~~~~~~

Yosys's fine-grained pass turns every register with a load enable into enable flops. Flops that
share a clock, an enable and its polarity form an enable group, and each enable group can take
one gate. A bank is named by the registers in it, so one bank can hold many enable groups, such
as the 192 of the pools. A bank is gated when:

* its enable groups average at least 8 flops, and
* its enable is on in at most 30% of the record-stream cycles of the ``workload`` run, weighted
  by flops.

A bank whose enable is on in nearly every cycle would pay the gate's power and its insertion
delay and save almost no clock edge, and a narrow bank saves less than its gate draws. The
decisions stand in ``flow/clock_gates.tsv``, one row a bank with its enable groups, flops,
enable duty and decision.

.. list-table::
   :header-rows: 1
   :widths: 50 14 12 24

   * - Gated banks
     - Gates
     - Flops
     - Enable on
   * - pools (``u_alloc.pool_offset``, ``pool_valid``)
     - 192
     - 1,728
     - 0.00%
   * - spare queue entries (``u_egress.spare_*``)
     - 32
     - 1,088
     - 0.02%
   * - tally entries (``u_record.tally``)
     - 56
     - 504
     - 0.26%
   * - final-window flags, two sets of four planes
     - 8
     - 384
     - 0.17 to 0.19%
   * - configuration registers and copies (``u_apb``, ``u_block``)
     - 5
     - 176
     - 0.00%
   * - readback (``apb_prdata``, ``rb_data``, table capture, four counter readback words, word
       hold and counter select)
     - 9
     - 254
     - 0.00%
   * - result register data and head register
     - 3
     - 66
     - 1.01 to 1.29%
   * - verdict queue block fields
     - 4
     - 52
     - 0.08%
   * - bad-block write word, scan block and buffer, clear counter, has-spare capture
     - 4
     - 71
     - 0 to 27.3%
   * - total
     - 313
     - 4,323
     -

These banks stay as enable muxes:

.. list-table::
   :header-rows: 1
   :widths: 50 14 12 24

   * - Muxed banks
     - Enable groups
     - Flops
     - Enable on
   * - stages held by the freeze enables (R1 to R3, S1 to S6, the four lanes)
     - 4
     - 939
     - 100%
   * - running tally count (``u_record.r3_step`` and the tally that it adds to)
     - 2
     - 80
     - 100%
   * - record pin register (``u_ingress.pin_*``) and R0
     - 2
     - 71
     - 96.5 to 99.4%
   * - skid buffer entries
     - 2
     - 54
     - 50.0%
   * - macro captures (record path, counter lanes, scan word and has-spare byte)
     - 10
     - 208
     - 50.5 to 87.1%
   * - pool column pick (``u_alloc.s7_column``)
     - 1
     - 24
     - 100%
   * - free counts, ``current_free``, queue pointers and single flags, under 8 flops a group
     -
     -
     - 0 to 100%

The freeze enables read 100% because a freeze needs a full spare queue. In run clean-09 the
synthesis report gives 313 gates over 4,323 flops, and 49 enable groups of 1,459 flops that keep
their hold mux.

``make gate-activity`` builds the table. It runs the ``workload`` case of the top-level
testbench under Verilator on the synthesized netlist before gating, with an observer
(``flow/bank_observer.v``) on each enable group that counts the clock edges with the enable on.
A first run finds the record-stream window from the testbench's figures, and the second counts
within it. ``make gate-check`` compares the result with ``flow/clock_gates.tsv``, and
``make gate-table`` replaces the file. The table was first written from a stand-alone synthesis
of the same RTL. ``make gate-check`` on the flow's own synthesis then differed in one muxed row,
four one-flop groups of ``u_egress.verdict_parity`` that the flow's synthesis does not keep as
enable flops, and the committed table is now the one from the flow's synthesis.

Synthesis
~~~~~~~~~

The flow runs its own synthesis script (``flow/synth.tcl``). After the fine-grained pass and the
latch mapping the design is written as JSON, and ``flow/clock_gates.py select`` lists the flops
of the gated banks and of every other bank. It fails on a bank of 8 flops or more that has no
row in the table, so a change of the RTL's enables needs a new table. ``clockgate`` ignores a
cell selection, so ``dffunmap -ce-only`` first turns the enables of the other banks into hold
muxes. ``clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 1`` then gates
every enable that is left. The minimum size is 1 because the table has already applied the
width rule. The new cells are renamed ``clock_gate_<n>`` before ``dfflibmap`` maps the flops.

The test enable is tied low in synthesis. The scan step joins it to ``scan_en`` on every cell
named ``clock_gate_*``, so the group gates keep theirs low. After the shift groups are cut, the
stitch clones a gate for every group that its flops fall in, and again where they spread over
300 um, as ``clock_gate_<n>_<k>`` (Manus-RA integration notes, section Release 1.4 clock gates).

Power
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Record stream, typical corner
     - Release 1.3 (clean-06)
     - Release 1.4 (clean-14)
   * - clock network
     - 33.7 mW
     - 21.4 mW
   * - sequential
     - 29.9 mW
     - 10.7 mW
   * - combinational
     - 2.7 mW
     - 2.7 mW
   * - macros
     - 14.9 mW
     - 14.8 mW
   * - total
     - 81.2 mW
     - 49.7 mW

The goal is at most 68.0 mW in total. Both columns are the sign-off tool's power check on the
functional workload. Run clean-14 signed off release 1.4. The SRAM models carry no leakage, so the macro
figures are estimates.

Size
----

A quick synthesis of the whole RTL (Yosys ``read_slang`` and ``synth -flatten``, then
``dfflibmap`` and ``abc`` on the kit's typical library, with the macros as black boxes and no
buffering, clock tree or hold fixing) gives these counts:

.. list-table::
   :header-rows: 1

   * - ``SPARES``
     - Cells (11 macros included)
     - Flip-flops
     - Cell area
   * - 16
     - 22,721
     - 5,032
     - 0.427 mm2
   * - 24
     - 25,292
     - 5,608
     - 0.473 mm2

The 32-entry spare queue takes about 1,060 of these flops. The pools take
8 x ``SPARES`` x 9 flops and their write enables, so ``SPARES`` remains the main size control.
These figures are estimates and come before placement.
