001: first netlist
==================

The first synthesis of the whole block at eight banks gave 222,982 cells and
48,473 flops, about twice the plan's 97,000 cells and 30,000 flops.

Floorplan
---------

The floorplan script derived the outline from the netlist:

.. code-block:: text

   scan-inserted cell area: 35261.1 um2
   macros: 28, area 27898.1 um2; 4 um halos, each edge once: 9282.1 um2
   core target: 35261.1 / 0.58 + 27898.1 + 9282.1 = 97978.3 um2
   die 398.736 x 249.210 um (1.600:1), core 396.576 x 247.050 um = 97974.1 um2
   free area 60793.9 um2, utilization 58.00%
   bank channels 43.66 um between macros, wheel channel 12.00 um

Pins, power grid, scan flop swap and timing-driven global placement ran. Scan
stitching stopped, as it must: 48,380 core flops do not fit 23 chains of at
most 1,800 (41,400). The size also lies far over what sign-off takes in one
level (about 110,000 cells), so the netlist has to shrink before the outline
is frozen.

Timing
------

To see where the time goes, the detailed placement step ran on the global
placement, without chains and spares. Setup at the slow corner with ideal
clocks: WNS -208.5 ps, TNS -209.4 ns, 200 endpoints or more failing.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - levels
     - cause
   * - -208.5
     - ``u_xbar.u_wheel.u_dispatch.next_position[0]``
     - ``u_xbar.u_wheel.u_dispatch.next_position[31]``
     - 27
     - RTL: a 32-bit increment and select in one cycle, all wires short
   * - -191.9
     - ``u_xbar.u_wheel.u_tick.current_tick[6]``
     - ``g_bank[7].u_bank.u_band.resting[17][4]``
     - 31
     - RTL and distance: the tick is used in the bank in the cycle it
       leaves the wheel, with a 23 fF wire across the die, then 30 gates

Of the first 200 failing endpoints, 169 are ``u_band.resting`` registers of
the banks, and the others ``u_walker.current``, ``u_dispatch.next_position``,
``u_trigger.subtract_difference`` and ``u_engine.base``. These paths are long
in logic, so they go back to the RTL: register ``current_tick`` at each bank's
input, and split the resting update and the 32-bit dispatch position over two
cycles. The floorplan is not the cause.

.. image:: 001_first_netlist.png

Not run: the clock tree, hold, routing and the sign-off early check.
