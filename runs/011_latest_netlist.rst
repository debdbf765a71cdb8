011: netlist with the shortened trigger paths
=============================================

The netlist of 08:00 (109,146 cells, 25,753 flops) carries the RTL change
that registers the trigger table's result before the subtraction. The flow
ran in full:

.. code-block:: text

   scan-inserted cell area: 17767.2 um2
   core target: 17767.2 / 0.58 + 14651.3 + 6291.0 = 51575.4 um2
   die 290.088 x 181.170 um (1.601:1), core 287.928 x 179.010 um = 51542.0 um2
   placed macros' halos 6290.4 um2, free area 30600.3 um2, utilization 58.06%
   Scan: 989 clock gates moved their test enable from a tie to scan_en
   Scan enable: 1164 buffers in 3 levels, at most 24 loads each

.. list-table::
   :header-rows: 1

   * - figure
     - before timing repair
     - after
   * - WNS (ps)
     - -97.8
     - 0.0
   * - TNS (ns)
     - -0.44
     - 0.0
   * - failing ends
     - 11
     - 0
   * - SLVT cells
     -
     - 4.9%

The ``u_trigger`` paths of runs 004 to 008 are gone. Of the two worst paths
left before the repair, one is a wire path of the floorplan and one is RTL:

.. code-block:: text

   -97.8 ps  g_bank[2].u_bank.u_release.reserved -> g_bank[2].u_bank.u_record_ram.u_macro/addr_in[6]
             10 levels; six stages of 80 to 116 ps each drive 12 to 23 fF
   -91.1 ps  u_xbar.u_wheel.u_dispatch.position[1] -> u_xbar.u_wheel.u_dispatch.second_due
             27 levels, no load over 3.3 fF

The first comes from the width of the bank channel at four banks (83 um):
the record RAM stands at one side of it, and the logic that drives its
address spreads toward the head RAM at the other side. The timing repair
closes it. The second is the dispatch compare in one cycle, as in run 001.
The floorplan check passed.

.. image:: 011_latest_netlist.png

Not run: the clock tree, hold, detailed routing and the equivalence check.
