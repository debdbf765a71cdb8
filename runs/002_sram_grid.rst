002: SRAM power grid halos
==========================

On the layout of run 001 the static drop was estimated with the router's
power grid analysis: slow corner supply of 0.63 V, 2.5 mW on each of the 28
SRAMs, the cells at the default activity (104 mW in all), and the supply fed
over every M9 strap, as sign-off feeds the block pins.

With one SRAM grid of a 2 um halo on all sides, the analysis warned that on
all twelve 256x32 RAMs some M4 supply bars had no via:

.. code-block:: text

   [WARNING PSM-9101] Net VDD: 12 pin(s) of blocks have metal that no wire or
   via joins to a source, most of all g_bank\[0\].u_bank.u_link_ram.u_macro/VDD
   (3.6 % of its area).

These are the bars next to the head RAM under each link RAM, and next to the
other slot RAM of each pair. The macros stand 0.5 um apart, so the halo of
one grid cut the M5 straps of its neighbour there.

The SRAM grid is now two grids, one for each orientation, with a halo only on
the pin edge (west for R0, east for MY). Every bar is joined, and the drop
fell:

.. list-table::
   :header-rows: 1

   * - SRAM grid
     - VDD drop
     - VSS drop
     - unjoined SRAM bars
   * - one grid, 2 um halo all round
     - 10.4 mV, 1.65%
     - 10.1 mV, 1.61%
     - on 12 RAMs
   * - two grids, halo on the pin edge only
     - 8.0 mV, 1.26%
     - 8.2 mV, 1.30%
     - none

The limit is 2% of the supply. These figures rest on default activity and
estimated placement wires; sign-off measures the drop on the routed layout
with the workload's activity.
