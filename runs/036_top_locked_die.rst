036: the top of the interconnect by row at the locked die
=========================================================

The first layouts at the locked die with the netlist of record 033, after
its cut count held (record 034). The floorplan is record 028's: banks of
record 035 (90.72 x 112.32 um) at R0, R0, MY, MY along the south edge and
MX, MX, R180, R180 along the north edge, band 21.6 um, the wheel level
RAMs two at each end of the spine. The router keeps the plan's two named
buses (the request broadcast and the ingress-to-ack-merge nets, 138 nets)
to M6 and M7, in place of record 028's rule for every band-edge net. Runs
at four threads, each in its own build folder.

Attempt 1: channels of 3.024 um, spine 26.784 um
-------------------------------------------------

.. code-block:: text

   [INFO GRT-9038] Overflow: 697 tracks on 616 gcell edges, 1 edges short of tracks.
   [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 155% near (212.0, 150.5) um.
   [ERROR GRT-0232] Routing congestion too high.

The first global route came to -402.7 ps before repair (record 028's best
floorplan: -550.9 ps), and the repair on global routes left one gcell edge
short of tracks, so the stage stopped. The floorplan put the whole block at
60.81% (the plan's 58% was set on the netlist of release 1.1) and the top at
45.28% of its own free area.

.. image:: 036_congestion_attempt_1.png
   :width: 600

The crowding is no longer in the band. It runs along both edges of the
spine where the banks' spine-edge pins meet it, from about y = 80 to
160 um, horizontal on the west edge and vertical inside the spine just
north of the band: each inner bank's 130 spine pins and the outer bank's
130 wires over it enter the spine over the same 47 um of edge (the link
RAM's port stands at y = 52 to 99 um of the bank), beside the north
half's own traffic to the band. The cut count gives the north half of the
spine at its level RAMs 104%. The repeater channels carry 4% of their
tracks.

Attempt 2: channels of 1.296 um, spine 30.24 um
------------------------------------------------

The change that the map justifies: the channels give the spine 3.456 um
(channels of 3 steps of 0.432 um, spine of 70), and every bank origin stays
on the grid.

.. image:: 036_congestion_attempt_2.png
   :width: 600

The first global route ended with 4 tracks over on 4 gcell edges and
-281.1 ps before repair, and after repair there is no overflow and 6 gcell
edges over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - stage
     - attempt 1
     - attempt 2
   * - first global route, before repair
     - -402.7 ps
     - -281.1 ps
   * - global route after repair
     - stopped, 1 gcell edge short
     - no overflow, -8.7 ps SS (TNS -28.1 ps), hold +7.1 ps
   * - R22: bank 0's release register to the lane 0 output register, at
       global route
     - not timed
     - +64.6 ps (bank 4 to lane 1: +114.8 ps)

The worst paths at global route of attempt 2 were the level 3 engine's
state to bank 7's link port (-8.7 ps, through the port's arbiter), a scan
input port to bank 7 (-4.6 ps) and a re-insert queue's tick to its row
stage's credits (-2.8 ps). With the netlist before the completion
channel's answer room, the same floorplan gave -28.1 ps, led by the level
0 engine's state to bank 0's link port.

Detailed route of attempt 2
---------------------------

The detailed route started from 207,361 violations and went down to 104
in 13 iterations, then stayed between 29 and 493 for the next 19 and ended
at 52 after 32. The eco stage on extracted wires left 37 and met timing:

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 2, routed (flow, after its eco stage)
   * - setup, SS
     - +10.6 ps (worst path from bank 4's outputs), TNS 0
   * - hold, FF
     - +9.5 ps
   * - router violations
     - 37: 14 end-of-line keep-outs, 13 shorts, 5 end-of-line spacings, 2
       cut spacings, 2 metal spacings, 1 corner spacing
   * - where
     - all 37 in one patch of the spine's south half, x 180 to 220 um and
       y 60 to 80 um, among the south row's return select and link port
       logic; none at a bank's pins

So the second attempt misses by 37 router violations in one place, with
timing met, and has not been through sign-off: the flow's own route check
stops on the violations. This is the best figure at the locked die. The
floorplan check does not yet run on this flow, since its settings are
still release 1.0's (it stops on the bank's utilization setting and a
missing aspect ratio setting). R21's question, whether the mirrored banks'
pins route clean, gets its first answer here: no violation lies at any
bank's pins, in any orientation.

Outcome
-------

Neither attempt is released. Release 1.2 keeps release 1.0's outline
(record 037), and the die area and utilization rows stay listed. The next
step at the locked die is to clear the one patch of violations (its cells'
density, or the repair's buffers there) and take attempt 2 through
sign-off with the bank of record 035. The flows of both attempts stand on
their own commits (``17c5076``, ``c54a881``, ``fa400e8``, ``097e420`` and
``f5108e4``)
outside the released tree. The maps are drawn by
``scripts/congestion_map.py`` from each build's DEF and congestion report
(yellow just over capacity, red at twice it).
