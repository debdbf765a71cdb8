005: first four-bank netlist of the synthesis flow
==================================================

The synthesis flow's netlist at four banks (107,370 cells, 25,077 flops) went
through every placement stage. The outline is 287.874 x 179.820 um at 58.05%,
with the same macro layout as run 004.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - scan chains
     - 23 chains of 1,086 or 1,087 flops on ``clk``, 95 flops on ``reg_clk``
   * - ``scan_en`` tree
     - 1,092 buffers in 3 levels, at most 24 loads each
   * - spares
     - 40 gates at 5 sites (each bank, the ingress)
   * - floorplan check
     - passed
   * - static drop, estimated as in run 002 (63 mW)
     - VDD 5.9 mV (0.94%), VSS 8.1 mV (1.29%)
   * - sign-off early check on the placed DEF
     - placement (taps) passed on all 117,186 cells; sdc and constrained
       passed; exceptions failed on 4 reset exceptions of the functional SDC
       that have no reason of their own

Setup at the slow corner, ideal clocks: WNS -145.2 ps, TNS -20.4 ns. The
worst path:

.. code-block:: text

   g_bank[2].u_bank.u_trigger.mark_count[45][1] -> u_trigger.subtract_difference[31]
   31 levels: an 8-level AND chain (a compare on a table entry), a select
   that fans out to 48 loads (34 fF, 104 ps with its gate), then a 32-bit
   subtraction

Of the first 200 failing ends, 92 are ``u_precheck.offset`` and 88
``u_trigger.subtract_difference``, in all four banks. These are RTL paths:
the table compare and select need a register before the subtraction.

.. image:: 005_synthesis_netlist.png

Not run: the clock tree, hold and routing.
