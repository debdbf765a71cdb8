042: field updates in the bank and owed unlinks, release 1.6
============================================================

Release 1.5 accepted 0.647 requests a cycle and drained at 53.352 cycles an
order on the locked bench, against goals of at least 1.0 and at most 8
(records 039 and 040). Both mixes put most of their wheel operations on one
level, whose one engine read both neighbours of every unlink, and the
walker read the next record only while its bank's wheel request queue held
at most two requests, so the drain ran at that engine's rate. Record 040
showed that field updates at the top's link ports raise the acceptance to
1.000 in simulation, but their port stages overflowed the global route in
the band west of the spine. This record covers the change that moves the
field update into the bank and frees the walker from the wheel, and the
layouts and sign-off runs of release 1.6.

The change
----------

- Field updates (``07183b4``). The bank's link RAM port takes
  ``link_keep[1:0]``. A write that keeps a pointer field is read beside the
  RAM at the edge at which a plain write would be performed and written,
  merged, at the next edge from 22 registers of the bank, and the
  crossbar's port arbiter grants nothing in the cycle after it. The top
  keeps no update stage, only a flag per port and the two keep bits in the
  engines' request buses (46 bits to the other row).
- Engines without neighbour reads. An insert updates the old tail's next
  pointer by a field update and an unlink updates each neighbour's one
  field; a queued unlink's word takes the engine's own writes, and an
  unlink whose word already points to itself is answered not linked with
  no access. Each engine still finishes one operation before it starts the
  next.
- Owed unlinks. A timed order that the walker releases keeps its live bit
  and gets its unlink bit, which reads as not live, and the bank sends the
  lowest such handle's unlink while its wheel request queue holds at most
  one request. The walker no longer looks at the queue. The search is a
  tree of pairwise choices (``crs_bank_lowest``) with one register, so the
  bank stays within its three chains of 1,800 flops (5,381).
- The cancel-wins ECO. Its anchor model of the walker's read drops the
  queue term. The completion's valid is kept as a net of its own
  (``(* keep *)``), because the new netlist computed the completion-idle
  function only inside larger gates and the anchor search found none. The
  ECO gates that net with a NAND3 of the held completion (``e206bce``): an
  AND3 with an inverter left -13.4 ps on the FIFO pointer's path through
  the handle compare, the NAND3 +9.2 ps.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - figure (locked bench, 8 banks, both revisions)
     - goal
     - release 1.5 (``e07d9a0``)
     - release 1.6
   * - ``requests_per_cycle``
     - at least 1.0
     - 0.647
     - 1.000
   * - ``drain_cycles_per_order``
     - at most 8
     - 53.352
     - 4.094 (1,024 orders in 524 cycles)
   * - ``tick_to_release_cycles``
     - at most 9
     - 9
     - 9

Every run of the locked bench passes, and so do the bank, wheel and top
unit benches. The bank bench's new cases check each keep pattern at the
pins and a level of 40 timed stops released with the wheel credit
withheld (163 cycles against a bound of 320), then one unlink per handle,
lowest first; each new check failed once on a fault planted in a copy of
the RTL. The wheel bench's bank models merge field updates as the bank
does, and fail any access in the cycle after one.

The owed unlinks trail the releases. A display added to a scratch copy of
the bank (not committed) showed the drain run's 512 unlinks leaving the
banks from cycle 3,434 to cycle 5,929, about 4.9 cycles apart on the level
2 engine, so the last drained handle came back to its pool about 2,000
cycles after the last release. At the drain run's next checkpoint, where
the bench's model counts every retired handle free after 200 quiet cycles
at the pins, 256 of them were still unsent. The run passes because the
adds that follow take handles above the drained ones; a test that
allocated into them within those cycles would find the model stricter than
the interface specification, which lets handles return at the wheel's
rate.

Layouts
-------

Both levels and both revisions were built in a fresh clone of ``59e3e32``
beside the locked limits, at four threads, with the bank's release 1.5
floorplan, pins and grid. The figures of the flow come from its metrics
and logs; utilization and the SLVT share from ``make check-layout``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - bank synthesis: cells, registers, cell area
     - 22,307, 5,345, 6,547.1 um2
     - 24,764, 5,381, 6,771.9 um2
   * - bank flow at the end: setup at SS, hold at FF; find-first to release
     - -1.8 ps, +14.8 ps; 124.6 ps
     - +21.6 ps, +14.2 ps; 132.1 ps
   * - bank utilization routed; SLVT share
     - 75.61%; 16.07%
     - 80.28%; 18.60%
   * - bank ECO: cells added, moved; flow setup after it
     - 285, 0 (1% is 301); +8.9 ps
     - 283, 0 (1% is 328); +9.2 ps
   * - top synthesis: cells, registers
     - 37,901, 9,740
     - 38,248, 9,772
   * - cut count, band to spine south and north
     - 87%, 98%
     - 94%, 98%
   * - top global route
     - no overflow, 98 gcell edges over the adjusted capacity; -109.3 ps
     - no overflow, 203 edges over; -58.3 ps, hold -4.8 ps
   * - top flow at the end: setup at SS, hold at FF
     - +28.3 ps, +7.3 ps
     - +14.3 ps, +8.1 ps
   * - whole block utilization placed, routed; SLVT share
     - 63.32%, 70.15%; 17.29%
     - 66.52%, 73.75%; 19.30%
   * - top ECO: cells added, spares, moved
     - 16, 7, 0 (limit 573)
     - 16, 7, 0 (limit 580)

The bank's three chains hold 1,793 and 1,794 flops (limit 1,800). The top's
eco stage needed both of its setup rounds (-12.1, -13.5, then +14.3 ps)
and five electrical rounds, against one and two in release 1.5. Its last
electrical check now holds the outputs to 135 ps and sizes the port
buffers over that (``59e3e32``): a first sign-off run of the top read
``ack_data[30]`` at 151.2 ps against its 150 ps limit, where the flow had
read 148.7 ps, and ``repair_design`` leaves the dont_touch port buffers
alone. One BUFx2 became a BUFx6f, and the flow's slacks did not move.

The flat timing check across both levels reads +2.7 ps of setup at SS on
both revisions (the level 1 engine's state to bank 3's ``link_wdata``
register) and +8.5 ps (base) and +8.1 ps (ECO revision) of hold at FF, so
the listed -1.7 ps inside the banks is gone. Its first run in the clean
clone passed on logs that a full disk had cut short, without their hold
lines; the check now wants each session's closing verdict line, failed on
those cut logs, and passed on a new run.

Sign-off
--------

The four recording runs ran in the clean clone at ``59e3e32``, each bank's
before its top, with four or five threads. A recording run writes its
figures to ``runs/signoff.csv``, so its ``record`` check has nothing to
compare and reads not applicable.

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
     - 20.29 mW
     - 0.18%, 0.16%
   * - ``crs_bank_eco``
     - SIGNOFF PASS, 28 passed; ``frozen`` passes
     - +25.6 ps, +13.8 ps
     - 20.32 mW
     - 0.18%, 0.16%
   * - ``crs``
     - SIGNOFF PASS, 29 passed
     - +27.2 ps, +8.0 ps
     - 200.5 mW, the block
     - 0.93%, 0.79%
   * - ``crs_eco``
     - SIGNOFF PASS, 30 passed; ``frozen`` passes (0 changes)
     - +27.3 ps, +8.0 ps
     - 200.7 mW, the block
     - 0.93%, 0.79%

The top's worst setup path runs from the level 0 engine's state to bank 0's
``link_wdata`` pin, and its worst hold from ``reg_wdata`` to the register
front end, as before. The bank's worst setup is the precheck's price offset
and the bank ECO's the completion FIFO's pointer through the handle compare
to the head RAM.

Mutants: at the bank 30 of 30 and 19 of 20 in control at both revisions
(103 survives, equivalent as before). At ``crs`` 28 of 30 are caught and 2
proved equivalent; the extra bench ``tb_sweep_unlink`` (``b9071e4``) catches
mutant 0, the level-1 engine's ``prev_place[7]`` stuck at 1, which had
survived a first run of this netlist. Mutants 6 (equivalent by reading, as
in release 1.5) and 14 survive, and control mutant 106; 14 and 106 sit in
the level-3 engine's link to the other row. Planted alone in copies of the
RTL, 106 fails the wheel unit bench (its returns assertion in six cases, a
hang in random seed 3), which the command does not count. 14 passed the
wheel, top unit and locked benches, although monitors in a copy showed it
changing the engine's insert settle and completion hold in up to 510
cycles a case; the wheel bench's new ``far_settle`` case (``6901248``) catches it in 18 of its 240 timings, where a
level-3 unlink answered before its last write lands lets that write
overwrite the handle's re-insert. At ``crs_eco`` mutant 21, lane
0's grant, survives as well, because that run does not count
``tb_top_due``.

A first recording run of both banks in the working checkout failed
``lock``: the bank pins bench is a locked file and had been edited to
drive ``link_keep``. It was put back (``e738518``); left unconnected, the
pin is held at 0 and the bench passes.

Release runs in the same clone at ``6c241dc``, which changes no input of a
layout, gave SIGNOFF PASS at ``crs_bank`` (28 passed) and ``crs_bank_eco``
(29), their ``record`` within 2% of the recording runs. The two top release
runs that ran beside them were stopped by the machine's memory limit (four
sign-off runs and a unit bench build side by side) before their verdict.
Run again as a pair, they gave SIGNOFF PASS at ``crs`` (30 passed) and
``crs_eco`` (31), ``record`` compared. A release run counts the mutants
caught by the block's own bench alone: 26 of 30 at ``crs`` (86.7%, against
the 85% bar), where mutants 0 and 21, which the extra benches catch,
survive as well.

CI (``.ci/run``, empty HOME) passed 21 of 21 steps in 42.3 minutes from a
fresh clone of ``59e3e32``, beside the clean clone's top layout and bank
sign-off runs.
