031: release 1.1
================

Release 1.1 is the base and ECO revisions of both levels in release 1.0's
layout (428.976 x 268.380 um), with the corrected locked limits, the exact
time-release edge of the interface specification and its check in the
cancel-wins bench, and the outline attempts of records 027, 028 and 030,
none of which gave a top that routes in the locked die. The whole runs of
``make signoff`` from a clean checkout are record 029; this record holds the
release runs and the comparison of release 1.0's layout with the best
layout at the locked die.

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out build/release/NAME``
in the fresh clone of record 029, fast-forwarded to
commit ``eced349`` for the banks and to ``1795748`` for the tops, neither
of which changes an input of synthesis, layout or sign-off, on the layouts
that record 029 built, with the locked limits compared:

::

    SIGNOFF PASS crs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS crs_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL crs (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL crs_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

A release run admits nothing open, so the listed outline goal fails the
tops, and it is their only failure::

    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 1.1513e+05 (at most 98900) [open: ...]

The banks ran with four threads each side by side (about 55 minutes), the
tops with five each side by side (85 and 86 minutes; ``.ci/run`` ran beside
them for 28 of those). Excerpts:

.. list-table::
   :header-rows: 1

   * - check
     - crs_bank, crs_bank_eco
     - crs, crs_eco
   * - lock, record
     - pass; record 17 of 17 figures within the limits of
       ``runs/signoff.csv``
     - pass; record 19 of 19
   * - mutants
     - 30 of 30, and 18 of 20 in control at both revisions; the survivors
       are 103 (equivalent) and 110 (caught by the bank pins bench, which
       a release run does not count)
     - 30 of 30 (2 others proved equivalent), 20 of 20 in control (1
       proved equivalent), at both revisions
   * - drc
     - pass on 36 of the die's 130 windows (a drawn sample)
     - pass on 233 of the die's 1,161 windows (a drawn sample)
   * - goals
     - not applicable (no bound)
     - fail on ``die_area_um2`` alone
   * - every other check
     - pass, as in record 029
     - pass, as in record 029; levels reads the banks' runs of record 029

Release 1.0 against the locked die
----------------------------------

The release 1.0 column is the released layout (sign-off figures of record
029 unless named). The other column is the best layout that the attempts
reached in the locked die: for the bank, the plan's tiling with the pins on
two edges (record 028) or in strips (record 030); for the top, record 028's
run 6 (banks 110.16 um tall, band 25.92 um), the only global route there
without overflow within 90 ps of timing. Figures that the attempts did not
reach are named so.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 layout
     - locked die, best attempt
   * - die
     - 428.976 x 268.380 um, 115,129 um2, 1.598:1
     - 397.872 x 248.400 um, 98,831 um2, 1.602:1
   * - utilization, whole block
     - 46.68% placed, 52.04% routed (``check-layout``); 52.22% routed at
       the ECO revision
     - 58.00% at the floorplan (record 028)
   * - utilization, bank of its own free area
     - 57.32% placed, 63.45% routed; 63.70% routed at the ECO revision
     - 65.41% at the floorplan, 90.72 x 112.32 um (record 028); 67.74%
       at 90.72 x 110.16 um
   * - utilization, top of its own free area
     - 31.5% of the top's rows at placement (record 017)
     - 32.98% at the floorplan (record 028)
   * - bank setup, hold
     - +63.8 ps SS, +15.0 ps FF (sign-off); ECO revision +55.6 ps, +15.0
       ps
     - +26.1 ps SS, +14.5 ps FF routed by the flow (record 028), +31.1 ps
       and +14.9 ps with strips (record 030); at 110.16 um tall -86.6 ps,
       or -37.4 ps with strips; not signed off
   * - top setup, hold
     - +34.1 ps SS, +10.6 ps FF (sign-off); ECO revision +34.0 ps, +10.6
       ps
     - -88.7 ps SS, +6.7 ps at global route after repair (run 6 of record
       028); its detailed route did not close, so there is no routed
       figure
   * - flat setup, hold across both levels
     - +5.7 ps SS, +11.2 ps FF (``check-flat-timing``)
     - not reached
   * - global routing overflow
     - none at either level
     - none (23 gcell edges over the adjusted capacity); with strips and
       the plan's tiling, global routing stopped on overflow (record 030)
   * - DRC
     - router: 0 at both levels; sign-off drc passes at all four
       configurations, on a drawn sample of windows
     - bank: 0 router violations; top: 330,882 router violations after the
       router's first round (record 030); sign-off drc not reached
   * - power
     - 187.82 mW top, 19.32 mW bank (sign-off, TT, workload); ECO 187.94
       and 19.34 mW
     - not reached
   * - IR drop, static
     - top 0.81% VDD, 0.74% VSS (sign-off, record 026); bank 0.182% VDD,
       0.192% VSS (record 018)
     - not reached
   * - cancel-wins ECO
     - 132 cells added, 0 moved (record 019)
     - 145 cells added and 10 spares rewired, 0 moved, 0 clock nets
       changed, find-first steps at least 62.3 ps (record 028)
   * - close cutoff ECO
     - 17 cells added, 2 removed, 0 moved (record 020)
     - not run: no routed top

Timing views
------------

The sign-off guide's correction on a partition's timing views (one corner
a session) was checked against the flow: ``flow/views.tcl`` writes each
corner's model in a session of its own with only that corner's cell
libraries read, from constraints without the driving cell. In release
1.1's bank views the first clock-to-output arc starts at 358.0 ps in the
SS model, 253.5 ps in TT and 194.3 ps in FF, so the fast view does not
carry the slow delays. No ``tool:`` row is listed, so none was tried again.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit ``a766128``,
with ``build/`` a link to an empty folder and an empty HOME, passed its 20
steps (``ci: 20 passed, 0 failed``) in 28.4 minutes, while the two tops'
release runs above ran beside it (load 17 to 20 on 15 cores). The steps now
run in three chains side by side; their times:

.. list-table::
   :header-rows: 1

   * - chain
     - steps and seconds
   * - flow
     - flow 1,371; gates 1 and 0; equivalence 24 and 15; ECO layouts 24
       and 41; ECO equivalence 23 and 24; early checks 120 and 150, side by
       side; floorplan 10
   * - top function
     - lock, design, bench, coverage and mutants 1,704
   * - bank function
     - bank function 868; ECO benches 237 and 149; unit benches 26, 84
       and 67

The top's function checks are the longest chain. The last landing's CI,
with every step after the function checks in one line, took 2,167 s.

More DRC windows
----------------

The sign-off DRC runs its deck on a drawn sample of windows, and
``--seed`` draws others, for a review. On the base revision's layouts of
record 029, ``signoff run signoff/NAME.toml --only drc --seed N`` (a
partial run, no sign-off) in the same clone:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - result
   * - ``crs``
     - the release run's draw and seeds 2 and 3, each 233 of the die's
       1,161 windows
     - each passes (3 of 3 items)
   * - ``crs_bank``
     - the release run's draw and seeds 2 to 8, each 36 of the die's 130
       windows
     - each passes (3 of 3 items)

How many distinct windows the draws cover together was not counted, so the
whole die is still not shown clean, and the ECO revision had no extra draw.
