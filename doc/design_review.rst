Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through the plan and its budgets, and reported only
faults that they could show, each with its failing case. R1 to R13 are the findings of the first review.
S1 to S6 are the cases of a second review of the changed plan. Every fix below
is in the design plan, and the behaviour that was left open is settled in the
interface specification.

A bench run is named by its plusargs. "Not built yet" means that the test is
planned in the named run but is not in the bench yet, and "run pending" means
that the run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Unlinks of B and then C from the list A, B, C, D issue on consecutive
       cycles. C reads its links before B's writes land, and A ends up
       pointing to the retired B, so D and the rest are never released.
     - serious
     - In-flight table of handles (element and both neighbours) and slot
       words, held from first read to last write. An operation that touches
       an entry waits, and one-cycle forwarding covers a read in the cycle
       after the write.
     - not built yet (``+test=wheel``)
   * - R2
     - A cancel's unlink finds an order self-linked while a cascade moves it
       between levels, so the bank frees the handle and the cascade then
       inserts a freed handle.
     - serious
     - The cascade passes through the bank. The wheel hands the order over
       with ``WHEEL_CASCADE``, and the bank frees a retiring handle only once
       both that and the ``WHEEL_NOT_LINKED`` answer have arrived.
     - not built yet (``+test=wrap``)
   * - R3
     - One wheel engine, or a lock-step pipeline over the link RAMs, cannot
       carry one unlink per cycle when eight banks drain at once.
     - serious
     - One engine per level with its own slot RAM, an arbiter per link RAM
       port, and a stated traffic mix for each throughput figure.
     - not built yet (``+test=workload``, ``+test=drain``)
   * - R4
     - With base 1000 and shift 4, a trade at 1175 fires a sell stop at 1160,
       and a trade at 999 is clamped to level 0 and fires buy stops at 1000.
     - serious
     - Floor level for buy stops, ceiling level for sell stops, flags for
       below and above the band, no clamping.
     - not built yet (``+test=random``)
   * - R5
     - A cancel sent before the sender saw the order's release arrives after
       the handle was given to another add, and cancels that order.
     - serious
     - Generation count in the record, returned in the ack and checked on
       cancel (widened to 12 bits by S5).
     - not built yet (``+test=handles``)
   * - R6
     - At a level-0 wrap the walk reads slot 0, an insert rewrites the same
       slot word, and the walk then clears it, so the inserted order is in no
       list.
     - serious
     - Slot words are entries of the in-flight table. The walk of a slot
       waits for the cascade into it, and the interface specification bounds
       the lateness of a time release.
     - not built yet (``+test=wrap``)
   * - R7
     - With lane 0 stalled, the walk holds a time release of X, a cancel of X
       is answered at once, X is freed and reused, and the held release then
       releases the new order.
     - serious
     - An unlink of a self-linked element answers ``WHEEL_NOT_LINKED``, and
       the bank keeps the handle retiring until the time release arrives and
       is dropped.
     - not built yet (``+test=wheel``)
   * - R8
     - ``rst_n`` falls while a request transfer is on the port. The sender
       sees the transfer, the ingress is reset, and the request vanishes
       without an ack.
     - serious
     - ``req_ready`` is the AND of its flop and the raw ``rst_n``.
     - not built yet (``+test=resets``)
   * - R9
     - A band needs two writes, and a trade between them uses a new base with
       an old shift. Rewriting a base moves every resting stop.
     - minor
     - Staged band committed whole by ``BAND_COMMIT``. A commit to an
       instrument with resting priced orders is refused, with a status bit
       and a counter.
     - not built yet (``+test=random``)
   * - R10
     - One request per eight cycles at five record accesses plus a drain at
       five accesses per order is ten accesses per eight cycles on one port.
     - serious
     - The walker follows next pointers at one record read per order and owns
       the list while it drains. A cancel in that list is completed when the
       walker reaches it, and an add to a crossed level is released at once.
     - not built yet (``+test=workload``, ``+test=drain``)
   * - R11
     - Halos on the pin edges alone are 6,200 um2 against 5,000 planned, the
       outline is 63% utilized, and the north row needs 306 of 308 um.
     - serious
     - Slot RAM pairs in both rows, the register front end in the centre
       band, halos counted edge by edge (9,200 um2), a die of about 331 x
       207 um, and an area budget per bank.
     - run pending (first floorplan and placement)
   * - R12
     - 3,700 flops per bank with a hold multiplexer on each scan flop, and the
       band and trigger read multiplexers, come to about 9,200 cells before
       any datapath.
     - serious
     - Clock gates from synthesis on wide enabled registers, one bank
       synthesized first, ``NUM_BANKS`` set from the first synthesis.
     - run pending (synthesis of one bank and of the block)
   * - R13
     - The fakeram inputs need 50 ps of hold, and 3,700 SRAM inputs at
       several buffers each could add over 10,000 cells.
     - serious
     - SRAM clock pins on the tree of the registers that drive them, and hold
       buffers counted in the placed estimate and the channel area.
     - run pending (hold buffer count after the clock tree)
   * - S1
     - Unlinks of two neighbouring wheel orders each hold an entry that the
       other needs in the in-flight table, and both wait for ever.
     - serious
     - An operation waits only for older operations, and reads its own link
       word again after the wait.
     - not built yet (``+test=wheel``)
   * - S2
     - A time release arrives before the ``WHEEL_NOT_LINKED`` answer to the
       bank's unlink. The bank drops it, then waits for it again, and the
       handle is never freed.
     - serious
     - The dropped time release (or cascade) and the answer are recorded in
       separate bits, and the handle is freed once both have arrived, in
       either order.
     - not built yet (``+test=wheel``)
   * - S3
     - After a price spike and a fall, a stop added above the new trade is
       linked into a level that the walker is still draining for the spike,
       and leaves although no trade after it crossed it.
     - serious
     - An add whose level lies inside the range still being drained is held
       until the drain ends and is then tested against the last trade.
     - not built yet (``+test=random``)
   * - S4
     - An insert reaches a slot that the walk or a cascade has just passed,
       and the order leaves 2.56 ms late at level 0, or 11.9 hours late at
       level 3.
     - serious
     - Once the insert holds the slot word it compares its tick with the walk
       position, and goes to another slot or is released at once if due.
     - not built yet (``+test=wrap``)
   * - S5
     - A 4-bit generation repeats after 16 allocations of a handle, so a late
       cancel can match a later order of the same handle.
     - serious
     - 12-bit generation and handles reused in rotation. The interface
       specification states when a late cancel is safe.
     - not built yet (``+test=handles``)
   * - S6
     - The raw reset pin reaches synchronous-reset flops untimed. Near a clock
       edge some flops of the register front end reset and others do not, and
       the core can perform a write with a cleared address or data.
     - serious
     - Both resets synchronized in both edges. Only ``req_ready`` sees the raw
       ``rst_n``, and the minimum reset lengths include the cycles that the
       synchronizers add.
     - not built yet (``+test=resets``)
