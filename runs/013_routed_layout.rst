013: routed layout and GDS
==========================

The whole flow, ``make gds`` in a scratch build folder, ran on the
synthesized netlist of 09:11 (109,613 cells, 25,753 flops, four banks). The
placement stages are those of run 011; the stages after them time both
modes (func and shift) at the slow and the fast corner, as four scenes.
The GDS was written from the final DEF.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clock
     - buffers
     - levels
     - latency, slow corner (tree builder)
     - skew (tree builder)
   * - clk
     - 2,228 and 16 SRAM leaf buffers
     - 10
     - 343.9 to 367.3 ps
     - 23.4 ps
   * - reg_clk
     - 13
     - 3
     - 112.1 to 115.2 ps
     - 3.1 ps

On extracted wires, with the 5% derates, the registers of ``clk`` are
reached between 315.9 and 400.1 ps at the slow corner and between 176.3 and
230.0 ps at the fast one. The worst clock pin slew is 62.0 ps at the slow
corner and 52.2 ps at the typical one (at ``clockgate$_268/CLK``), against
sign-off's 60 ps at typical. Midway between early and late arrival, as
the port budgets count it, the 680 registers on port paths of ``clk`` lie
at most 15.6 ps (slow corner) and 11.4 ps (fast corner) from the mean
arrival; the farthest is ``u_egress.u_lane1.u_output.skid_valid``.

Hold cells
----------

Item R13 of the design review asks for the count after the tree. The
repair stage added 4,626 cells with a margin of 10 ps, and the global
route stage 294 more, where only ends under 8 ps were repaired. A cell is
counted under each kind of endpoint that it pads:

.. list-table::
   :header-rows: 1

   * - endpoints
     - cells
   * - scan inputs (SI) of the chains
     - 3,079 (banks 2,206, crossbar 406, the rest 467)
   * - register data inputs
     - 817 (ingress 296, crossbar 320)
   * - SRAM inputs
     - 264
   * - logic gates (input ports and short paths)
     - 467

The SRAMs take few because their clock pins hang on the register tree:
each has a leaf buffer of its own fed beside the nearest register leaf.
The scan links take two thirds. A link joins neighbours in a chain, which
are often on different leaves, and at the fast corner the derates leave a
few ps of hold short on many of them. The ingress cells pad the west-edge
inputs, whose minimum delay of 0 counts from the mean arrival.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow, extracted
   * - setup WNS, slow / fast
     - +28.1 / +257.9 ps
   * - hold WNS, slow / fast (both modes)
     - +21.1 / +5.5 ps
   * - TNS
     - 0
   * - overflow
     - none (1 gcell edge over the adjusted capacity, with free tracks)
   * - router violations, antenna violations
     - 0, 0 (ASAP7 states no antenna rules)
   * - area after routing, fill left out
     - 34,224 um2
   * - unconstrained endpoints
     - 0 (25 unread input ports left out, by name in the log)

Sign-off
--------

``signoff run --only slack,electrical,clocks,routing,antenna,placement`` ran
on a first pass of this run, which differed in two settings: the global
route repaired hold to 5 ps, and the port buffers were not yet dont_touch.
That pass read +2.3 ps of hold at the fast corner in the flow, and
sign-off read the same.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  routing      5 of 5 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rel0_ready
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed, 3806 s
   N/A   antenna      the kit has no antenna rules

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup slack, slow corner
     - +23.2 ps
   * - hold slack, fast corner
     - +2.3 ps
   * - mean clock arrival, slow / typical / fast
     - 355.1 / 257.4 / 203.9 ps
   * - clock skew, port skew
     - 31.7 ps, 15.1 ps
   * - router violations, vias, wire
     - 0, 1,419,111, 1,057,721 um (none on M1, M8 or M9)

Setup repair had taken out the buffer at ``rel0_ready``; the port buffers
are dont_touch since. On this run itself, ``--only electrical,slack`` then
passed both (13 of 13 and 36 of 36), with setup +41.9 ps at the slow corner
and hold +2.4 ps at the fast one, 3 ps under the flow's +5.5 ps.

``--only drc,lvs`` on this run's GDS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 7 items passed
         fail rule/M6.W.2: 118 of 'Max. vertical width of M6 : 640nm'
         fail rule/M7.W.2: 148 of 'Max. horizontal width of M7 : 640nm'
         fail rule/V6.S.1-2-3: 2030 of 'Min. spacing between V6 : 45nm'
         fail rule/V7.M7.EN.1: 11 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Every marker lies on the power grid's stacked vias from M5 and M6 up to M8
and M9, at the strap pitch, where the M6 and M7 landing pads are as wide as
the 1.6 um straps and the V6 cuts stand 78 nm apart. The grid script needs
narrower landings and a wider V6 cut pitch; the signal wiring showed no
marker. The deck ran on 114 of the die's 570 windows.

Not run: power and IR drop. The GDS holds the SRAMs as empty cells (the kit
has no layout for them).
