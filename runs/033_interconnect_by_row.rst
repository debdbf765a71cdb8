033: the top's interconnect by row
==================================

The RTL of the top after the plan's section Top interconnect: the release
and ack merges as chains of one stage per bank position, the wheel and the
crossbar arranged by row with registered crossings of the band, and no
port input reaching a bank in its cycle. The bank's RTL and pins are
unchanged. This record gives the bench figures, the directed cases and
their broken copies, the mutants, and the changes that the ECO revision's
benches asked for. The cut count of this netlist is record 034.

What changed
------------

- Release merges. ``crs_egress_stage`` per bank position, chained west to
  east into the lane's output register and its two skid entries. The lane
  decides a cycle ahead from flops (a grant to one waiting entry, or the
  bypass bit, or nothing), and a stage drives its bank's release onto the
  chain with the bypass bit and no taken bit from the west, and loads its
  entry otherwise.
- Ack merge. ``crs_ack_stage`` per bank position, every ack through its
  entry, granted a cycle ahead from the order queue, which the ack merge
  pops by a register.
- Wake and credits. Every term of a bank's ``wake`` is a flop, and
  ``ack_ready`` and the lane readies reach only their skid registers.
- Wheel and crossbar. Each engine reaches its own row's link ports
  directly and the other row through a launch register and a two-entry
  landing; each row registers one return bus for each engine; row stages
  pass one transfer of their banks a cycle into a two-entry input queue per
  engine and row, on credits; the other half's pending-insert check is made
  on the engines' side and returns one bit a front; the tick is copied
  where band and spine meet.
- Completion channel. The last two credits of each bank are kept for
  unlink answers (below).
- Scan. The top's core flops grew from about 7,000 to 9,473, more than four
  chains of 1,800 hold, so the top has seven chains of its own and 31 scan
  ports each way.

Synthesis of the top: 36,685 cells, 9,560 of them registers (release 1.1:
25,655 cells), against the limit of 45,000.

Bench figures
-------------

``signoff run signoff/crs.toml --only lock,design,bench,coverage,mutants``
on the final RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this RTL
   * - ``requests_per_cycle``
     - 1.000
     - 1.000
   * - ``tick_to_release_cycles``
     - 9
     - 9
   * - ``drain_cycles_per_order``
     - 5.297
     - 6.242
   * - wrap run, last release after the wrap tick (bound 49,024)
     - 8,658 cycles
     - 10,702 cycles
   * - wrap run, worst release against its own bound
     - 88 cycles inside
     - 90 cycles inside
   * - stress run
     - passes
     - passes
   * - wheel unit bench, operations a cycle (four banks)
     - 0.516
     - 0.516

The drain is slower because an engine now finishes an operation only once
its writes to the other row have reached their ports.

Directed cases
--------------

Each was seen to fail on a broken copy of the RTL, made outside the tree.

.. list-table::
   :header-rows: 1

   * - case
     - what it checks
     - broken copies it fails on
   * - ``tb_egress_row`` (R22)
     - every position of a row, and all eight banks, release in one cycle
       into a lane with ready low, then ready held low, toggled or raised;
       every release once, intact, in bank order, one credit each; a
       release at edge 7 into an idle lane leaves at edge 8 from every
       position
     - taken bit dropped (625 errors), no bypass, bypass a cycle late,
       two-cycle credit, no credit after a bypass, credit on load, output
       ignoring ready, entry never cleared, skid reading the wrong entry,
       a flipped bit, lanes swapped
   * - ``tb_top_latency`` (R22)
     - stop orders in banks 0 and 4 through the ports: ``rel0_valid`` or
       ``rel1_valid`` at edge 8, the transfer at edge 9
     - no bypass (edge 10), no credit after a bypass, a flipped bit, lanes
       swapped
   * - wheel ``far_returns`` (R23)
     - two reads of one engine to two banks of the other row, the first
       held at its port (7 and 2 such cycles toward rows 0 and 1); a bench
       monitor and the RTL's assertion that no row return bus carries two
       returns in a cycle
     - a far engine with a hold register at every port of the other row
   * - wheel ``stale_word``
     - an element's word offered by its front and overtaken by its
       engine's write, the engine in either half (36 of 40 cases overtaken
       in each)
     - the engine's own write of one cycle ago unwatched, its writes in
       flight to the other row unwatched, the front never marking its copy
   * - wheel ``insert_unlink``
     - an insert of a handle and its unlink on the returned credit or 1 to
       5 cycles later, bank in either row, engine in either half, 288
       cases
     - the settling wait dropped (two ways), the row stage's extra pending
       cycle dropped, the pending inserts ignored
   * - wheel ``directed``, held bank
     - a north bank that stops popping while a sweep releases 20 of its
       orders must still get the answers to two unlinks
     - the completion channel without answer room

One guard is not reached by any case: the completion of an operation held
while its element's write is still crossing. With the port's rotating
priority a far access waits at most about three cycles, and a handle is
used again about nine cycles after its completion at the bench's fastest
bank (an estimate from the RTL), so it may be a margin that no traffic
reaches.

The ECO revision's benches
--------------------------

Two runs of the cancel-wins bench failed on the first RTL with the wheel by
row, and the base bench passed both:

- ``+test=handles`` hung: 130 requests queued and 7 acks outstanding after
  200,000 cycles. Bank 4 held the time release of a handle whose cancel
  waited at the head of its queue, the cancel waited for the bank's wheel
  requests to drain, and their answers could not enter the completion FIFO,
  which a level-0 sweep had filled behind the held release, since the
  engine across the band sees only the landing's two entries. The
  completion channel now keeps the last two credits of a bank for unlink
  answers, and a wheel case holds a bank that way. The bound of two covers
  this traffic and is not proven.
- ``+test=latency`` found the time release later: T + 22 or 23 for banks 0
  to 3 and T + 27 or 28 for banks 4 to 7, which the level-0 engine in the
  south half reaches across the band. The interface specification and the
  cancel-wins bench now give these edges, and the bench sweeps the cancel
  over 11 to 21 edges after the tick in both rows. Both ECO benches then
  pass every run (``crs_bank_eco`` 15 of 15, ``crs_eco`` 16 of 16).

Mutants
-------

The command's mutant check on the final RTL (``--only
lock,design,bench,coverage,mutants``): 27 of 30 of all mutants killed (90%)
and 20 of 20 control mutants (100%); line coverage 99.6% and branch
coverage 99.3%. On the RTL before the crossing reduction the figures were
the same, with the same three survivors:

- 6: ``due_bank[0]`` of the north row's stage stuck at 0 where the stage
  matches a due insert to its bank, which confuses banks 4 and 5, and 6
  and 7, for an order already due when it is inserted.
- 13: the level 3 engine's record of its writes still crossing to the south
  row, its tail pointer stuck at 1 for the write flag.
- 20: lane 0 counting an arrival from bank 1's grant in every cycle, which
  only makes the lane take fewer releases while its output holds words.

Each needs a better test; the cases written for them are in record 037.

RTL freeze
----------

This RTL is the new freeze of the top, replacing that of record 015 for
the top; the bank's RTL is unchanged. The reason is the cut count of
record 027: the old top's netlist needed a band of 49.5 um and a spine of
45.2 um, which the locked die cannot give, and five floorplans on it did
not route.
