043: engine writes back to back, release 1.7
============================================

The locked bench's workload run now runs the request mix from three start
times, 09:30:00, 14:38:00 and 15:48:00, and reports the lowest rate. From
the last two the plan's release distances put 56% of the timed adds on
level 3 and 50% on level 2, and release 1.6 took 1.000, 0.771 and 0.704
requests a cycle, against a goal of at least 1.0. This record covers the
change of the wheel's level engines that meets the goal from each start,
and the layouts and sign-off runs of release 1.7.

Cause
-----

Displays added to a scratch copy of release 1.6's RTL (not committed)
counted each engine's cycles by state in the run from 15:48:00. The level
2 engine carried 752 inserts and 499 unlinks, and its queue was seldom
empty:

.. list-table::
   :header-rows: 1

   * - cycles of the level 2 engine
     - count
   * - idle state, between operations and while an insert settled
     - 4,183
   * - insert: slot word, element write, old tail's field update
     - 752, 752, 513
   * - unlink: next element's field update, self-link
     - 357, 607
   * - unlink answer waiting, for the self-link to reach the other row
     - 1,247
   * - 123 unlinks read again (stale words)
     - 861

The busy states took 5,089 cycles for 1,251 operations, about 4.1 each,
and every operation began with an idle cycle, while only two or three
cycles of each carried a link write. The answer state alone cost 2.5 cycles
an unlink. Of the 123 stale words, 75 had been
marked by their front, which saw a port write while it held the word.

The change
----------

- The engine (``21c5d92``) keeps one operation in a lane stage that holds
  only link-word writes, asked one a cycle, own word first and field
  updates after it, because a port grants nothing in the cycle after a
  field update. The next operation leaves the queue in the cycle in which
  the last write is granted.
- The slot RAM reads the head operation's slot word in every cycle in
  which it is not written. The head writes its slot word before it leaves
  the queue and is then locked as the head. An insert does so at once. An
  unlink does so only once the lane asks for the last write of the
  operation before it, whose data it takes in that cycle.
- Answers wait in a queue of two in the engine until the element's write
  to the other row has reached its port, so the engine goes on meanwhile.
- A front whose held unlink word is made stale by a port write reads the
  word again before it offers it.
- ``84ada74`` writes the last-write test without ``$onehot``, which the
  Yosys front end does not take. The netlist came out 202 cells smaller.

The wheel unit bench gained two cases (``514c060``). ``unlink_chain``
cancels one slot list on each level in list order, from the tail and from
both ends in turn, with each unlink becoming the head only by the field
update before it. ``slot_stream`` inserts into one slot from all eight banks
faster than the engine carries them out and cancels its oldest element.
Both walk every list at the end and check that no unlinked answer reaches a
bank before the element's self-link reaches its link pins. In copies of the
RTL, each caught a head without the forwarded write, an unlink slot word
decided while earlier writes were still to come, and an answer queued
before its self-link was granted. The last of these passed all twelve
earlier cases.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - figure (locked bench, 8 banks)
     - goal
     - release 1.6 (``59e3e32``)
     - release 1.7, both revisions
   * - ``requests_per_cycle``, from 09:30:00, 14:38:00, 15:48:00
     - at least 1.0
     - 1.000, 0.771, 0.704
     - 1.000, 1.000, 1.000 (3,496 requests in 3,496 cycles each)
   * - ``drain_cycles_per_order``
     - at most 8
     - 4.094
     - 4.094
   * - ``tick_to_release_cycles``
     - at most 9
     - 9
     - 9

Every run of the locked bench passes in both revisions, and so do the wheel,
top and bank unit benches. A scratch copy of the bench that takes a start
time from the command line gave 1.000 from each of the 56 starts 7 minutes
apart from 09:30:00 to 15:55:00. A second scratch copy drew the release
distances at random from 40 to 255, 256 to 65,535, 65,536 to 2**24 - 1 and
2**24 to 2**31 - 1 ticks and started from 20 random ticks between 2**24 and
2**24 + 2**30: 19 runs gave 1.000 and one 0.849 (tick 204,620,531), in
which the tick reached a level-1 slot boundary inside the window and that
slot's cascade held the level 1 engine for about 680 cycles. Distances of 1
to 39 ticks were left out, because orders due inside the run made the copy's
cancels name released orders.

In the run from 14:38:00 the level 3 engine carried 1,409 operations with
2,580 granted writes and 142 cycles of writes waiting at a port, and its
queues were empty in 3,503 of 7,633 cycles. In the drain the level 2 engine
carried the 512 owed unlinks one every 3.0 cycles, against 4.9 before, and
the last of them left its queue about 1,060 cycles after the last release,
against about 2,000 (record 042).

Layouts
-------

The bank is unchanged. The first top layout, of ``21c5d92``'s netlist with
release 1.6's settings, did not route: the detailed route left 89
violations where more nets crossed than there were tracks, at the spine's
east edge south of the band and in the band west of the spine, and the eco
stage's reroute left 65. A second call of the detailed router on the same
wires brought 89 down to 32. The global route had had no overflow but 299
gcell edges over the adjusted capacity, and its repair had added 2,468 hold
cells, mostly on the egress lanes' registers, against 344 in release 1.6.

Each candidate was then taken to the global route in a build folder of its
own, at four threads:

.. list-table::
   :header-rows: 1

   * - netlist, placement
     - top synthesis cells
     - global route: setup at SS, hold cells, edges over adjusted capacity
     - detailed route
   * - ``59e3e32`` (release 1.6)
     - 38,248
     - -58.3 ps, 344, 203
     - 0 violations
   * - ``21c5d92``, release 1.6 settings
     - 39,460
     - -85.8 ps, 2,468, 299
     - 89 violations; 65 after the eco stage
   * - ``84ada74``, release 1.6 settings
     - 39,258
     - -85.4 ps, 1,876, 56
     - 0 violations; 0 after the eco stage
   * - ``84ada74``, routability density cap 0.80
     - 39,258
     - -131.3 ps, 3,844, 61
     - not routed
   * - ``84ada74``, routability density cap 0.70
     - 39,258
     - -154.2 ps, 527, 303
     - not routed
   * - without the head's forwarded write, an unlink leaving only an empty
       lane stage (scratch RTL)
     - 38,859
     - -178.2 ps, 639, 149
     - not routed

The variant without forwarding also gave 1.000 from all 56 starts, but its
global route was the worst of these. ``84ada74`` with release 1.6's settings
routed clean, and release 1.7 is built from it. The two netlists differ
only in how the four engines compute one term (202 cells), so the swing
from 299 to 56 edges shows how close to its limit the spine runs rather
than a fix. We list it as a weakness.

Release 1.7's layouts
---------------------

Both levels and both revisions were built in a fresh clone of ``84ada74``
beside the locked limits, at four threads. The bank came out as release
1.6's, since its inputs did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - top synthesis: cells, registers
     - 38,248, 9,772
     - 39,258, 9,940
   * - cut count, band to spine south and north
     - 94%, 98%
     - 92%, 100%
   * - top global route: setup at SS, hold cells, edges over the adjusted
       capacity
     - -58.3 ps, 344, 203
     - -85.4 ps, 1,876, 56
   * - top detailed route
     - 0 violations, 643 s
     - 0 violations, 195 s
   * - top flow at the end: setup at SS, hold at FF
     - +14.3 ps, +8.1 ps
     - +11.8 ps, +10.4 ps, without a setup round in the eco stage
   * - whole block utilization placed, routed; SLVT share
     - 66.52%, 73.75%; 19.30%
     - 66.68%, 74.12%; 19.34%
   * - top ECO: cells added, spares, moved
     - 16, 7, 0
     - 16, 7, 0 (1% of 59,897 is 598)

Sign-off
--------

The four recording runs ran in the clean clone, the tops at ``84ada74``. The
banks' ran first at ``84ada74`` and passed (27 and 28 passed), but mutant 22
of the bank, a trade above a band that crosses too few buy levels
(``floor_high`` held at 0 in the buy count), survived. The extra bench
``bank_band_edge_tb`` (``37bd731``) trades at, above and below a band against
stops on levels 0, 1, 30 and 31. It failed with 52 and 68 errors on that
mutant and its twin in the sell count, planted in copies of the RTL, and
passed on both revisions. Both bank runs were made again at ``37bd731``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS, hold at FF
     - power at TT
     - IR, VDD and VSS
   * - ``crs_bank``
     - SIGNOFF PASS, 27 passed
     - +36.7 ps, +13.8 ps
     - 20.36 mW
     - 0.18%, 0.16%
   * - ``crs_bank_eco``
     - SIGNOFF PASS, 28 passed; ``frozen`` passes
     - +25.6 ps, +13.8 ps
     - 20.40 mW
     - 0.18%, 0.16%
   * - ``crs``
     - SIGNOFF PASS, 29 passed
     - +16.8 ps, +6.5 ps
     - 201.0 mW, the block
     - 0.92%, 0.79%
   * - ``crs_eco``
     - SIGNOFF PASS, 30 passed; ``frozen`` passes (0 changes)
     - +16.8 ps, +6.5 ps
     - 201.2 mW, the block
     - 0.92%, 0.79%

Mutants at ``crs``: 27 of 30 with the extra benches, 25 of 30 (83.3%) by
the block's own bench alone, which binds at a release. Mutants 0 and 21 are
caught only by ``tb_sweep_unlink`` and ``tb_top_due``; 1, 6 and 14 survive.
Mutant 1 holds the stale flag of bank 5's front offer at 0. Built into
copies of the RTL, it passed every run of the locked bench, random seeds 1
to 40 and every other run with seeds 2 to 8; so did mutant 14. A display in
a copy of the engine found all 190 offers that a front passed on stale in
the wheel unit bench also marked stale by the engine's own check at the
push, and with the flag held at 0 in every front that bench passed. We take
mutant 1 as equivalent by that reading, without proof.

Release runs
~~~~~~~~~~~~

The release runs (``--release``) ran in a second fresh clone, of
``8f05208``, from an empty build at four threads.

- ``crs_bank``: SIGNOFF PASS, 28 passed, ``record`` compared.
- ``crs_bank_eco``: the first run failed because that clone's build had not
  made the patched bench copies (``make bank-eco-bench-copy``), which
  ``make signoff`` makes and ``make handoff`` does not. After them, SIGNOFF
  PASS, 29 passed.
- ``crs_eco``: the first run started before its bank's release run had
  finished, so ``levels`` found no run that had judged the bank's GDS and
  ``power`` counted the banks at nothing (38.05 mW against the recorded
  201.22 mW). It also failed ``mutants``: 25 of 30 caught by the own bench
  alone (83.3%, at least 85), with 0, 1, 7 (the base's 6), 14 and 21
  surviving. A second run, after the bank's, gave SIGNOFF FAIL with 30
  passed and ``mutants`` the only failed check, ``record`` compared.
- ``crs``: killed for memory (exit 137) with three other runs and a
  synthesis beside it. A second run gave SIGNOFF FAIL with 29 passed and
  ``mutants`` the only failed check, ``record`` compared.

Own checks on both revisions: scan (52,988 and 52,989 flops), four-state
outputs, layout and floorplan, and the top's IR analysis (0.938% VDD, 0.760%
VSS) pass. The flat timing check fails:

.. list-table::
   :header-rows: 1

   * - flat timing
     - base
     - ECO revision
   * - setup at SS func
     - +3.0 ps
     - +3.0 ps
   * - hold at FF func
     - -5.7 ps (``md_data[62]`` to ``u_ingress.bank_md_data[62]``), 3
       endpoints
     - -6.3 ps, 3 endpoints
   * - port registers within 30 ps of the flat mean clock arrival
     - 3 of 751 beyond, up to 44.5 ps at SS (``u_ack_merge.add_accepted``,
       ``u_ingress.md_dropped``, the last register of scan chain 24)
     - the same

The input budgets count from the register nearest the mean arrival, which
in the flat design takes in every bank register and lies 22 ps before the
top's own registers' mean at SS. The top's flow and sign-off read these
inputs from the top's own mean and pass. Release 1.6 passed the same check
with +8.5 ps.

A trial in a scratch clone, not adopted, repaired the hold of the top's 261
core inputs once more in the eco stage with their least input delay lowered
by 25 ps. The eco stage then ended at +9.2 ps setup and +6.7 ps hold with no
router violation, and the flat check read +1.8 ps of hold at FF and +3.2 ps
of setup at SS, but the same three port registers beyond 30 ps. It would
need the layouts and the top's sign-off runs again, which did not fit this
release.
