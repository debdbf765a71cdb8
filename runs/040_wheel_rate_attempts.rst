040: three changes of the wheel for the throughput goals, none routed at the locked outline
===========================================================================================

The locked bench's workload and drain put most wheel operations on one
level, and release 1.4 accepts 0.647 requests a cycle and drains at
53.352 cycles an order (record 039), against goals of at least 1.0 and at
most 8. Each level's engine carries out one list operation at a time, and
an unlink read both neighbours' words before it rewrote them. This record
covers three changes of the top's wheel that raise those figures in
simulation, and the layouts that show the top cannot hold any of them at
the locked outline. None of them is on ``main``; each stood on a branch of
its own, and the released design keeps release 1.4's wheel. Those branches
are not kept in this repository, so the commits named here cannot be
checked out from it. Record 042 carries the field update into the bank.

The bank's RTL, pins and layout are the same in all three.

The changes
-----------

Attempt A, field updates (branch ``wheel-fields-only``, ``3a8ca25``; with
the port's stage data cut to the 11-bit field on branch ``fields-slim``,
``5827bdf``). A link word has two pointer fields, and a write may name the
fields of the old word that it keeps. The arbiter of the bank's link RAM
port reads the word, merges the new field in from its registered read data
and writes it three cycles after the grant, and grants no other access to
that word in between. An unlink then writes one field of each neighbour
and never reads them, and an insert updates the next field of the old tail
without reading it.

Attempt B, pipelined engines (branch ``wheel-fields``, ``5632db2`` to
``cf329d3``, with the plan's sections for it in ``e2058cd``). On top of A,
each engine decides one operation a cycle against a slot word that is
forwarded from its last slot write or read and registered. Its writes go to
a write queue that the lane drains and its answers to an answer queue. The
slot word names the head, so the head's previous pointer is never read and
an unlink of the head writes only the slot word and its own self-link. Each
decision is applied at once to the words that wait in the engine's queues,
and the fronts apply the writes that reach their element's port to their
copy. Every unlinked element still points to itself: dropping that write
broke random seed 3, where a cancel named a handle whose timed insert had
been released as due and never entered a list.

Attempt C, field updates with current queued words (branch
``fields-patch``, ``b9a130a``). On top of A, and without the pipeline of B,
a queued word takes the engine's own writes to its element from the cycle
they are asked for. In the drain of A, 468 of 469 unlinks had been read
again, each made stale by a neighbour's update while it waited in its
queue.

Bench figures
-------------

Every run of the locked bench passes on each of these commits, and the
wheel unit bench and the top benches pass on A and B. The figures of B were
the same on the ECO revision's patched RTL at ``adace26``.

.. list-table::
   :header-rows: 1

   * - commit
     - ``requests_per_cycle`` (at least 1.0)
     - ``drain_cycles_per_order`` (at most 8)
     - ``tick_to_release_cycles`` (at most 9)
   * - ``c6687de`` (release 1.4)
     - 0.647
     - 53.352
     - 9
   * - A, ``3a8ca25``
     - 1.000
     - 41.180
     - 9
   * - B, ``5632db2`` (six-entry write queue)
     - 1.000
     - 5.789
     - 9
   * - B, ``cf329d3`` (four entries, pushed words read again)
     - 1.000
     - 5.797
     - 9
   * - C, ``b9a130a``
     - 1.000
     - 19.336
     - 9

A write queue of three entries gave a drain of 8.547, and an answer queue
of two gave 10.352, on B. The catch-up after a jump stays 320 ticks in
2,239 cycles on B.

The unit bench's ``far_returns`` case had counted far reads held at a port
behind a second read, which no engine issues once the neighbours are not
read; on A and later it counts far updates held at a busy port behind a
second update (7 to 15 cycles each way). A copy of the port whose merge kept
the wrong field, and one without the block on the same word, each failed
the unit bench.

Layouts
-------

Each netlist was laid out with release 1.4's bank, at 4 threads, in a build
folder of its own. The top's own cells are the synthesis figures, without
the banks and RAMs.

.. list-table::
   :header-rows: 1

   * - netlist
     - top cells (um2)
     - crossings of the cut count
     - first global route, worst setup
     - end of the global route stage
   * - ``c6687de`` (release 1.4, clean clone)
     - 5,576
     - 87% and 98%
     - -363.4 ps
     - no overflow, 98 gcell edges over the adjusted capacity
   * - A, ``3a8ca25``
     - 5,977
     - not counted
     - -427.2 ps
     - 557 tracks over on 527 gcell edges after the second repair (GRT-0232)
   * - A, ``5827bdf``
     - 5,905
     - 88% and 98%
     - -515.7 ps
     - 1,065 tracks over on 1,037 edges after the first repair (GRT-0232)
   * - B, ``adace26``
     - 8,193
     - 93% and 105%
     - not reached
     - 74,578 tracks over on 52,467 edges at the first route (GRT-0116)
   * - B, ``cf329d3``
     - 7,032
     - 120% and 128%
     - not reached
     - 42,785 tracks over on 32,908 edges at the first route (GRT-0116)

C was not laid out: its top holds A's cells and sixteen 22-bit muxes more,
and A does not route.

B's first netlist (``5632db2``) stopped at scan stitching: its 12,821 flops
on ``clk`` do not fit six chains of 1,800, and ``adace26`` has eight. Its
cut count put the band-to-spine crossings at 105% and 111%, because the
logic that brought pushed words up to date took the row stages' transfer
registers in the other half as inputs; registering the transfers beside
each engine (``adace26``) brought them to 93% and 105%. In its placement
the engines' added logic did not fit the spine and spread west over the
band, where the congestion sits (``040_congestion_pipelined.png``).

The two pictures are drawn by ``scripts/congestion_map.py`` from each run's
congestion report, converted to PNG. Release 1.4 already routes at the
edge: its first global route has 20,528
tracks over 115% of the detailed router's share, 11% to 15% of the die asks
for more than the detailed router can fill, and the repair on global routes
ends with 98 gcell edges over the adjusted capacity and no overflow. A's
330 to 400 um2 of cells more are mostly the ports' update stages, placed
in the spine beside each bank's port. At the first global route of
``5827bdf`` the request broadcast to banks 3 and 7 (``req_data``, -515.7
ps), bank 0's ``link_ce``, the fronts' request readies and the egress
lane's output register are the worst ends, the repair adds 4,783 buffers
and 646 hold cells, and the route that follows overflows in the band west
of the spine (``040_congestion_field_updates.png``). The router reported
2,871 nets across the edge of the band between banks 1 and 5 (115.1 to
161.3 um) against 2,925 tracks, and 3,275 against 3,364 for ``3a8ca25``
(115.1 to 183.0 um).

Findings
--------

- The goals are met in simulation by B, and fault 3 of the locked bench
  (acceptance) by A and C as well. The throughput the wheel needs is a
  matter of how many list operations of one level are in flight, and of
  updating a neighbour without reading it.
- At the locked outline the top has no room for the cells any of these
  changes add. Even A, 6% more of the top's own cells, overflows the band
  west of the spine. The outline is the specification's and is not moved.
- What remains is to carry out the field update inside the bank, beside
  its link RAM (two more pins and some 21 flops a bank, with the bank's own
  layout and sign-off again), so that the top's cells stay at release
  1.4's, and then to fit the engines' pipeline in the spine. Neither was
  done here.

Both throughput goals stay open in ``signoff/pending`` with release 1.4's
figures, and the released design keeps release 1.4's wheel.
