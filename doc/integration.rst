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
be timed apart. The SDC drives every input, clocks included, from an ``sg13g2_buf_4``.

Port budgets
------------

Record and result ports are registered at the pins against ``clk_core``, APB ports against
``pclk``. Each budget is the part of the cycle that the chip may use outside the block, taken
from the block's clock pin, and the block meets the rest. The SDC holds each budget against the
mean clock arrival at the block's registers, so the chip times the block's ports as if the
block's clock tree had that latency (the Liberty models carry it).

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Ports
     - Budget
     - Clock
     - Modes
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - 3.3 ns
     - ``clk_core``
     - func
   * - ``res_valid``, ``res_data``, ``res_ready``
     - 3.8 ns
     - ``clk_core``
     - func
   * - ``apb_*``
     - 10 ns
     - ``pclk``
     - func
   * - ``scan_in``, ``scan_out``
     - 4.0 ns
     - ``test_clk``, ``clk_core`` in func
     - every mode
   * - every functional port
     - 4.0 ns
     - ``test_clk``
     - shift and capture

The minimum input and output delays are zero, so hold inside the block is met with no delay
outside it.

Record ready path
~~~~~~~~~~~~~~~~~

``rec_ready`` is the one output that is not driven from a register alone. It is formed from two
registered flags and ``rec_data[53]`` (the ``last`` bit), so that a record which closes a block
is refused in the same cycle unless its block can start the scan on time (Manus-RA
specification, section Ingress and the last gate). The path from ``rec_data[53]``
through the block to ``rec_ready`` takes at most 8.333 - 0.25 - 3.3 - 3.3 = 1.48 ns at the slow
corner with 5% derate. It takes 1.05 ns there, with 0.43 ns of setup slack (run clean-02), and
the chip must meet both 3.3 ns budgets around it:

* the chip's path from its ``clk_core`` register through ``rec_data[53]`` to the block's pin, and
* the chip's path from the block's ``rec_ready`` pin to the register that takes it.

The capture memory reader must never derive ``rec_valid`` or ``rec_data`` from ``rec_ready``
within the same cycle, because that would close a combinational loop through the block. Once
``rec_valid`` is high it stays high with ``rec_data`` unchanged until the transfer, as the
Manus-RA interface note gives. The Liberty models carry the path as a combinational arc from
``rec_data[53]`` to ``rec_ready``.

Resets
------

``rst_core_n`` and ``presetn`` are active low. Each asserts asynchronously and is released
inside the block by a two-flop synchronizer of its own clock, so the chip may release them at
any time and in any order. Each must stay low for at least 80 ns with both clocks running (four
``pclk`` periods; Manus-RA specification, section Minimum reset length), so that the other
domain sees it before it ends. The release takes two edges of the domain's own clock.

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

The counter counts every ``test_clk`` edge, in capture too, so the count of cycles since the
reset gives the group of every later shift edge. In capture every group is clocked on every
``test_clk`` edge, and the SRAMs are disabled while ``scan_en`` is high.

A test session runs as follows:

1. Stop ``clk_core`` and ``pclk`` low, and raise ``test_mode`` and ``scan_en`` with ``test_clk``
   low.
2. Pulse ``rst_core_n`` (and ``presetn``) low and high. In test mode the resets act straight
   from the pins, clear every flop and the phase counter, and must stay high from then on.
3. Shift: four ``test_clk`` cycles a bit, with each chain's bit set up for its group's edge.
4. Capture: lower ``scan_en``, give the capture edges, and raise ``scan_en`` again.

``test_mode`` and ``scan_en`` are held constant in each mode's timing, and ``scan_en`` also
enables the group gates, so their own changes are not timed. They must change only while
``test_clk`` is low, and at least one ``test_clk`` period before its next rising edge.

The chain description that comes with the views lists, for each chain, its ports, group,
length, flops in shift order and lockup latches. There is one lockup latch
(``scan_lockup_7_0``), where chain 7 passes from the core tree to the APB tree of group 1.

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

The block is 3,480 x 870 um (3.03 mm2, 4:1), with the core 10.08 um in from the west and east
edges and 11.34 um from the north and south edges. Signals are routed on Metal1 to Metal5. The
north and south pins are on Metal2 and the west pins on Metal3, each 0.2 x 1.0 um at the die
edge. The chip's routing over the block must keep to TopMetal2.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Metal1 rails follow the rows, Metal5
carries horizontal straps (1.8 um wide, in pairs every 50.4 um over the core and every 15 um
over the SRAMs), and TopMetal1 carries vertical straps over the full height, which are the
block's supply pins. The TopMetal1 straps are 2.2 um wide, 2.2 um apart, in ``VSS`` and ``VDD``
pairs every 87 um, and one pair is centred on each of the five taps:

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Tap
     - ``VSS`` strap centre
     - ``VDD`` strap centre
     - Height
   * - 1/10
     - x = 345.8 um
     - x = 350.2 um
     - y = 435 um
   * - 3/10
     - x = 1,041.8 um
     - x = 1,046.2 um
     - y = 435 um
   * - 5/10
     - x = 1,737.8 um
     - x = 1,742.2 um
     - y = 435 um
   * - 7/10
     - x = 2,433.8 um
     - x = 2,438.2 um
     - y = 435 um
   * - 9/10
     - x = 3,129.8 um
     - x = 3,134.2 um
     - y = 435 um

TopMetal2 is left to the chip, which must feed each rail at these five taps, with its own
straps crossing the TopMetal1 pairs there. The block's IR analysis takes the taps as ideal
sources, so the chip's drop from its supply to the taps comes on top and must stay within the
chip's own share.

The requirement of 2% static drop at 1.25 times each peak applies to the block from the taps
down, which is 1.6% at the peak's own power. The block's peaks and drops are given in the IR and
shift-hold note.

Spare cells
-----------

The block holds spare cells so that a functional fix after tape-out can be made in the metal
layers alone. We expect such a fix to need a few dozen gates and a few registers close to the
registers that it changes, so the spares stand in islands on a regular grid over the logic
rather than in one pool.

Each island holds the mix below, and a fix that changes one register can draw on its own
island and its neighbours within about 250 um, which together give at least 56 gates and 4
flops. NAND, NOR and inverters come twice, because any function can be built from them and
they dominate the synthesized logic. The complex gates and the mux cover the usual enable,
select and next-state terms, and ``buf_2`` can drive a longer net of a fix.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14

   * - Kind
     - Cell
     - Grid island
     - Hot island
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 4
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - 2
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 4 each
   * - ``and2``, ``or2``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 2 each
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 2 each
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 2 each
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 2
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``, the chains' flop
     - 1
     - 2
   * - ``tie``
     - ``sg13g2_tielo``, one for every 8 tied inputs
     - 5
     - 9

The grid has a pitch of 240 um along the length and 170 um across it, 15 by 5 cells over the
core. A cell that holds at least one register gets an island at its centre, or at the nearest
free row position if the centre falls in a macro or its halo. 38 of the 75 cells hold registers.
A register is at most 128 um from the centre of its cell, and the floorplan check holds every
register within 150 um of an island's centre on the placed design. The layout picture of the
README (``runs/floorplan.png``) draws the grid lines, the grid islands as orange squares and the
hot islands as magenta diamonds. Rows 0 and 4 (the south and north 170 um) are SRAM rows and
have islands only in their pin gaps: columns 6 to 8 in the south and 6 and 7 in the north. Row 1
has an island in every column but the last, which the bad-block table fills. Rows 2 and 3 have
islands in columns 2 to 10, and row 2 also in column 13: the placer put no register in the two
ends of the middle band, west of 480 um and east of 2,640 um, but for that one cell. Five hot
islands of twice the mix stand where fixes are likeliest: at the median of the result queue's
registers (``result_queue``), at the result output register by the south pins (``result_out``),
at the median of the APB registers (``apb``) and at the 25th and 75th percentiles of the
allocator's registers along the length (``alloc_west``, ``alloc_east``), since the allocator
spans about 800 um.

Every input of a spare is tied low through a tie cell of its island, at most 8 inputs to a tie
(the library's fanout limit), and every output is open. The gates and ties are ``dont_touch``.
The spare flops are left free, because a ``dont_touch`` flop stops the clock tree builder, and
have no path that a repair step would change. Their pins are tied as follows:

* ``CLK`` low, so that the spare is no sink of the tree and adds no load, skew or clock power. A
  fix cuts the pin from its tie and connects it to a leaf net of the same shift group that has
  fewer than 8 loads. The inventory names the nearest such leaf of each spare flop.
* ``RESET_B`` low, so that the spare holds 0 and never switches. A fix connects it to the
  synchronized reset of the nearest register, which the inventory also names.
* ``SCE``, ``SCD`` and ``D`` low, so that the spare is off the 16 chains. A register added by a
  fix stays off the chains unless the fix stitches it into one, which lengthens that chain by
  one flop and keeps the lengths within 5%.

Instances are named ``spare_<island>_<kind>_<n>`` and tie nets ``spare_<island>_low<n>``, where
``<island>`` is ``x<column>_y<row>`` on the grid (column 0 at the west edge, row 0 at the south
edge) or the name of a hot island. A frozen-layer check or a patch script can match
``spare_*``. ``flow/spares.tcl`` places the islands after global placement, and the placer
legalizes them with the logic around them.

The tree builder fills most clock leaves to the fanout limit, so a spare flop's nearest leaf
with a free load can be far from it. On the release 1.1 layout (run clean-04) the median
distance is 68 um, and 18 of the 48 spare flops have their nearest usable leaf more than 150 um
away (609 um at most).
Such a fix takes the longer clock wire or moves a register between leaves, and must time the
result. The reset nets with a free load are within 119 um of every spare flop.

The inventory of ``make views`` (clean-04) counts the spares by region as follows. The west and
east thirds of the length end at 1,160 and 2,320 um.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Region
     - Islands
     - Cells
     - Flops
   * - grid, west third
     - 11
     - 220
     - 11
   * - grid, centre third
     - 20
     - 400
     - 20
   * - grid, east third
     - 7
     - 140
     - 7
   * - hot islands (each)
     - 5
     - 39
     - 2
   * - total
     - 43
     - 955
     - 48

Of the 955 cells, 672 are gates, 48 are flops and 235 are tie cells. They take 11,111 um2,
1.48% of the 750,940 um2 of standard cells of the final layout (clean-04).

Release 1.3 builds the islands by the same rule on its own placement, which puts registers in
one more grid cell: 44 islands, 39 on the grid and the same five hot islands, with 975 cells
(686 gates, 49 flops and 240 tie cells, 11,344 um2), 1.48% of the 764,318 um2 of its final
layout, and every register within 147 um of an island's centre (run clean-06).

Release 1.2 built its parity, a function of 28 inputs, from these spares on the release 1.1
layout (run clean-05). The tree took 27 XOR units made of 37 spare cells (17 ``xor2`` and
``xnor2``, and 10 ``a21oi`` or ``o21ai`` each with its ``nor2`` or ``nand2``). With five gates for
two-tap bits and the word-select mask, the hold ``mux2``, the flop and the pin buffer it used 45
spares in all, from 9 islands up to 287 um from the result register, further than the 250 um
above. The ``result_out`` island gave 15 of them. A grid island offers four XOR-type functions
and a hot island eight, so the mix near the result path is thin for a change of that kind. A
function of about 28 inputs near the result register would need more XOR-capable spares there
than the mix gives.

Metal-only changes
------------------

A change in the metal layers alone is made on a copy of the final database. Its own patch script
wires spares in, and every base layer, the placement and the clock tree stay as they are. The
scripts that release 1.2 used to route and check such a patch do not depend on its function, and
we keep them in ``eco/`` for the next change. ``eco/README.rst`` gives their arguments and the
order in which they run.

* ``eco/metal_route.py`` routes only the changed nets. It reads the patched DEF in a scratch
  session, turns every other net into special wiring shape for shape, so that the router keeps
  away from it and never moves it, and routes the changed nets up to the top layer given
  (Metal4 in release 1.2). Their routed entries are then spliced into the patched DEF, whose
  other nets keep their wires. A held net named in the router's markers, usually one that covers
  a pin's access, is released and routed with the change in the next run, nets without Metal5
  first.
* ``eco/metal_read.py`` reads the spliced DEF back into a database. The masters take their pins'
  signal types from the start database, because the flow marks clock pins from Liberty and the
  LEF does not.
* ``eco/metal_check.py`` runs the router's checker on the area of the patch (the box of the
  routed nets' cells with a 40 um margin) with every net regular again. The router holds regular
  wires to fewer rules against special wiring, so a scratch route can end clean while the checker
  still finds spacing markers or a short. The nets in its markers are routed again alone with
  ``eco/metal_route.py`` on the spliced DEF, with every other net held, and the check is repeated
  until it finds none.
* ``flow/spare_inventory.py --used`` writes the spare inventory with the cells that the change
  wired in marked ``used``. It fails on a listed cell that is no spare or is still tied off like a
  free one.

In release 1.2 (run clean-05) the check took 19 markers to 1 and then to none in three passes. A
new route of the whole patch with the held nets of the markers released did not converge there
(19, then 21 markers). A net that had Metal5 wires and is routed again below Metal5 still changes
Metal5 and Via4, which release 1.2 did on eight nets.

Release 1.4 clock gates
-----------------------

Release 1.4 clocks its idle register banks through functional gates below the group gates
(Manus-RA specification, section Functional clock gates). Every gate of the block is an
``sg13g2_slgcp_1``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Instance
     - ``SCE``
     - Clock and loads
   * - ``u_core_gate0.u_gate`` to ``u_core_gate3.u_gate``
     - tied low
     - core clock mux, one gate per shift group
   * - ``u_apb_gate.u_gate``
     - tied low
     - APB clock mux, in group 1's phase
   * - ``clock_gate_<n>``
     - ``scan_en``
     - its group gate's tree, one bank of one shift group
   * - ``clock_gate_<n>_<k>``, output net ``clock_gate_<n>_<k>_gclk``
     - ``scan_en``
     - a clone of ``clock_gate_<n>`` for another group or another part of the bank

Synthesis numbers the gates, so a fix takes their names from the netlist of the release that it
changes. The scan stitch makes the clones once the shift groups are cut. It gives a gate one
instance for every shift group that its flops fall in. Within a group, flops that span more than
300 um (width plus height of their box) are split at the median of the longer side, again and
again, until every part spans 300 um or less. The first part keeps the synthesized gate, and
each further part gets a clone on the gate's ``GATE`` and ``SCE`` nets with an output net of its
own. Every clone is clocked from its group gate's net and placed at the centre of its flops. In
run clean-09, 313 synthesized gates gave 249 clones, 562 functional gates over 4,323 registers,
each within 34 um of its registers' centre on the placed database.

In shift ``scan_en`` holds every functional gate open, so the group gates alone decide which
flops pulse, and the chains and phases are as described in section Test mode and scan. In
capture the functional gates follow their banks' enables, so a pattern generator must model
``sg13g2_slgcp_1`` as a latch-based clock gate with ``SCE`` as its test enable. ``scan_en`` also
drives the ``SCE`` pin of every functional gate. A gate's latch is open only while its clock is
low, when its output is low as well, so a change of ``scan_en`` under the rule of that section
makes no pulse on a gated clock.

A metal-only fix must keep to this structure:

* A spare flop never takes a leaf of a functional gate, because it would then be clocked only
  when that bank loads. The spare inventory offers free leaves only. The farthest spare flop was
  1,307 um from a free leaf on cts-01 (609 um from any usable leaf on the release 1.1 layout),
  and is 771 um from one on the layout of run clean-14 (release 1.4).
* A register added to a gated bank takes a leaf of that bank's gate in its own shift group.
* The clones of a gate share its ``GATE`` net, so a change of a bank's enable acts on every
  clone at once.
* No register may reach a functional gate of another shift group, or pass two functional gates.
  The floorplan check, the clock report and the chain script fail on either.

After the tree, the flow puts ``sg13g2_buf_2`` cells named ``core_balance_<g>_<n>`` ahead of
the ``CLK`` pin of each core group gate whose registers arrive earlier on average than the
latest group's, so that the four groups' mean arrivals meet. They act in every mode.

The timing models and the SDCs refer each port budget to the register nearest the mean clock
arrival (section Port budgets). A gated register sees one gate stage more than a free one, and
the tree builder's latency balancing evens out the two, so the mean is taken over gated and free
registers together. The pin registers of the record port are free, and the data bits of the
result register are gated. Sign-off gives the mean arrival of each clock in ``func`` at each
corner (figures ``clock_arrival_<clock>_func_<corner>_ns``), the latency that the models carry.
On the signed-off database of release 1.4 (run clean-14) they are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 3.109 ns
     - 1.966 ns
     - 1.320 ns
   * - ``pclk``
     - 3.102 ns
     - 1.929 ns
     - 1.265 ns

Each gate's enable is timed at its ``GATE`` pin by the cell's own setup and hold arcs, so
sign-off's setup and hold checks cover it in every mode and corner. ``res_ready`` reaches the
``GATE`` pins of the result register's gates, whose clock pins see the edge earlier than the
register. ``make result-slack`` times those pins with the register's D pins at the slow corner
and fails under 0.25 ns. It read +2.368 ns at the gate on the database of run clean-14.

Hand-off views
--------------

``make views`` (also run by ``make signoff``) writes the views of the routed block into
``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - ``manus_ra.gds``
     - layout with the SRAMs merged in
   * - ``manus_ra.lef``
     - abstract with the signal pins on their layers, the ``VDD`` and ``VSS`` straps on Metal5
       and TopMetal1 as supply pins, and obstructions for the rest
   * - ``manus_ra.v``
     - the final scan-inserted netlist
   * - ``manus_ra.chains``
     - the 16 chains: ports, shift group, length, flops in shift order and lockup latches
   * - ``manus_ra.spares``
     - every spare cell with its master, kind, island, origin, orientation and the tie net of
       each input, and for each spare flop the nearest core clock leaf and core reset net that
       have a load to spare
   * - ``manus_ra_slow.spef``, ``_typ``, ``_fast``
     - parasitics extracted from the final layout, with 1.12, 1.00 and 0.88 times the nominal
       wire capacitance, as sign-off reads them
   * - ``manus_ra_slow.lib``, ``_typ``, ``_fast``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written in a session
       of its own from that corner's SPEF and the ``func`` SDC
   * - ``manus_ra_func.sdc``, ``_shift``, ``_capture``
     - the mode SDCs as signed off, with their comments
   * - ``manus_ra_<mode>_<corner>.sdc``
     - the same with the port delays' reference registers resolved, for flows without the
       sign-off tool's helper

The timing models are written without the SDC's driving cell on the inputs, so the chip's own
drivers set the input slews, and without the SDC's 5% OCV derate, which the chip applies to the
block's arcs as to its own cells. The kit's fast SRAM views are characterized at -55 C and
stand in for -40 C in the fast model. The models carry ``VDD`` and ``VSS`` as ``pg_pin``
groups (primary power and ground) on a voltage map at the corner's supply and 0 V, and every
signal pin and bus names them as its related power and ground pins. ``flow/liberty_supply.py``
adds these to the model that OpenROAD writes.

``make views`` reads every view back in a fresh session and compares each model's port setup,
hold, clock-to-output and the ``rec_data[53]`` to ``rec_ready`` arc with the flat netlist's STA
at the same corner. The read-back also fails on a model without its supply pins or a signal
pin without its related pins (``build/views/readback.rpt``).

Every timing figure of the block rests on the kit's characterized SRAM views at each corner,
not on an abstract. The power figures use the SRAMs' typical views, which carry no leakage.
