place-02: freeze fanout and the table read
==========================================

With the tally fix and the slang front end (commit ``b56aba2``, ``SPARES`` = 16, scan flops
in place) the placed design missed the stage target by a wide margin::

    wns max -0.75
    tns max -44.28
    -0.746  u_egress.freeze$_DFF_PN0_/Q  -> u_count_lane3.s5_word[28]$_DFFE_PN0N_/D
    -0.637  u_badblock.u_macro/A_DOUT[2] -> u_block.rb_data[2]$_DFFE_PP_/D
    -0.359  u_alloc.s5_buffer$_DFFE_PN0N_/Q -> u_record.tally[143]$_DFF_PN0_/D

Diagnosis:

* One freeze register in ``ra_egress`` (south centre) held every solver and record stage. With
  Liberty's fanout limit of 8 the net became a chain of small buffers across half the length
  to count lane 3 at the east end.
* The bad-block table sits at the east edge. Its slow-corner read (6.45 ns) left about 1.4 ns
  to reach the readback register near the centre.

Fix (``rtl/manus_ra.sv``, ``rtl/ra_egress.sv``, ``rtl/ra_block.sv``):

* ``ra_egress`` gives the freeze condition, and each of the four clock groups registers its
  own copy next to its loads (the copies are on different gated clocks, so synthesis keeps
  them apart)
* a table read is captured in a register first and reaches ``rb_data`` a cycle later

The second run (place-02b) was made with ``SPARES`` = 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02a
     - place-02b
   * - Setup WNS / TNS (ns)
     - -0.746 / -44.28
     - -0.357 / -4.44
   * - Hold WNS at fast (ns, before repair)
     - -0.456
     - -0.447
   * - Standard-cell area (um2)
     - 586,764
     - 650,568
   * - Utilization (cells and macros over the core)
     - 53.1%
     - 55.6%

The worst paths left are the tally update in ``ra_record`` (-0.36 ns, 45 levels through the
record's +1, the notice's subtraction and the final-window correction of group 7), the counter
readback from port B (-0.25 ns) and the table capture (-0.19 ns). The utilization is above the
52% target before the clock tree and repair, so the die grows at the next floorplan.

.. image:: place_02.png
