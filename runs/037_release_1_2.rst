037: release 1.2
================

Release 1.2 is the top's interconnect by row (records 033 and 034) in
release 1.0's outline, with release 1.0's bank, both revisions at both
levels. The locked-die layouts of record 036 have not been through
sign-off, so they are not released. Release 1.0's floorplan script sizes
the band and the spine from the top's cells, so with the new top the die
is 429.408 x 268.380 um (115,245 um2, 1.600:1), one 0.432 um step wider
than release 1.0's, with a band of 24.30 um and a spine of 46.66 um.

Build from a fresh clone
------------------------

A fresh clone of commit ``4a3ff9a``, placed where the sign-off command finds
the locked limits to compare, with ``build/`` a link to an empty folder:
``make`` of every build target of ``make signoff`` (both levels and both
revisions to GDS and views). The clone was then fast-forwarded to
``1d1737d``, which changes no input of synthesis or layout (records, the
four-state bench's scan width, and the banks' recorded drain figure). The
whole runs of ``make signoff`` were not run: the release runs below run
every check of a whole run with the release bars, and there was no time
for both.

The recorded figures of ``runs/signoff.csv`` came first from runs of the
same layouts built in the working tree (``--only`` the groups that give the
recorded figures): both banks changed only in the drain figure (6.242
against 5.297), and both tops in
the drain, cell area, synthesized cells, setup slack, timed endpoints and
wire length. Those runs counted each bank by its Liberty view alone,
which carries no power, so the tops' recorded power is the top's own 36.9
mW and eight banks at their own runs' 19.31 and 19.32 mW (191.35 and 191.47
mW); the release runs, which find the banks' runs, measure it.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 4 --out build/release/NAME`` in
the fresh clone.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``crs_bank``
     - SIGNOFF PASS, 28 passed
     - setup +63.8 ps SS, hold +15.0 ps FF, IR 0.19%, power 19.31 mW,
       mutants 30 of 30 and 18 of 20 in control (103 and 110 survive),
       lines 99.31%, branches 99.29%, DRC on 36 of 130 windows, 0 router
       violations
   * - ``crs_bank_eco``
     - SIGNOFF PASS, 29 passed
     - setup +55.6 ps SS, hold +15.0 ps FF, IR 0.19%, power 19.32 mW,
       mutants 30 of 30 and 18 of 20
   * - ``crs``
     - SIGNOFF FAIL, 28 passed; failed on ``goals`` and ``electrical``
     - die 115,245 um2 against at most 98,900; one pin over the slew limit
       (``scan_enable_buffer_1_8/A`` 0.3206 ns against 0.32 ns at SS, both
       modes); setup +9.0 ps SS, hold +11.6 ps FF, IR 0.82%, power 191.34
       mW, mutants 27 of 30 by the design's bench (6, 13 and 20 survive)
       and 20 of 20 in control, lines 99.56%, branches 99.27%, DRC on 233
       of 1,161 windows, 0 router violations; ``record`` passes
   * - ``crs_eco``
     - SIGNOFF FAIL, 29 passed; failed on ``goals`` and ``electrical``
     - the same die and the same slew pin as ``crs``; setup +8.5 ps SS,
       hold +11.6 ps FF, IR 0.82%, power 191.47 mW, mutants 27 of 30 and
       20 of 20, lines 99.57%, branches 99.28%, ``frozen`` passes with the
       ECO's two exceptions, ``record`` passes

The first run of ``crs_eco`` failed its ``frozen`` check on two stale
names of exceptions from the old top (the OR gate that the old ECO
replaced and the old tie cell's name); it was stopped, the exceptions were
set to the new ECO's, and the run started again at ``d49dee8``.

The tops' power of 191.34 and 191.47 mW came out within 0.01 mW of the
recorded sum of the top's own power and eight banks' runs. The slew miss
lies on the scan enable tree that the flow builds; the flow's own check,
on its own extraction, read it under the limit, and it is not fixed in
this release.

The tops' runs started once both banks had passed, with the banks' release
reports copied under ``build/signoff`` where the tops' ``levels`` and
power checks find them, and the clone fast-forwarded to ``f445bfb`` (plan
and records, the extra bench of ``crs`` and the tops' recorded figures;
no input of synthesis or layout).

Own checks
----------

Run on the same layouts in the working tree (``make check-floorplan
check-layout check-scan check-xprop check-flat-timing check-top-ir
eco-checks``):


.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - scan shift
     - PASS: 31 chains, 52,320 flops, 3,856 cycles of shift
     - PASS: 31 chains, 52,321 flops
   * - four-state outputs after reset
     - PASS: 446 requests, 435 acks, 137 releases in 1,200 cycles
     - PASS on the patched RTL
   * - flat timing across both levels
     - **FAIL**: setup -9.7 ps at SS in func (14 ends, TNS -44.5 ps); hold
       +11.5 ps FF, +27.5 ps SS; shift mode passes
     - **FAIL**: -9.7 ps at SS in func (13 ends, TNS -44.2 ps)
   * - top's IR drop (1.0% share)
     - PASS: 0.799% VDD, 0.700% VSS
     - PASS
   * - utilization, whole block (58%)
     - **FAIL** (listed): 48.84% placed, 54.24% routed
     - **FAIL** (listed): 54.42% routed
   * - SLVT share (35%)
     - PASS: 16.07% of the bank's cells, 16.65% of the block's
     - PASS: 16.45%, 16.96%
   * - floorplan and scan targets, mirroring grid
     - PASS with the release 1.0 rows listed (544 bank straps off the
       top's M5 tracks, pins of the bank unmirrorable about y, origins off
       the 2.16 um step); every one of the 4,584 bank signal pins on a top
       track
     - not run: the ECO revision keeps the base floorplan

The flat miss is the level 0 engine's state through the link port's
arbiter to bank 0's link write data, whose port input inside the bank
carries six hold buffers (about 200 ps at SS). The top's own timing on the
bank's Liberty view passes the same paths; the difference lies in the
view. It is listed as ``flat_timing_setup`` and not fixed in this
release.

CI
--

``.ci/run`` from a fresh clone of commit ``1d1737d`` with ``build/`` a
link to an empty folder and an empty HOME passed its 20 steps (``ci: 20
passed, 0 failed``) in 28.9 minutes, while both banks' release runs ran
beside it. The longest chain was the top's function checks with their
mutants (1,730 s). Once the release runs were done, ``.ci/run`` from a fresh
clone of ``59e5985`` (with the extra bench of ``crs`` and the wheel's
``stale_word_upper`` case) passed again, 20 of 20 in 22.2 minutes, the
top's function checks taking 1,330 s. The commits after it change only the
README, this record and the text of pending rows.

Mutants
-------

The top's three survivors of record 033 got better tests:

- 20 (lane 0 counting an arrival from bank 1's grant every cycle): the top
  bench ``tests/cases/top/tb_top_due.sv`` holds ``rel0_ready`` low while
  banks 0 to 3 each release a due order, and checks that the four
  releases transfer at four successive edges once it rises. It fails on a
  copy with the mutant (``transfers at edges 0 1 3 4``) and is an extra
  bench of ``crs``, so the command's mutant check now catches 20.
- 13 (the level 3 engine's record of writes crossing to the south row):
  the wheel case ``stale_word_upper`` runs the stale-word case on levels 1
  and 3 and fails on a copy with the mutant (``free handle 1.30 not
  self-linked``). At the pins the fault shows only when a level-3 slot is
  walked, so the command's check, which runs the top's benches, still
  counts it as a survivor.
- 6 (``due_bank[0]`` of the north row's stage stuck at 0 in one compare):
  equivalent by reading the mutated netlist. The compare feeds only the
  lowest-priority term of a priority select and differs from the original
  only when the next compare already decides. A copy with the bit stuck in
  all four compares of the row fails the north case of ``tb_top_due``.

With the extra bench the check caught 28 of 30 (93.3%) and 20 of 20 in
control. A release run counts the design's own bench alone: 27 of 30.
