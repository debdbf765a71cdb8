022: whole runs of both revisions
=================================

These are the whole sign-off runs behind the figures of release 1.0, each
on the layouts that make builds from the commit named.

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - verdict
     - time
   * - ``crs_bank``
     - run 018
     - SIGNOFF PASS, 27 checks (record 018)
     - 2,604 s
   * - ``crs``
     - run 021, commit ``d932af6``
     - SIGNOFF OPEN, 27 passed, open on power and ir
     - 6,773 s at ``-j 5``
   * - ``crs_bank_eco``
     - run 019
     - SIGNOFF PASS, 28 checks
     - about 4,400 s at ``-j 6``
   * - ``crs_eco``
     - run 020 with the far-branch buffer, commit ``bede492``
     - SIGNOFF OPEN, 28 passed, open on power and ir
     - 3,168 s at ``-j 8``

Base top
--------

The second whole run of ``crs`` came after the stale pending rows of the
scan enable slew were taken out and the mutant cases of record 021 went into
the bench. It ended::

    SIGNOFF OPEN crs (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Mutants rose from the first run's survivors to 29 of 30 (96.7%) and 20 of
20 in control, with only mutant 12 (the time bit of a reused handle) left
alive. Lines are covered to 99.40% and branches to 98.98%. Slack, electrical
and DRC are as in record 021, since the layout is the same.

Bank ECO revision
-----------------

.. code-block:: text

   SIGNOFF PASS crs_bank_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - frozen
     - ports, clock tree, placement, pins, pin order and outline unchanged;
       132 cells added, 0 removed, resized or moved, 1,755 nets routed again
   * - slack
     - setup +55.6 ps SS (``u_completions.read_pointer[2]`` to the head
       RAM address), hold +27.5 ps SS and +15.0 ps FF
   * - electrical
     - 0 pins over, worst 0.275 ns at ``cancel_wins_72/B`` (SS)
   * - clocks
     - port skew 10.9 ps SS of 47.6, clock pin slew 25.8 ps TT of 60
   * - power, ir
     - 19.34 mW at TT on the workload; drop 0.182% VDD, 0.192% VSS
   * - mutants
     - 30 of 30, and 18 of 20 in control
   * - coverage
     - lines 99.31%, branches 99.29%
   * - drc, lvs, routing
     - pass; DRC on 36 of 130 windows

Top ECO revision
----------------

The first whole run of ``crs_eco`` was killed by the kernel for memory at
its frozen check, while two other whole runs and four flat timing sessions
shared the machine. The second failed on slew at the new flop's output
(record 020) and was stopped once that was seen. The third ran on the layout
with the buffer.

.. code-block:: text

   SIGNOFF OPEN crs_eco (not signed off): 28 passed; open: power, ir; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - frozen
     - ports, clock tree, placement, pins, pin order and outline unchanged
       but for the listed exceptions; 17 cells added, 2 removed, 0 resized
       or moved, 83 nets routed again
   * - slack
     - setup +34.0 ps SS (``g_bank[7].u_bank/ack_data[42]`` to the ack
       merge, as at the base), hold +10.6 ps FF
   * - electrical
     - 0 pins over, worst 0.308 ns at ``scan_enable_buffer_1_32/A`` (SS),
       as at the base
   * - mutants
     - 29 of 30, and 20 of 20 in control
   * - coverage
     - lines 99.41%, branches 99.19%
   * - drc, lvs, routing, gatesim, levels, goals
     - pass; DRC on 233 of 1,161 windows; levels read the ECO bank's run
   * - power, ir
     - open with ``tool:`` rows, as at the base

Own checks of the ECO revision
------------------------------

On the layout with the far-branch buffer (commit ``bede492``):

- ``make eco-check-flat-timing`` passes: setup +5.7 ps SS, hold +11.2 ps
  FF, as at the base, since no path through the new cells is the worst.
- ``make eco-check-top-ir`` passes: 0.671% VDD, 0.620% VSS.
- ``make eco-equivalence`` gives EQUIVALENT.
- ``make eco-check-scan`` passes: 29 chains, 49,763 flops, 3,856 cycles
  of shift.
- ``make eco-check-xprop`` (patched RTL, unchanged by the buffer) passes.

Release runs
------------

``signoff run --release`` of ``crs_bank`` on the layout of run 018 gave::

    SIGNOFF PASS crs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its record check compared 17 figures with ``runs/signoff.csv`` and passed.
With the bench cases of record 021 its mutants rose to 30 of 30, and 18 of
20 in control. The survivors are 103 and 110, as in record 021.

``signoff run --release`` of ``crs_bank_eco`` on the layout of run 019
gave::

    SIGNOFF PASS crs_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

Its record check compared 17 figures with ``runs/signoff.csv`` and passed.

The tops were not run with ``--release``: both stand open on power and ir,
which a release run does not allow.
