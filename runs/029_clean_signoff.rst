029: make signoff from a clean checkout, the locked limits compared
===================================================================

A fresh clone of commit ``b023cd8``, placed where the sign-off command finds
the locked limits to compare, with ``build/`` a link to an empty folder,
then ``make signoff``: synthesis and
layout of both levels and both revisions (release 1.0's layout), the four
whole runs and the project's own checks. Nothing was taken from an earlier
build. It took 160 minutes (19:18 to 21:58 UTC) and ended with exit status
2, from the own checks' utilization miss below.

Verdicts::

    SIGNOFF PASS crs_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN crs (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS crs_bank_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN crs_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The lock check ran and passed in all four (3 of 3 items). Both tops are open
on one goal alone::

    OPEN  goals        5 of 6 items passed
            fail die_area_um2: 1.1513e+05 (at most 98900) [open: ...]

which ``signoff/pending`` lists. Power and ir pass at both tops (187.822
and 187.943 mW, as in record 026). ``runs/signoff.csv`` was rewritten by the
runs: every figure of record 025 came out unchanged, and the tops add
``power_mw`` and ``die_aspect_ratio`` (1.59839).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - scan shift (``check-scan``, ``eco-check-scan``)
     - PASS, 29 chains, 49,762 flops
     - PASS, 29 chains, 49,763 flops
   * - four-state outputs (``check-xprop``)
     - PASS
     - PASS on the patched RTL
   * - flat timing (``check-flat-timing``)
     - PASS at SS and FF in both modes
     - PASS
   * - the top's IR (``check-top-ir``)
     - PASS, 0.671% VDD, 0.620% VSS
     - PASS
   * - floorplan (``check-floorplan``)
     - passed at both levels, with the listed misses printed PENDING
       (utilization, the mirroring grid rule's three rows)
     - 
   * - layout figures (``check-layout``, ``eco-check-layout``)
     - FAIL on utilization alone: whole block 46.68% placed, 52.04%
       routed; bank 57.32% and 63.45%; SLVT 16.07% of the bank's cells
       and 16.81% of the whole block's, routed
     - FAIL on utilization alone: whole block 52.22% routed, bank
       63.70%; SLVT 16.45% and 17.13%

``eco-check-layout`` came after ``b023cd8``; it was run in the same clone
once fast-forwarded to ``369ebc0``, on the layouts of this run, and rebuilt
nothing.

``.ci/run`` from a fresh clone of ``7a8c70c``, with
an empty HOME, passed its 20 steps in 34.3 minutes (``ci: 20 passed, 0
failed``); there the command finds no locked limits, so its lock check is
not applicable in CI.

Not run: ``signoff run --release`` at any configuration: its bars admit
nothing open, and both tops are open on the outline.
