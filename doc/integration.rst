Manus-RA integration notes
==========================

Manus-RA is a hard block for the site-controller ASIC. It sits between the capture memory
controller to the north and the host interface to the south, and the chip supplies its clocks,
resets, test controls and power. These notes give what the chip team needs to place, connect
and close it. Port functions are in the Manus-RA interface note.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Frequency
     - Use
   * - ``clk_core``
     - 120 MHz
     - record and result interfaces and the core, from the capture memory reader's clock
   * - ``pclk``
     - 50 MHz
     - APB, asynchronous to ``clk_core``
   * - ``test_clk``
     - 100 MHz
     - shift and capture, selected inside the block when ``test_mode`` is high

The two functional clocks have no phase or frequency relation, and every crossing between them
is inside the block. Each clock drives a mux and then its own tree, so the three clock ports can
be timed apart. Record and result ports are registered at the pins against ``clk_core``, APB
ports against ``pclk``. The one exception is ``rec_ready``, which also depends combinationally
on ``rec_data[53]`` within the same cycle, so the capture memory reader must not drive
``rec_valid`` or ``rec_data`` from ``rec_ready`` in the same cycle.

Port budgets, which the chip must meet outside the block:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Budget
     - Against
   * - ``rec_*``
     - 3.3 ns
     - ``clk_core``, in and out
   * - ``res_*``
     - 3.8 ns
     - ``clk_core``, in and out
   * - ``apb_*``
     - 10 ns
     - ``pclk``, in and out
   * - ``scan_in``, ``scan_out``
     - 4.0 ns
     - ``test_clk``

Resets
------

``rst_core_n`` and ``presetn`` are active low. Each asserts asynchronously and is released
inside the block by a two-flop synchronizer of its own clock, so the chip may release them at
any time and in any order. Each must stay low for at least the minimum length given in the
Manus-RA specification (section Minimum reset length). The clocks need not run during reset,
but the release takes two edges of the domain's clock.

After a core reset the block clears its memories and fetches its configuration before it takes
records, which the host sees as ``STATUS.READY``. An APB reset alone does not disturb a running
die.

In test mode the synchronizers are bypassed and both resets act straight from the pins. They
must be high during shift and capture.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk_core``, ``pclk``
   * - shift
     - 1
     - 1
     - ``test_clk``, one shift group per cycle
   * - capture
     - 1
     - 0
     - ``test_clk`` on every flop

Full scan has 16 chains in four shift groups. Chain ``c`` belongs to group ``c / 4``. A phase
counter on ``test_clk`` enables one group per cycle in shift, so each group is clocked once in a
four-cycle frame, the groups 10 ns apart, and each chain shifts at 25 MHz. This limits the
supply droop of shift in the package. The counter is cleared by ``rst_core_n``. Counting the
first ``test_clk`` cycle after ``rst_core_n`` rises in test mode as cycle 0, group ``g`` is
clocked by the rising edge that ends cycle ``4n + g``. The tester drives ``scan_in[c]`` for that
edge and reads ``scan_out[c]`` after it, and may hold each chain's bit for the whole frame.

The SRAMs are disabled while ``scan_en`` is high. In capture every group is clocked on every
``test_clk`` edge.

The RTL has the scan ports with ``scan_out`` tied low. The chains are stitched after placement,
so only the scan-inserted netlist and the layout carry them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - north, centre
     - ``rec_valid``, ``rec_ready``, ``rec_data``, ``clk_core``, ``rst_core_n``
   * - south, centre
     - ``res_*``, ``apb_*``, ``pclk``, ``presetn``
   * - west
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Signals are routed on Metal1 to Metal5 and the signal pins are on the routing layers. The block
is a 4:1 rectangle of about 3.1 to 3.3 mm by 0.78 to 0.82 mm, fixed at RTL freeze.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid uses Metal5 and TopMetal1, and its
supply pins are the vertical TopMetal1 straps. TopMetal2 is left to the chip, which must feed
each rail at five taps on those straps, at 1/10, 3/10, 5/10, 7/10 and 9/10 of the block's
length and at mid-height. The block's IR analysis takes these taps as ideal sources.

The requirement of 2% static drop at 1.25 times each peak applies to the block from the taps
down, which is 1.6% at the peak's own power. The chip's drop from its supply to the taps adds to
this and must come from the chip's own share. The functional peak is estimated at 75 mW at the
typical corner, about 12.5 mA a tap and rail, and 1.25 times that for the chip's grid. Shift has
its own peak, which the block's IR run reports.

Hand-off views
--------------

``make views`` writes the views of the routed block:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - layout with the SRAMs merged in
   * - LEF
     - abstract with pins, supply straps and obstructions
   * - Liberty
     - timing models at the slow, typical and fast corners, one session a corner
   * - netlist
     - the final scan-inserted netlist
   * - SPEF
     - parasitics at each corner
   * - SDC
     - one file per mode: func, shift and capture

The SRAM timing views are the kit's Liberty files for each macro at slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -55 C). The block's own Liberty is written from the
routed design with those views, so figures from it rest on characterized SRAM models and not on
an abstract.
