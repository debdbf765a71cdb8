021: scan enable tree and the top's whole run
=============================================

Run 018 left two slew misses on the top's scan enable tree, at the inputs of
the level-1 tree buffers (0.351 and 0.340 ns at SS against 0.32). Each
level-2 buffer was a BUFx4f that drove 12 tree buffers spread over a fifth
of the die. The functional constraints hold ``scan_en`` at 0 and the shift
constraints at 1, so the flow computes no slew on that tree and never
repairs it. The upper levels of the tree now take BUFx12f, and the leaf level
keeps BUFx4f among its loads (commit ``d932af6``). The top was rebuilt from
scan stitching with ``make gds``; the bank's layout is that of run 018.

The whole run, ``signoff run signoff/crs.toml --record -j 6``, took 6,048 s
and ended::

    SIGNOFF FAIL crs (not signed off): 26 passed; failed: electrical; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

The only failed items were the two pending rows of the slew misses, which
had nothing left under them (``nothing fails under the pending row``). The
rows were removed. Power and drop stop on the locked RAM powers as in run 018
and stay open with a ``tool:`` reason. DRC and mutants finished for the
first time at the top.

.. list-table::
   :header-rows: 1

   * - check
     - run 018
     - run 021
   * - electrical
     - 2 slew pins over, worst 0.351 ns SS
     - 0 over, worst 0.308 ns SS at ``scan_enable_buffer_1_32/A``
   * - slack
     - setup +24.8 ps SS, hold +12.7 ps FF
     - setup +34.1 ps SS (``g_bank[7].u_bank/ack_data[42]`` to the ack
       merge), hold +10.6 ps FF
   * - drc
     - not finished
     - pass, 233 of the die's 1,161 windows; 199,753 markers in 15 rules
       that stock blocks break too, not judged
   * - mutants
     - not finished
     - pass, survivors listed below
   * - levels, goals
     - not finished
     - pass (bank run of record 018); requests_per_cycle 1.000,
       drain 5.297, tick to release 9
   * - lvs, routing, gatesim, bench, coverage, equiv, rtl, crossings
     - pass
     - pass

The flow's own final report gave setup +22.4 ps SS and hold +11.2 ps FF.
The project's checks on this layout (``make -k check-scan check-xprop
check-layout check-floorplan check-flat-timing check-top-ir``):

- check-flat-timing passes: setup +5.7 ps SS (top to ``g_bank[5].u_bank``
  link address), hold +11.2 ps FF, flat insertion 435.6 to 478.3 ps SS
  (skew 42.7 ps) over 49,695 registers. The flat setup margin is 28 ps
  below the top's own figure, since the path ends in a bank register that
  the bank's Liberty model times only to its input budget.
- check-scan passes on 29 chains at the top and 3 in the bank.
- check-top-ir passes: 0.671% VDD and 0.620% VSS with each bank at the
  plan's 25 mW (0.233 W in all).
- check-floorplan and check-layout fail on utilization alone, 46.68% placed
  and 52.04% routed over the whole block against 58%, as listed in
  ``signoff/pending``.

Surviving mutants
-----------------

The top run drew the same survivors as the CI run at ``043fa84``. Bench
cases added afterwards (run ``stress``) were each run against a copy of the
RTL that carries the one fault, and fail there while the unchanged RTL
passes. They were not yet part of a sign-off run.

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - outcome
   * - top 7
     - trigger mark count, bank 5, a buy row compare stuck at 1
     - caught by the odd band base case (a price release with no crossing trade)
   * - top 12
     - time bit of handle 198 in bank 2 stuck at 0
     - open: only a late time release that meets a reused handle shows it,
       and no case arranges that window
   * - top 22
     - lane 1 data bit 99 stuck at 0
     - caught by the high generation case (a release after an accepted cancel)
   * - top 90
     - walker free while the engine wants the credit
     - caught by the engine and walker case (an order never released)
   * - top 94
     - skip bits of bank 5 set on every cycle
     - caught by the double cancel in the drain case
   * - top 105
     - unlink bit of handle 178 in bank 0 set for every handle
     - caught by the rotation case (the add takes the wrong handle)
   * - bank 15
     - band base write bit 0 stuck at 0
     - caught by the odd band base case (an add rejected as ``BAD_PRICE``)
   * - bank 103
     - resting clear of index 20 while ``init_done`` is low
     - equivalent: the initialization index is 0 once ``init_done`` rises
   * - bank 110
     - ``band_valid`` inverted on the band input register
     - not visible from the top, which holds ``band_write`` steady until
       ``band_done``; only a bench at the bank's own pins would show it
