024: the outline of the 58% target
==================================

The third attempt on the utilization miss. Runs 017 and 018 kept the bank
at 92.016 x 120.960 um and tried a centre band of 12 um (23% of the die
over capacity at global route) and then 24 um (routed, 46.68% of the whole
block at placement). This run builds both levels at the outline that the
specification's 58% and 1.6:1 give, to see which level gives way first.

Settings
--------

From the tree of ``01d9433``, with three values of the bank's settings
changed and nothing committed::

    set die_width 88.992       ;# was 92.016
    set die_height 110.16      ;# was 120.96, still 51 steps of 2.16 um
    set place_density 0.76     ;# was 0.66

88.992 x 110.160 um is the largest bank, on the bank's width and height
steps, that the top's floorplan takes at the 58% core, as its ``Plan:``
line prints (88.992 x 110.700 um, a spine of at least 26 um and a band of
at least 24 um). The top's settings are unchanged: its floorplan sizes the
die from the bank abstract and both levels' cell areas, and with this bank
grows nothing.

The bank
--------

``make bank-global-route``, then ``make bank-gds bank-views``, at four
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - base bank (run 018)
     - bank at the 58% outline
   * - outline (um)
     - 92.016 x 120.960
     - 88.992 x 110.160
   * - floorplan utilization of the bank's free area
     - 55.30% of 6,751.2 um2
     - 68.64% of 5,439.3 um2
   * - global route
     - no overflow, setup +41.1 ps SS
     - no overflow (1 gcell edge over the adjusted capacity), setup +35.6 ps SS
   * - detailed route
     - 83 s, 0 violations
     - 153 s, 0 violations
   * - routed (flow, after the eco stage)
     - setup +47.6 ps SS, hold +15.3 ps FF, 70% of the core in cells
     - setup +49.3 ps SS, hold +13.5 ps FF, 80% of the core in cells

The bank itself closes at this outline. The cancel-wins ECO
(``flow/bank/eco_cancel_wins.tcl``, run by make on the new routed bank)
does not: it added 154 cells (132 on the base bank), left the slow-corner
setup at +7.3 ps (group head register through the new handle compare to
the record RAM's address, against +42.7 ps on the base bank), and moved 8
cells that were there before, 2 of them clock sinks, so that its own
frozen check failed::

    ECO record: 154 added, 0 removed, 0 resized, 8 moved (1% is 298), 2 clock nets changed, 0 RAMs moved
    Error: eco_cancel_wins.tcl, 550 the ECO moved more than 1% of the cells, changed the clock tree or moved a RAM

The top
-------

``make final`` with the new bank views. The floorplan took the 58% core
with no growth::

    core target: 34332.7 / 0.58 + 27898.1 + 9360.0 + 1080.5 = 97532.9 um2, grown by 0.0 um2 for the banks, band and spine
    die 397.872 x 248.400 um (1.602:1), core 395.712 x 246.240 um = 97440.1 um2
    all levels: free 59101.6 um2, utilization 58.09%
    bank 88.992 x 110.160 um: free 5321.7 um2, utilization 70.16%
    top: free 16528.3 um2, utilization 27.01%
    cross: band 25.92 um, spine 27.22 um, repeater channels 6.00 um

Placement, the clock tree and repair ran. Global routing did not converge
and the run was stopped in the router's repair passes:

.. list-table::
   :header-rows: 1

   * - global route
     - base top (run 021)
     - top at the 58% outline
   * - spine
     - 46.22 um
     - 27.22 um
   * - first routes
     - 313,441 tracks over on 31,508 gcell edges
     - 392,518 tracks over on 53,232 gcell edges
   * - congestion report before repair
     - 60 gcell edges, 7.3% of the die over 100%, worst 118%
     - 1,387 gcell edges (M7 682, M4 323, M2 260, M6 117), 17.4% of the
       die over 100%, worst 150% at (247.4, 136.8) um
   * - after the repair passes
     - no overflow
     - 1,116 tracks over on 1,076 gcell edges, 46 short of tracks, no
       progress over the last passes
   * - worst setup during repair
     - met after the eco stage
     - -413.7 ps SS

The congestion report's crowded edges lie at the two corners where the band
meets the spine (x near 185 and 212 um, y from 111 to 137 um): the band
carries every bank signal, the spine the wheel level RAMs, the crossbar
and the eight link read buses, and both meet in a spine 19 um narrower.

Outcome
-------

The specification's outline does not fit this cross. The band and spine
need about the room of run 021, and the rest of the die is the banks, which
at 70% of their free area already cost the cancel-wins ECO its frozen rules
and 35 ps of its slack. Widening the spine back to 46 um inside the same
die leaves banks of 84.24 um, 78.6% of their free area at the floorplan.
Meeting 58% would need a different floorplan (bank pins on two edges, so
that the spine and the band share the traffic) or routing above M7,
neither of which this run tried. The miss stays in ``signoff/pending``,
with the outline of run 021 (428.976 x 268.380 um, 46.68% at placement).
