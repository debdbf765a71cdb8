Design plan
===========

The block ``crs`` holds stop, good-after-time and market-on-close orders and
releases each one when its trigger price or its release time is reached,
whichever comes first. It is built in ASAP7 at 1.05 GHz (0.952 ns) with eight
price banks and 28 SRAM macros, in two levels. The price bank ``crs_bank`` is
hardened once and placed eight times in the top ``crs``. The behaviour at the
ports and registers is given in the interface specification. This document
says how the block produces that behaviour, and how each level is clocked,
tested, placed and powered.

The block is built around two indexes of the same orders:

- Eight price banks (``NUM_BANKS`` = 8). Each bank owns 32 instruments and 255
  order handles, and keeps its priced orders in one list per price level and
  side.
- A timing wheel of four levels of 256 slots at 10 us per tick, which keeps the
  timed orders of all banks in one list per slot.

A request enters at the ingress, which decodes it and steers it to the bank of
its instrument (add) or handle (cancel). Market data is broadcast to every bank,
and the bank that owns the instrument releases the orders that the trade
crosses. The wheel follows ``exchange_time`` tick by tick and hands every order
that falls due back to its bank. Whichever index releases an order first also
removes it from the other index, through the crossbar at the die centre.
Releases leave on two lanes, lane 0 for banks 0 to 3 (the south row) and
lane 1 for banks 4 to 7 (the north row), and acks leave in request order.

The first version of the block was one flat level with four banks. It reached
0.564 requests per cycle against the goal of 1.0 (runs/016), because one bank
takes about one request per eight cycles. Eight flat banks synthesize to
210,385 cells (runs/003), and the sign-off command fits about 110,000
synthesized cells in one level on this machine. The bank is therefore
hardened, and each level stays well under that size.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - level
     - holds
     - macros
   * - ``crs_bank``, placed eight times
     - request queue, band table, trigger state, handle allocator,
       find-first, bank engine, walker, release register, the bank's clock
       gate, and the input and output registers at its pins
     - head 64x256, record 256x128, wheel links 256x32
   * - ``crs``
     - ingress, ack merge, wheel (tick tracker, front stages, dispatcher, one
       engine per level), crossbar, egress lanes, register front end and
       register file, reset synchronizers
     - four wheel level RAMs of 256x32

The bank has no parameter, so one netlist and one layout serve all eight
places. Its number is the input ``bank_id``, tied to ``b`` at
``g_bank[b].u_bank``. The top is timed and placed with the bank as a macro,
from the bank's abstract and timing views, and a flat timing script reads
both levels' netlists and parasitics to check the paths across the boundary.

Instance names (the floorplan scripts find macros and banks by these):

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - ``u_ingress``
     - ``crs_ingress``
   * - ``u_ack_merge``
     - ``crs_ack_merge``
   * - ``u_ack_merge.g_stage[b].u_stage``, ``b`` = 0 to 7
     - ``crs_ack_stage`` (bank ``b``'s position in the ack merge)
   * - ``g_bank[b].u_bank``, ``b`` = 0 to 7
     - ``crs_bank``, with ``bank_id`` tied to ``b``
   * - ``g_bank[b].u_bank.u_head_ram.u_macro``
     - ``fakeram7_64x256`` behind ``crs_sram_64x256``
   * - ``g_bank[b].u_bank.u_record_ram.u_macro``
     - ``fakeram_256x128`` behind ``crs_sram_256x128``
   * - ``g_bank[b].u_bank.u_link_ram.u_macro``
     - ``fakeram7_256x32`` behind ``crs_sram_256x32``
   * - ``g_bank[b].u_bank.u_clock_gate``
     - ``crs_clock_gate`` (the bank's clock gate)
   * - ``u_xbar``
     - ``crs_xbar``
   * - ``u_xbar.u_wheel``
     - ``crs_wheel``
   * - ``u_xbar.u_wheel.g_level[l].u_slot_ram.u_macro``
     - ``fakeram7_256x32`` behind ``crs_sram_256x32``
   * - ``u_egress``
     - ``crs_egress``
   * - ``u_egress.u_laneN.g_stage[i].u_stage``, ``i`` = 0 to 3
     - ``crs_egress_stage`` (bank ``4N + i``'s position in lane ``N``)
   * - ``u_reg_front``
     - ``crs_reg_front`` (``reg_clk``)
   * - ``u_regfile``
     - ``crs_regfile``
   * - ``u_core_reset``, ``u_reg_reset``
     - ``crs_reset_sync``

Bank boundary
~~~~~~~~~~~~~

Every bank input lands in a flop next to its pin, and every bank output
leaves from a flop. The bank's timing then depends little on where it stands,
and the top's transport to and from a bank is a whole cycle of its own. The
exceptions are:

- ``clk``, ``scan_en`` and ``test_mode``, which are not registered. The clock
  goes to the bank's clock gate at the pin, and the two test inputs are
  static in each mode.
- ``scan_in``, which enters the first flop of a chain.
- ``link_rdata``, the wheel-link RAM read data, which leaves straight from the
  macro so that a wheel operation keeps its cycle count. The crossbar
  registers it at the spine. Its budget is derived from the RAM's clock to
  output and is checked on the flat timing.

The input registers are the pipeline's existing bank input registers, and the
release register is the existing release register, so the boundary adds no
cycle on the tick-to-release path:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - 0
     - input register at the west edge, samples ``md_valid``
     - top
   * - 1
     - bank input register at the bank's pins, after a whole cycle of
       transport across the top
     - bank
   * - 2 to 6
     - band lookup and level mapping, trigger state, head RAM read,
       find-first, record RAM read
     - bank
   * - 7
     - release register at the bank's output pins, ``rel_valid`` sent on the
       credit that the bank holds
     - bank
   * - 8
     - lane output register at the east edge, ``relN_valid`` high
     - top

Credits. A ready that is registered at the bank's pin would let one transfer
be taken twice. The release register loads X at edge 7 and the lane takes X
at edge 8, but the bank's copy of the lane's ready has not yet seen that grant,
so X stays valid and is taken again at edge 9. The three channels that leave
the bank towards a receiver that can stall (releases, acks and wheel requests)
therefore run on credits:

- The receiver (the egress lane, the ack merge and the wheel front stage)
  holds one entry for each bank, so a transfer that the bank sends is always
  taken.
- The bank sends one transfer as a one-cycle valid pulse, and only while it
  holds the credit for that entry.
- The receiver returns the credit as a one-cycle pulse from a flop, at the
  latest in the cycle in which the entry drains, which is early enough
  because the bank's next transfer cannot arrive before the entry is empty.
- The bank holds the credit of each channel from reset. The first release of
  an idle bank therefore leaves at edge 7 and reaches the lane register at
  edge 8, as before.

A re-insert, which answers a cascade, needs no credit, because the crossbar
keeps room for two re-inserts per bank before it sends a cascade. In the
other direction nothing can be taken twice. Requests enter on a ready that
leaves a flop in the bank, and the request queue counts the request held in
the input register as taken. Completions enter on the crossbar's eight
credits per bank, returned by ``wheel_cpl_pop``, and a band write waits for
the bank's ``band_done``.

A credit goes round the bank's output register, the receiver, the receiver's
credit register and the bank's input register, so each channel of a bank
carries at most one transfer every four cycles, re-inserts aside. A bank
acks one request per eight cycles of the workload, well below that. The
drain at eight banks releases an order of a bank about every 4.1 cycles
(section Throughput), close to that limit.

Link read buses. The wheel engines and front stages of any level can read
the link RAMs of several banks in the same cycle. A read bus shared by the
banks of a row would be driven by two banks two edges later. Each bank's
link RAM therefore has its own 32-bit read bus into the spine, eight in all,
and only releases and acks merge along a row.

The bank's ports and the credit protocol are specified in the interface
specification, section "Bank ports".

Bank port budgets
~~~~~~~~~~~~~~~~~

The bank is timed alone against port budgets that split each path across the
boundary between the two levels. Budgets count from the mean clock arrival at
the registers, as at the block's own ports. The top's tree reaches each bank
clock pin earlier than its own registers by the bank's insertion delay, which
the bank run reports, so the bank's registers and the top's registers see the
clock at about the same time. The insertion delay therefore enters the
budgets only as the mismatch between the two trees, and the split is set by
the transport across the top.

A path between a top register and a bank pin needs, at the slow corner
(estimate):

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock to output of the launching register
     - 60
   * - transport over at most 450 um of the band and a channel, repeated on
       M6 and M7 at about 0.55 ps per um
     - 250
   * - the merge along a row, or the broadcast buffers
     - 40
   * - setup of the receiving register
     - 25
   * - mismatch of the insertion delays of the two trees
     - 25
   * - the top's part, each way
     - 400

.. list-table::
   :header-rows: 1

   * - ports
     - external delay at the bank (ns)
     - left inside the bank (ns)
     - inside path
   * - every functional input and output but ``link_rdata``
     - 0.400
     - 0.522
     - pin to its input register, or output register to pin
   * - ``link_rdata``
     - 0.580
     - 0.342
     - the RAM's clock to output (218 ps in the typical-only model, 240 ps
       with its 10% derate), 20 ps for the RAM's leaf buffer and about 60 ps
       for a buffer and 40 um to the pin, 22 ps to spare
   * - every port, shift mode
     - 2.0 of 10.0
     - 7.97
     - scan in and out, as at the top's scan ports

The inside figure is the period less the external delay and the 30 ps setup
uncertainty. The read data of a link RAM takes the other 0.580 ns to reach
the crossbar's read register in the spine. Hold counts from 0, because the
fastest launch of the top at the fast corner, less the mismatch, arrives no
earlier than the mean edge. The top is timed on the bank's Liberty view,
which holds the inside part of each path, and the flat timing script checks
the whole path across the boundary on both levels' netlists and parasitics.

Normal operation
----------------

Add
   The ingress rejects bad opcodes, bad kinds and banks out of range (codes 1
   to 3) and sends every other add to the bank of its instrument. The bank
   checks the band, the price and the release tick (codes 4 to 7), allocates a
   handle and writes the order record. The time check uses ``current_tick`` as
   the bank samples it when it checks the add. A priced order is appended at
   the tail of its level's list. A timed order is sent to the wheel with
   ``WHEEL_INSERT``. An order with both a price and a time is in both indexes.
   The bank then acks with the handle and its generation.

Cancel
   The bank of the handle checks that the handle is live and that the
   generation matches (codes 8 and 9). It unlinks the order from its price list
   at once, acks, and asks the wheel to unlink it if the order is timed. The
   handle stays retiring until both indexes have reported it unlinked, and only
   then returns to the free pool.

Price release
   A trade is mapped to a floor level, a ceiling level and two flags for below
   and above the band, as the interface specification defines. The bank
   compares it with the trigger state of the instrument. If the trade crosses
   levels that were not crossed before, the walker reads the head row of that
   instrument side, picks the first crossed level that holds orders, and
   follows its list, one record read per order. Every order of a crossed list
   leaves, so no links are rewritten during the walk. When a level is done,
   the walker reads the row again and writes it back with that level empty, so
   each drained level costs one head write. A timed order that leaves by price
   owes the wheel a ``WHEEL_UNLINK``, which the bank sends later (section
   Special cases, Owed unlinks), so the walk never waits for the wheel.

Time release
   The wheel advances the current tick one tick at a time and sweeps the slot
   of that tick at each level whose lower bytes have just wrapped to zero. A
   sweep takes the head of the slot list one order at a time and hands it to
   its bank with ``WHEEL_TIME_RELEASE`` (level 0) or ``WHEEL_CASCADE``
   (levels 1 to 3). The bank reads the record, unlinks a priced order from its
   price list, and releases it with reason time. A cascaded order is sent back
   by the bank as a re-insert, which lands at a lower level.

Egress and acks
   Each bank has one release register, loaded by its walker or its engine,
   and sends each release to its lane on a credit. Lane 0 takes banks 0 to
   ``NUM_BANKS/2 - 1`` (0 to 3) and lane 1 the others (4 to 7), round robin
   among the banks that have a release waiting. The ingress records the
   source of every accepted request in the order FIFO, and the ack merge
   takes each ack from the entry or FIFO of the source that the order FIFO
   names next.

Register port
   The register front end runs on ``reg_clk`` and passes each access to the
   register file on ``clk`` by a four-phase handshake. Band commits go from the
   register file to the owning bank, which answers with ``band_done``. An
   accepted commit clears the instrument's last trade. Counters count at the
   ports that the interface specification names.

Special cases
-------------

Each case below leaves exactly one outcome, as the interface specification
states under "Where requests meet".

Cancel against release
   The bank decides in the cycle in which the walker selects an order. An order
   that has been selected is released, and a cancel that reaches the bank in
   that cycle or later gets ``NOT_LIVE``. A cancel that comes first is accepted
   and the order does not leave.

Cancel of an order in a list being drained
   The walker owns the list while it drains it. The cancel is accepted, the
   handle is marked to be skipped, and the ack leaves at once. When the walker
   reaches the order it skips the release and carries on. A time release of an
   order in a list being drained is dropped, because the price index reached
   the bank first, and the order leaves with reason price.

Add to a crossed level
   An add whose level is crossed by the last trade of its instrument, and is
   not in a range still being drained, is acked and released at once with
   reason price. It is not linked into any list and not sent to the wheel. An
   add whose release tick is due is acked and released at once with reason
   time. An add that is both crossed and due leaves with reason price.

Add inside a pending range
   A trade that crosses further levels marks a pending range on its side for
   the walker. An add is held at the head of the bank's request queue only if
   its level lies inside the pending or draining range of its side. Adds to
   other levels of the side link at once, because the walker reads only the
   lists in its range. A held add is then tested against the last trade, so
   that a later trade that fell back below the order's price does not release
   it. Requests behind the held add wait, and ``bank_req_ready`` falls when
   the queue is full.

Retiring handles
   A handle whose order has left or been cancelled is retiring until both
   indexes are done with it. The price index is done as soon as the bank has
   unlinked it. The wheel index is done at ``WHEEL_UNLINKED``, or when both the
   ``WHEEL_NOT_LINKED`` answer and the dropped ``WHEEL_TIME_RELEASE`` (or
   ``WHEEL_CASCADE``) have arrived. One bit per handle toggles on each of these
   two, so they can arrive in either order and the bit is clear again once
   both have come. A message for a retiring handle never makes a release.

Owed unlinks
   The walker releases a timed order without waiting for room in the bank's
   wheel request queue. It leaves the handle's live bit set and sets its
   unlink bit, and a handle with both bits set owes the wheel an unlink. Such
   a handle reads as not live everywhere, so a cancel of it gets
   ``NOT_LIVE`` and a time release of it is dropped. The bank sends the
   unlink of the lowest owed handle while its wheel request queue holds at
   most one request, and clears the live bit then. The engine takes a request
   that needs the wheel only while the queue holds at most two, so it always
   finds room. The handle then retires as any other. After a burst of price
   releases the handles come back to the pool at the rate at which the
   level's engine carries out the unlinks, not at the rate of the releases.

Unlink during a cascade
   A cascaded order is in no wheel list between its removal and its
   re-insert, so an unlink then answers ``WHEEL_NOT_LINKED``. The bank keeps
   the handle retiring, drops the ``WHEEL_CASCADE`` when it arrives instead of
   re-inserting, and frees the handle then.

Wheel insert behind the sweep
   An insert is placed against the last tick whose sweeps have started, not
   against the current tick. An insert whose tick is not after that tick is
   due and is released at once with ``WHEEL_TIME_RELEASE``. Every other insert
   goes to the level of the highest byte in which its tick differs from that
   tick. So no order waits a full rotation (2.56 ms at level 0, 11.9 hours at
   level 3) because it arrived late.

Handle reuse
   A bank hands out its free handles in rotation, and the generation of a
   handle is 12 bits. A cancel that carries an old generation is rejected with
   ``STALE`` while the handle is live. The interface specification gives the
   number of allocations after which a late cancel can match a later order.
   The allocator's candidate lags the handle state by two cycles. A handle
   freed in the last two cycles can therefore be passed over, and an add can
   get ``FULL`` in the cycle in which a handle frees.

Band writes
   A band is staged in the register file and committed whole by the write of
   ``BAND_COMMIT``. The bank refuses a commit to an instrument that has resting
   priced orders, so that no resting stop moves to another price.

Units and internal channels
---------------------------

Field layouts and codes are in the package ``crs_pkg``. Every channel below is
on ``clk``. The channels between the top and a bank are the bank's ports,
registered at the bank's pins as described under Bank boundary, and the
interface specification gives their timing.

Resets. ``crs_reset_sync`` turns each reset pin into a reset that is
synchronous in both edges. The top's units take the synchronized core reset
directly, and each bank registers it at its ``rst_n`` pin, so a bank enters
and leaves reset one edge after the top. Every flop of the core and of the
front end has a synchronous reset or none, so every flop maps to a scan flop.
Only ``req_ready`` sees the raw ``rst_n``.

Ingress to bank ``b``: ``req_valid``, ``req_ready`` and ``req_data`` (128
bits, one bus shared by all banks). The ingress has already rejected bad
opcodes, bad kinds and banks out of range. The bank's ``req_ready`` is high
while its request queue (4 entries) has room for one more request beyond the
one in its input register, and leaves a flop.

Ingress to ack merge: the order FIFO (64 entries) holds the source of every
accepted request, 0 to 7 for a bank and 8 for the ingress's own rejects. The
ack merge pops it with a register into a queue of three entries, so no choice
at the east end reaches back to the ingress in the same cycle; a pop of an
empty FIFO takes nothing. The ingress's own acks use a second valid/ready
channel.

Bank to ack merge: ``ack_valid`` and ``ack_data`` (48 bits) on one credit,
returned by ``ack_credit``. A bank acks its requests in the order it took
them. Each bank has a stage with one entry beside it, chained along its row
as the release stages are, and the ack merge holds a 4-entry FIFO for the
ingress's own rejects. Every ack waits in its entry. When the source that
the order names next has its ack in its entry, the ack merge grants it a
cycle ahead, registered in the stage, and the granted entry drives the chain
in the next cycle, so one ack can leave every cycle. The grant is also the
bank's credit.

Market data: the ingress registers ``md_valid`` and ``md_data`` at the west
edge (edge 0) and broadcasts the instrument and price (40 bits) to every
bank. Each bank registers them at its pins (edge 1) and ignores other banks'
instruments by its ``bank_id``. During initialization the ingress drops them
and pulses ``md_dropped``.

Register file to bank ``b``: ``band_valid`` with a ``band_write_t``. The bank
answers with a one-cycle ``band_done``, and ``band_refused`` when the
instrument has resting priced orders. The register file sends the next band
write only after the answer.

Wheel to banks: ``current_tick`` (32 bits, registered at both ends). Bank
``b`` to the crossbar: ``wheel_req_valid`` and a ``wheel_req_t`` on one
credit, returned by ``wheel_req_credit``. The front stage takes a request
straight from the bank's bus when it is ready and from the bank's entry
otherwise. Crossbar to bank ``b``: ``wheel_cpl_valid`` and a ``wheel_cpl_t``,
always accepted. The bank holds them in an 8-entry completion FIFO, and
returns a credit to the crossbar with a one-cycle ``wheel_cpl_pop`` for each
entry that it takes out. The crossbar sends a completion only while it holds a
credit for that bank. The bank processes completions ahead of requests and
walks, and a completion never waits for a wheel request. Requests of one bank
are carried out in the order that they were sent, per handle.

Cascade. The release tick of an order is kept only in its record, which
belongs to the bank. When the wheel empties a slot of level 1 to 3 it takes
each order out (its link word points to itself) and sends ``WHEEL_CASCADE``.
The bank reads the record and answers with an ``INSERT`` whose ``reinsert``
bit is set, or releases the order at once with reason time if it is due by
then. A ``WHEEL_CASCADE`` for a handle that is retiring counts exactly as a
dropped ``WHEEL_TIME_RELEASE``. The handle is freed once the ``NOT_LINKED``
answer to its unlink has also arrived, in either order. A re-insert needs no
credit. The bank sends it only in answer to a cascade, from its output
register ahead of its queued wheel requests, and answers a cascade
(re-insert, release or drop) before it takes its next completion out of the
FIFO. It pops a cascade that it reads in the cycle in which it answers it,
and the re-insert, if any, leaves in that cycle. The crossbar keeps two
re-insert entries per bank and holds back the next cascade to a bank while
the cascades not yet popped and the re-inserts that it holds fill them, so
the re-inserts never wait and a completion never waits for a request. An insert
that is due against the last tick whose sweeps have started is released at
once with ``WHEEL_TIME_RELEASE``.

Answer room. The crossbar sends a ``WHEEL_TIME_RELEASE`` or ``WHEEL_CASCADE``
to a bank only while it holds more than two credits for that bank, and leaves
the last two to ``UNLINKED`` and ``NOT_LINKED`` answers, so that a sweep that
fills a bank's FIFO never holds up an answer or the engine that gives it. An
engine's answers to the other row cross the band on a launch register and a
landing of their own, so an answer never waits behind a cascade that the
bank's channel holds back. The cancel-wins bank holds the completion of a
waiting cancel's handle only while its wheel request FIFO holds at most two
requests, the room that the cancel needs. A cancel that waits for room waits
for answers, and those could otherwise wait behind the held completion, so
that the bank never pops again.

Link RAM of bank ``b``: the RAM stands inside ``crs_bank`` for the floorplan,
but the crossbar owns its port: ``link_ce``, ``link_we``, ``link_keep`` (2),
``link_addr`` (8) and ``link_wdata`` (32) in, ``link_rdata`` (32) out. The
crossbar's arbiter drives the inputs, the bank registers them at its pins,
and the macro takes the access at the next edge on the bank's free clock.
Its read data leaves the bank straight from the macro, on a bus of its own,
and the crossbar registers it at the spine an edge later. The crossbar keeps
a copy of the port registers, which marks a link word that the front stage
read early as stale when a later write to the same handle reaches the RAM.

A write with ``link_keep`` not 0 is a field update, which keeps the named
pointer fields of the old word. The bank reads the word at the edge at which
the macro would take a plain write and writes the merged word at the next
edge, from its own registers. The port's arbiter grants nothing in the cycle
after it sends a field update, so the macro is free for that write.

Bank ``b`` to egress: ``rel_valid`` and ``rel_data`` (128 bits) from the
bank's release register, on one credit returned by ``rel_credit``. Lane 0
takes banks 0 to 3 and lane 1 banks 4 to 7. Each bank has its own stage
beside it, and the stages of a row form a chain from west to east, each
passing on the OR of its own word with the partial word from the west, into
the lane's output register at the east end. Every choice is made in that one
pass:

- The lane decides each cycle for the next one, from flops, and registers
  its decision in every stage: either a grant to one waiting entry, round
  robin, or the bypass bit, or nothing. It takes ``relN_ready`` as low, so
  it grants or bypasses only while the output register and its two skid
  entries can hold what they have, what may arrive in this cycle and one
  release more.
- The bypass bit is set only when no entry is waiting. A stage then drives
  its bank's release onto the chain unless a stage to the west has already
  taken the chain (the taken bit travels east with the partial word), and
  otherwise loads it into its entry.
- So an idle lane takes a release at edge 8, as before, and two releases of
  one row in one cycle leave one straight away and the others from their
  entries.

Clock gate enable: the top raises ``wake`` for a bank in every cycle in which
it drives a request, a price, a band write, a completion or a credit to that
bank. Every term of ``wake`` is a flop (the ingress registers the bank of
each price beside the price itself), so no port input reaches a bank in the
cycle in which it arrives. The bank registers it with the input registers,
and its gate enable is the registered ``wake`` or the bank's own busy state,
both from flops.

Initialization: each bank clears its head RAM (64 rows of 255s) and writes
every record with generation 4095, so that the first allocation gives 0. The
crossbar writes every link word to point to itself, and the wheel clears its
four slot RAMs (256 words of null head and tail). Each raises ``init_done``.
The ingress holds ``req_ready`` low until all are done and ``INIT_CYCLES``
have passed since reset.

Clock gating. Each bank has one ``crs_clock_gate`` at its clock pin (test
enable on ``scan_en``). The bank's input registers, the write ports of its
request queue and completion FIFO, and its link RAM with the registers of a
field update run on the free clock. Everything else in the bank runs on the
gated clock. The enable is decoded from flops only, so the latch in the gate
has it half a cycle early.

Data structures
---------------

A handle is 11 bits, ``{bank[2:0], local[7:0]}``. Local 255 is the null
pointer, so each bank holds 255 orders. The generation of a handle is kept in
its record and advances by one at each allocation. The fakerams are single port
with no write mask, so every field update is a read followed by a whole-word
write, and each RAM does one access per cycle. The link RAM makes the two
accesses of a pointer update itself, behind one write at its port.

.. list-table::
   :header-rows: 1

   * - RAM
     - per
     - address
     - word
   * - head, 64x256
     - bank
     - ``{index[4:0], side}``
     - 32 fields of 8 bits, the first order of each price level, 255 when the
       level is empty
   * - record, 256x128
     - bank
     - local handle
     - price-list links (previous and next, 8 bits each), level, side, kind,
       price and time flags, instrument index, release tick, generation,
       quantity, client tag (``record_t``)
   * - wheel links, 256x32
     - bank
     - local handle
     - wheel previous and next (11 bits each), level (2), slot (8)
       (``link_t``)
   * - slot, 256x32
     - wheel level
     - slot
     - head and tail handle of the slot list (``slot_t``)

The trigger price is not stored. It is rebuilt from the band and the level
when the release is formed, because a band cannot change while priced orders
rest on it.

The price lists are circular and doubly linked within one level, with the head
in the head RAM. The wheel lists are doubly linked but not circular, with head
and tail in the slot word. A handle that is in no wheel list has a link word
that points to itself, and an unlink that finds it so answers
``WHEEL_NOT_LINKED``.

Flops per bank (5,128 in all in runs/003, most of them in the first three
items):

- Band table of 32 entries, each a base price (32 bits), a shift (4) and an
  enable (1,442 flops).
- Handle state of 255 entries, four bits each: live, skip (a cancelled order
  in a list that the walker drains), unlink (with live, an unlink owed to the
  wheel, and without it, a wheel unlink that awaits its answer) and time
  (toggled by the ``WHEEL_NOT_LINKED`` answer and by the dropped time release
  or cascade). A handle is free when no bit is set (1,130 flops).
- Trigger state (829 flops). For each instrument side, the last trade as a
  count of crossed levels (a buy count n crosses the levels below n, a sell
  count n the top n levels), and the mark up to which trades have crossed,
  with a pending flag while the walker has not reached it.
- Count of resting priced orders per instrument, for the band commit.
- Allocator registers for the last allocated local handle and the prepared
  candidate.
- The lowest owed handle (8 bits and three flags), and the address, kept
  fields and new pointer of a field update at the link RAM (22 flops).

The head row is not cached. The walker and the engine each change the row by
a read followed in the next cycle by a write of the same row, as a locked
sequence on the head RAM, so the row is always current in the RAM.

The allocator keeps the next free handle ready so that an add never waits for
a search. The search over 255 handles is split into two steps, the first free
handle in each group of 16 and then the first group after the last allocated
handle, wrapping. The candidate lags the handle state by two cycles, and the
next allocation waits two cycles after an allocation or a handle going live.

The lowest owed handle is found over the 255 handles by a tree of pairwise
choices and registered once. Because the result lags the handle state by a
cycle, the bank sends no owed unlink in the cycle after it sends one.

Levels
   A stop order's level is ``(price - base) >> shift``, and its price must lie
   exactly on a level inside its band. A trade is mapped without clamping, so
   a trade below the band crosses no buy stop and a trade above it crosses no
   sell stop. The arithmetic is unsigned and 33 bits wide.

Wheel levels and slots
   An order with release tick ``r`` and wheel position ``p`` (the last tick
   whose sweeps have started) goes to the level of the highest byte in which
   ``r`` and ``p`` differ, at the slot given by that byte of ``r``. Level 0
   holds the next 256 ticks, and level 3 reaches 2**32 ticks ahead, which
   covers the 2**31 ticks that the interface specification accepts.

Operations and RAM accesses
---------------------------

The bank engine runs one operation at a time on each RAM port, chosen every
cycle among wheel completions first, then the walker, then the request queue.
The table gives the accesses of each operation, which the throughput budget
below must fit.

.. list-table::
   :header-rows: 1

   * - operation
     - head RAM
     - record RAM
     - wheel links (any bank)
     - slot RAM
   * - add to a non-empty level, at the tail
     - 1 read
     - 2 reads, 3 writes
     -
     -
   * - add to an empty level
     - 1 read, 1 write
     - 1 write
     -
     -
   * - wheel insert at a slot's tail
     -
     -
     - 1 write, then a field update of the old tail's next pointer
     - 1 read, 1 write
   * - price unlink (cancel or time release)
     - 1 read, and 1 write if it was the head
     - 3 reads, 2 writes
     -
     -
   * - wheel unlink (cancel or price release)
     -
     -
     - 1 read in the front stage, a field update of each neighbour, 1 write
       of itself
     - 1 read and 1 write at one end of the list, 1 write at both
   * - price release in a walk
     - 1 read per level scanned, 1 read and 1 write per level drained
     - 1 read
     - wheel unlink owed, sent later by the bank
     -
   * - time release of a slot's head
     -
     - 1 read, then price unlink
     - 1 read of the next (ahead of time), 1 write of the next, 1 write of
       itself
     - 1 write
   * - cascade of one order
     -
     - 1 read of its release tick
     - as a time release, then an insert
     - 1 write, then 1 read and 1 write

A field update is one write at the link RAM port, which the bank carries out
as a read and a write of the word in consecutive cycles.

A cascade is two wheel operations with the bank between them. The wheel takes
the order out of its slot as for a time release and sends ``WHEEL_CASCADE``.
The bank reads the release tick from the record and sends the re-insert, or
releases the order at once if it is due.

Pipelines
---------

Tick to release
~~~~~~~~~~~~~~~

The path from a trade to its first release, with the bank idle and the lanes
ready. Edge 0 is the edge that samples ``md_valid`` at the west edge. In
order, the stages are:

- input register at the west edge (edge 0)
- bank input register at the bank's pins, after transport across the top
  (edge 1)
- band lookup and subtraction of the base
- shift to floor and ceiling levels with the band flags, then the trigger
  state update and the registered walk request
- head RAM read of the instrument side's row
- per group of eight levels, the first crossed non-empty level and its head,
  registered from the RAM output
- choice of the group, and record RAM read of that head
- release register at the bank's output pins, loaded from the record RAM
  output and sent on the credit that the bank holds (edge 7)
- lane output register at the east edge, ``relN_valid`` high (edge 8)

The limit is 9 cycles. On the flat block the latency run of the bench
(``+test=latency``) measured 8 edges in five of its six cases and 9 in the
sixth, a sell stop on an instrument that has seen no trade since its band
commit. Such a first trade is new on both sides. The walker reads the sell
row in the first scan cycle of the buy walk and takes the sell side in the
next cycle if the buy row holds no crossed order, one edge later than the
plan's 8. Reaching 8 there would need a resting count per side, 256 more
flops a bank.

The priority select over the 256-bit row is split over two cycles because the
head RAM output takes most of the cycle (218 ps clock to output in the
typical-only model). The first cycle finds, for each group of eight levels,
the first crossed non-empty level and selects its 8-bit head. The next
cycle picks the group and drives the record RAM address. The late
cancel-wins change compares the cancel's handle with the selected one on the
path to the release register, so that path must keep at least 60 ps of
slack (section Late changes).

Wheel engines
~~~~~~~~~~~~~

The wheel has one engine per level, and each engine owns its slot RAM. A
front stage per bank takes that bank's requests in order and, for an unlink,
reads the element's link word to find its level. A dispatcher places each
operation in the queue of its level's engine. The engines reach the link RAMs
through one arbiter per bank's link RAM port, with fixed priority to the lower
levels.

An engine carries out the link writes of one operation at a time, and
works out the next operation's slot word beside them. An insert or an
unlink reads no neighbour's word, and once an operation leaves the queue it
holds only writes of link words, which the lane asks for one a cycle. The
next operation leaves the queue in the cycle in which the last write is
granted.

- The slot RAM reads the slot word of the operation at the head of the
  queues in every cycle in which it is not written, and a word read is used
  only in the next cycle.
- Before the head leaves the queue, it writes its slot word: an insert
  with itself as the new tail, an unlink at one end of its list with the
  other end kept, and an unlink at both ends an empty slot. An unlink does
  this only once the lane asks for the last write of the operation before
  it, which its word takes in that cycle, because an earlier write may make
  it the head or the tail of its list. From then on it stays the head.
- An insert then writes the new element, with the old tail as its previous
  pointer, and updates the old tail's next pointer by a field update. An
  unlink, once its own word is current, points the element to itself and
  updates the previous element's next pointer and the next element's
  previous pointer by field updates. The own word goes first, because a port
  grants nothing in the cycle after a field update, and the writes of one
  operation touch different elements.
- An unlink whose word already points to itself when it reaches the head,
  because a sweep took the element, is answered ``WHEEL_NOT_LINKED`` without
  any access.
- Answers wait in a queue of two in the engine, in order, so that the
  engine goes on while an answer waits for its element's write to reach
  the other row.

The link RAM of a bank sits in the bank, while the crossbar that drives its
port sits in the spine. The port registers are the bank's input registers at
its pins, the access reaches the macro at the next edge, and the read data
is registered back in the crossbar at the edge after the access. A read
therefore returns three edges after its grant inside a row, and five across
the band (section Top interconnect). A field update holds its port for two
cycles, since the arbiter grants nothing in the cycle after it.

Single writer per level
~~~~~~~~~~~~~~~~~~~~~~~

The wheel has no table of operations in flight and no forwarding across the
bank array. Neither is needed, because a slot list never leaves its level:

- The slot words of a level and the link words of every element in that
  level's lists are written only by that level's engine.
- The engine asks for the writes of one operation before those of the
  next, and its accesses reach a RAM port in the order in which it issues
  them. A neighbour is changed only in one pointer field, at its own port,
  so two unlinks of neighbours in one list never undo each other's pointers.
- An operation's slot word is decided at the head of the queue, after the
  slot writes of every operation before it and, for an unlink, once every
  write of those operations has been asked for.
- The front stage reads an unlink's link word before the operation reaches
  its engine. If a later write to that handle reaches the bank's link RAM
  port while the front holds the copy, the front reads the word again.
- Once the word waits in the engine's queue, it takes the engine's own
  writes to its element from the cycle in which each write is asked for, so
  it stays current. A word pushed to the queue is marked stale if a write of
  its element is asked for in that cycle, was granted in the last two
  cycles, or is still on its way to the other row, and the engine reads a
  stale word again before it uses it.
- An unlink waits only for a pending insert of the same handle, so that the
  element word is written before it is read.

Walk and cascade
~~~~~~~~~~~~~~~~

The tick tracker finds the first tick by division during initialization and
then advances the current tick by one whenever ``exchange_time`` passes the
next 10 us boundary, so the wheel walks every tick in order after a forward
jump.

For each tick the dispatcher starts a sweep of that tick's slot on the level
0 engine, and on each higher level whose lower bytes have just wrapped to
zero. An engine starts a sweep only after the operations queued ahead of it.
A sweep takes the head of the slot one order at a time, reading the next
element ahead, and leaves the list whole after each order, at about four
cycles per order. A swept order of level 1 to 3 goes to its bank with
``WHEEL_CASCADE``, and the bank answers with a re-insert at a lower level.

While the completion of an order waits for a credit of its bank or for
cascade room, the sweep pauses and the engine runs its queued operations,
because the re-inserts that free that room may need this engine. A paused
sweep still holds its level's engine for the other banks.

The interface specification bounds the lateness of a time release by ``64 +
24 * N`` cycles after the start of its tick, where ``N`` counts the orders that
the wheel releases or moves for that tick. The wrap run of the bench
(``+test=wrap``) fills every bank into one level-2 slot and cascades the
orders through levels 1 and 0 at the wrap to tick 0x10000. On the flat block
with four banks (1,020 orders) the last release left 4,578 cycles after the
wrap tick began, and the latest release relative to its own bound left 88
cycles inside it.

Crossbar channels
~~~~~~~~~~~~~~~~~

Requests and completions use separate channels. Completions and RAM read
returns are always accepted, and no unit waits on a request while it holds a
completion. So a stalled lane cannot deadlock the banks, the wheel and the
egress. Requests of one bank are carried out in the order in which they were
sent, per handle.

Throughput
----------

The three bench figures are measured by runs of the bench under the traffic
mixes below, in both revisions. Acks and both lanes are ready in every
cycle. Every goal is met in simulation at eight banks, with the same
figures in both revisions, and every run of the bench passes.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - definition
     - measured
   * - ``requests_per_cycle``
     - at least 1.0
     - requests accepted per cycle over the window in which ``req_valid`` is
       held high
     - 1.000, the lowest of 1.000, 1.000 and 1.000 (``+test=workload``)
   * - ``drain_cycles_per_order``
     - at most 8
     - cycles from the crossing trade to the last release of the drain,
       divided by the orders that one bank releases
     - 4.094, 1,024 orders in 524 cycles (``+test=drain``)
   * - ``tick_to_release_cycles``
     - at most 9
     - edges from the edge that samples ``md_valid`` to the first edge with
       ``relN_valid`` high, bank idle, one order on the crossed level
     - 9 (``+test=latency``)

Mix for ``requests_per_cycle``:

- The mix is run three times, each from a reset, from 09:30:00, 14:38:00
  and 15:48:00 (tick ``0xCBD90F00``, and ticks ``0x39FF4D00`` and
  ``0x5307FE00`` once the tick has wrapped at 2**32), and the figure is the
  lowest rate of the three. Each bank is first filled with 127 orders.
- One request every cycle, to the banks in turn.
- Adds and cancels alternate at each bank. Every add has a trigger price
  that no trade of the run crosses. Half of the adds also carry a release
  time, with distances drawn in turn from the four levels' spans (40 to 250,
  300 to 60,000, 70,000 to 16 million and 17 million to 2 billion ticks).
  From those three times 46% and 56% of the timed adds fall on level 3, and
  50% on level 2.
- Each cancel names a live order of its bank.
- One price per cycle, over all instruments, crossing no resting order.
- The figure is taken over the window from the 500th to the 3,996th
  request.

Mix for ``drain_cycles_per_order``:

- Every bank holds 128 orders on levels that one trade crosses, and half of
  those orders also carry a release time, all with one release tick, as
  market-on-close orders have.
- One trade per instrument crosses them in every bank at once, and no request
  is offered during the drain.

The request goal of one per cycle is set for eight banks, each taking one
request per eight cycles. A bank does take about one request per eight
cycles, mainly because its engine runs one operation at a time over
single-port RAMs and a request costs about five record RAM accesses. The flat
block with four banks therefore accepted only 0.564 requests per cycle, or
one request per 7.1 cycles per bank. At that rate eight banks take the one
request per cycle that the mix offers, because the mix sends the requests to
the banks in turn, and the workload run at eight banks confirms it.

The drain uses one record read per order. By estimate the requests of one
bank take about five of every 8 cycles of its record RAM port and a drain
about two more, so both mixes can run at once.

The drain puts every timed order on one level-2 slot, so the unlinks of its
price releases all go to one engine. The walker does not wait for them
(section Special cases, Owed unlinks). In the drain run that engine carried
the 512 owed unlinks in about 1,530 cycles, one every 3.0 cycles, against
about 520 cycles for the 1,024 releases. The last owed unlink left the
queue about 1,060 cycles after the last release (displays in a scratch copy
of the RTL at ``84ada74``), so the drained timed orders' handles came back
to the pool up to then, and until then they count against each bank's 255
handles.

With release distances drawn at random from the four levels' spans (40 to
255, 256 to 65,535, 65,536 to 2**24 - 1 and 2**24 to 2**31 - 1 ticks), from
20 random ticks between 2**24 and 2**24 + 2**30, a scratch copy of the bench
took 1.000 requests a cycle in 19 runs and 0.849 in one (tick 204,620,531),
in which the tick reached a level-1 slot boundary during the window and the
cascade of that slot held the level 1 engine for about 680 cycles. A
cascade is served at the rate of its engine's sweep.

A burst to one bank or one wheel level is served at that resource's rate, and
``req_ready`` falls when the target queue is full. The market-data port has no
ready, so every price is taken in the cycle in which it arrives. It updates the
trigger state in flops and never waits for a RAM.

Top interconnect
----------------

The top's netlist of releases 1.0 and 1.1 carries far more wires across the
band and the spine than the locked die has tracks for. The cut count of
record 027 put the band's cuts at 1,239 to 1,590 wires against 693 usable
tracks, and the crossings between band and spine at 1,348 and 1,450 against
861. Three structures carry the excess:

- The row merges. The lanes and the ack merge choose centrally among
  per-bank entries and the bank pins, and synthesis folded each bank's
  choice into the OR with the next bank, so about two wires a bit pass each
  cut of a row.
- The wheel and the crossbar. Each engine drives a request lane to all
  eight link RAM ports and muxes all eight read buses, each front sees the
  pending inserts of all four engines, and the dispatcher takes the
  offered words and re-insert ticks of all eight banks.
- Long combinational paths across the die, such as an engine's state to
  bank 0's link write data (-98.6 ps), a front's handle to its request ready
  (-83.0 ps) and ``ack_ready`` to the banks' clock gate enables (-57.5 ps)
  at the best global route (record 030).

A floorplan moves these wires but cannot remove them, so the top's
interconnect is arranged by row. The bank's RTL, its pins and every
pipeline figure at the ports stay as they are.

Row merges
~~~~~~~~~~

Each bank position of a row has its own merge stage, one instance that
synthesis keeps: the position's entry, the choice between entry and pins,
and the OR with the partial result from the west. A cut of a row then
carries one partial release bus and one partial ack bus. Every decision is
made in one pass from west to east:

- The lane registers a bypass bit for every position a cycle ahead. It is
  set only when the lane grants no entry in that cycle, can take one more
  release with its ready low, and sees no valid entry in the row.
- A position drives its pin release onto the chain only with its bypass bit
  set and no taken bit from the west. The taken bit travels east with the
  partial bus. A release that does not pass loads the position's entry.
- The round robin grants entries only, from registered entry-valid bits,
  and the grant is registered at each position.

An uncontended release still loads the lane output register on edge 8, so
tick to release stays at 9 cycles. A grant sent back west from the east end
would have made three passes along the row in one cycle (about 1,050 um).
Acks always pass through their entries, and the ack order sends a registered
grant a cycle ahead for an ack already waiting in its entry, so one ack can
leave every cycle.

No port input reaches a bank combinationally. ``ack_ready`` and the lane
readies enable only their output skid registers, and each bank's wake and
credits come from flops.

Wheel and crossbar by row
~~~~~~~~~~~~~~~~~~~~~~~~~

Each row's half of the spine holds that row's four fronts, link RAM ports,
re-insert queues and completion channels, and a row stage that passes the
row's offers and re-inserts on as one transfer a cycle, registered where it
leaves the half. The dispatcher stands where band and spine meet. The
engines of levels 0 and 1 stand in the south half beside their level RAMs,
and levels 2 and 3 in the north half.

- Each engine sends one request bus into each row, and each row returns
  one read bus for each engine, selected inside the row. A bus that crosses
  the band is launched from a flop and captured in a flop.
- An engine no longer learns in the cycle of a request whether the port took
  it. Two reads of one engine to two banks of the other row could then
  return in one cycle when the first waited at its port. Each engine
  therefore has in each row either one read in flight or a return buffer
  with an entry for every read in flight, and a row's return bus for an
  engine never carries two returns in one cycle.
- Each engine has an input queue of two entries for each row, with a credit
  per entry returned to that row's stage. A row stage sends only transfers
  whose engine holds a credit, so a transfer for a busy engine does not hold
  the others.

As built, each engine reaches the other row through a launch register and
a two-entry landing on credits, and each row registers one return bus for
each engine. There is no return buffer: an engine's requests to one row
pass one request bus and are granted in order, and every read returns a
fixed three edges after its grant, so two returns never meet on a bus in
one cycle. A read waits behind the engine's earlier one in that row even
when its own port is free.

The snoop that marks an offered link word stale, and each front's check for
a pending insert of the same handle, still see every write and insert that
can overtake them. Where a crossing register delays a write or an insert,
the compare is made on the side where the write happens, and only its
one-bit result crosses. A write from the other half passes a crossing flop
and a bank input flop, so the snoop's window there is two cycles. The words
waiting in the engines' input queues are kept current by the engine itself
(section Single writer per level).

As built, each front copies an unlink's handle into a register for the
other half (8 bits), whose engines compare it with their queued inserts for
that row and their current insert, and one result bit a front comes back.
The engines of the front's own half are compared directly. The tick is
copied where band and spine meet, once for the banks and once for the
dispatcher, each copy loaded with the same next value in the same cycle as
the tick tracker's own register, so only the next value crosses the north
half.

Wheel cycle counts
~~~~~~~~~~~~~~~~~~

An engine issues at most one link access a cycle. A read takes 3 cycles from
issue to data when its bank stands in the engine's row, and 5 across the
band, which adds a crossing flop each way. A write is posted, and an
engine's accesses reach one port in the order of issue. The counts below
are lane cycles of an operation once it has left the queue, when its slot
word was written at the head beside the operation before it, with r the
read time of the bank concerned. They are the
plan's figures; the bench's unit runs and the displays below measure the
built ones.

.. list-table::
   :header-rows: 1

   * - operation
     - accesses
     - cycles, planned
     - cycles as built
   * - link read, issue to data
     - grant at the port, bank input register, RAM, return register
     - 3 in the row, 5 across
     - 3 and 5; measured means 3.05 and 5.11, at most 8 under contention
   * - insert into an empty slot
     - slot word read and write at the head, element write
     - 3
     - 1, and 2 when the operation before it took one cycle
   * - insert at a slot's tail
     - slot word read and write at the head, the element's write, the old
       tail's field update
     - 4
     - 2
   * - unlink
     - the element's own write, a field update of each neighbour, the slot
       word at the head when the element was at an end, the answer into the
       engine's queue
     - 5 with both neighbours in the row, one more when they share a port
     - 2 at one end of its list, 3 in the middle, 1 at both ends; a word
       that must be read again adds about r + 3 and the wait for the lane
       to empty
   * - time release of a slot's head
     - the next element's read ahead, its write, the element's own write,
       the slot word's write
     - about 4 in the row, 6 across
     - 3.5 to 4.9 an order in a level-0 sweep
   * - cascade of one order
     - a time release on the upper level, then an insert on the lower level
       from the bank's re-insert
     - as those two
     - 5.1 to 6.0 an order in the sweep, then the insert

In the workload run from 14:38:00, displays added to a scratch copy of the
RTL at ``21c5d92`` (not committed) counted 1,409 operations on the level 3
engine with 2,580 granted writes and 142 cycles of writes waiting at a
port, so about 1.9 busy cycles an operation, and the engine's queues were
empty in 3,503 of its 7,633 cycles. In the drain the level 2 engine carried
the 512 owed unlinks in 1,534 cycles, one every 3.0.

The engine sends an unlink's answer only once its element's write to the
other row has reached its port; until then the answer waits in the engine's
answer queue, and the engine goes on. An insert leaves the queue only once
the element word of the insert before it has reached its port in the other
row, because the two would share the engine's one pending entry that the
fronts check. An unlink from a front of the other half waits two cycles
more before its first pending-insert check, for the handle to cross and the
result to come back. Empty ticks start about seven cycles apart when the
wheel catches up (320 ticks in 2,239 cycles after a jump, in a simulation
of the RTL at ``64275b9``), and each tick start holds the row stages for
two cycles. The unit bench's throughput run (four banks,
``tests/cases/wheel``) gives 0.654 operations a cycle (``21c5d92``),
against 0.619 with one operation at a time and field updates and 0.516
with the neighbour reads.

A queue model of the workload mix was run before the RTL (record 032),
with the neighbour reads of that time (5.0 cycles an insert and 7.5 an
unlink). It halves the refusals at a bank's wheel queue with the credits,
and at a level-0 wrap of a full slot (2,040 orders) the cascade ends at
about 30% of the lateness bound. During the cascade the other levels get
almost nothing in the model, because each bank's wheel operations leave in
order. The specification bounds lateness, not that rate.

The locked mixes put up to 56% of their timed adds on one level, so one
engine carries them. With its writes back to back that engine keeps up
with one request a cycle in the workload mix from each of its three start
times. In the drain its unlinks are slower than the banks' releases, and
the unlinks wait in the banks as owed ones (section Throughput).

The gate before layout
~~~~~~~~~~~~~~~~~~~~~~

No layout at the locked die starts until the cut count of the new synthesized
netlist holds at the plan's tiling. The count is the method of record 027
with this track model:

- A cut's tracks are the pitches of its layers across the cut's length,
  in the direction that crosses it, from the tech LEF. Half of them are
  usable after power and blockages.
- The band (21.6 um) is crossed on M2, M4 and M6 (pitches 0.036, 0.048
  and 0.064 um), 600, 450 and 337 tracks, 693 usable. Over a bank only M6
  and M7 belong to the top.
- A band-to-spine crossing (26.784 um) is crossed on M3, M5 and M7
  (0.036, 0.048 and 0.064 um), 744, 558 and 418 tracks, 860 usable.
- M6 over the south row carries only two buses named by the plan, both
  launched and captured by flops: the request broadcast from the ingress
  register to the bank input registers, and the ingress's rejects and
  order record to the ack merge, registered at the ingress. Their wires
  are counted against M6 over the south row, not against the band.
  Nothing else is counted there.
- Registers, RAMs, ports and bank pins stand where this plan puts them:
  each merge stage beside its bank in the band, the lanes and the ack
  merge's output at the band's east end, each row's fronts, link ports,
  re-insert queues, completions and row stage in its row's half of the
  spine, each engine in its level RAM's half, the dispatcher where band
  and spine meet, and each crossing register on the side that it launches
  or captures. Every other cell goes where its nets are shortest.
- A net crosses a cut when it has pins on both sides. Nets of more than 40
  pins (clock, reset, scan enable, test mode) count once.

Every band cut and both crossings must be at most 100% of their usable
tracks. A cut that is over is traced to its groups of nets and the netlist
is changed again before any layout.

Sizes and margins
-----------------

Each level's size is estimated from the first synthesis of the flat block
(runs/003), where one bank came to 23,495 cells with 5,128 flops and the
block at eight banks to 210,385 cells with 48,097 flops. The cell ceilings are
the specification's, twice each level's own estimate.

.. list-table::
   :header-rows: 1

   * - level
     - estimate (synthesized cells)
     - derived from
     - ceiling
   * - ``crs_bank``
     - about 25,000, about 5,450 flops
     - 23,495 for one bank, plus the port registers and credit registers
       (about 400 flops) and their logic
     - 50,000
   * - ``crs``, its own logic
     - about 22,400, about 7,000 flops
     - 210,385 less eight banks of 23,495, and 48,097 flops less eight of
       5,128, with the credit entries (section Test)
     - 45,000
   * - all levels
     - about 222,400
     - eight banks and the top
     -

Each level stays far below the 110,000 synthesized cells that the sign-off
command fits in one level on this machine. The placed count grows with hold
cells and repeaters. The flat layout added 7,418 hold cells to 111,740
synthesized cells (runs/016), about 7%, and the top adds the repeaters of its
channels (section Floorplan). The estimates are replaced by each level's
first synthesis. With the field updates and the owed unlinks the bank
synthesizes to 24,764 cells and 6,771.9 um2 of cells before layout (record
042), and its flops are given under Test.

Utilization is the scan-inserted cell area over the area that macros and
their halos leave free. Cell area is taken at about 0.16 um2 per synthesized
cell, the ratio of the flat block at RTL freeze (18,080 um2 for 111,740
cells, runs/015), and halos at about 390 um2 per RAM, as in the four-bank
floorplan.

.. list-table::
   :header-rows: 1

   * - level
     - area (um2)
     - macros and halos (um2)
     - cells (um2)
     - utilization (estimate)
   * - one bank, about 92 x 121 um
     - 11,130
     - 3,310 and 1,170
     - 4,050
     - about 61%
   * - top, the core less the eight banks
     - 14,070
     - 1,400 and 1,560
     - 3,620
     - about 33%

The first floorplan held the bank near 60%, close to the 58% at which the flat
block was placed and routed (runs/016). The locked die holds it at 65%
(section Floorplan). The top is sparse by design. Its area is set by the band,
the spine and the channels that the data flow needs, not by its cell count.

Outline
~~~~~~~

The outline is 1.6:1, fixed at RTL freeze from 58% utilization over the whole
block, as the specification defines it. The cell area of every level,
scan-inserted, is taken over the area that the 28 RAMs and their halos leave
free in the core. Partition edges are not macros and are not subtracted.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 8 head RAMs, 33.25 x 46.8
     - 12,450
   * - 8 record RAMs, 16.72 x 84.0
     - 11,240
   * - 12 RAMs of 256x32 (8 link, 4 wheel level), 8.36 x 42.0
     - 4,210
   * - halos, counted per edge
     - about 11,000
   * - scan-inserted cells, eight banks of 25,000 and the top's 22,400
       synthesized cells
     - about 36,000
   * - free area at 58% (36,000 / 0.58)
     - about 62,100
   * - core at 58%
     - about 101,000, about 402 x 251 um at 1.6:1

By that count the core is about 101,000 um2, about 402 x 251 um. The first
floorplan is laid out on whole banks and channels instead. Across, four banks
of 92 um, two channels of 6 um and the 26 um spine give 406 um, and up, two
rows of 121 um and the 12 um band give 254 um. That core of about 103,000 um2
(1.60:1) is the estimate that the figures above use, and it is about 56%
utilized by the same count.

The floorplan script derives the outline from the synthesized netlists of
both levels at 58%, and the outline is fixed at RTL freeze. The channel width
is set first, from the repeater count, and the bank size follows from the
outline. With the estimates above a bank of the 58% outline would be about
91 x 119.5 um and about 63% utilized.

RTL freeze at eight banks is declared at the tree of commit ``cdff9fe``,
where the bench meets its three figures. From the scan-inserted cell areas
of both levels there, 58% at 1.6:1 gives a core of 395.712 x 246.240 um,
which is the outline to lock as a goal on ``die_area_um2``. The layout of
record 017 is larger (428.976 x 268.380 um, 46.6% of the whole block),
because the hardened bank came out at 92.016 x 120.960 um and the centre
band needs 24 um. That layout is release 1.0. Release 1.3 is the first
released layout in the locked outline (record 038).

Attempts at the locked outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked die is 397.872 x 248.400 um (98,831 um2) with a core of
395.712 x 246.240 um, under the specification's limit of 98,900 um2. Five
floorplans were tried with release 1.1's netlist, the last two the plan's
two floorplan steps for the locked die. Only the second routed at the top,
in a larger die, and it is release 1.0.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - outcome
   * - 017
     - bank 92.016 x 120.960 um with every signal pin on the north edge,
       centre band 12 um
     - 23% of the die over capacity at global route, up to 268% in the band
   * - 017, 018
     - the same bank, band 24 um, spine 46.22 um, channels 6 um, die
       428.976 x 268.380 um
     - routed and released as release 1.0, 46.68% of the whole block at
       placement
   * - 024
     - locked die, bank 88.992 x 110.160 um at 70% of its free area with
       every signal pin on the north edge, spine 27.22 um
     - 1,076 gcell edges of the top still over capacity where the band meets
       the spine, and the bank's cancel-wins ECO moved 8 cells, 2 of them
       clock sinks
   * - 028
     - locked die, bank 90.72 x 112.32 um with its spine channel on the east
       edge (M4) and every other pin on the north edge (M5), banks 0 and 1
       R0, 2 and 3 MY, 4 and 5 MX, 6 and 7 R180, band 21.60 um, spine
       26.78 um, channels 3.02 um
     - the bank routed at +26.1 ps and its cancel-wins ECO moved no cell,
       but the top's global route missed setup without overflow, and
       overflowed when its spine and band logic was held where the plan
       puts it; the detailed route of its best global route (banks 110.16
       um tall, band 25.92 um) left 330,882 router violations (record 030)
   * - 030
     - record 028's floorplan with the bank's pins on M5 in strips along
       both pin edges, three rows along the north edge and four columns
       along the east edge, reached by the top from M6 over the bank
     - the bank routed at +31.1 ps, but the top's global route overflowed
       after repair with the plan's tiling, and missed setup by 98.6 ps
       with banks 110.16 um tall (band 25.92 um), whose bank missed by
       37.4 ps
   * - 036, first
     - record 028's floorplan with the netlist of the interconnect by row
       (section Top interconnect), the two named buses on M6 and M7
     - global route stopped with one gcell edge short of tracks, the
       crowding along the spine's edges where the banks' spine pins meet
       it
   * - 036, second
     - the same with channels of 1.296 um and a spine of 30.24 um
     - no overflow at global route (-8.7 ps); routed with setup +10.6 ps
       and hold +9.5 ps, but 37 router violations in one patch of the
       spine's south half; not signed off
   * - 038
     - the same with the placement density capped at 0.74
     - no overflow at global route (-16.4 ps); routed with no violation,
       setup +22.7 ps and hold +6.8 ps in sign-off; release 1.3

The best figure at the locked die with the plan's tiling is run 2 of
record 028, with no overflow and setup at -164.1 ps at the slow corner at
global route. With banks of 90.72 x 110.16 um and a 25.92 um band (run 6)
the top's global route came to -88.7 ps with almost no crowding, but that
bank missed setup by 86.6 ps at 67.74% of its free area, and the detailed
route of that top left 330,882 router violations where the band meets the
banks, with more nets than tracks (record 030): a global route without
overflow at the locked die was not a routable layout. The plan's second
step, the bank's pins in M5 strips (record 030), moved where each bank
wire meets its bank but not the band's own traffic, and came out worse:
overflow with the plan's tiling, -98.6 ps with the wider band. Every
attempt in the locked die crowds where the band meets the spine. The cut count of
record 027 puts
the band's cuts at 179% to 229% of half their tracks and the crossings
between band and spine at 157% and 168%, and asks for a band of 49.5 um and
a spine of 45.2 um. Inside the locked core those leave banks of 85.968 x
97.200 um at about 79% of their free area, above the 70% at which the
cancel-wins ECO moved clock sinks in record 024. Release 1.0 and
release 1.1 were therefore released in the larger die.

All five attempts carried the same top netlist. The next two kept the
floorplan of record 028 (bank 90.72 x 112.32 um, band 21.6 um) and took
the netlist of section Top interconnect once its cut count held (record
034). With the plan's channels of 3.024 um the spine crowded where the
banks' spine pins meet it; with channels of 1.296 um and a 30.24 um spine
(every bank origin still on the grid) the top routes with timing met and
37 router violations in one patch (record 036), so release 1.2 kept release
1.0's outline. The patch lay in the spine's south half, which the
routability-driven placement had packed to over 90% once it raised its
target density to 0.91. With that density capped at 0.74 the same
floorplan routes with no violation and timing met, and it is release 1.3
(record 038). At the locked die the new netlist puts the whole block at
63.2% placed, since the interconnect by row added about 11,000 cells to
the top.

The fourth attempt placed its banks in all four orientations, so it held
every bank pin on a top track by three rules:

- The bank is a whole number of 0.432 um across and of 2.16 um up, so that
  a pin on a track has its mirror image on a track.
- The M4 and M5 tracks of both levels start half a pitch (0.024 um) from
  the mirror origin, the bank's origin in the bank and the core origin in
  the top. The kit's tracks start a quarter pitch from the die origin, which
  puts every pin of a mirrored copy half a pitch off. M3 kept the kit's
  tracks, so the band edge used M5 alone and the spine edge M4.
- Every bank's lower-left corner lies a whole number of 0.432 um steps
  across and 2.16 um steps up from the core origin.

The locked-die flow keeps these rules with its banks in all four
orientations, and the floorplan check holds them. Release 1.0's bank kept
the kit's tracks and its copies stood R0 or MX only, which keep each pin's
x. Its M5 straps and its bank origins missed the rule.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 0.952 ns (1.05 GHz)
     - the core at both levels, all SRAMs
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - the register front end only, in the top
   * - shift mode
     - 10 ns on every clock (``scan_en`` = 1, ``test_mode`` = 1), at both
       levels
     - scan chains

In the bank, ``clk`` enters at its clock pin and goes straight to the bank's
clock gate (``crs_clock_gate``, test enable on ``scan_en``) and to the free
clock tree. The free clock drives the input registers, the write ports of the
request queue and the completion FIFO, and the link RAM with the registers
of a field update. The gated clock drives everything else, with the clock
gates that synthesis infers below it.
The head and record RAMs are on the gated clock. Each SRAM clock pin is taken
off before the tree is built and then gets a leaf buffer of its own, fed by
the net that feeds the nearest register leaf behind the same driver, so that
it is clocked like the registers around it. The flat block needed this to
keep the hold cells of the SRAM inputs in bounds (runs/013). The bank run
reports the insertion delay from the clock pin to the mean of its registers
at each corner, and the bank's timing view carries it.

In the top, ``clk`` enters on the south edge at the foot of the spine, runs
up the spine to the die centre, and branches from there along the band to the
eight bank clock pins, at the middle of each bank's edge on the band, and to
the top's own registers. The tree balances each bank clock pin against the
bank's insertion delay, so that the bank's registers and the top's registers
see the clock at about the same time. A bank clock pin is therefore reached
earlier than a top register by that delay. The four wheel level RAMs hang on
the top's register tree as in the bank.

Both trees are built with buffers only, with the flow's own skew and slew
bounds. The flat tree used a skew bound of 25 ps and a sink slew bound of
50 ps, which left a worst clock pin slew of 52.2 ps at the typical corner
against the specification's 60 ps (runs/013). The clock checks of sign-off
count each level's own registers, so the flat timing script also reports the
skew between the top's registers and every bank's registers across the
boundary.

``reg_clk`` enters on the north edge and drives only the register front end,
which sits at the north end of the spine below its pins.

Crossings
~~~~~~~~~

The register port is the only crossing between the two clocks. Each direction
carries one level (request one way, acknowledge the other) through a
``crs_sync`` two-flop synchronizer, and the address, data and read data are held
stable while the level is up. The front end also sees the core's ready status
through a synchronizer, and the core sees the front end's reset through one.
Every path between the clocks is bounded to one ``clk`` period without clock
latency, and has no hold check. The held buses then settle before the
synchronized level can be seen two edges later, and every other path between
the clocks ends at a synchronizer.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

Every functional port of the top is registered at the boundary. Port budgets
count from the mean clock arrival at the port registers, so the chip balances
its clock to that arrival and the insertion delay does not enter the budget.
The table gives what is left inside the block after the external delay and
the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - external delay (ns)
     - left inside (ns)
     - inside path
   * - ``req_valid``, ``req_data``
     - west
     - 0.380
     - 0.542
     - pin to the ingress input register
   * - ``req_ready``
     - west
     - 0.380
     - 0.542
     - flop, AND with ``rst_n``, pin
   * - ``md_valid``, ``md_data``
     - west
     - 0.475
     - 0.447
     - pin to the edge-0 register
   * - ``ack_valid``, ``ack_data``, ``ack_ready``
     - east
     - 0.380
     - 0.542
     - output flop to pin, pin to skid enable
   * - ``rel0_*``, ``rel1_*``
     - east
     - 0.430
     - 0.492
     - output flop to pin, pin to skid enable
   * - ``exchange_time``
     - north
     - 0.340
     - 0.582
     - pin to the tick tracker's register at the north end of the spine
   * - ``reg_*``
     - north
     - 2.0 of 4.0
     - 1.97
     - pin to front-end flop, flop to pin
   * - all, shift mode
     - 
     - 2.0 of 10.0
     - 7.97
     - scan in and out

For an output the budget holds the register's skew from the mean arrival, its
clock to output and the wire to the pin, so the port registers stand next to
their pins on one branch of the tree. The ready inputs fan out to 49 or 129
flop enables, so their buffer tree is the tightest input after the market
data.

The budgets of the bank's ports are derived under Hierarchy, in section Bank
port budgets.

Internal paths to watch
~~~~~~~~~~~~~~~~~~~~~~~

The lengths assume the floorplan below, and the delays about 0.55 ps per um
of wire repeated on M6 and M7 at the slow corner (estimate, section Bank port
budgets).

.. list-table::
   :header-rows: 1

   * - path
     - length
     - plan
   * - market data and requests, west register to every bank input register
     - up to about 450 um
     - a whole cycle of transport (edge 0 to 1), 0.400 ns of it in the top
   * - bank release and ack registers to the lane and ack merge registers,
       merged along the row
     - up to about 450 um
     - a whole cycle, 0.400 ns of it in the top
   * - crossbar arbiter to a bank's link RAM port registers
     - up to about 200 um
     - a whole cycle, 0.400 ns of it in the top, registered at the bank's
       pins
   * - link RAM read data to the crossbar's read register
     - up to about 200 um
     - RAM clock to output in the bank, 0.580 ns in the top
   * - link RAM read data through the field merge to the same RAM's write
       data
     - inside the bank, beside the link RAM
     - one cycle, the RAM's clock to output and a field select
   * - credit pulses from a receiver back to its bank
     - up to about 450 um
     - a whole cycle, registered at both ends
   * - head RAM output to priority select
     - inside the bank
     - split over two cycles as above
   * - bank logic to the record RAM address, across the bank's logic
     - up to about 50 um
     - closed by timing repair at placement in the flat layout (-97.8 ps
       before it in run 011)

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register front end. Each pin
goes through its own ``crs_reset_sync``, which synchronizes both edges, so
every flop sees a reset that is synchronous to its clock and every reset path
is timed. Every flop has a synchronous reset or none. In test mode the
synchronizer is bypassed and the pin drives the reset directly.

Each bank registers the synchronized core reset at its ``rst_n`` pin, as
every other input, so the banks enter and leave reset one edge after the
top's units. The extra edge delays the reset and does not shorten it. The
bank's input registers of valid and credit pulses carry no reset, and
follow the top's reset, which acts an edge earlier.

Only ``req_ready`` sees the raw ``rst_n``: it is the AND of its flop and the
pin. The synchronized reset reaches the ingress two or three edges after the
pin falls, so without this gate the ingress could take a request and then
lose it without an ack.

After ``rst_n`` is released the core clears the head RAMs, writes every record
with generation 4095, and clears the slot RAMs, which takes 256 cycles. The
ingress holds ``req_ready`` low until all units report done and 300 cycles
(``INIT_CYCLES``) have passed. Prices that arrive in that time are counted as
dropped.

The minimum lengths in the interface specification cover the cycles that the
synchronizers add:

.. list-table::
   :header-rows: 1

   * - while the pin is held low
     - ``rst_n``
     - ``reg_rst_n``
   * - the synchronizer samples it, allowing for one missed edge
     - 2 ``clk``
     - 2 ``reg_clk``
   * - the synchronized reset is low on enough edges to reach every flop,
       including those behind the bank clock gates
     - 2 ``clk``
     - 1 ``reg_clk``
   * - needed
     - 4 ``clk``
     - 3 ``reg_clk``
   * - specified
     - 16 ``clk`` and 4 ``reg_clk``
     - 4 ``reg_clk`` and 16 ``clk``

The core sees the front end's reset through a synchronizer of 3 ``clk``
cycles, well inside the front end's own reset. The front end needs no
particular length of core reset, because the core's ready status stays low
for the whole initialization.

Both resets have the same specified length, about 16 ns at the nominal clocks,
so one source can drive both. A register access that the core has not started
when the front end is reset is dropped. One that the core has started
completes, and its acknowledge is then ignored by the reset front end.

Test
----

The block is full scan at both levels. Every flop maps to a scan flop, which
is possible because no core flop has an asynchronous reset. Each level swaps
its flops for scan flops after the floorplan and stitches its own chains by
location after global placement.

.. list-table::
   :header-rows: 1

   * - item
     - bank
     - top
   * - chains
     - 3, ``scan_in[2:0]`` to ``scan_out[2:0]`` of the bank
     - 24 bank chains wired straight through, and 7 of its own (6 on
       ``clk``, the last on ``reg_clk``), 31 scan ports each way
   * - top scan port
     - chain ``i`` of bank ``b`` is top chain ``3b + i``
     - chains 24 to 30
   * - length
     - at most 1,800 flops
     - at most 1,800 flops
   * - flops
     - 5,381 in synthesis, in chains of 1,793 to 1,794
     - 9,473 on ``clk`` with the interconnect by row (about 7,000 before)
   * - order
     - by location after global placement
     - by location after global placement
   * - test enable of the clock gates
     - the bank's gate and those that synthesis infers, on ``scan_en``
     - those that synthesis infers, on ``scan_en``

Every link of a chain inverts, because the scan flop (``SDFH``) has only QN
and SI takes the previous flop's QN. Synthesis ties the test enable of the
clock gates that it infers low, and the scan stage moves each of them to
``scan_en``, or their registers would get no clock in shift and the chains
through them would stop (runs/008). No chain crosses between the two clocks,
so no lock-up latch is needed, and no chain ends on the first stage of a
synchronizer. ``test_mode`` bypasses both reset synchronizers.

Three chains of 1,800 hold 5,400 flops. The bank was estimated at about
5,450 flops (5,128 in the first synthesis, less the 81 market data and
re-insert flops that the port registers replace, plus about 400 port, output
and credit registers). Measured in the bank's synthesis at the working
tree, it stays 19 flops under the limit. A change that adds more than 19
flops to the bank needs a fourth chain, and the top then gets eight more
scan ports.

The top's own flops were 7,073 in the flat count at eight banks (48,097 less
eight banks of 5,128). The credits add one entry per bank in the lanes and in
the wheel front stage (about 1,400 flops), and one entry per bank in the ack
merge replaces its 4-entry FIFOs (about 1,200 fewer). The link port registers
that moved into the banks take about 260 more away, which leaves about 7,000.
The top's four core chains hold 7,200, so its first synthesis decides whether
it needs a fifth.

A bank's chain passes through the top on a plain wire from the top's scan
port to the bank's pin. In shift at 10 ns the bank keeps 2.0 ns each way at
its pins, as the top does at its scan ports, which leaves the transport
several nanoseconds (section Bank port budgets). ``scan_en``
reaches about 5,400 loads in each bank and about 7,000 in the top, and each
level builds its own buffer tree for it. The scan shift simulation runs
every chain of both levels from the top's scan ports.

Floorplan
---------

The data flow sets the floorplan of both levels. Requests and prices enter on
the west edge and are broadcast to the banks, the banks stand in two rows, the
crossbar and the wheel engines sit in the spine at the die centre, and
releases and acks leave on the east edge. The tables give the floorplan of the
locked die. The floorplan check (``make check-floorplan``) holds each level's
placed layout and the flow's settings to them, and reports the widths of band,
spine and channels, which the cut count may move. Release 1.0 is built with a
bank of 92.016 x 120.960 um placed R0 and MX only, a band of 24 um, a spine of
46.22 um and channels of 6 um, in a die of 428.976 x 268.380 um (records 017
and 028). The floorplan scripts compute every position from the outline and
find the banks and macros by instance name, so they follow the outline when it
changes.

Top
~~~

.. list-table::
   :header-rows: 1

   * - item
     - place
     - size
   * - die
     - 1.6:1 within 0.5%, at most 98,900 um2, with four rows (1.08 um)
       between core and die
     - 397.872 x 248.400 um, core 395.712 x 246.240 um
   * - utilization
     - the whole block's, as section Outline defines it, at every stage,
       since cells added after RTL freeze only raise it
     - at least 57.5%
   * - south row
     - banks 0 to 3, west to east, placed R0, R0, MY, MY
     - 112.32 um high
   * - north row
     - banks 4 to 7, west to east, placed MX, MX, R180, R180
     - 112.32 um high
   * - bank origins
     - a whole number of steps from the core origin
     - 0.432 um across, 2.16 um up
   * - centre band
     - between the rows, from the west edge to the east edge
     - 21.6 um high
   * - spine
     - between banks 1 and 2 and between banks 5 and 6, from the south edge
       to the north edge
     - 30.24 um wide
   * - repeater channels
     - between banks 0 and 1, 2 and 3, 4 and 5, and 6 and 7
     - 1.296 um wide
   * - wheel level RAMs
     - two at each end of the spine, levels 0 and 1 at the south end and 2
       and 3 at the north end, the west one of each pair MY and the east one
       R0, pins facing each other, with a 4 um halo
     - 8.36 x 42.0 um each

The top's own logic forms a cross. The band carries the data flow from the
ingress at its west end to the egress and the ack merge at its east end. The
spine holds the crossbar and the wheel engines beside the four level RAMs.
The register front end and the tick tracker sit at the north end of the
spine, below their pins, and the clock enters at its south end.

Every bank's band edge faces the band and its spine edge faces the spine,
because the north row is mirrored about the x axis and the two east banks of
each row about the y axis. The bank's height is a whole number of row pairs,
so that a copy mirrored about the x axis keeps the rows' supply order, and
every pin of every copy lands on a track of the top (section Attempts at the
locked outline). Lane 0 serves the south row and lane 1 the north row.
Releases and acks merge along each row next to the banks, not at the centre,
because the lane and the ack merge take one bank at a time. The eight link RAM
read buses do not merge and run separately to the spine (section Bank
boundary).

The bank routes its signals on M1 to M5, so the top routes over the banks on
M6 and M7. The band alone cannot carry the traffic between the banks and the
centre. The request and market data broadcast, two release buses and two ack
buses merged along each row, and eight link RAM ports come to about 1,100
wires beside the spine, and most of them run over the banks. If the bank
cannot route on M1 to M5 at its first global route, it takes M6 as well and
the band is widened for the horizontal traffic.

The channels hold the top's repeaters on the long paths (section Internal
paths to watch). The channel width is set first, from the repeater count,
and the bank size then follows from the outline. The top's first placement
reports the repeaters that each channel holds.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place and layers
   * - west
     - requests, market data
     - the band's end between the two rows, on M4 and M6, and on M6 over the
       banks beside it where the span is full
   * - east
     - acks, releases
     - the band's end, on M4 and M6, with lane 0's release pins on M6 over
       bank 3 and lane 1's over bank 7
   * - north
     - register port, ``exchange_time``
     - over the spine, on M5 and M7
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - over the spine, on M5 and M7

M4 is blocked over the banks and the RAMs, so the west and east pins stand at
the band's ends. At every second track (0.096 um on M4, 0.128 um on M6) a
12 um span holds about 220 pins, against 195 on the west edge and 310 on the
east edge. The release pins of the east edge therefore go onto M6 over the
banks beside the span, which leave M6 to the top.
Signals route on M1 to M7, and M8 and M9 carry only the supply.

Bank
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - place
     - size
   * - outline
     - 210 x 0.432 um by 52 x 2.16 um (whole row pairs), from the top's
       tiling
     - 90.72 x 112.32 um
   * - utilization
     - 65% within 3 at the floorplan, at least 62% once placed
     -
   * - record RAM
     - south-west corner, MY, pins east
     - 16.72 x 84.0 um
   * - head RAM
     - south-east corner, R0, pins west
     - 33.25 x 46.8 um
   * - link RAM
     - on the head RAM against the east edge, MY, pins east
     - 8.36 x 42.0 um
   * - RAM halos
     - 4 um on either side, 2 um above and below
     -
   * - port registers
     - the strip along the north edge, above the RAMs
     -
   * - band pins
     - the north edge, which faces the band, on M5, clear of the supply
       straps
     -
   * - spine pins (``link_*``, ``wheel_req*``, ``wheel_cpl*``)
     - the east edge, which faces the spine, on M4, the link port beside the
       link RAM's pins and the wheel channel north of it
     -
   * - clock pin
     - the middle of the north edge, with the bank's clock gate below it
     -
   * - supply pins
     - the bank's M5 straps
     -

The record RAM faces the head RAM across the bank's logic, as in each bank of
the flat layout. The link RAM stands against the spine edge, so that its
unregistered read data leaves the bank over a short way, and the input and
output registers stand along the pins. The macro pins are on M4 along one
vertical edge, so the RAMs are placed R0 or MY and none is rotated, and each
RAM pin stands on an M4 track. Every signal pin and supply strap of the bank
stands on a track of its layer that mirrors onto a track. The bank keeps its
signals on M1 to M5, and the top's M6 and M7 pass over it.

Power
-----

The specification holds the static drop to 2% of the supply on each rail,
12.6 mV at 0.63 V, with 2.5 mW in each SRAM. The two levels' drops add, so
the 2% is shared out between them.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - counted from
     - counted to
   * - ``crs_bank``
     - 1.0% (6.3 mV)
     - its M5 strap pins, fed only at the top's M6 landing points
     - its cells and RAMs
   * - ``crs``
     - 1.0% (6.3 mV)
     - its M8 and M9 supply pins
     - the landing points on the bank straps, and its own cells and RAMs

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - bank
     - top
   * - M1, M2
     - horizontal
     - rails on the rows
     - rails on the top's own rows
   * - M5
     - vertical
     - straps across the whole bank, RAMs included, 5.4 um pitch, joined to
       the RAMs' M4 supply bars (the bank's supply pins)
     - straps over the band, the spine and the channels, 5.4 um pitch, with
       a second set halfway between them over the band up to a pitch short
       of the spine, one pair down the rows between each pair of wheel
       level RAMs, and the grid at 2.7 um over those RAMs
   * - M6
     - horizontal
     -
     - straps over the whole core at about 10 um pitch, landing on the bank
       straps and on the top's M5
   * - M7
     - vertical
     -
     - straps at 10 um pitch between M6 and M8
   * - M8, M9
     -
     -
     - supply pins, 1.6 um wide at 20 um pitch, where the chip grid lands

The bank has no layer above M5, and its M5 straps are fed only where the
top's M6 crosses them. The drop along a strap between two landings therefore
belongs to the bank, and the bank's IR analysis is fed at those landing
points, not along the whole strap. The top reports the landing points of
each bank in the bank's own coordinates. That drop grows with the square of
the distance between landings. At 30 um it was about 1.05% by the estimate
for 35 mA per bank over about 17 straps, so the 10 um pitch brings it to
about 0.1% at a bank's 25 mW (estimate).

Most of the top's own drop sits in the M1 and M2 rails between M5 straps.
With straps only every 5.4 um the port buffers at the band's east end read
1.220% of VDD drop by the top's own check, and the clock buffers of the
wheel level RAMs, in rows 4.4 um wide that had a VSS strap only at their
east end, 1.073% of VSS. The band's second set of straps stops a pitch
short of the spine, where the band's routes turn into the spine, because
straps up to the spine put a via stack on every rail there and took the
tracks that global routing needed.

The top keeps the M5 grid over its four wheel level RAMs, because their
supply bars are horizontal M4, which M6 runs parallel to and which M7 straps
at 10 um can miss on an 8.36 um RAM. In the flat layout those RAMs needed M5
straps at 2.7 um and still had the worst drop, 0.93% on VDD and 0.87% on VSS
at the level 2 RAM with 116.3 mW at the typical corner (runs/016). Each layer
from M5 up joins only the next, with V6 and V7 cuts on a 78 nm pitch and V8
cuts on 114 nm, because via stacks across several layers left landing pads
wider than M6 and M7 allow (runs/014).

The top carries every bank's current from its pins to the landings, about
200 mW for eight banks at 25 mW (estimate) and its own logic, so its M6 and
M7 straps over the rows are its main term. The power grid check of each level
and the IR of each level at the workload's activity measure both shares.

Late changes
------------

Two changes go in by ECO on the routed databases, one on each level. Cancel
wins is a change of ``crs_bank`` and is signed off as ``crs_bank_eco``. Close
cutoff is a change of the register file and the ingress in ``crs``, and is
signed off as ``crs_eco``, with the eight banks on the ``crs_bank_eco``
views. The base layouts are prepared for both. Spare gates stand in each bank
and at the ingress reject logic, and ``CONTROL`` bit 0 and reject code 10 are
reserved.

Cancel wins adds a handle compare on the path from the find-first to the
release register, which lies wholly inside the bank, so that path must keep
at least 60 ps of setup slack at the slow corner in the bank's own run. In
the flat layout the selection kept 102.9 ps and the release load 153.4 ps,
while the head row read into the find-first registers had 48.1 ps (runs/016),
so the compare belongs after those registers.

As built, the compare sits at the head of the bank's request queue rather
than after the find-first. A cancel there holds off the walker's record read
and the engine's completion of its handle until the engine takes the cancel,
which gives the cancel the cycle of the selection at the cost of two 8-bit
compares and no flop. The bank's worst setup slack after the ECO is
+42.7 ps in the flow (+47.6 ps before) and +55.6 ps in sign-off's slack
check (record 019). Close cutoff adds
one flop and 15 gates at the top (record 020). The integration notes list
what each revision delivers in their section "Late changes".
