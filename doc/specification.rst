Manus-RA specification
======================

Manus-RA reads the fail records of one four-plane NAND die and decides, block by block, which
planes of a block are retired and which columns receive spare columns. It is one flat block,
top module ``manus_ra``, on IHP SG13G2 with a 120 MHz core clock, 11 SRAM macros and about
30,000 cells. This note is the plan of the design and its specification. The ports, word
packing and registers are specified in the Manus-RA interface note, and the chip team's view
is in the Manus-RA integration notes.

Function
--------

Columns, groups and slices
~~~~~~~~~~~~~~~~~~~~~~~~~~

A plane page has 2,048 repair columns. Column ``c`` belongs to group ``c[10:8]`` and to slice
``c[10:3]``, and ``c[2:0]`` is its position in the slice. A group is 32 consecutive slices, and
the slice number is also the word address in every 256-word memory. A spare column repairs its
column in all four planes. Each group has its own pool of ``SPARES`` spares (a parameter, 12 to
24, planned 16), of which the budget register enables ``min(BUDGET[g], SPARES)``.

State of a die
~~~~~~~~~~~~~~

The engine keeps, for one die:

* ``cnt[p][c]``, a 4-bit count of failing blocks per plane and column, saturating at 15
* ``has_spare[c]``, set once column ``c`` holds a spare
* ``pool[g][i]``, the column offset held by spare ``i`` of group ``g``
* ``free[g]``, the number of spares of group ``g`` not yet assigned
* ``bad[p][b]``, the bad-block table

A die start clears all of it and sets ``free[g] = min(BUDGET[g], SPARES)``.

Block resolution
~~~~~~~~~~~~~~~~

A record marks column ``c`` of plane ``p`` failing in the current block when its bit count is
not zero and is at least ``BIT_THRESHOLD``. The record with ``last`` set ends the block, and
its block field numbers the block. ``F[p]`` is the set of columns marked in plane ``p``.
Every block is resolved in arrival order by these rules, which the reference model
(``model/ra_model.py``) implements:

1. ``tally[p][g]`` counts the columns of ``F[p]`` in group ``g`` that have no spare.
2. Plane ``p`` is retired when ``tally[p][g] > free[g]`` for any group. The other planes are
   kept. This retire mask governs the counters and the spare assignment for the whole block.
3. If every ``F[p]`` is empty the block is clean. Its verdict has both masks zero, and no other
   state changes.
4. For every kept plane and every column of ``F[p]``, ``cnt[p][c]`` is incremented.
5. Columns are then visited in ascending order. Column ``c`` needs a spare when it has none
   and some kept plane marked it with ``cnt[p][c] >= max(BLOCK_THRESHOLD, 1)``. If
   ``free[g] > 0`` it takes spare ``i = min(BUDGET[g], SPARES) - free[g]``, ``pool[g][i]``
   takes ``c[7:0]``, ``has_spare[c]`` is set, ``free[g]`` drops by one and a spare word is
   sent. Otherwise every kept plane in which the column reached the threshold is late-retired.
6. ``bad[p][b]`` is set for every retired and every late-retired plane. The table only
   accumulates within a die.
7. The verdict word carries the block number, the retired mask and the late-retired mask.

Verdicts leave in block order and spare words in assignment order. How the two streams
interleave is free. Stalls, back-pressure and cycle timing never change an outcome.

Result parity
~~~~~~~~~~~~~

From release 1.2, bit 29 of every verdict and spare word is ``PARITY``, which gives the 32-bit
word an even number of ones (Manus-RA interface note, section Result stream). Release 1.3 forms
it in the RTL. Release 1.2 added it as a metal-only change on the release 1.1 layout, which
missed setup at 120 MHz, so release 1.2 is not signed off. In releases 1.0 and 1.1 bit 29
reads 0.

The result register takes ``PARITY`` from the parity of the word that it loads, verdict or
spare, and holds it whenever it holds the word, including a load with nothing to send. It
therefore changes only when a new word is offered, and ``res_data`` keeps its word while
``res_valid`` is low or ``res_ready`` holds it.

No cycle changes with the parity. The first spare word of a push can still be loaded into the
result register in the cycle after the push reaches ``ra_egress`` at S6, and the words leave in
release 1.1's order. The parity is formed from bits stored with each queue entry as its fields
are written, and the spare word's index and column are XORed in at the result register (Core
microarchitecture note, section Spare queue and result register).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Role
     - Place
   * - ``ra_ingress``
     - pin register, skid buffer, field decode, ``last`` gate
     - north centre
   * - ``ra_record``
     - R0 to R3, bitmap read-modify-write and bypasses, tally sets, notices, final-window flags
     - north centre
   * - ``ra_block``
     - die start, configuration, retire decision, bad-block table, readback
     - centre
   * - ``ra_scan``
     - slice sequencer, scan forwarding, word clears
     - centre
   * - ``ra_count_lane`` (x4)
     - one plane's counter increment, threshold compare and write-back
     - beside its counter macro
   * - ``ra_alloc``
     - union over planes, spare assignment, free counts, pools, notices
     - centre
   * - ``ra_egress``
     - verdict-order queue, spare queue and its head register, result register, freeze
     - south centre
   * - ``ra_apb``
     - APB slave, registers, every crossing between ``pclk`` and ``clk_core``
     - south centre

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``ra_sram_*``,
``ra_clock_gate``, ``ra_clock_mux``, ``ra_sync`` and ``ra_reset_sync``. ``ra_shift_phase``
drives the shift-group enables. Kit cells appear only inside the wrappers.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Instance
     - Macro
     - Word ``w``
   * - ``u_bitmap0_p01``, ``u_bitmap0_p23``, ``u_bitmap1_p01``, ``u_bitmap1_p23``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - bits 7:0 plane 0 (or 2), bits 15:8 plane 1 (or 3), bit ``k`` of a byte is column
       ``8w+k``, buffer 0 or 1
   * - ``u_spare_rec``, ``u_spare_sol``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - bits 7:0 ``has_spare`` of columns ``8w`` to ``8w+7``, bits 15:8 unused
   * - ``u_count_p0`` to ``u_count_p3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - counter of column ``8w+k`` of plane ``p`` at bits ``4k+3:4k``
   * - ``u_badblock``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - block ``8w+k``, plane ``p`` at bit ``4k+p``

Rule 5 records a denied column in no state, because a group's free count never rises within a
die and a denied column can never be served later. Bits 15:8 of the has-spare copies are
therefore only cleared.

Every macro runs on the core clock at the flops' latency, has ``A_DLY`` and ``B_DLY`` tied
high and its BIST inputs held inactive, and keeps ``MEN`` low when idle and whenever
``scan_en`` is high. The two ports of a macro never address one word in a cycle in which one
of them writes, since the macro does not resolve that collision. The table gives each port's
users and what keeps them apart.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Macro
     - Port A
     - Port B
     - Separation
   * - bitmaps
     - record or notice read (buffer being recorded), scan read (buffer being scanned)
     - record bit write, scan clear, die clear
     - a buffer is recorded only after its scan's last read, and written only after its last
       clear
   * - ``u_spare_rec``
     - record read
     - has-spare write register, die clear
     - a read that meets the write is dropped and served from the register
   * - ``u_spare_sol``
     - scan read at S0
     - allocator write at S6
     - the write trails the read by six slices
   * - counters
     - scan read at S1
     - write-back at S5, COUNTER_DATA read, die clear
     - the write-back trails the read by four slices, and the APB read takes a cycle without
       write-back
   * - ``u_badblock``
     - write at block resolution, APB read, die clear
     -
     - single port, the write goes first

Pipelines
---------

Cycle numbers in this section count from the cycle in which a block's ``last`` record sits in
the pin register (cycle 0). It was transferred at the pins at the end of cycle -1.

Ingress and the last gate
~~~~~~~~~~~~~~~~~~~~~~~~~

Records are registered at the pins, decoded (the failing compare is made here), and pass to R0
directly or through a two-entry skid buffer. The registered ready leaves room for the record in
the pin register and one more in flight, so a single R0 slot lost to a notice costs at most one
cycle of ``rec_ready`` low.

A ``last`` record can be taken at the pins only when its block can start the scan on time:

``rec_ready = ready_q & (~rec_data[53] | last_allowed_q)``

``last_allowed_q`` is set when the scan of the previous scanned block will have issued its last
read by cycle +1 of a ``last`` taken now, when the verdict-order queue will have room, and when
no other ``last`` record is between the pins and R0. The gate applies to clean blocks too,
because the failing compare of the ``last`` record itself is not known at the pins. A one-record
block after a full block therefore waits at the pins until the scan before it ends. This keeps
its verdict within the bound below but costs the record stream up to 255 cycles. A ``last``
record that reaches R0 while the scan still has reads to issue is held there as well.

Record path
~~~~~~~~~~~

* R0 reads word ``c[10:3]`` of the plane pair's bitmap macro in the buffer being recorded, and
  the same word of ``u_spare_rec``.
* R1 captures both outputs in flops at the macros.
* R2 writes the plane's bit with a bit mask if it was clear, and decides to increment
  ``tally[p][g]`` of the buffer's tally set if the column was new and has no spare.
* R3 adds that step to the tally one cycle later.

A record's R0 read must see every earlier record's write. The write of the record at R2 lands
at the end of the read's own cycle, so a read on that word is dropped and the word comes from
R2's merged data. The write of the record at R1 is ORed in when the reader moves from R1 to R2.
Words that the scan has read and not yet cleared read as zero. A record at R0, R1 or R2 also ORs
in the has-spare write register, so that at R2 in cycle ``t`` it knows every spare decided at S5
in cycles up to ``t - 1``.

There are two tally sets, one per bitmap buffer, each with 4 x 8 tallies of 9 bits and the
final-window flags below. A set is cleared with its flags in the cycle in which its block's
retire mask is formed.

Solver
~~~~~~

The solver handles one slice per cycle. For slice ``s`` read in cycle ``r``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - S0 (``r``)
     - read word ``s`` of the scanned buffer's pair and of ``u_spare_sol``
   * - S1
     - capture at the macros, read word ``s`` of the four counter macros
   * - S2
     - bitmap bits to the count lanes, has-spare bits to the allocator, clear word ``s`` of the
       scanned buffer on port B, capture the counters
   * - S3
     - increment the failing columns' counters, compare with the block threshold
   * - S4
     - reached bits to the allocator, union over kept planes and rank of each column
   * - S5
     - assign spares, update the group's free count, correct the final window, counter
       write-back with a nibble mask of the kept planes' failing columns
   * - S6
     - write ``u_spare_sol`` and the has-spare write register, push the spare-queue entry,
       send the notice, resolve the block after slice 255
   * - S7
     - write the slice's entries into the group's pool

The free count of a group is read and written in S5 within one cycle, because the next slice
of the group depends on it. Up to eight columns of a slice are served in that cycle, lowest
first.

Slice 0 of a block is read in the cycle after its ``last`` record's R0. The writes of its last
two records have not landed then. A write landing in the read's cycle drops the read and
supplies the word, and a write landing one cycle later is ORed into the scan's data.

Each captured output is held while the pipeline is frozen, and no other read is issued on that
port meanwhile, so the macro's output stays valid until the capture. Capturing a read during a
freeze while the stage behind holds would overwrite the slice or record already captured.

Notices
~~~~~~~

A spare assigned while the next block records must be subtracted from that block's tallies, as
rule 1 counts only columns without a spare. When S5 of slice 0 to 249 assigns spares (mask
``a``) in cycle ``t``, the notice takes the R0 slot of cycle ``t + 1`` and the waiting record
moves one cycle later. The notice reads word ``s`` of both macros of the buffer being
recorded, and the has-spare write register writes ``u_spare_rec`` in the same slot. Two cycles
later, at R2, each plane's step for group ``g(s)`` is minus the number of bits of ``a`` already
set in the word. These are exactly the columns that records counted, since a record at R2 in
cycle ``t + 1`` or later already knows the decision. If the read meets the write of the record
at R2, the word is that record's merged data without its own bit.

A notice of slice 249 is sent in the cycle of the scan's last read at the latest. The next
block's ``last`` R0 cannot precede that read, so every notice reaches the block that records
behind the scan, and never the block after it.

Final window
~~~~~~~~~~~~

Slices 250 to 255 (columns 2000 to 2047, all in group 7) cannot use notices, because the block
after next may already record into the other buffer and the next block's scan has taken its
macros. For these 48 columns each tally set keeps a flag per plane and column, set when a record
counts the column. At S5 of such a slice the allocator subtracts from ``tally[p][7]`` of both
sets the assigned columns whose flag is set or whose record waits at R3 to be added. A record
at R2 in that cycle does not count a column that the decision spares.
The has-spare write register then writes ``u_spare_rec`` in the next cycle, as for a notice.

Has-spare write register
~~~~~~~~~~~~~~~~~~~~~~~~

Every ``u_spare_rec`` write passes through one register, loaded at S5 and written at S6. It
carries the whole has-spare byte of the slice (the S0 read of ``u_spare_sol`` ORed with the new
assignments), so a record read dropped for a collision takes the complete byte from it. A notice
and a final-window write therefore never meet on port B, since each slice makes at most one
write in its own cycle.

Retire mask
~~~~~~~~~~~

The retire mask of a block is first needed at S5 of its slice 0, which is at the earliest one
cycle after the previous block's last S5. Groups 0 to 6 are final by S4 of slice 0 and are
compared there. Group 7 takes the final-window corrections up to the previous block's last S5
and is compared in the cycle of the first S5, from the tallies and free counts registered at
the end of the cycle before. The allocator and the counter write-back of slice 0 use the mask
formed in that cycle, and it is held for the rest of the scan.

Freeze
~~~~~~

The spare queue holds one entry per slice that assigns spares. When it cannot take the slice at
S5, one registered freeze enable stops scan issue and holds S1 to S6, the word clears, notices,
the has-spare write register and R0 to R3 together, so that their relative timing is kept. The
ingress then holds records in its skid buffer and ``rec_ready`` falls.

The queue must fill only after a stall of ``res_ready``. With ``res_ready`` high it drains one
word a cycle, and the worst burst is a group that assigns its last spares eight to a slice
followed by the next group assigning one spare in each of its first slices. Such a burst leaves
at most ``SPARES`` slices pending, and verdicts can take output cycles meanwhile. A cycle model
of the queue with the one-cycle push lag and four verdict slots peaks at ``SPARES + 1`` entries
(25 at ``SPARES`` = 24). The spare queue has 32 entries, so it never freezes while
``res_ready`` has been high since the die start, at every ``SPARES`` from 12 to 24. Spare words
that a stall of ``res_ready`` leaves queued can freeze the solver after ``res_ready`` rises.

Block sequencing
----------------

A scanned block owns its bitmap buffer from its first record until its scan has cleared the last
word. Block N is scanned from buffer ``b`` while block N+1 records into the other buffer. N+1's
``last`` is taken only when N's last read falls no later than N+1's last R0, so N+1's slice 0
follows N's slice 255 in the next cycle at the earliest. Block N+2 then records into ``b``
behind N's scan, and its R2 writes begin after N's last clear.

A clean block takes no buffer and no scan, and the next block records into the same buffer. The
verdict-order queue (four entries) holds every ended block in arrival order with a clean flag.
A clean entry is ready at once, a scanned one when its slice 255 leaves S6. Verdicts have
priority over spare words at the result register, so a spare word of block N can follow the
verdict of block N.

The bad-block write of a scanned block is one masked write of word ``b[11:3]`` in the cycle after
its resolution, when its retired or late-retired mask is not zero.

Budgets
-------

Block end
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - ``last`` record in the pin register
     - 0
   * - its R0, scan start
     - +1
   * - slice 0 read
     - +2
   * - last bitmap write landed
     - +3
   * - slice 255 read
     - +257
   * - last allocation (S5 of slice 255)
     - +262
   * - block resolved (S6), verdict ready in the queue
     - +263, +264
   * - verdict offered on ``res_*``
     - +265

Notices of the previous scan can still take R0 slots after the ``last`` record is taken. The gate
allows that scan's last read as late as cycle +1, so the notices of its slices 247, 248 and 249
can fall in R0 slots -1, 0 and +1. The two records still ahead of the ``last`` record wait
behind them, so its R0 moves to +4 and the verdict to +268. The bound is 270 cycles, counted
from the pin register with ``res_ready`` high. A freeze adds its own length, so the spare queue
depth above is part of this budget.

Throughput
~~~~~~~~~~

Let block N's ``last`` sit in the pin register at cycle 0 and block N+1 follow at one record a
cycle. N's slice 255 is read at +257. N+1's record ``k`` reaches R0 at ``k + 1``, so with 256
records its ``last`` R0 is at +257 and its gate is met exactly. A notice moves every later
record by one cycle and only adds slack. With ``res_ready`` high since the die start and blocks
of at least 256 records, the ingress therefore stalls only for notices, one cycle for each slice
0 to 249 that assigns spares. A block of 255 records waits one cycle.

Ready path
~~~~~~~~~~

``rec_data[53]`` to ``rec_ready`` is the block's only path from an input to an output. With the
record interface's 3.3 ns budget on each side and 0.25 ns of setup uncertainty it has
8.333 - 0.25 - 3.3 - 3.3 = 1.48 ns for the input buffer, one AND-OR and the output buffer.

Die start
---------

A die start follows an APB START command, and runs by itself after every core reset.

1. ``rec_ready`` falls and ``STATUS.STARTING`` rises. Every record transferred before then
   belongs to the old die.
2. Drain: the records in the ingress and R0 to R3 finish. Every completed block is scanned and
   resolved, and every result word is taken from ``res_*``. The records of an unfinished block
   are dropped.
3. Clear: for 512 cycles every macro word is written to zero (the 256-word macros in the first
   256), and the pools, tally sets, flags, buffer ownership and ``FORMAT_ERROR`` are cleared.
4. Fetch: the configuration is fetched from the APB registers by handshake, and the free counts
   are loaded.
5. ``STATUS.READY`` and ``rec_ready`` rise.

When ``READY`` rises, every result of the previous die has left and nothing of it remains. The
start takes the drain, 512 cycles and the fetch, which is about 28 core cycles.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - Clock
     - Period
     - Setup uncertainty
     - Relation
   * - ``clk_core``
     - 8.333 ns
     - 0.25 ns
     -
   * - ``pclk``
     - 20 ns
     - 0.6 ns
     - asynchronous to ``clk_core``
   * - ``test_clk``
     - 10 ns
     - 0.3 ns
     - shift and capture only

Hold uncertainty is 0.05 ns on every clock. The block is specified at these rates only.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the flops
   * - func
     - 0
     - 0
     - ``clk_core``, ``pclk``
   * - shift
     - 1
     - 1
     - ``test_clk``, each shift group pulsed once in four cycles
   * - capture
     - 1
     - 0
     - ``test_clk`` on every group

Each reset asserts asynchronously and is released through a two-flop synchronizer of its own
domain. Each domain also sees the other domain's reset through a synchronizer of its own, and
reads it as data only through two more flops, because that synchronizer's output asserts at any
point of the clock cycle. In test mode the synchronizers pass the reset straight from the pin.

* Core reset alone clears the ``clk_core`` domain, holds ``rec_ready`` and ``res_valid`` low,
  then runs a die start. The APB registers keep their values. Accesses to core registers end
  with ``apb_pslverr`` until ``STATUS.READY`` is 1, and a START is refused while
  ``STATUS.CORE_RESET`` reads 1 and ignored for the rest of that die start.
* APB reset alone returns the APB registers to their defaults. The core keeps its configuration
  and keeps running, and an open handshake runs to its end. A configuration fetch that an APB
  reset cuts is made again after it, and then takes the defaults. The APB slave raises the
  fetch's acknowledge one ``pclk`` cycle after it takes the snapshot, so the core sees an APB
  reset that asserts as the snapshot is taken before it sees the acknowledge.
* Both together act as each alone. The die start waits in its fetch until the APB reset has
  ended, whichever reset ends first.

Data that cross between the domains sit in hold registers that their own domain's reset does
not clear, so a handshake cut by a reset delivers the complete old value or ends with
``apb_pslverr``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every flop is cleared at assertion, and each synchronizer stretches its release to at least two
edges of its own clock, so the logic of a domain needs no length of its own. The length is set
by the other domain, which must see the reset at its clock edges before it ends:

* A core reset reaches the APB slave through ``u_core_reset_in_apb`` and two more flops. Up to
  one ``pclk`` period passes before the first edge, two more before the slave sees the reset,
  and one more before it ends a cut access with ``apb_pslverr``, so 80 ns in all.
* An APB reset reaches the core through ``u_apb_reset_in_core`` and two more flops
  (``u_block.u_apb_reset_view``). The fetch sees it within three ``clk_core`` periods (25 ns),
  well within 80 ns.

``rst_core_n`` and ``presetn`` are therefore each held low for at least 80 ns (four ``pclk``
periods). With that length a cut access has ended and ``STATUS.CORE_RESET`` reads 1 before the
reset is released.

Floorplan
---------

The block is a 4:1 rectangle between the capture memory controller (north) and the host
interface (south). The core is sized for 52% utilization, counting cells and macros over the
core area on the final design.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Total
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (x6)
     - 419.95 x 136.97 um
     - 0.345 mm2
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (x4)
     - 702.83 x 136.97 um
     - 0.385 mm2
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34 um
     - 0.080 mm2
   * - macros
     -
     - 0.810 mm2
   * - cells (estimate)
     -
     - 0.45 to 0.59 mm2
   * - core at 52%, planned
     - 3,110 x 780 to 3,290 x 820 um
     - 2.43 to 2.70 mm2
   * - die, final
     - 3,480 x 870 um
     - 3.03 mm2

The die was set from the cell area measured at RTL freeze, with the repair and clock buffers
of the routed design: 3,480 x 870 um (4.0:1), whose core of 3,459.84 x 847.32 um holds the cells
and macros at 52.8%.

::

   north  [bm0_p01 bm1_p01 spare_rec]   rec pins   [spare_sol bm0_p23 bm1_p23]
          ingress, record path, tallies
   west   scan pins      allocator, pools, block control            [badblock]  east
          lane 0    lane 1                                lane 2    lane 3
   south  [count_p0 count_p1]   res and APB pins, egress, APB   [count_p2 count_p3]

* The north row is placed R0 and the south row MX, so every macro's pin edge faces the logic
  between the rows. Macros of a cluster abut, with a 40 um halo around each cluster and the pin
  gap at the centre of each row.
* The plane pair 0 and 1 lies on the west half and 2 and 3 on the east half in both rows, so
  bitmap bits travel north to south and not along the length.
* ``u_badblock`` stands in the middle band at the east edge, turned so that its pin edge faces
  west. It sees one write per block and APB reads, so its hops take register stages without
  cost to throughput.
* Every hop longer than about 1 mm has a register stage of its own. The reached bits converge on
  the allocator at the centre.

Row widths at the smallest core (3,110 um):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Row
     - Macros
     - With halos
     - Centre gap
   * - north, two clusters of three
     - 2,519.7 um
     - 2,679.7 um
     - 430 um
   * - south, two clusters of two
     - 2,811.3 um
     - 2,971.3 um
     - 138.7 um

The south gap takes the 117 result and APB pins, which with the two halos in front of the
cluster ends gives 218.7 um of edge, about 1.9 um a pin. The middle band is 780 - 2 x 136.97 =
506 um high, so the turned ``u_badblock`` (416.64 um) leaves two 45 um channels to the rows.
The floorplan script places the macros by name pattern from their database sizes and checks
each row's width with halos and pin gap against the core.

Clock structure
---------------

Each domain has a clock mux (``test_mode`` selects ``test_clk``) ahead of its tree. The core
tree splits into four shift-group gates, one at the centre of each quarter of the length. Group
``g`` holds the flops of the g-th quarter, split at flop-count quantiles so that the groups are
equal, and chains ``4g`` to ``4g+3``. In shift, group ``g`` is enabled in ``test_clk`` cycle
``4n + g``, so the groups pulse 10 ns apart and each chain shifts at 25 MHz. The phase counter
runs on ungated ``test_clk``, is cleared by the core reset, and stays out of the chains.

The APB flops all belong to group 1. The APB tree has its own gate on the same phase enable and
is balanced to group 1's core branch. A lockup latch sits wherever a chain passes between the two
trees. No chain leaves its group, and the chains of a group differ in length by less than 5%.
The synchronizers' first stages do not end a chain.

The SRAM clock pins are balanced to the flops. SRAM input hold is up to 1.0 ns at the slow
corner and 0.38 ns at the fast one, so about 700 flop-driven SRAM inputs take delay cells
(about 4% of cell area), and the rest of the 8% hold-buffer limit is left for shift paths.

Functional clock gates
~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the register banks that hold their value most of the time are clock gated
below the group gates, to cut the clock power. Functional power over the record stream, on
release 1.3's bench, window and typical corner, must be at most 68.0 mW, against 81.2 mW in
release 1.3. Ports, words and cycles are those of release 1.3.

A functional gate is an ``sg13g2_slgcp_1`` between a group gate's tree and one register bank.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Connection
   * - ``CLK``
     - the group gate's clock, through the tree's buffers
   * - ``GATE``
     - the bank's load enable from the RTL
   * - ``SCE``
     - ``scan_en``
   * - ``GCLK``
     - the bank's registers, through the tree's buffers

The functional gates are not in the RTL, which is that of release 1.3. Synthesis inserts one on
each bank that the bank rule selects (Core microarchitecture note, section Clock gating), and
the other banks keep their hold mux. The clock structure obeys these rules:

* A register passes at most one functional gate on its way to its group gate.
* Every register behind a functional gate belongs to that gate's shift group. A bank whose flops
  fall in several groups has one gate in each.
* APB banks are gated below ``u_apb_gate`` only, and core banks below one of the four core group
  gates.
* The synchronizer stages and the shift phase counter stay ungated.
* The four group gates and the APB gate keep ``SCE`` tied low. With it high they would pass
  every ``test_clk`` edge in shift, and the stagger would be lost.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Functional gates
   * - func
     - each gate passes its group's clock in the cycles in which its bank's enable is high
   * - shift
     - ``scan_en`` holds every gate open, so each flop pulses once a frame in its own group's
       phase, as in release 1.3
   * - capture
     - the bank enables act as in func, so a flop whose enable is low keeps its value on the
       capture edge, as it did through its hold mux

A gated register sees one gate stage more than a free register of its group (0.26 to 0.36 ns at
the slow corner at usual slews and loads, from the kit's Liberty). The tree must balance the
two, because the skew limit (section Timing and size) holds for gated and free registers
together. Each gate's enable is timed at its ``GATE`` pin against its ``CLK`` pin, which sees
the edge earlier than the bank by the subtree below the gate, and must meet setup and hold in
every mode and corner. The data bits of the result register are gated, so ``res_ready`` must
also reach the ``GATE`` pins of their gates within the result interface's budget.

Power grid
----------

Metal1 follows the rows. Metal5 carries horizontal straps over the core and the macros,
crossing the SRAMs' Metal4 supply pins. TopMetal1 carries vertical straps, which are also the
block's supply pins. The chip's TopMetal2 straps feed each rail at five taps on TopMetal1, at
1/10, 3/10, 5/10, 7/10 and 9/10 of the length and at mid-height. These taps are the sources of
the IR analysis.

The limit is 2% of the supply at 1.25 times each peak. Static drop scales with current, so at the
peak's own power the drop must stay within 2% / 1.25 = 1.6%, which is 19.2 mV at 1.2 V. The
functional peak (full record stream with block-end scans) is estimated at 75 mW at the typical
corner, of which the SRAMs take about 43 mW. That is 62.5 mA a rail and 12.5 mA a tap, so the
grid must keep the effective resistance from the taps to any cell under about 0.3 ohm. Shift
mode (random data, staggered clocks) is analysed with its own workload against the same limit.

Timing and size
---------------

Port budgets leave the following inside the block, before 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Interface
     - Budget outside
     - Inside
   * - records
     - 3.3 ns
     - 8.333 - 0.25 - 3.3 = 4.78 ns, pins to pin register
   * - results
     - 3.8 ns
     - 8.333 - 0.25 - 3.8 = 4.28 ns, result register to pins
   * - APB
     - 10 ns
     - 20 - 0.6 - 10 = 9.4 ns each way
   * - scan ports
     - 4.0 ns on ``test_clk``
     - 10 - 0.3 - 4.0 = 5.7 ns

Record and result ports are registered next to their pins. The slow-corner clock-to-output of
the macros (5.14, 5.32 and 6.45 ns for the 256x16, 256x32 and 512x32) grows to 5.40, 5.59 and
6.77 ns with 5% derate, which leaves 2.68, 2.49 and 1.31 ns of the 8.08 ns cycle. Every read is
therefore captured by a flop at the macro. Skew within ``clk_core`` and within each shift group
is held to 0.6 ns.

We expect about 4,600 flops at ``SPARES`` = 16: pools 1,150, spare queue 900, tallies and
final-window flags 970, solver pipeline 600, APB 350. ``SPARES`` is set after the first
synthesis to bring the cell count nearest 30,000.
