Metal-only changes
==================

The scripts here route a metal-only change on a routed database of the block. A patch script
of our own wires spare cells into a copy of the start database. ``eco/metal.mk`` then routes
only the nets whose pins changed, with every other net held as it was, and checks the result
with the router's own checker. Cells, placement, pins and the grid stay as they are.

The route works on a scratch session read from the patched DEF, because only a session read
from DEF lets held nets be made special without a crash:

- Every net outside the change is turned into special wiring, shape for shape, so the router
  keeps away from it and never moves it. The changed nets lose their old wires.
- The changed nets are routed on Metal2 to Metal4 (``METAL_TOP_LAYER``), and their routed
  entries are spliced into the patched DEF. Every other net keeps the wires of the start.
- A pin of the change whose access is covered by a held wire leaves a marker that the router
  cannot mend. The held nets named in such markers are released (nets without Metal5 first) and
  the route runs again from the DEF, up to ``METAL_ROUNDS`` times (6).
- The spliced DEF is read back into a database, with pin signal types taken from the start
  database, since the LEF has no clock pins (``eco/metal_read.py``).
- The router holds regular wires to fewer rules against special wiring, so the read-back is
  checked again with every net regular, over the box of the routed nets' cells plus 40 um
  (``eco/metal_check.py``). The nets in its markers are routed again alone on the spliced DEF,
  with every other net held, for up to ``METAL_PASSES`` passes (8).

The read-back becomes ``6_1_fill.odb`` only once the checker finds no marker. A route that does
not come clean in its rounds, or a checker that still has markers after the last pass, fails the
target and leaves no database.

Plan
----

The patch script writes a JSON plan beside the patched database. Other fields are allowed and
ignored.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
     - Read by
   * - ``changed_nets``
     - every net whose pins changed, new nets and nets that lost a pin included
     - ``eco/metal_route.py``, ``eco/metal.mk`` (list of routed nets for the checker)
   * - ``spares``
     - instance names of the spare cells that the change wires in
     - ``metal-timing``, ``metal-image``, and the spare inventory and chain check of the
       ``views`` target through ``SPARES_USED="--used PLAN"``

Every net outside ``changed_nets`` must have wires in the patched database, or the route fails
and names it. The patch script need not remove the old wires of the changed nets, since the route
does that.

Running it
----------

``eco/metal.mk`` is not included by the Makefile while no change is pending. For a change, the
Makefile sets the paths and then includes it, since the rule's paths are expanded when the
fragment is read:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``METAL_START``
     - routed start database, normally ``$(FINAL_RESULTS)/6_final.odb``
   * - ``METAL_PATCHED``
     - patched database from the patch script
   * - ``METAL_PLAN``
     - plan JSON
   * - ``METAL_RESULTS``
     - output folder, which must be a flow variant's results folder
       (``$(FLOW_BUILD)/results/ihp-sg13g2/manus_ra/VARIANT``) for the finishing steps below
   * - ``METAL_ROUNDS``, ``METAL_PASSES``
     - route rounds per route (6) and checker passes (8)

The sequence for one change:

#. The patch script of the change copies ``METAL_START``, wires the spares by query and writes
   ``METAL_PATCHED`` and ``METAL_PLAN``. It must check the fanout of every net that it taps,
   since nothing after it does.
#. ``make metal-route`` writes ``$(METAL_RESULTS)/6_1_fill.odb``. Logs are in
   ``$(METAL_RESULTS)/logs``, and ``routed.txt`` lists every net that was routed.
#. The start's ``6_final.sdc`` is copied to ``5_route.sdc`` and ``6_1_fill.sdc`` in
   ``METAL_RESULTS``, and the flow finishes the database with
   ``$(ORFS) FLOW_VARIANT=VARIANT do-6_final.sdc do-6_report do-gds``.
#. ``make metal-timing`` times the paths through the used spares at each corner on the change's
   own extraction, and ``make metal-image`` draws the used spares and the routed wires.
#. The change gets its own sign-off configuration with the same locked limits and a
   ``[frozen]`` table whose ``start`` is ``METAL_START``. It keeps ``base_layers``,
   ``placement``, ``pins``, ``pin_order``, ``outline``, ``ports`` and ``clock_tree``, holds
   TopMetal1 and TopVia1, and lists under ``except`` each used spare that a check names, with
   its reason. An RTL change goes in as a patch that ``make`` applies to a copy. The project's
   own checks run with ``FINAL_RESULTS`` set to ``METAL_RESULTS`` and the plan in
   ``SPARES_USED``, so that the inventory marks the used spares.

Use in release 1.2
------------------

The scripts were written for release 1.2's result parity ECO on the release 1.1 database and
were run on it in the parity-01 to parity-04 builds and in clean-05 (run record "Parity ECO
runs", ``runs/parity.rst``). Release 1.2 missed setup by 2.9 to 3.8 ns and is not signed off.
It is built from its own commit, 7389b8a, where the scripts still carry their ``parity_`` names.
In clean-05 the route came clean as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - changed nets routed
     - 114
   * - held nets released
     - 18
   * - nets routed again from the checker's markers
     - 32
   * - checker markers in passes 1, 2 and 3
     - 19, 1, 0

The scripts have not been run on a database since the rename and the move to a generic plan
(not run since the rename). The Python files compile, the fragment parses with ``make -n``, and
its loop was run once with a stand-in for ``openroad`` in three cases: a clean change, a checker
that never comes clean, and a route that never comes clean. The last two failed the target as
intended. The patched DEF is now written by the fragment and no longer by the patch script. The timing
and picture scripts have not been run since they were made generic.

Known limits
------------

- Nothing checks the fanout of a tapped net. In clean-05 one tap went from 8 to 9 loads and
  failed the fanout limit of the sign-off.
- Rerouted nets can break the antenna rule on long Metal3 runs (ratios 290 and 213 against
  200 in parity-04, and the antenna check failed in clean-05). The global router's jumper repair
  (``repair_antennas -jumper_only``) in the scratch session found none of them, and a metal-only
  change cannot add a diode. Such a net needs another layer assignment or a spare buffer.
- The checker loop need not converge. Releasing the held nets in the checker's markers for a new
  route of the whole change gave 19, then 21 markers in the first clean-05 build, which is why
  the nets in the markers are now routed again alone. Many released nets can still keep the loop
  from coming clean within its passes.
- A changed or released net that had Metal5 wires in the start is routed again below Metal5, so
  Metal5 and Via4 change (seven changed nets and one released net in clean-05). Only TopMetal1
  and TopVia1 are held by the sign-off.
- The scratch session reads the three SRAM LEFs of this block by name.
