038: the top at the locked die, routed clean
============================================

Record 036's second attempt (channels 1.296 um, spine 30.24 um) routed with
timing met and 37 router violations, all in one patch of about 8 x 9 um
at x = 196 to 204 um, y = 71 to 80 um, in the spine's south half. This
record finds the cause in the placement, changes the flow, and takes the
result through sign-off with the bank of record 035. The RTL and the
floorplan are record 036's.

Cause
-----

The violations were on every layer from M2 to M7 (shorts, end-of-line
keep-outs and spacings). A density map of attempt 2 in 6 um bins, cells
over their bin's area, shows the spine's two halves packed at 90% and more
from y = 48 to 96 um and from 150 to 198 um, while the band east of
x = 306 um held no cell at all. The patch lies in the middle of the south
half. Global placement had started at a target density of 0.66 and the
routability-driven mode raised it to 0.77 and then 0.91:

.. code-block:: text

   [INFO GPL-1004] Minimum Feasible Density        0.6337 (cell_area / free_area)
   [INFO GPL-0079] New target density: 0.7706
   [INFO GPL-0079] New target density: 0.9070

So the cells that talk to the banks' spine pins and the RAMs gathered in
the spine at up to 91%, and repair, the clock tree and hold cells (19% of
the area after placement) took the bins over 100% of their rows.

Change
------

- Global placement caps the density that the routability-driven mode may
  reach at 0.74 (``place_max_density``), which keeps the spine's halves at
  60 to 90% after placement and 75 to 90% after the eco stage.
- Setup repair gives the banks' clock pins 50 ps of uncertainty in place of
  the clock's 30 ps, because a bank's timing view does not derate its
  input paths (up to six hold buffers and its clock tree), which flat
  timing does; release 1.2's flat timing missed by 9.7 ps on such a path.
- The scan enable tree is handed to repair after the clock tree (release
  1.2's sign-off read one of its inputs 0.6 ps over the slew limit).
- The eco stage on the routed database repairs the electrical limits again
  after its reroute, in up to three rounds. Its first reroute of this
  layout brought one 40 um connection back 180 um long, 60 ps over the
  slew limit. One round (3 cells added, 1 resized, 6 nets routed again)
  cleared it.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - attempt 2 (record 036)
     - this run
   * - target density of global placement, final
     - 0.907
     - 0.740
   * - spine halves after the eco stage, 6 um bins
     - 90 to over 100%
     - 75 to 90%
   * - top cells after the eco stage
     - 56,883, 7,893 um2
     - 54,910, 7,627 um2
   * - global route after repair
     - no overflow, 6 gcell edges over the adjusted capacity, -8.7 ps
     - no overflow, 19 gcell edges over the adjusted capacity, -16.4 ps
       (TNS -118.3 ps), hold +8.0 ps
   * - detailed route
     - 32 iterations, 2,081 s, 52 violations
     - 14 iterations, 465 s, 0 violations
   * - routed, after the eco stage
     - +10.6 ps SS, +9.5 ps FF, 37 violations
     - +14.6 ps SS, +10.3 ps FF, 0 violations
   * - R22: bank 0's release register to lane 0's output register
       (bank 4 to lane 1)
     - +64.6 ps (+114.8 ps) at global route
     - -15.3 ps at global route, +36.7 ps (+27.0 ps) routed

The worst paths at global route were bank 4 to lane 1's output register
(-16.4 ps), bank 0 to lane 0's (-15.3 ps) and ``ack_ready`` to two clock
gates (-11.7 ps); the detailed route made them good. The
congestion map after the global route's repair shows the 19 gcell edges at
the corners where the band meets the spine.

.. image:: 038_congestion_capped.png
   :width: 600

Two other runs
--------------

- The ack merge's output region covered the band east of bank 3 (90 um),
  and global placement keeps every other cell out of a region, so that end
  held no cell. A run with the region cut to 12.96 um at the east edge
  gave the placer 12,050 um2 in place of 10,458, but the cells then spread
  along the band: its global route came to -171.1 ps (TNS -25,688 ps) with
  1,294 gcell edges over the adjusted capacity. It was stopped in detailed
  routing and is not kept.
- Release 1.0's outline with the bank capture uncertainty and the scan
  enable repair routed clean at -7.7 ps after the eco stage (a re-insert
  queue's count to its row stage's credits). It was not taken further,
  since the locked die closed.

Own checks
----------

On the layouts of the fresh clone's build at ``5c93844``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-flat-timing``
     - PASS: setup +15.4 ps at SS func (release 1.2: -9.7 ps), hold +3.0
       ps at FF func, +10.2 ps FF shift; every register of both levels
       clocked, skew 33.7 ps at SS over 52,253 registers; ECO revision
       +15.4 ps and +3.9 ps (``make eco-check-flat-timing``)
   * - ``make check-floorplan``
     - PASS at both levels: die 397.872 x 248.400 um (1.6017:1), whole
       block 63.19% placed, bank 68.65% placed, 0 of 4,584 bank pins and
       0 of 544 straps off the top's tracks, every bank origin on the grid
   * - ``make check-layout``
     - PASS: whole block 69.90% routed, SLVT 18.42% of all cells, bank
       75.81% routed; ECO revision 70.13% and 18.67%
   * - ``make check-scan``
     - PASS: 31 chains, 52,320 flops, 3,856 cycles of shift; ECO revision
       52,321 flops
   * - ``make check-xprop``
     - PASS at both revisions
   * - ``make check-top-ir``
     - FAIL: VDD 1.011%, VSS 1.157% against the top's 1.0% share, both at
       the wheel level RAMs' clock buffers at the spine's south end
       (x = 197.7 to 200.6 um, y = 43.2 to 44.0 um), with each bank
       counted at 25 mW; the same in the ECO revision

The top's IR check feeds points along the M9 pins and counts each bank at
the plan's 25 mW; the sign-off command feeds the whole pin shapes with the
banks at their runs' power, and passes. The worst cells stand just above
the two south RAMs, between them. The miss is listed; a grid change there
would mean a new layout of the top.

Sign-off
--------

Release runs of all four configurations, ``signoff run --release`` in a
fresh clone whose layouts were built at ``5c93844``, with the locked limits
compared:

.. code-block:: text

   SIGNOFF PASS crs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS crs_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS crs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS crs_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``crs_bank``
     - ``crs_bank_eco``
     - ``crs``
     - ``crs_eco``
   * - setup, func SS
     - +46.3 ps
     - +46.3 ps
     - +22.7 ps
     - +22.7 ps
   * - hold, FF
     - +13.1 ps
     - +13.1 ps
     - +6.8 ps
     - +6.5 ps
   * - die
     - 90.72 x 112.32 um
     - the same
     - 397.872 x 248.400 um, 98,831 um2
     - the same
   * - IR drop, worst rail
     - 0.16%
     - 0.16%
     - 0.98% (VDD, at a wheel RAM clock buffer)
     - 0.98% (VDD)
   * - worst slew at SS
     - 0.0893 ns
     - 0.297 ns
     - 0.3179 ns (limit 0.32)
     - 0.3189 ns (limit 0.32)
   * - power at the workload, TT
     - 19.24 mW
     - 19.25 mW
     - 190.57 mW with the banks
     - 190.70 mW with the banks
   * - mutants, all and control
     - 100%, 90%
     - 100%, 90%
     - 90%, 100%
     - 90%, 100%
   * - DRC, drawn windows
     - 36 of 120, 0 violations
     - 36 of 120, 0 violations
     - 200 of 1,000, 0 violations
     - 200 of 1,000, 0 violations

The first release run of ``crs_eco`` was stopped by the machine's memory
limit, when both tops' release runs, the own checks and CI ran together:
the kernel ended its main process after 10 of its checks had reported, none
failing. It was run again alone.

The record check compared each run with ``runs/signoff.csv`` at the
commit it ran at (``5ecfb99`` for the banks, ``107cd7d`` for the tops). There the tops' power was still release 1.2's figure (191.35
and 191.47 mW), because a partial run that renews the figures counts the
banks by their Liberty views until their own runs have passed; the release
runs read 190.57 mW and 190.70 mW, within the check's 2%. The power check
was then run alone with ``--record`` on the same build, counting the banks'
passed release runs, and recorded 190.569 and 190.7 mW.

The margins that stay thin: hold +6.8 ps at FF at the top, the top's IR at
0.98% of its 1.0% share, and one scan enable input at 0.3179 ns (0.3189 ns
in the ECO revision) against the 0.32 ns slew limit
(``u_xbar.time_q[63]/SE``).

CI, ``.ci/run`` from a fresh clone of ``107cd7d`` with an empty HOME, passed
20 of 20 steps in 61 minutes, beside the release runs of both tops, and
from a fresh clone of ``cb66644`` (documents and recorded power only
changed) 20 of 20 in 2,470 s on an otherwise idle machine. The top's
detailed route took 517 s there.
