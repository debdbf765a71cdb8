032: queue model of the wheel by row
====================================

The plan's fourth revision arranges the wheel and the crossbar by row, with
registered crossings of the band. A link read then takes 3 cycles inside a
row and 5 across, and each engine has an input queue of two entries for
each row, with a credit per entry back to that row's stage. This record
runs a cycle model of those queues under the workload mix and at a level-0
wrap with a full slot, before the RTL. It is a model of the plan, not of a
netlist. No layout or bench was run.

Model
-----

``scripts/wheel_queue_model.py`` steps one cycle at a time:

- One request a cycle, to the banks in turn, adds and cancels alternating.
  Half of the adds insert into the wheel at a level drawn evenly from the
  four, and half of the cancels unlink a wheel element at a level drawn
  evenly. That is 0.5 wheel operations a cycle, as the workload mix asks.
- Each bank keeps its wheel operations in order in a queue of 4. An
  operation that finds its bank's queue full is counted as refused, which
  stands for ``req_ready`` falling in the bench.
- Each row's stage sends one transfer a cycle, re-inserts first, in round
  robin over its four banks, through one crossing flop and the two
  dispatcher stages to the engine's input queue for that row. In the mode
  ``in-order`` a transfer whose engine has no credit holds the row stage;
  in the mode ``credits`` the stage passes over it to the next bank.
- Engine cycles are the plan's counts (section Top interconnect): a read of a
  link word is 3 cycles when the bank stands in the engine's row and 5
  across, drawn with the bank evenly over eight. An insert into an empty
  slot takes 3 cycles and at a tail 3 plus one read. An unlink takes 3
  plus the later of its two neighbour reads. Each slot is taken as
  occupied with a chance of one half.
- The wrap case sweeps a full level-1 slot of 2,040 orders at 4 cycles an
  order, each order coming back from a bank 6 cycles later as a re-insert
  into level 0, with the mix running on.

Figures
-------

200,000 cycles, seed 1 (``python3 scripts/wheel_queue_model.py --cycles
200000``):

.. code-block:: text

   MEAN insert 5.01 unlink 7.50 operation 6.26 cycles
   MIX in-order: offered 0.501 done 0.489 refused 0.0243 row stage stalled 0.437
   MIX credits: offered 0.501 done 0.495 refused 0.0119 row stage stalled 0.324
   WRAP in-order: 2040 orders cascaded in 14605 cycles (bound 49024), levels 2 and 3 0.009 per cycle against 0.250, refused 0.9637 in the window
   WRAP credits: 2040 orders cascaded in 14495 cycles (bound 49024), levels 2 and 3 0.006 per cycle against 0.250, refused 0.9775 in the window

.. list-table::
   :header-rows: 1

   * - case
     - in-order row stage
     - credits per engine entry
   * - mix, operations done per cycle (0.501 offered)
     - 0.489
     - 0.495
   * - mix, operations refused at a bank queue of 4
     - 2.43%
     - 1.19%
   * - mix, refused at a bank queue of 8
     - 0.71%
     - 0.17%
   * - wrap, 2,040 orders cascaded into level 0
     - 14,605 cycles
     - 14,495 cycles
   * - wrap, the lateness bound 64 + 24 N of the interface specification
     - 49,024 cycles
     - 49,024 cycles

Findings
--------

- The engines' mean is 6.26 cycles an operation, so four engines can carry
  0.64 operations a cycle against the mix's 0.5. The credits halve the
  refusals under the mix, but neither mode reaches zero with a bank queue
  of 4, so the workload run's ``requests_per_cycle`` of 1.000 rests on
  the banks' own request queues absorbing the bursts. The bench measures
  that figure on the RTL.
- At the wrap the cascade ends at about 30% of the lateness bound in both
  modes.
- The credits do not help the other levels at a wrap in this model. Each
  bank's wheel operations leave in order, so the first operation for the
  sweeping level 1 or the cascading level 0 holds its bank, and levels 2
  and 3 get almost nothing until the cascade ends. The plan's figure for
  the other levels during a wrap assumed operations that a bank's order
  does not hold back. The specification bounds lateness, not the rate of
  other levels during a wrap, so this is recorded, not fixed.

Not modelled: the snoop and pending-insert checks, the tick sweeps of
level 0 in the mix, and the completion channel's credits.
