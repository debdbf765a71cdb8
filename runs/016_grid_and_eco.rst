016: power grid per layer and the routed timing ECO
===================================================

``make gds`` of commit ``56dd132`` in an empty build folder: the netlist of
the frozen RTL (synthesized again, 111,280 cells before buffers and ties,
25,965 flops, four banks), the grid with M7 straps of run 014's fix, the
electrical repair with its 15% slew margin, and the new eco stage after
detailed routing. The whole flow took about ten minutes at four threads.

Floorplan
---------

.. code-block:: text

   scan-inserted cell area: 18079.8 um2
   core target: 18079.8 / 0.58 + 14651.3 + 6291.0 = 52114.4 um2
   die 291.546 x 182.250 um (1.600:1), core 289.386 x 180.090 um = 52115.5 um2
   placed macros' halos 6289.6 um2, free area 31174.7 um2, utilization 58.00%
   Scan: 25965 flops swapped to their scan twins, 1001 clock gates on scan_en
   23 chains of 1,124 to 1,125 flops and the register domain's own chain

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clock
     - leaf buffers
     - latency, slow corner (tree builder)
     - skew (tree builder)
   * - clk
     - 2,183, and 16 SRAM leaf buffers
     - 329.0 to 350.0 ps
     - 21.0 ps
   * - reg_clk
     - 14
     - 139.0 to 141.4 ps
     - 2.3 ps

Each SRAM clock pin has a leaf buffer of its own on the register tree, fed
from the nearest register leaf net (7 to 46 um away).

Hold cells
----------

Item R13 of the design review asks where the hold cells land. A cell is
counted under each kind of endpoint that it pads (``reports/hold_cells.rpt``
of each stage).

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - cells
     - scan inputs
     - register D
     - SRAM inputs
     - logic inputs
   * - repair, after the tree
     - 10 ps
     - 4,145
     - 2,562
     - 802
     - 225
     - 570
   * - global route
     - 8 ps, missed ends only
     - 730
     - 528
     - 116
     - 0
     - 86
   * - eco, on routed wires
     - 5 ps
     - 2,543
     - 2,175
     - 129
     - 144
     - 97
   * - total
     -
     - 7,418
     -
     -
     -
     -

Three quarters pad scan links, which join neighbours in a chain that often
sit on different leaves of the tree; at the fast corner the 5% derates
leave a few ps of hold short on many of them. The SRAM inputs take few
(369 in all) because the SRAM clocks hang on the register tree.

ECO stage
---------

.. code-block:: text

   new cells: 2543, resized: 356, nets routed again: 5615
   setup_wns_ps_ss        before     11.2 ps  after     11.2 ps
   setup_wns_ps_ff        before    282.9 ps  after    282.9 ps
   hold_wns_ps_ss         before     12.6 ps  after     31.8 ps
   hold_wns_ps_ff         before      1.1 ps  after     11.5 ps
   Router violations: 0, antenna violations: 0

Results (flow extraction)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow / fast
     - +11.1 / +282.9 ps
   * - hold WNS, slow / fast (both modes)
     - +31.8 / +11.5 ps
   * - shift setup WNS, slow
     - +5,581.7 ps
   * - overflow, router violations, unrouted nets
     - 0, 0, 0 (2 gcell edges over the adjusted capacity)
   * - placed cells (taps, fill and macros aside)
     - 129,530, of which 7,418 hold cells; 7,167 taps
   * - worst clock pin slew, any corner
     - 51.1 ps
   * - find-first to release (slow corner)
     - head row read 48.1 ps, selection 102.9 ps, release load 153.4 ps;
       release data 48.0 ps

The plan keeps 60 ps on the find-first to release path for the cancel-wins
compare. The head row read into the find-first registers has 48.1 ps here
(90.7 ps on the layout of run 013): the head RAM of bank 3 is clocked 52 ps
after the registers that capture its find-first, and the path has 12 cell
stages behind the RAM's 240 ps access. The compare belongs after those
registers, where the selection (102.9 ps) and the release load (153.4 ps)
keep the margin; the head row step is listed as a weakness.
