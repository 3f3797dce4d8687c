Manus-RA interface
==================

The engine takes fail records on a 64-bit stream, returns block verdicts and spare assignments
on a 32-bit stream, and is configured and read back over a 32-bit APB slave. This note gives
what can be seen at the ports and registers. The sequential rules that decide every verdict and
spare word are in the Manus-RA specification (section Function).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``rec_valid``
     - in
     - 1
     - ``clk_core``
     - a record is offered
   * - ``rec_ready``
     - out
     - 1
     - ``clk_core``
     - the record is taken in this cycle if ``rec_valid`` is high, also depends on ``rec_data[53]``
   * - ``rec_data``
     - in
     - 64
     - ``clk_core``
     - record word
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - a result word is offered, from a register
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - the word is taken in this cycle if ``res_valid`` is high
   * - ``res_data``
     - out
     - 32
     - ``clk_core``
     - result word, from a register
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error, valid with ``apb_pready``
   * - ``test_clk``
     - in
     - 1
     -
     - 100 MHz, shift and capture only
   * - ``test_mode``
     - in
     - 1
     -
     - selects ``test_clk`` for every flop and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - shift when high in test mode
   * - ``scan_in``
     - in
     - 16
     - ``test_clk``
     - chain inputs, chain ``c`` at bit ``c``
   * - ``scan_out``
     - out
     - 16
     - ``test_clk``
     - chain outputs, tied low until scan insertion

Record stream
-------------

A record is transferred at the rising edge of ``clk_core`` that ends a cycle with ``rec_valid``
and ``rec_ready`` both high. Once ``rec_valid`` is high it stays high, with ``rec_data``
unchanged, until the transfer. ``rec_ready`` is judged only while ``rec_valid`` is high, and
the source must not derive ``rec_valid`` or ``rec_data`` from ``rec_ready`` in the same cycle.

``rec_ready`` is low while the core is in reset and during a die start. It also falls for one
cycle after a spare notice takes a record slot, while the spare queue is full, and for a record
with ``last`` set until the block's scan can start on time. The last of these is a
combinational gate on ``rec_data[53]``.

.. list-table:: Record word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 1:0
     - plane
     -
   * - 13:2
     - block
     - taken from the ``last`` record only
   * - 25:14
     - page
     - not used
   * - 36:26
     - column
     - 0 to 2047
   * - 52:37
     - bit count
     - the column fails when not zero and at least ``BIT_THRESHOLD``
   * - 53
     - last
     - ends the block
   * - 63:54
     - reserved
     - must be zero, else ``STATUS.FORMAT_ERROR`` is set and the bits are ignored

A block with no failing column may be sent as one record with bit count 0 and ``last`` set.

Result stream
-------------

``res_valid`` and ``res_data`` come from one register. Once ``res_valid`` is high the word
stays unchanged until it is taken. While ``res_valid`` is low, ``res_data`` keeps the last word
offered, or zero after a core reset. Bits 31:30 give the type.

.. list-table:: Verdict word (type 01)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:30
     - 2'b01
   * - 29
     - ``PARITY``
   * - 28:20
     - zero
   * - 19:16
     - late-retired planes, plane ``p`` at bit ``16+p``
   * - 15:12
     - planes retired at block end, plane ``p`` at bit ``12+p``
   * - 11:0
     - block

The two masks are disjoint.

.. list-table:: Spare word (type 10)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:30
     - 2'b10
   * - 29
     - ``PARITY``
   * - 28
     - zero
   * - 27:23
     - spare index within the group's pool
   * - 22:12
     - column (bits 22:20 are the group, 19:12 the offset in the group)
   * - 11:0
     - block whose scan assigned the spare

Verdicts leave in block order, one for every block, and spare words in assignment order. The
interleaving of the two is free. Every verdict is offered at most 270 ``clk_core`` cycles after
its ``last`` record enters the pin register (the cycle after the transfer), while ``res_ready``
stays high and has been high since the die start. Spare words that a stall of ``res_ready``
leaves queued can freeze the solver after ``res_ready`` rises, and a freeze adds its length to
the bound.

``PARITY`` is set so that the whole 32-bit word holds an even number of ones. Exactly one of
bits 31:30 is set, so ``PARITY`` is the inverted XOR of the payload (bits 19:0 of a verdict
word, 27:0 of a spare word). It is loaded with its word and held with it, so it changes only
when a new word is offered and stays steady while ``res_valid`` is high and ``res_ready`` low.

APB
---

The slave follows APB with wait states. A transfer starts with ``apb_psel`` high and
``apb_penable`` low, and ends in the access phase in which ``apb_pready`` is high.
``apb_pslverr`` is valid in that cycle only. Local registers answer in the first cycle of the
access phase. Core registers are read from the core by handshake, and ``apb_pready`` stays low
until the answer has crossed back, about eight ``pclk`` cycles when the core's macro is free.
An access whose setup phase begins in the ``pclk`` cycle in which ``presetn`` rises, or in the
next, gets up to two more wait states, since the slave leaves its reset at the second ``pclk``
edge after ``presetn`` rises.

No transfer completes while ``presetn`` is low. Writes to fields that a register does not hold
are dropped, and those bits read as zero.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 18 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - W
     - 0
     - [0] START, writing 1 starts a die. Reads return 0.
   * - 0x004
     - STATUS
     - R
     - see below
     - [0] READY, [1] STARTING, [2] FORMAT_ERROR, [3] CORE_RESET
   * - 0x008
     - BIT_THRESHOLD
     - RW
     - 1
     - [15:0]
   * - 0x00C
     - BLOCK_THRESHOLD
     - RW
     - 2
     - [3:0], 0 acts as 1
   * - 0x010
     - BUDGET_LO
     - RW
     - ``SPARES`` in each field
     - [4:0] group 0, [12:8] group 1, [20:16] group 2, [28:24] group 3
   * - 0x014
     - BUDGET_HI
     - RW
     - ``SPARES`` in each field
     - same for groups 4 to 7
   * - 0x018
     - SPARES
     - R
     - ``SPARES``
     - [4:0] the ``SPARES`` parameter
   * - 0x020
     - FREE_LO
     - R, core
     - 
     - free counts of groups 0 to 3, packed as BUDGET_LO
   * - 0x024
     - FREE_HI
     - R, core
     - 
     - free counts of groups 4 to 7
   * - 0x028
     - COUNTER_SELECT
     - RW
     - 0
     - [9:8] plane, [7:0] slice
   * - 0x02C
     - COUNTER_DATA
     - R, core
     - 
     - the eight counters of the selected plane and slice, column ``8w+k`` at [4k+3:4k]
   * - 0x400 to 0x7FC
     - POOL
     - R, core
     - 
     - entry ``i`` of group ``g`` at 0x400 + 4 (32 g + i): [8] valid, [7:0] column offset.
       ``i >= SPARES`` reads 0.
   * - 0x800 to 0xFFC
     - BAD_BLOCK
     - R, core
     - 
     - word ``w`` at 0x800 + 4 w: block ``8w+k``, plane ``p`` at bit ``4k+p``

A budget above ``SPARES`` acts as ``SPARES``, and the register keeps the written value.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - READY
     - a die is running and records are accepted
   * - STARTING
     - a die start is running (drain, clear, fetch)
   * - FORMAT_ERROR
     - a record with a nonzero reserved field was taken since the last die start
   * - CORE_RESET
     - the core is in reset, or ``rst_core_n`` rose less than four ``pclk`` edges ago

STATUS shows the core's state through a synchronizer, up to four ``pclk`` cycles late. During
a core reset it reads CORE_RESET = 1 and READY = STARTING = 0. After a START write, a STATUS
read whose setup phase begins four or more ``pclk`` cycles after the START's access phase shows
READY = 0. A host polls READY to learn that a die start has ended.

Error responses
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - address outside the map (0x01C, 0x030 to 0x3FC)
     - ``apb_pslverr``, no effect
   * - write to STATUS, SPARES or a core register
     - ``apb_pslverr``, no effect
   * - CTRL with START while CORE_RESET reads 1
     - ``apb_pslverr``, no die start
   * - CTRL with START while a die start runs and CORE_RESET reads 0
     - okay, ignored
   * - core register read while CORE_RESET reads 1
     - ``apb_pslverr`` at once, data 0
   * - core register read while READY is 0 and CORE_RESET 0
     - ``apb_pslverr``, data 0, when the core answers, unless the die start has ended before the
       core serves the read
   * - core register, the core reset asserts before the answer arrives
     - ``apb_pslverr``, data 0
   * - core register, a die start begins before the core serves it
     - ``apb_pslverr``, data 0

Apart from the wait states as the APB reset ends, every response comes in the first cycle of
the access phase, except a core register read while CORE_RESET reads 0, which ends when the
core answers or a core reset cuts it.

Handshakes
~~~~~~~~~~

Three four-phase handshakes cross between ``pclk`` and ``clk_core`` (request rises, acknowledge
rises, request falls, acknowledge falls), each level through a two-flop synchronizer.

* START: the APB write completes at once. While CORE_RESET reads 0, a START is ignored when
  STATUS.STARTING reads 1 in its setup phase, or when an earlier START has not yet shown
  STARTING, and begins a die start otherwise. The slave then raises the request, and the core
  begins the die start when it sees the request rise while a die is running.
* Configuration: during a die start the core requests the configuration. The APB side copies
  BIT_THRESHOLD, BLOCK_THRESHOLD and both budget registers into hold registers at one ``pclk``
  edge and acknowledges one ``pclk`` cycle later, and the core latches the copy.
* Readback: the APB side holds the address and COUNTER_SELECT and requests, the core reads and
  holds the word and an error flag, and acknowledges.

Request and acknowledge flops are cleared by the core reset only, and the hold registers by no
reset, so an APB reset never withdraws a request early.

Configuration and readback
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core takes BIT_THRESHOLD, BLOCK_THRESHOLD and the budgets only in a die start. A write at
any other time takes effect at the next die start, and reads return the written value at once.

Readback during a running die is a snapshot. Each core register returns values that existed at
one ``clk_core`` edge between the request and the answer:

* FREE_LO and FREE_HI return the four counts of one cycle.
* A POOL entry is 0 or its final value.
* COUNTER_DATA returns the selected word after some block, resolved between the request and the
  answer or before. A word's eight counters are written in one cycle, so no mix appears. The
  read takes port B of the counter macro in a cycle in which the scan writes no word of that
  plane back, which comes within about 50 cycles while scans run back to back.
* A BAD_BLOCK word returns the table after some block, as for COUNTER_DATA.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - record read and the write of an earlier record landing in the same cycle
     - the read is dropped and the word comes from the bypass, so the record sees the write
   * - spare notice and a record at R0
     - the notice takes the slot, the record waits one cycle, outcomes unchanged
   * - scan clears and the records of the block after next in the same buffer
     - a word read by the scan and not yet cleared reads as zero, and record writes begin after
       the last clear
   * - the two ports of any macro on one word
     - never in a cycle with a write (Manus-RA specification, section Memories)
   * - record read of ``u_spare_rec`` and the has-spare write on one word
     - the read is dropped and the record takes the whole byte from the write register
   * - notice and final-window write on ``u_spare_rec``
     - cannot meet, each slice makes one write in its own cycle after S5
   * - bad-block write and an APB BAD_BLOCK read
     - the write goes first if both are due in one cycle, and the read returns the word before
       or after that block, never a mix
   * - COUNTER_DATA read and the scan
     - order free, as under Configuration and readback
   * - verdict and spare word both ready
     - the verdict goes first, the interleaving of the two streams is free
   * - die start and queued results
     - every result of the old die leaves before READY rises, none of the new die before
   * - core reset and queued results
     - the results are dropped, and ``res_valid`` is low from the reset on
   * - record transfer and the START
     - records transferred before ``rec_ready`` falls belong to the old die, an unfinished
       block among them is dropped without a verdict
   * - configuration write and a running die
     - effective at the next die start
   * - configuration write and the fetch of a die start
     - the write is in the copy if it completes before the snapshot edge, else it waits for the
       next die start, order free
   * - START and START, or START during a die start
     - the second is ignored
   * - core reset during a readback
     - ``apb_pslverr``, unless the answer had already crossed, which is then complete
   * - core reset during a START or configuration handshake
     - the handshake is dropped, and the die start after the reset fetches afresh
   * - APB reset during a readback
     - the transfer is abandoned, the core completes the handshake, and the next core access
       waits for it to close
   * - APB reset during the configuration fetch
     - the fetch is made again after the reset and takes the defaults
   * - APB reset during a running die
     - registers return to defaults, the core runs on with its latched configuration
