016: whole sign-off run on the layout with the eco stage
========================================================

``make signoff`` at commit ``a05afd0``, on the layout of run 016 (built by
``make gds`` of ``56dd132``; the later commits up to ``a05afd0`` changed the
bench and the pending list only). The command ran every check in both modes
at SS, TT and FF on 12 cores, in 84 minutes, then the project's own checks
ran. Verdict: ``SIGNOFF OPEN crs (not signed off): 27 passed; open: goals``.
The one open item is ``requests_per_cycle``, listed in ``signoff/pending``.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
       crossings
     - pass (lines 99.4%, branches 99.1%; gate simulation of the synthesized
       and routed netlists from three random starts and all ones)
   * - mutants
     - pass: 28 of 30 over all modules, 18 of 20 in control logic
   * - placement, macros, grid, routing, lvs, corners, parasitics
     - pass (0 of 128,292 signal nets open, 0 violations, no net above M7)
   * - drc
     - pass on the 114 of 570 windows that the command draws (below)
   * - power, ir
     - pass: 116.3 mW at TT on ``+test=workload``; drop 0.93% on VDD and
       0.87% on VSS, at the slot RAM of wheel level 2
   * - slack
     - pass, 36 of 36
   * - clocks
     - pass, 16 of 16
   * - electrical
     - pass, 13 of 13
   * - sdc, constrained, exceptions
     - pass (10 exceptions, each with its reason)
   * - goals
     - open: ``requests_per_cycle`` 0.564 against 1.0

Report lines
------------

.. code-block:: text

   setup/func/SS   0.015927 ns  u_xbar.u_wheel.u_dispatch.position[0] to ...u_dispatch.second_due
   hold/func/SS    0.031896 ns  u_egress.u_lane1.u_output.out_data[123] to ...out_data[104]/SI
   setup/func/FF   0.27943 ns   req_valid to clockgate$_208/ENA
   hold/func/FF    0.011093 ns  g_bank[2].u_bank.u_engine.generation[2] to ...u_release.rel_data[89]/SI
   output_setup/func/SS  0.13011 ns  ...u_handles.time_bits[200] to scan_out[15]
   output_hold/func/FF   0.051799 ns ...u_output.out_data[11] to rel1_data[11]
   port_skew/func/SS/clk 0.012499 ns (at most 0.0476); 0 of 717 port registers over
   slew/func/TT (clock pins) 26.897 ps (at most 60)
   slew/func/SS    0 pins over; worst rebuffer15962/A 0.3017 ns (at most 0.32)
   drop/VDD        0.93314 % (at most 2), 6.53 mV

The hold at FF was +1.7 ps on the same layout without the eco stage (an
earlier whole run, stopped after its timing checks); with it the worst is
+11.1 ps. The slow-corner slew of 0.302 ns stays under the 0.32 ns limit
that nine pins broke in run 014.

DRC reads a sample: the deck ran on 114 of the die's 570 windows, and 80,280
markers lie in 15 rules that the kit's stock blocks break too, which the
command does not judge. No marker of a judged rule was found; the grid's
markers of run 014 are gone. The DRC check alone with another draw of
windows passed as well, 3 of 3 items each: ``--seed 2`` in 20 minutes and
``--seed 3`` in 16. Windows outside the three draws are unchecked.

Own checks
----------

.. code-block:: text

   SCAN PASS: 24 chains, 25965 flops, 3856 cycles of shift
   XPROP PASS: req_ready, ack_valid, rel0_valid, rel1_valid and reg_ack known in 1200 cycles after reset
   utilization PASS (place): 59.83%, (final): 63.83%, outline set at 58.0%
   slvt_share PASS (place): 6.15%, (final): 2.44% of 129530 standard cells, at most 35.0%
   clock_insertion PASS (SS, func, clk): 356.9 to 386.1 ps over 25886 sinks, skew 29.2 ps
   clock_insertion PASS (SS, func, reg_clk): 169.1 to 173.1 ps over 95 sinks, skew 4.1 ps
   check-layout: PASS

The clock slew lines read N/A: the SDC sets no slew limit on clock paths,
so only the command's 60 ps at TT applies, and it passes. The figures of
this run stand in ``runs/signoff.csv``.

The bench cases of commit ``d873c86`` came after this run. On that commit,
``signoff run --only bench,coverage,mutants,gatesim`` passed all four checks
(24 minutes): 11 of 11 runs, lines 99.4% and branches 99.1%, gate simulation
of both netlists, and mutants 29 of 30 over all modules and 20 of 20 in
control logic. The one survivor is a bank clock gate's test enable stuck at
1, which changes only power and cannot be seen at the ports.
