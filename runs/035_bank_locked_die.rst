035: the bank at the locked die, whole runs
===========================================

Record 028's bank (90.72 x 112.32 um, pins on the band and spine edges,
mirrored M4 and M5 tracks, 162 ECO spares, tie cells and port buffers) had
routed at +26.1 ps and taken the cancel-wins ECO without moving a cell, but
had never passed a whole sign-off run. This record runs it through the
flow again from that commit's tree (the flow commits of record 028, taken
back on a branch for the next locked-die attempt), then the cancel-wins
ECO, then whole runs of ``crs_bank`` and ``crs_bank_eco``. The bank's RTL is
the RTL of release 1.1; the top's RTL does not enter these runs but through
the bench, which in the whole runs was still release 1.1's top.

Flow and ECO
------------

The flow repeated record 028's figures exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - routed, flow (after its eco stage)
     - +26.1 ps SS, hold +14.5 ps FF, 0 router violations
   * - find-first path, flow
     - 145.5 ps
   * - cancel-wins ECO
     - 142 cells added, 0 removed, 0 resized, 0 moved (1% is 301), 0 clock
       nets changed, 0 RAMs moved, 10 spares used
   * - find-first steps after the ECO
     - head read 110.1 ps, selection 60.9 ps, release load 221.2 ps
   * - equivalence of the ECO layout with the patched RTL
     - equivalent

Whole runs
----------

``signoff run signoff/crs_bank.toml -j 4`` and the same for
``crs_bank_eco``, both whole:

.. code-block:: text

   SIGNOFF FAIL crs_bank (not signed off): 26 passed; failed: ir, record
   ERROR ir  0 of 2 items passed
     error drop/VDD: power.sources: ['M5', 89.064, 3.856] lies on no wire of VDD
   FAIL record 15 of 17 items passed
     fail die_area_um2: 10190, recorded as 11130 (within 223)

The first run of ``crs_bank_eco`` stopped on its bench, because the
patched bench and RTL copies had not been made. With them its whole run
came to the same two failures (``27 passed; failed: ir, record``).

- ``record`` compares the run with ``runs/signoff.csv``, which holds the
  released bank of release 1.0 (92.016 x 120.960 um). It fails on the area
  of a different outline and passes every other figure.
- ``ir`` could not run: the feed points of ``signoff/crs_bank_feeds.toml``
  put one feed on every M5 strap at every landing of a top M6 strap, but
  the strap at x = 89.064 um beside the link RAM runs only from y = 49.1 to
  92.3 um. ``scripts/bank_feeds.py`` now writes a feed only where a piece of
  a strap covers the landing (1,469 points against 1,496).

With the new feeds ``--only ir`` passes at both revisions, 0.161% of the
supply (1.129 mV) against the bank's 1.0% share.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``crs_bank``
     - ``crs_bank_eco``
   * - setup, func SS
     - +46.3 ps
     - +46.3 ps
   * - hold, func FF
     - +13.1 ps
     - +13.1 ps
   * - power
     - 19.25 mW
     - 19.27 mW
   * - IR drop (``--only ir``, new feeds)
     - 0.161%
     - 0.161%
   * - utilization of the die
     - 76.6%
     - 
   * - mutants, all and control
     - 100%, 95% (103 survives)
     - 100%, 95%
   * - DRC, drawn windows
     - 36 of 120, 0 violations
     - 36 of 120, 0 violations

Not yet run: a whole run of both with the new feeds, which the release runs
give, and the bench with the top of the new interconnect, which the top's
runs give. Whether this bank is the released one depends on the top
(records after this one).
