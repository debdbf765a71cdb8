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
