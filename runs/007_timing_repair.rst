007: timing repair at placement
===============================

Runs 004 to 006 ended with repair of slew, capacitance and fanout only. On
the netlist of run 006 (108,296 cells, 25,657 flops) the worst paths were
35 to 39 gate levels long, with loads of 21 fF at most, so wires were not
the cause. The placement stage now reports setup first, then runs the
router's timing repair, legalizes again and reports once more. Both reports
stay in ``build/crs/place/reports``, so the paths that the RTL should shorten
remain visible (``setup_before_repair.rpt``).

.. list-table::
   :header-rows: 1

   * - figure
     - before timing repair
     - after
   * - WNS (ps)
     - -103.3
     - 0.0
   * - TNS (ns)
     - -9.1
     - 0.0
   * - area of cells and macros (um2)
     - 32,936 (run 006)
     - 32,961
   * - SLVT cells
     - 11.5% (run 006)
     - 11.0%

The repair resized 10,543 cells (8,362 of them to another Vt) and rebuilt
1,438 cones of logic, which makes the equivalence check of the placed
netlist longer. Slew, capacitance and fanout are clean, and the floorplan
check passed.

The worst paths before the repair, all inside the banks' trigger units:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - levels
   * - -103.3
     - ``g_bank[2].u_bank.u_trigger.level_index[4]``
     - ``g_bank[2].u_bank.u_trigger.subtract_difference[31]``
     - 36
   * - -102.1
     - ``g_bank[0].u_bank.u_trigger.level_index[3]``
     - ``g_bank[0].u_bank.u_trigger.subtract_difference[31]``
     - 39
   * - -93.7
     - ``g_bank[2].u_bank.u_trigger.level_index[4]``
     - ``g_bank[2].u_bank.u_trigger.subtract_difference[28]``
     - 33

Slack after the repair is zero with estimated wires and ideal clocks, so
the clock tree stage starts with no margin. A trial global route of this
placement (signal layers M2 to M7, no clock tree) converged with no
overflow after seven extra rounds, at 20% of the routing resources and
1.25 m of wire. The router still reported 2.7% of the die above what
detailed routing can fill. The tightest spot, at (131, 111) um, lies over
the record RAM of bank 2 next to the slot pairs at the die centre, where
only M5 to M7 cross the macro.

.. image:: 007_timing_repair.png

Not run: the clock tree, hold, detailed routing and the equivalence check of the
placed netlist.
