012: first route
================

The placement of run 005 (107,370 cells, 25,077 flops, four banks) went
through the clock tree, timing repair, global and detailed routing, fill and
GDS, to try the scripts of these stages before the placement was final. The
flow timed the functional mode only, at the slow and the fast corner.

Clock tree
----------

The SRAM clock pins were taken off before the tree was built. Joining each
SRAM afterwards to the nearest existing register leaf put its 25 fF clock
pin on a ``BUFx4`` that already drove ten flops. That leaf's slew rose to
111 ps and its registers were clocked 70 ps late:

.. code-block:: text

   10   32.6  111.2   70.1  445.5 ^ clkbuf_leaf_207__026870_/Y (BUFx4_ASAP7_75t_L)
              111.3    1.7  447.2 ^ g_bank[2].u_bank.u_trigger.mark_count[45][1]$_DFFE_PP_/CLK

Each SRAM now gets a ``BUFx12f`` of its own beside its clock pin, fed by the
net that feeds the nearest register leaf buffer behind the same driver, so
that the head and record RAMs stay behind their bank's clock gate. Setup
after the tree went from -240.9 to -187.7 ps (ideal clocks at placement had
given -145.2 ps), and timing repair then closed it.

Moving the four bank clock gates to the die centre before the tree changed
nothing: the tree builder places the gates itself, by their loads, and gave
the same tree to the picosecond. That step was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock tree (clk)
     - 2,835 buffers, 9 to 11 levels, 366 to 383 ps at the slow corner
   * - hold cells, repair stage (margin 10 ps)
     - 4,477
   * - hold cells, global route (margin 10 ps)
     - about 2,400
   * - overflow
     - none; 118 gcell edges over the adjusted capacity
   * - router violations
     - 0 after five iterations
   * - setup WNS, slow / fast
     - +11.1 / +274.2 ps
   * - hold WNS, slow / fast
     - +27.0 / +8.7 ps

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on this layout agreed with
the flow on functional hold at the fast corner (+9.4 ps against +9.2 ps),
and failed two items that the flow could not see:

.. code-block:: text

   fail hold/shift/FF: -0.028919 ns (at least 0), rst_n to u_core_reset.meta$_DFF_P_/D;
        2 of 52866 endpoints miss, by 0.04112 ns in all
   fail port_buffers: 23 ports meet logic with no buffer or pad between: ack_ready,
        md_valid, reg_req, reg_rst_n, rel0_ready and 18 more

The functional SDC takes hold off both reset inputs, since their assertion
has no phase to either clock, but in shift they are ordinary inputs with a
budget. The stages after placement therefore time both modes at both
corners, as four scenes. The repair stage also puts a buffer beside every
port that reaches logic; ports that reach only registers or a buffer are
left. The clocks check had not finished after 75 minutes and was stopped,
so it is unjudged here.

Global route
------------

With 0.5 of M2 and 0.25 of M3 to M7 held back, 118 gcell edges stayed over
the adjusted capacity, all with free tracks. Shares of 0.2 and 0.05 left 2,
and the detailed route was still clean in five iterations. Lower shares
made it worse (1.9% of the die over what the router can fill).

Padding every narrow hold end again on global routes added about 2,400
cells. Repairing only the ends that miss the margin added 10, and hold at
the fast corner after routing fell from +8.8 to +4.2 ps.
