039: the cancel cascade hang, the locked bench's new traffic, release 1.4
=========================================================================

Two findings at the block's pins came with release 1.3. In the cancel-wins
revision, two cancels of one time order of a level-1 slot that cascades
while a trade drains the slot's stops stopped the bank for good. And the
locked bench now runs its workload at 09:30:00 with every add priced and
127 orders a bank, and its drain with one release tick for every timed
order, where release 1.3 had been measured on easier traffic. This record
covers the fix of the hang, the throughput figures under the new traffic,
and the layouts and sign-off runs of release 1.4.

The hang
--------

The first cancel reached the head of bank 6's queue in the cycle in which
the slot's cascade of its handle arrived, and the cancel-wins hold kept
that cascade at the head of the bank's completion FIFO. The cancel then
waited for wheel room (its bank's wheel request FIFO at two or fewer),
was taken, and pushed its unlink. The second cancel of the same handle
held the same cascade and waited for wheel room too, although a cancel
that finds its handle not live sends nothing to the wheel. The room never
came: the level-1 engine stood with an unlink answer for bank 6 in its
launch register, behind a cascade for bank 6 at the head of the north
row's two-entry landing, and the completion channel refused that cascade
for re-insert room. The room counted the held cascade and an ``answering``
flag left set by the cascade before, which the bank had answered with a
release, not a re-insert. The new bench ``tb_cancel_cascade`` sweeps the
first cancel from T+40 to T+200 over separate resets. On ``2c7147c`` the
cancel-wins revision hangs with the first cancel at T+46, with 8 and with
4 banks, and the base revision passes.

The fix removes each link of the chain (``64275b9``):

- The cancel-wins bank holds a completion of the waiting cancel's handle
  only while its wheel request FIFO holds at most two requests. While it
  holds more, the cancel waits for the wheel and the completion goes ahead
  of it, as in the base revision.
- Each engine's unlink answers to the other row have a launch register and
  a landing of their own, so no answer waits behind a cascade that the
  channel holds back.
- The bank pops a cascade that it reads in the cycle in which it answers
  it, and the re-insert, if any, leaves in that cycle. The channel's room
  counts the cascades not yet popped and the re-inserts that it holds; the
  ``answering`` flag is gone. A simulation assertion in the channel fails a
  re-insert without its cascade's pop: it fired on the wheel unit bench's
  bank model, which re-inserted two to five cycles after the pop, until
  that model was changed to the new timing.

The bank ECO script builds the wheel-room term from the FIFO's pointers
(eleven gates beside the handle compare). ``tb_cancel_cascade`` passes on
both revisions with 8 and 4 banks, 161 trials a seed, and CI runs it on
the cancel-wins revision's RTL as well as on the base.

A first fix that was not kept
-----------------------------

The first fix (``49780c9``) left a cancel's unlink owed in the handle state,
so that no cancel waited for the wheel at all, and sent the owed unlinks
from a find-first over the owed bits. With the walker's price-release
unlinks owed as well, the bench measured 1.000 requests a cycle and 4.094
cycles an order, but the unlinks then trailed the releases by thousands of
cycles: handles retired before a quiet point were still taken when the
bench's model counted them free (rotation errors in ``+test=handles`` and
after the drain), and the banks' clocks ran on after the pins went quiet.
With only cancels owed, and the request queue closed while an unlink was
owed and the wheel FIFO was not empty, every run of the locked bench
passed (0.668 and 53.352). That bank synthesized to 5,780 flops against
the 5,400 of its three chains of 1,800 (265 owed bits and a wheel request
FIFO of 8 entries), so the hold condition above replaced it, and the bank
synthesizes to 5,345 flops.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - figure (locked bench, 8 banks, both revisions)
     - goal
     - ``2c7147c``
     - ``64275b9``
   * - ``requests_per_cycle``
     - at least 1.0
     - 0.647
     - 0.647
   * - ``drain_cycles_per_order``
     - at most 8
     - 53.352
     - 53.352
   * - ``tick_to_release_cycles``
     - at most 9
     - 9
     - 9

Both goals are missed and are listed in ``signoff/pending`` for ``crs``
and ``crs_eco``. The wheel carries each insert and unlink of one level on
that level's one engine, one list operation at a time, at 7 to 14 cycles
an operation. From 09:30:00 about half of the workload's timed adds and
their cancels fall on level 3, and every timed order of the drain shares
one release tick, so both mixes load one engine; the plan's estimate of
0.64 operations a cycle assumed the four engines shared them. A cancel
waits at its bank's queue head while the bank's wheel requests back up,
and the walker waits while the bank's wheel request FIFO holds more than
two. Meeting the goals needs a wheel that carries several list operations
of one level at once; the owed unlinks above showed that moving the wait
elsewhere only moves the cost to the handles, which must be free again at
a quiet point.

Layouts
-------

Both levels were laid out again from synthesis in release 1.3's floorplans,
in a fresh clone (``/work``, beside the locked limits), at the commits
below. The bank's RTL changed only in the cascade pop; its synthesis came
to 22,304 cells and 5,345 flops.

.. list-table::
   :header-rows: 1

   * - run
     - top flow after the eco stage
     - sign-off
     - what followed
   * - top, repair margin 10 ps (``64275b9``)
     - -15.9 ps (a re-insert queue's read pointer through the north row
       stage to its credits, 59 ps of clock skew against it)
     - setup -3.9 ps at 3 ends, hold +6.3 ps; slew 34 pins over on the
       scan enable tree (0.449 ns at bank 7's scan_en)
     - repair margin 30 ps
   * - top, margin 30 ps
     - -8.5 ps
     - setup -0.36 ps at one end (engine 1's state to row stage 0's
       credits)
     - up to two setup rounds in the eco stage
   * - top, two setup rounds (``b5902b8``)
     - +1.4 ps
     - setup +1.8 ps, hold +6.3 ps; slew 30 pins over (the same tree)
     - the eco stage lifts the case analysis of scan enable and test mode
       for its electrical checks and repairs (the flow's timer had read
       no slew on the constant nets)
   * - top, test controls free (``91dde36``)
     - +11.5 ps, 1 slew violation in the flow
     - setup +19.0 ps; slew 3 pins over, two on a tie tree (a BUFx2 to
       0.368 ns), one repair buffer 8 ps over
     - tie-tree buffers sized to BUFx5, five electrical rounds
   * - top, tie trees (``2d0dc7d``)
     - -50.0 ps: the electrical rounds put four BUFx2 on the request
       broadcast to banks 3 and 7
     - not run
     - setup rounds after the electrical rounds, then one last electrical
       check
   * - top of release 1.4 (``100fc8a``)
     - +13.0 ps, hold +10.6 ps at FF, 1 slew pin 5 ps over in the flow
     - setup +19.8 ps, hold +6.3 ps, 0 slew pins over
     - kept

The bank's own flow reads -1.8 ps at SS after its eco stage (market data's
band subtraction), where sign-off reads +3.6 ps; the bank's eco stage takes
no setup round, so that the bank judged by its first sign-off runs stays
as it was. Flat timing across both levels reads that path at -1.6 to -1.7
ps in every bank. Both are listed in ``signoff/pending``.

The cancel-wins ECO on this bank added 280 cells and, in its first release
run, failed the slew check at 10 pins: the router had brought a scan link
of the handle state back 55 ps over the limit (flow) and 22 ps over
(sign-off). Its script now repairs the electrical limits on its routed
wires (``8d3cbfc``): one round sized or added 5 cells, and 285 cells are
added in all, 0 moved. The close-cutoff ECO on the top added 16 cells and
used 7 spares, and moved none.

Sign-off runs
-------------

From the clean clone, with the locked limits compared, on the layouts of
``100fc8a``: ``crs_bank`` at ``2d0dc7d``, ``crs_bank_eco`` at ``1cbcf33``
and both tops at ``8e0b155``, with the figures recorded there. The banks' runs are
release runs. The tops' are whole runs without the release bars, since the
two throughput goals stand open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS, hold FF
     - other figures
   * - ``crs_bank`` (release)
     - SIGNOFF PASS, 28 passed
     - +3.6 ps, +14.5 ps
     - 20.51 mW; IR 0.20%; port skew 11.2 ps; lines 99.31%, branches
       99.29%; mutants 30 of 30, 18 of 20 in control
   * - ``crs_bank_eco`` (release)
     - SIGNOFF PASS, 29 passed
     - +13.3 ps, +14.5 ps
     - 20.53 mW; ``frozen`` passes (285 cells added, 0 moved)
   * - ``crs``
     - SIGNOFF OPEN, 29 passed; open: goals
     - +19.8 ps, +6.3 ps
     - 201.1 mW; IR 0.92% (VDD), 0.85% (VSS); port skew 7.5 ps; DRC on 200
       of 1,000 windows; lines 99.57%, branches 99.19%; mutants 28 of 30
       (6 and 13 survive; 6, bank 4's compare of the north row's due bank,
       is equivalent, since bank 5's own compare comes later in the loop
       and decides), 20 of 20 in control
   * - ``crs_eco``
     - SIGNOFF OPEN, 30 passed; open: goals
     - +19.8 ps, +6.2 ps
     - 201.3 mW; IR 0.92%; ``frozen`` passes (16 cells added, 7 spares, 0
       moved); mutants 27 of 30 (bank 4's due-bank compare, 13 and lane
       0's grant survive)

.. code-block:: text

   OPEN  goals        4 of 6 items passed, 0 s
         fail bench_requests_per_cycle: 0.647 (at least 1) [open: ...]
         fail bench_drain_cycles_per_order: 53.352 (at most 8) [open: ...]
   SIGNOFF OPEN crs (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN crs_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS crs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS crs_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

Own checks
----------

On the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan``, ``make eco-check-scan``
     - PASS: 31 chains, 52,500 flops (ECO revision 52,501), 3,856 cycles
   * - ``make check-xprop``, ``make eco-check-xprop``
     - PASS
   * - ``make check-floorplan``
     - PASS: whole block 63.32% placed, bank 68.45%; every pin, strap and
       bank origin on its grid
   * - ``make check-layout``, ``make eco-check-layout``
     - PASS: whole block 70.36% routed, SLVT 17.29%, bank 75.61% and
       16.07%; ECO revision 70.75% and 17.64%, 76.11% and 16.52%
   * - ``make check-flat-timing``
     - FAIL: setup -1.7 ps at SS func (16 ends, in the banks), hold +5.3
       ps at FF func; listed
   * - ``make eco-check-flat-timing``
     - PASS: setup +0.2 ps at SS func, hold +6.3 ps at FF func
   * - ``make check-top-ir``
     - FAIL: 1.220% (VDD), 1.073% (VSS) against 1.0%; listed

CI
--

``.ci/run`` from a fresh clone of ``1cbcf33`` (the code of ``100fc8a``)
with an empty HOME: 21 passed, 0 failed, in 1,824 s, beside the tops'
record runs and the own checks.
