025: make signoff from a clean checkout
=======================================

A fresh clone of commit ``01d9433``, with ``build/`` a link to an empty
folder, and then ``make signoff``: synthesis and layout
of both levels and both revisions, the four whole sign-off runs, and the
project's own checks. Nothing was taken from an earlier build.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - time
   * - synthesis, layout, views and GDS of ``crs_bank``, ``crs``,
       ``crs_bank_eco`` and ``crs_eco``, both ECO scripts included
     - 10:12:43
     - 16 minutes
   * - whole runs of ``crs_bank`` and ``crs_bank_eco``, side by side at
       ``-j 6``
     - 10:28:31
     - 60 minutes
   * - whole runs of ``crs`` and ``crs_eco``, side by side at ``-j 6``
     - 11:28:34
     - 89 minutes
   * - own checks of both revisions
     - 12:58
     - 39 minutes

The whole ``make signoff`` took 204 minutes and ended with exit status 2,
from the own checks' utilization miss below.

Verdicts::

    SIGNOFF PASS crs_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN crs (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS crs_bank_eco: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN crs_eco (not signed off): 27 passed; open: power, ir; not applicable: lock, antenna, rebuilt, faults, record

The tops are open on power and ir alone, on the locked ``macro_mw`` entry
that the command cannot place at a hardened top (records 018 and 023, the
``tool:`` rows of ``signoff/pending``). Every figure that the four runs
wrote to ``runs/signoff.csv`` equals the committed one: the file was
rewritten and its content is unchanged, so the clean build gives the same
netlists, layouts and parasitics as the working build behind records 018
to 022.

The command reported the lock check as not applicable in these four runs,
since it found no locked limits to compare from where the clone stood on
this machine. The same configuration files pass the lock check in the
working tree (the function runs below).

Own checks
----------

``make -k check-scan check-xprop check-layout check-floorplan
check-flat-timing check-top-ir eco-checks``, as the target runs them:

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - scan shift from the top's ports
     - PASS, 29 chains, 49,762 flops, 3,856 shift cycles
     - PASS, 29 chains, 49,763 flops
   * - four-state outputs after reset
     - PASS
     - PASS
   * - flat timing, setup SS and hold FF in func
     - PASS, +5.7 ps and +11.2 ps
     - PASS, +5.7 ps and +11.2 ps
   * - the top's static drop
     - PASS, 0.671% VDD, 0.620% VSS
     - PASS, the same figures
   * - floorplan and scan targets
     - passes, with the whole block at 46.68% against 58% printed as
       pending (``floorplan_utilization_top``)
     - not run for the ECO revision, whose outline is the base's
   * - layout figures
     - FAIL: the whole block at 46.68% placed and 52.04% routed against
       58%; the bank's own 57.32% and 63.45% pass
     - not run for the ECO revision

The utilization miss is the one listed in ``signoff/pending``, after three
outlines (records 017, 018 and 024).

Function checks at the final commit
-----------------------------------

Two bench changes followed the clean run: a bench of the bank at its own
pins (``tests/cases/bank/bank_pins_tb.sv``, an extra bench of ``crs_bank``
and ``crs_bank_eco``) and a late cascade case in the stress run of the
top's bench. Neither changes an input of synthesis or layout. The function
checks were run again on them in the working tree:

``signoff run signoff/CONFIG.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit ``965c8b5`` (the ECO configurations on the copies that
``make bank-eco-copy bank-eco-bench-copy eco-copy eco-bench-copy`` made):

.. list-table::
   :header-rows: 1

   * - configuration
     - lock, design, bench
     - coverage (lines, branches)
     - mutants (all, control)
     - survivors
   * - ``crs_bank``
     - pass; 12 runs in 28.2 s
     - 99.31%, 99.29%
     - 30 of 30, 19 of 20
     - 103, equivalent (record 021 gives the reason)
   * - ``crs``
     - pass; 12 runs in 24.4 s
     - 99.40%, 98.98%
     - 30 of 30, 20 of 20
     - none
   * - ``crs_bank_eco``
     - pass; 12 runs in 22.4 s
     - 99.31%, 99.29%
     - 30 of 30, 19 of 20
     - 103
   * - ``crs_eco``
     - pass; 12 runs in 22.0 s
     - 99.41%, 99.19%
     - 30 of 30, 20 of 20
     - none

Mutant 110 of the bank (``band_valid`` inverted as the load condition of
the band input register) is caught by the bank pins bench (``+seed=1`` in
``crs_bank``, ``+seed=2`` in ``crs_bank_eco``). The top's bench alone still
catches 18 of 20 in the bank's control draw, which is what a release run
counts, since an extra bench does not count there. Both benches were seen
to fail on a copy of the RTL with the fault written in by hand: the bank
pins bench with 54 to 59 errors over seeds 1 to 8, the stress run with one
error (a time release of an order that has no release time) when bit 198
of bank 2's time bits is stuck at 0.

Mutant 12 of the top (that bit) is caught by the stress run's late cascade
case: an order of bank 2 on handle 198 waits out of its wheel slot for
cascade room behind held lane 1, its cancel is answered as not linked, and
an add to the full bank must then be refused (code 7) while the time bit
holds the handle. No earlier case held a handle by its time bit alone for
more than five cycles.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``a4e85cc`` with an empty ``HOME`` ran
``make ci`` to the end: 20 steps passed and none failed, in 31.4 minutes on
this machine (the function checks of both levels with the bank pins bench,
both ECO benches, the unit benches, the flow of both levels through
detailed routing, all four equivalence jobs, both early runs and the
floorplan check). Its lock steps reported not applicable, for the reason
given above.
