041: the top's M5 straps for its own IR check, release 1.5
==========================================================

Release 1.4's top read 1.220% of VDD drop and 1.073% of VSS drop by the
top's own IR check (``make check-top-ir``), with every bank counted at the
plan's 25 mW, against the top's 1.0% share. The sign-off command's own ir
check passed (0.92%). This record covers the grid change that closes the
own check, and the layouts and sign-off runs of release 1.5. The bank and
the RTL are release 1.4's.

Cause
-----

The drop was read layer by layer on release 1.4's layout, rebuilding only
the grid on the final database and running the IR analysis again (about a
minute a variant). Most of it sits in the M1 and M2 rails, which the core's
M5 straps feed only every 5.4 um:

- VDD at the band's east end (8.54 mV): about twenty port repair buffers
  stand on the band's bottom rail between two straps 5.4 um apart. The
  rails carry about 4.9 mV of it, the M5 run down from the M6 strap 4.25 um
  above about 2.5 mV, and the vias from M2 up to M5 about 1.7 mV.
- VSS at the spine's south end (7.51 mV): the rows between the two level
  RAMs are 4.4 um wide (x 196.72 to 201.15 um), and their only VSS strap
  lands at their east end, so the RAM clock buffer at the west end draws
  through 4.4 um of rail. Which net lands on those rows depends on where
  the 5.4 um pitch falls.
- M6, M7, M8 and the upper vias carry 0.3 to 0.5 mV each; an M6 twice as
  dense reached only 1.02%.

Fix
---

``flow/top/pdn.tcl`` (``84b7e0c``) adds a second set of M5 straps over the
band, halfway between the first, and one VSS and VDD pair down the middle
of the rows between the level RAMs from end to end of the spine. Band,
spine and RAM columns are found from the bank and RAM instances, and M6 is
unchanged, so the bank's feed points stay as they were.

The first layout ran the band straps up to the spine: the check passed
(0.864% and 0.674%), but the flow read -21.3 ps of setup at SS and the
global route had 214 gcell edges over the adjusted capacity against 98,
gathered at the band's ends by the spine, where the straps put a via stack
on every rail. The committed grid stops the band's straps a pitch short of
the spine, which costs nothing in the drop.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``100fc8a``)
     - release 1.5 (``84b7e0c``)
   * - ``make check-top-ir``, VDD and VSS
     - 1.220%, 1.073% (fail)
     - 0.817%, 0.674% (pass)
   * - flow at the end: setup at SS, hold at FF
     - +13.0 ps, +10.6 ps
     - +28.3 ps, +7.3 ps
   * - global route
     - no overflow, 98 gcell edges over the adjusted capacity
     - the same
   * - routed wire length
     - 989,956 um
     - 991,466 um
   * - utilization routed, whole block; SLVT share
     - 70.36%; 17.29%
     - 70.15%; 17.29%
   * - sign-off ir at the top, VDD and VSS
     - 0.92%, 0.85%
     - 0.92%, 0.79% (at the level 3 and level 2 RAMs)
   * - flat timing: setup at SS, hold at FF (base)
     - -1.7 ps (inside each bank), +5.3 ps
     - -1.7 ps (the same path), +4.1 ps
   * - flat timing, ECO revision
     - +0.2 ps, +6.3 ps
     - +8.9 ps, +4.2 ps

The worst VDD cell is now a wheel RAM clock buffer at the spine's north
end. The setup figures of the flow move by about 30 ps between runs of
nearly the same input, so the gain of +15 ps is not credited to the grid.

Release runs
------------

A fresh clone of ``84b7e0c`` beside the locked limits built both levels and
both revisions from synthesis to GDS in one sequential make (25
minutes at four threads; ``make -j2`` of the same targets stopped at once,
since the bank ECO's anchor rule names the bank's final netlist, which no
rule makes). The bank's DEF, netlist and parasitics are byte for byte
release 1.4's. The sign-off runs ran in that clone at ``fb67185``, which
changes no input of them.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS, hold
     - power at TT
     - IR, VDD and VSS
   * - ``crs_bank``, release run
     - SIGNOFF PASS, 28 passed
     - +3.6 ps, +14.5 ps
     - 20.51 mW
     - 0.20%, 0.20%
   * - ``crs_bank_eco``, release run
     - SIGNOFF PASS, 29 passed
     - +13.3 ps, +14.5 ps
     - 20.53 mW
     - 0.20%, 0.20%
   * - ``crs``, recording run
     - SIGNOFF OPEN, 28 passed; open: the two throughput goals
     - +31.1 ps, +8.3 ps
     - 200.9 mW, the block
     - 0.92%, 0.79%
   * - ``crs_eco``, recording run
     - SIGNOFF OPEN, 29 passed; open: the two throughput goals; ``frozen``
       passes (16 cells added, 0 moved, 132 nets routed again)
     - +30.6 ps, +8.1 ps
     - 201.0 mW, the block
     - 0.92%, 0.79%

The recording runs write their figures to ``runs/signoff.csv``, so their
``record`` check has nothing to compare and reads not applicable. Both
tops draw release 1.4's mutants: at ``crs`` 6 and 13 survive (28 of 30)
and 4 and 12 are proved equivalent, and at ``crs_eco`` lane 0's grant
survives as well (27 of 30). CI (``.ci/run``, empty HOME) passed 21 of 21 steps in
32.6 minutes from a fresh clone of ``b959c3e``, beside the run of ``crs``.

The first run of ``crs`` in the clone, before the banks' own runs, failed
``levels``: a top needs a run of each block that judged its GDS, and the
clone's bank GDS, whose date records differ from release 1.4's, had none.
Its figures were dropped, and ``crs`` was run again after the banks'.
