004: four banks
===============

With ``NUM_BANKS`` at 4, ``make synth`` gave 106,959 cells and 25,073 flops
(16 macros). The floorplan script derived the outline:

.. code-block:: text

   scan-inserted cell area: 17295.7 um2
   macros: 16, area 14651.3 um2; 4 um halos, each edge once: 6291.0 um2
   core target: 17295.7 / 0.58 + 14651.3 + 6291.0 = 50762.6 um2
   die 287.820 x 179.820 um (1.601:1), core 285.660 x 177.660 um = 50750.4 um2
   placed macros' halos 6289.6 um2, free area 29809.5 um2, utilization 58.02%
   bank channels 82.33 um between macros, wheel channel 12.00 um

Floorplan
---------

At four banks the die is only 180 um tall, and two 84 um record RAMs facing
each other across the band would leave 4 um between their halos. So the rows
are staggered. Every bank has its record RAM (MY) facing its head RAM (R0)
across the bank channel, and its link RAM stands on the channel end of the
head RAM with its pins toward the channel. The south row holds banks 0 and 1
with the slot pair and the wheel channel between them. The north row is the
south row turned about the die centre, with banks 2 and 3 still west to east.
A record RAM or slot pair (84 um) then always faces a head RAM (47 um) or a
channel, and the narrowest gap across the band is 46.7 um between macros
(38.7 um between their halos).

The pins on the west edge stand between 89.2 and 127.9 um, on the east edge
between 52.0 and 90.7 um. Both spans hold all their pins on M4 and M6 at
every second track.

The bank channels are 82 um wide, so the blockages at their mouths were
dropped. In the first run with them, they cut 10 um strips across the middle
of the die.

Timing
------

Setup at the slow corner after detailed placement, ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing ends of the first 200
   * - with the mouth blockages
     - -137.8
     - -18.9
     - 200
   * - without them
     - -131.3
     - -38.2
     - 200

The two differ by the placer's scatter, not by the floorplan. Every path of
the worst twenty lies inside one bank:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - levels
   * - -131.3
     - ``g_bank[0].u_bank.u_trigger.last_count[24][1]``
     - ``g_bank[0].u_bank.u_precheck.offset[31]``
     - 35
   * - -122.0
     - ``g_bank[0].u_bank.u_trigger.mark_count[43][1]``
     - ``g_bank[0].u_bank.u_precheck.offset[29]``
     - 33
   * - -118.3
     - ``g_bank[1].u_bank.u_trigger.level_index[0]``
     - ``g_bank[1].u_bank.u_trigger.subtract_difference[29]``
     - 33

The worst path reads the trigger table (six levels of select), decides on
it (ten levels), and ends in a 32-bit subtraction (about twelve levels).
Wires are short: the largest load on the path is 16.5 fF. Of the first 200
failing ends, 83 are ``u_precheck.offset``, 81 ``u_trigger.subtract_difference``
and 24 ``u_band.resting``. These paths need a register between the table
read and the subtraction in the RTL.

.. image:: 004_four_banks.png

Not run: the clock tree, hold, routing and the sign-off early check.
