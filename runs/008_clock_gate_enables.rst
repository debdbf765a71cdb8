008: test enables of the inferred clock gates
=============================================

Synthesis infers 977 clock gates besides the four bank gates of the RTL, and
ties their test enable low. In shift their registers would get no clock and
the chains through them would stop. The scan swap stage now moves the test
enable of every clock gate from its tie cell to ``scan_en``, removes the tie
cells left without loads, and the ``scan_en`` tree takes in the new loads:

.. code-block:: text

   Scan: 25517 flops swapped to their scan twins
   Scan: 977 clock gates moved their test enable from a tie to scan_en
   Scan enable: 1154 buffers in 3 levels, at most 24 loads each

The functional SDC holds ``scan_en`` at 0, as the tie did, so timing is the
same in function. The flow ran again from the scan swap on the netlist of
run 006:

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - WNS before timing repair (ps)
     - -103.3
     - -166.4
   * - WNS after timing repair (ps)
     - 0.0
     - -67.8
   * - TNS after timing repair (ns)
     - 0.0
     - -4.2
   * - cells resized by the repair
     - 10,543
     - 19,313
   * - SLVT cells after the repair
     - 11.0%
     - 10.4%

The netlist and constraints are the same, so the difference is the
placement's scatter: the global placement started from a netlist with 977
more loads on ``scan_en`` and ended elsewhere. Two more runs from the same
netlist, with the global placement's target density at 0.60 and at 0.75
instead of 0.66, show the same spread:

.. list-table::
   :header-rows: 1

   * - density
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS after repair (ns)
   * - 0.60
     - -111.7
     - -0.4
     - -0.0004
   * - 0.66 (this run)
     - -166.4
     - -67.8
     - -4.2
   * - 0.75
     - -144.1
     - 0.0
     - 0.0

Slack after timing repair therefore moves by tens of picoseconds between
runs, with no trend in the density, and the placement target of -48 ps was
missed in this run. The density stays at 0.66.

In both extra runs the floorplan check first failed on one chain (chain 23
at 0.60, chain 21 at 0.75, "does not reach scan_out"). The check followed
only cells named as buffers and inverters, and at 0.60 the timing repair
had put a clock inverter (``CKINVDCx16``) on the last link of chain 23. It
now follows every cell with one signal input and one output, and passes on
all three layouts; the cell on chain 21 was not looked up.

.. image:: 008_clock_gate_enables.png

Not run: the clock tree, hold, detailed routing and the equivalence check.
