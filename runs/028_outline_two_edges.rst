028: the fourth outline attempt, bank pins on two edges
=======================================================

The plan's third revision lays the block out in the locked die (397.872 x
248.400 um, core 395.712 x 246.240 um) with another topology than runs 017,
018 and 024: the bank's spine channel (link RAM port, wheel requests and
completions) on a side edge that faces the spine, every other bank pin on
the edge that faces the band, and the wheel level RAMs at the ends of the
spine, away from the band. The flow of this attempt is the tree of commit
``06a1b33`` (router settings in ``f306ce1``); commit ``b023cd8`` takes the
flow back to release 1.0's, which stays the released layout. All runs at
four threads, in one build folder, each from the stage that changed.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (runs 018, 021)
     - this attempt
   * - die
     - 428.976 x 268.380 um (115,129 um2)
     - 397.872 x 248.400 um (98,831 um2)
   * - bank
     - 92.016 x 120.960 um, every pin on the north edge (M3, M5)
     - 90.72 x 112.32 um: 442 pins and the clock on the north edge (M5),
       74 link and 56 wheel pins on the east edge (M4)
   * - bank orientations
     - 0 to 3 R0, 4 to 7 MX
     - 0, 1 R0; 2, 3 MY; 4, 5 MX; 6, 7 R180
   * - band, spine, repeater channels
     - 24 um, 46.22 um, 6 um
     - 21.60 um, 26.78 um, 3.02 um (the cut count of record 027)
   * - wheel level RAMs
     - in the spine against the band
     - two at each end of the spine, pins facing each other
   * - utilization at the floorplan, whole block
     - 46.62%
     - 58.00% of 59,194.6 um2
   * - bank, of its own free area
     - 55.30% (57.32% with the scan allowance)
     - 65.41% with the plan's halos (66.02% of 5,655.0 um2 with its own)
   * - top, of its own free area
     - 
     - 32.98% of 13,530.8 um2

M4 and M5 tracks start half a pitch from the mirror origin in both levels
(the bank's origin, and the core origin of the top, on whose 0.432 x 2.16
um grid every bank origin lies), so that a pin of any orientation lands on
a top track. The kit's tracks stand a quarter pitch in, which puts a
mirrored pin half a pitch off, and M3 and M5 cannot both mirror onto the
kit's tracks with one origin, so the band edge uses M5 alone.

The bank
--------

The link RAM stands against the east edge with its pins toward it, and 162
spare gates of the masters that the cancel-wins change uses stand by the
engine, the walker, the completions and the head RAM's readers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 bank
     - this bank
   * - global route
     - no overflow, +41.1 ps SS
     - no overflow, +24.4 ps SS, hold +13.0 ps
   * - routed (flow, after its eco stage)
     - +47.6 ps SS, hold +15.3 ps FF
     - +26.1 ps SS, hold +14.5 ps FF, 0 router violations
   * - cancel-wins ECO (on the bank before the port buffers and tie
       cells of ``06a1b33``, routed at +32.3 ps)
     - 132 cells added, 0 moved, +42.7 ps
     - 145 cells added and 10 spares rewired, 0 cells moved, 0 clock nets
       changed, 0 RAMs moved; find-first steps 142.9, 62.3 and 218.6 ps;
       worst path through the change +34.4 ps

On the first try the ECO took spares up to 25 um away and missed setup by
40 ps, and the legalizing inside its repair moved 3 cells and a clock
sink. The ECO now takes a spare only where the new gate's output keeps 80
ps with wires estimated from the places, and locks every cell of the start
through its repair. A whole sign-off run of this bank stopped early: its
electrical check failed on the spares' one tie cell (345 pins over the
slew limit) and on 32 link read data ports that the RAM drove straight;
the tie cells and port buffers of ``06a1b33`` mend both in the flow, and
were not run through sign-off again.

The top
-------

Each row is a global route of the top on the bank above, from the
floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - worst setup SS after repair
   * - 1
     - the plan's floorplan
     - none; 27 gcell edges over the adjusted capacity, 14% of the die
       over what detailed routing fills, worst 137%
     - -309.3 ps (-442.3 ps before repair), hold +3.8 ps
   * - 2
     - the 1,792 nets at the banks' band edges kept to M6 and M7
     - none; 101 edges over the adjusted capacity, 19% over, worst 142%
     - -164.1 ps (-550.9 ps before repair), hold +0.7 ps
   * - 3
     - placement regions: each row's crossbar and wheel registers in its
       half of the spine, the egress at the band's east end
     - 85,626 tracks over on 53,182 gcell edges
     - not timed
   * - 4
     - run 2 without regions, a second repair on global routes, wide
       rules for long late nets
     - none; 1,235 edges over the adjusted capacity
     - -176.9 ps (-557.0 ps before repair), hold -9.9 ps, 808 ends missed
   * - 5
     - run 4 with soft blockages over the repeater channels and the ack
       merge's output registers held at the band's east end
     - 9,854 tracks over on 9,165 gcell edges, worst 212% at (212.0,
       96.9) um
     - not timed
   * - 6
     - run 4 with banks of 90.72 x 110.16 um (51 steps of 2.16 um, 67.74%
       of their free area), which widens the band to 25.92 um
     - none; 23 gcell edges over the adjusted capacity, 9.6% of the die
       over what detailed routing fills, worst 133%
     - -88.7 ps (-494.0 ps before repair), hold +6.7 ps, TNS -1.2 ns

The maps show the last congestion report of runs 4, 5 and 6 over the
floorplan, drawn by ``scripts/congestion_map.py`` from that build's DEF and
report (yellow just over capacity, red at twice it):

.. image:: 028_congestion_band_nets.png
   :width: 600

.. image:: 028_congestion_channels_blocked.png
   :width: 600

.. image:: 028_congestion_band_25.png
   :width: 600

Run 6 took its bank from the same tree with ``die_height`` 110.16 (not
committed). That bank did not close: +21.9 ps after placement repair,
-93.0 ps at global route, -57.4 ps after detailed routing and -86.6 ps
after its eco stage, on paths from the trigger's mark counters to the
bank's clock gate enable (a loaded register output of 235 ps and an
INVx1 of 152 ps that repair left) and from the link RAM to its read
data ports. Its cancel-wins ECO was not run.

Cause
-----

The crowding sits where the west half of the band meets the spine. The
band carries the broadcasts from the ingress at the west end and both row
merges to the egress at the east end; the cut count of record 027 put its
cuts at 179 to 229% of half their tracks, and the band-to-spine crossings
at 157 to 168%. Global routing finds room (runs 1, 2 and 4) only by
detours and lower layers, which cost the long wires 440 to 560 ps before
repair; repair then wins back all but 164 to 309 ps. Timing-driven
placement, left free, draws the crossbar's and the wheel's registers for
the outer banks into the repeater channels, up to 100 um from the spine
(run 4), and the ack merge's output to the ingress's end of the band. Held
where the plan puts them (runs 3 and 5), the same logic overflows the
spine and the band.

The plan's next step, bank pins on M5 over a strip along the two edges,
reached from the top's M6 and M7, answers overflow; these runs route
without overflow at their best and miss setup instead, so it was not run.
The miss is the band's and the spine's width: the cut count asks for a
band of 49.5 um and a spine of 45.2 um, which inside the locked core leave
banks of 85.968 x 97.200 um at about 79% of their free area. Run 6 shows
the trade: 4.32 um more band halves the top's miss and all but clears its
crowding, and costs the bank its timing at 67.74%.

Outcome
-------

Not adopted. Release 1.0's layout (428.976 x 268.380 um) stays the
released one, and ``crs:goals:die_area_um2`` and
``crs_eco:goals:die_area_um2`` stay in ``signoff/pending`` with its figure.
The best figures at the locked die: with the plan's tiling, run 2 (no
overflow, setup -164.1 ps at global route); with a 25.92 um band, run 6
(no overflow, -88.7 ps), whose bank misses setup by 86.6 ps. A next
attempt would start from run 6 and close the bank at 110.16 um.
