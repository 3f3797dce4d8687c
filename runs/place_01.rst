place-01: first placement on the designed floorplan
===================================================

The first synthesis, floorplan and global placement ran on the RTL of commit ``e90ccfd`` with
the 120 MHz clock, in a 3,300 x 825 um die with the macros placed by ``flow/floorplan.py``.

Placement met the stage target of -0.42 ns, but the figure did not stand. The synthesis log
held 1,152 warnings of this kind from yosys's Verilog front end::

    Warning: multiple conflicting drivers for manus_ra.\u_record.tally [143] ...

``ra_record`` drove slices of one tally array from a register process in each iteration of a
generate loop. The simulators accept this, but that front end merged the drivers and dropped
part of the tally logic. The same RTL passed the testbench, which runs on the RTL and not on the
netlist.

Fix:

* each tally set and plane drives a register of its own, assigned to the array afterwards
* synthesis reads the RTL with the slang front end (``SYNTH_HDL_FRONTEND = slang``), as the
  simulators and the sign-off tool do

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
   * - Cells without buffers
     - 27,133 (tally logic partly lost)
   * - Setup WNS / TNS (ns)
     - -0.394 / -7.81
   * - Worst path
     - ``u_badblock`` ``A_DOUT`` to ``u_block.rb_data[9]``, -0.39 ns
   * - Utilization
     - 48.5% placed

Not run: clock tree, routing, sign-off timing.
