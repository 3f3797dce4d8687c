Sizing SPARES from the first synthesis
======================================

``SPARES`` sets the depth of every group's spare pool, so it moves the cell count more than
any other parameter. We synthesized the RTL of the commit that deepened the spare queue with
the flow's own script (slang front end, ABC area script, slow-corner Liberty) at three values,
passing the parameter through ``VERILOG_TOP_PARAMS`` in scratch builds. Cells are counted
without the buffers and delay cells that ABC inserts, because the floorplan stage removes them
(``REMOVE_ABC_BUFFERS``) and placement buffers the nets again for their real loads and lengths.
Those buffers follow the layout rather than the RTL, so the count without them is the one to
hold against an estimate made from the architecture. Macros are not counted.

.. list-table::
   :header-rows: 1

   * - SPARES
     - Standard cells
     - Without buffers
     - Against 30,000
   * - 16
     - 36,869
     - 27,700
     - -7.7%
   * - 20
     - 38,990
     - 29,314
     - -2.3%
   * - 22
     - 39,720
     - 29,786
     - -0.7%
   * - 24
     - 40,302
     - 30,069
     - +0.2%

We set ``SPARES`` to 24, the value nearest 30,000 cells and the top of the accepted range. The
bench cases are generated for it (``tb/bench.mk``, ``BENCH_SPARES``).

Two earlier counts are kept for the record. The first synthesis, with yosys's Verilog front
end, reported 27,133 cells without buffers at ``SPARES`` = 16, but that front end had merged
the tally registers of ``ra_record`` into conflicting drivers (1,152 warnings in the synthesis
log) and lost part of the tally logic. A generic ``synth -flatten`` on the typical library gave
22,721 cells at 16 and 25,292 at 24, macros included, which is a lower figure because its
mapping script differs from the flow's.
