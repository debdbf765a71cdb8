Design plan
===========

The block ``crs`` holds stop, good-after-time and market-on-close orders and
releases each one when its trigger price or its release time is reached,
whichever comes first. It is one flat level in ASAP7, clocked at 1.05 GHz
(0.952 ns). Its behaviour at the ports and registers is given in the interface
specification. This document says how the block produces that behaviour, and
how it is clocked, tested, placed and powered.

The block is built around two indexes of the same orders:

- Eight price banks. Each bank owns 32 instruments and 255 order handles, and
  keeps its priced orders in one list per price level and side.
- A timing wheel of four levels of 256 slots at 10 us per tick, which keeps the
  timed orders of all banks in one list per slot.

A request enters at the ingress, which decodes it and steers it to the bank of
its instrument (add) or handle (cancel). Market data is broadcast to every bank,
and the bank that owns the instrument releases the orders that the trade
crosses. The wheel follows ``exchange_time`` tick by tick and hands every order
that falls due back to its bank. Whichever index releases an order first also
removes it from the other index, through the crossbar at the die centre. Releases
leave on two lanes, and acks leave in request order.

At eight banks the block has 28 SRAM macros and about 97,000 synthesized cells.
All cell counts in this document are estimates, and they will be replaced by
the figures of the first synthesis.

Normal operation
----------------

Add
   The ingress rejects bad opcodes, bad kinds and banks out of range (codes 1
   to 3) and sends every other add to the bank of its instrument. The bank
   checks the band, the price and the release tick (codes 4 to 7), allocates a
   handle and writes the order record. A priced order is appended at the tail
   of its level's list. A timed order is sent to the wheel with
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
   leaves, so no links are rewritten during the walk, and the row is written
   once when the walk of that side ends. A timed order that leaves by price
   sends ``WHEEL_UNLINK`` to the wheel.

Time release
   The wheel advances the current tick one tick at a time and walks the slot
   list of that tick. Each order is taken out of the list and handed to its
   bank with ``WHEEL_TIME_RELEASE``. The bank reads the record, unlinks a priced
   order from its price list, and releases it with reason time. When a level-0
   rotation completes, the wheel empties the next slot of the level above into
   the levels below, as described under Pipelines.

Egress and acks
   Each bank puts its releases into its release FIFO. Lane 0 takes banks 0 to
   3 and lane 1 banks 4 to 7, round robin among the banks that have a release.
   The ingress records the source of every accepted request in the order FIFO,
   and the ack merge takes each ack from the FIFO of the source that the order
   FIFO names next.

Register port
   The register front end runs on ``reg_clk`` and passes each access to the
   register file on ``clk`` by a four-phase handshake. Band commits go from the
   register file to the owning bank, which answers within 8 cycles. Counters
   count at the ports that the interface specification names.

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
   handle is marked cancelled, and the ack leaves at once. When the walker
   reaches the order it skips the release and carries on. A time release of an
   order in a list being drained is dropped, because the price index reached
   the bank first, and the order leaves with reason price.

Add to a crossed level
   An add whose level is crossed by the last trade of its instrument, and is
   not in a range still being drained, is acked and released at once with
   reason price. It is not linked into any list and not sent to the wheel. An
   add whose release tick is due is acked and released at once with reason
   time.

Add inside a pending range
   A trade that crosses further levels sets a pending range for the walker. An
   add whose level lies inside the range that the walker has not finished is
   held at the head of the bank's request queue until that drain ends. It is
   then tested against the last trade, so that a later trade that fell back
   below the order's price does not release it. Requests behind the held add
   wait, and ``bank_req_ready`` falls when the queue is full.

Retiring handles
   A handle whose order has left or been cancelled is retiring until both
   indexes are done with it. The price index is done as soon as the bank has
   unlinked it. The wheel index is done at ``WHEEL_UNLINKED``, or when both the
   ``WHEEL_NOT_LINKED`` answer and the dropped ``WHEEL_TIME_RELEASE`` (or
   ``WHEEL_CASCADE``) have arrived. These two are recorded in separate bits of
   the handle state, so they can arrive in either order. A message for a
   retiring handle never makes a release.

Wheel insert behind the walk
   An insert is checked against the walk only after it holds the slot word in
   the in-flight table, because the walk can move while the insert waits. If
   its tick has been walked it is released at once with
   ``WHEEL_TIME_RELEASE``. If its slot at a higher level has already been
   emptied for the current rotation, it goes to the level below instead. No
   order waits a full rotation (2.56 ms at level 0, 11.9 hours at level 3)
   because it arrived late.

Handle reuse
   A bank hands out its free handles in rotation, and the generation of a
   handle is 12 bits. A cancel that carries an old generation is rejected with
   ``STALE`` while the handle is live. The interface specification gives the
   number of allocations after which a late cancel can match a later order.

Band writes
   A band is staged in the register file and committed whole by the write of
   ``BAND_COMMIT``. The bank refuses a commit to an instrument that has resting
   priced orders, so that no resting stop moves to another price.

Units and internal channels
---------------------------

Field layouts and codes are in the package ``crs_pkg``. Every channel below is on
``clk``. A valid/ready channel transfers on an edge where both are high. A
completion channel is valid only and is always accepted.

Hierarchy and instance names (the floorplan script finds macros by these):

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - ``u_ingress``
     - ``crs_ingress``
   * - ``u_ack_merge``
     - ``crs_ack_merge``
   * - ``g_bank[b].u_bank``
     - ``crs_bank`` with ``BANK_ID = b``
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
   * - ``u_reg_front``
     - ``crs_reg_front`` (``reg_clk``)
   * - ``u_regfile``
     - ``crs_regfile``
   * - ``u_core_reset``, ``u_reg_reset``
     - ``crs_reset_sync``

Resets. ``crs_reset_sync`` turns each reset pin into a reset that is
synchronous in both edges (``rst_n`` of every unit). Every flop of the core
and of the front end has a synchronous reset or none, so every flop maps to a
scan flop. Only ``req_ready`` sees the raw ``rst_n``.

Ingress to bank ``b``: ``bank_req_valid[b]``, ``bank_req_ready[b]``,
``bank_req_data`` (128 bits, shared by all banks). The ingress has already
rejected bad opcodes, bad kinds and banks out of range. ``bank_req_ready[b]``
is high while bank ``b``'s request queue (4 entries) has room, and comes from
a flop in the bank.

Ingress to ack merge: the order FIFO (64 entries) holds the source of every
accepted request, 0 to 7 for a bank and 8 for the ingress's own rejects. The
ingress's own acks use a second valid/ready channel.

Bank to ack merge: ``ack_valid``, ``ack_ready``, ``ack_data`` (48 bits). A
bank acks its requests in the order it took them. The ack merge keeps a
4-entry FIFO for each source and pops the source that the order FIFO names
next.

Market data: the ingress registers ``md_valid`` and ``md_data`` at the west
edge (edge 0) and broadcasts them. Each bank registers them again at its input
(edge 1) and ignores other banks' instruments. During initialization the
ingress drops them and pulses ``md_dropped``.

Register file to bank ``b``: ``band_valid[b]`` with a ``band_write_t``. The
bank answers within 8 cycles with a one-cycle ``band_done`` and
``band_refused`` when the instrument has resting priced orders.

Wheel to banks: ``current_tick`` (32 bits, registered). Bank ``b`` to the
crossbar: ``wheel_req_valid``, ``wheel_req_ready`` and a ``wheel_req_t``.
Crossbar to bank ``b``: ``wheel_cpl_valid`` and a ``wheel_cpl_t``, always
accepted. The bank holds them in an 8-entry completion FIFO, and returns a
credit to the crossbar with a one-cycle ``wheel_cpl_pop`` for each entry that
it takes out. The crossbar sends a completion only while it holds a credit for
that bank. The bank processes completions ahead of requests and walks, and a
completion never waits for a wheel request. Requests of one bank are carried out in the order that they were
sent, per handle.

Cascade. The release tick of an order is kept only in its record, which
belongs to the bank. When the wheel empties a slot of level 1 to 3 it takes
each order out (its link word points to itself) and sends ``WHEEL_CASCADE``.
The bank reads the record and answers with an ``INSERT`` whose ``reinsert``
bit is set, or releases the order at once with reason time if it is due by
then. A ``WHEEL_CASCADE`` for a handle that is retiring counts exactly as a
dropped ``WHEEL_TIME_RELEASE``: the handle is freed once the ``NOT_LINKED``
answer to its unlink has also arrived, in either order. The crossbar always
accepts a re-insert, whatever ``wheel_req_ready`` says, and the bank sends it
only in answer to a cascade. The bank answers a cascade (re-insert, release or
drop) before it takes its next completion out of the FIFO. The wheel holds back the next cascade to a bank
until it has room for that bank's re-inserts, so the re-inserts never wait and
a completion never waits for a request. An insert that arrives after its slot
was walked for the current tick is released at once with
``WHEEL_TIME_RELEASE``.

Link RAM of bank ``b``: the RAM stands inside ``crs_bank`` for the floorplan,
but the crossbar owns its port: ``link_ce``, ``link_we``, ``link_addr`` (8),
``link_wdata`` (32) in, ``link_rdata`` (32) out, straight to and from the
macro. Read data appears one cycle after the access.

Bank ``b`` to egress: ``rel_valid``, ``rel_ready``, ``rel_data`` (128 bits)
from the bank's release FIFO. Lane 0 takes banks 0 to 3 and lane 1 banks 4 to
7, round robin, through an output skid register.

Initialization: each bank clears its head RAM (64 rows of 255s) and writes
every record with generation 4095, so that the first allocation gives 0, and the wheel
clears its four slot RAMs (256 words of null head and tail). Each raises
``init_done``. The ingress holds ``req_ready`` low until all are done and
``INIT_CYCLES`` have passed since reset.

Clock gating. Each bank has one ``crs_clock_gate`` (test enable on
``scan_en``). The bank's input registers (request queue write port, market
data register, wheel completion register, band write register, link RAM port
registers) run on the free clock. Everything else in the bank runs on the
gated clock, whose enable is registered from those input registers' valid
bits and the bank's own busy state, one cycle ahead of use.

Data structures
---------------

A handle is 11 bits, ``{bank[2:0], local[7:0]}``. Local 255 is the null
pointer, so each bank holds 255 orders. The generation of a handle is kept in
its record and advances by one at each allocation. The fakerams are single port
with no write mask, so every field update is a read followed by a whole-word
write, and each RAM does one access per cycle.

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

Flops per bank:

- Band table of 32 entries, each a base price (32 bits), a shift (4) and an
  enable.
- Trigger state. For each instrument, the last trade as floor level, ceiling
  level and the two band flags (none after reset). For each instrument side,
  the pending flag and the limit of the range still to be drained.
- Handle state of 255 entries (free, live, in a price list, in the wheel,
  cancelled, retiring), with two more bits that record a ``WHEEL_NOT_LINKED``
  answer and a dropped time release.
- Allocator registers for the last allocated local handle and the next free
  one.
- Head row cache (256 bits) for the row that the walker drains.

The allocator keeps the next free handle ready so that an add never waits for
a search. The search over 255 handles is split into two steps of 16 groups of
16 and runs in the cycles after each allocation. A handle freed between the
last allocated handle and the prepared one, in rotation order, replaces the
prepared one, because the interface specification fixes which handle an add
gets.

Levels
   A stop order's level is ``(price - base) >> shift``, and its price must lie
   exactly on a level inside its band. A trade is mapped without clamping, so
   a trade below the band crosses no buy stop and a trade above it crosses no
   sell stop. The arithmetic is unsigned and 33 bits wide.

Wheel levels and slots
   An order with release tick ``r`` and current tick ``c`` goes to the level of
   the highest byte in which ``r`` and ``c`` differ, at the slot given by that
   byte of ``r``. Level 0 holds the next 256 ticks, and level 3 reaches 2**32
   ticks ahead, which covers the 2**31 ticks that the interface specification
   accepts.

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
     - 1 write, then 1 read and 1 write of the old tail
     - 1 read, 1 write
   * - price unlink (cancel or time release)
     - 1 read, and 1 write if it was the head
     - 3 reads, 2 writes
     -
     -
   * - wheel unlink (cancel or price release)
     -
     -
     - 1 read, 2 reads and 2 writes of the neighbours, 1 write of itself
     - 1 read and 1 write at an end of the list
   * - price release in a walk
     - row held in the cache, written once at the end
     - 1 read
     - wheel unlink sent to the wheel
     -
   * - time release of a slot's head
     -
     - 1 read, then price unlink
     - 1 read, 1 read and 1 write of the next, 1 write of itself
     - 1 write
   * - cascade of one order
     -
     - 1 read of its release tick
     - as a time release, then an insert
     - 1 write, then 1 read and 1 write

A cascade is two wheel operations with the bank between them. The wheel takes
the order out of its slot as for a time release and sends ``WHEEL_CASCADE``.
The bank reads the release tick from the record and sends the re-insert, or
releases the order at once if it is due.

Pipelines
---------

Tick to release
~~~~~~~~~~~~~~~

The path from a trade to its first release, with the bank idle and the lanes
ready. Edge 0 is the edge that samples ``md_valid`` at the west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - input register at the west edge
   * - 1
     - bank input register, after transport across the die
   * - 2
     - band lookup and subtraction of the base
   * - 3
     - shift to floor and ceiling levels with the band flags, trigger state
       update, walker request
   * - 4
     - head RAM samples the row address
   * - 5
     - non-empty and crossed fields of the row, priority select registered as
       32 one-hot bits, row registered into the cache
   * - 6
     - record RAM samples the handle, selected from the cache by the one-hot
       bits
   * - 7
     - release message registered in the bank
   * - 8
     - lane output register, ``relN_valid`` high

That is 8 of the 9 cycles allowed, which leaves one cycle for a path that does
not close.

The priority select is split over edges 5 and 6 because the head RAM output
takes most of the cycle. The budget of the cycle that ends at edge 5, at the
slow corner:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 952
   * - setup uncertainty
     - 30
   * - RAM clock to output (typical-only model)
     - 218
   * - flop setup
     - 25
   * - left for logic and wire
     - 679
   * - non-empty and crossed (3 levels) and 32-way priority (6 levels), at
       about 57 ps a level
     - 513
   * - slack (estimate)
     - 166

The 8-bit selection from the cache and its wire to the record RAM take about
five levels in the next cycle. The late cancel-wins change compares the
cancel's handle with the selected one on this path, so the path from the
priority select to the release register keeps at least 60 ps of slack.

Wheel engines
~~~~~~~~~~~~~

The wheel has one engine per level, because a slot list never leaves its
level, and each engine owns its slot RAM. A front stage reads the element's
link word to find its level and steers the operation to that engine. The
engines share one arbiter on the port of each bank's link RAM.

Each operation is a short sequence of reads and writes of link words and one
slot word. An insert writes the new element, then reads and rewrites the old
tail, then the slot word. An unlink reads the element, reads and rewrites both
neighbours, rewrites the slot word if the element was at an end, and points
the element to itself.

The link RAM of a bank sits in the bank's cluster, while the crossbar that
drives its port sits at the die centre. The port registers are in the
crossbar, and the macro's clock pin is on the bank's free clock. Read data
crosses back to the centre in the cycle after the access.

In-flight table
~~~~~~~~~~~~~~~

The engines share one in-flight table. An operation enters each handle that it
will touch (the element and both neighbours) and its slot word at its first
read, and each entry stays until the last write to it lands. The table keeps
the order in which operations entered.

- An operation that needs an entry held by an older operation waits until
  that write lands. It never waits for a younger one, so two unlinks of
  neighbouring elements cannot wait for each other.
- After a wait the operation reads its own link word again, because the older
  operation may have rewritten its neighbours.
- When a write lands in the cycle before a read of the same word, the crossbar
  compares the 11-bit handle and selects the written value, so no cycle is
  lost. This forwarding is one cycle by design and spans the bank array, which
  is why the crossbar and the engines sit at the die centre.

An insert compares its tick with the walk position only once it holds its slot
word, as described under Special cases.

Walk and cascade
~~~~~~~~~~~~~~~~

The tick tracker keeps the next tick boundary in nanoseconds and advances the
current tick by one whenever ``exchange_time`` has passed it, so the wheel
walks every tick in order after a forward jump. The start value is taken once
during initialization.

For each tick the level-0 engine walks the slot list of that tick, head first.
When level 0 completes a rotation, the slot of level 1 that covers the next 256
ticks is emptied, and each of its orders goes to its bank with
``WHEEL_CASCADE``. The bank answers with a re-insert, which lands at level 0.
Levels 2 and 3 cascade alike at their own rotations. The walk of a level-0
slot waits for the cascade into it, and walk and cascade stall on the credits
of one bank without blocking the others.

The interface specification bounds the lateness of a time release by ``64 +
24 * N`` cycles after the start of its tick, where ``N`` counts the orders that
the wheel releases or moves for that tick. Our budget for it, with every order
in one bank (estimate):

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - tick detection, slot read, completion to the bank, record read, price
       unlink, release FIFO and lane (fixed)
     - about 30 of the 64
   * - wheel removal of one order (link read round trip through the crossbar)
     - about 6
   * - bank work for one order (record read, price unlink, release)
     - about 8
   * - re-insert of a cascaded order (bank round trip and insert)
     - about 10
   * - per order, the larger of a release and a move
     - 24 allowed

The bench measures it with a full slot of 2,040 orders, cascaded at a wrap of
several levels.

Crossbar channels
~~~~~~~~~~~~~~~~~

Requests and completions use separate channels. Completions and RAM read
returns are always accepted, and no unit waits on a request while it holds a
completion. So a stalled lane cannot deadlock the banks, the wheel and the
egress. Requests of one bank are carried out in the order in which they were
sent, per handle.

Throughput
----------

The three bench figures are measured by the workload runs of the bench under
the traffic mixes below. Acks and both lanes are ready in every cycle, and each
bank starts with about half of its handles live, so no add is refused with
``FULL``.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - definition
   * - ``requests_per_cycle``
     - at least 1.0
     - requests accepted per cycle over the window in which ``req_valid`` is
       held high
   * - ``drain_cycles_per_order``
     - at most 8
     - cycles from the crossing trade to the last release of the drain,
       divided by the orders that one bank releases
   * - ``tick_to_release_cycles``
     - at most 9
     - edges from the edge that samples ``md_valid`` to the first edge with
       ``relN_valid`` high, bank idle, one order on the crossed level

Mix for ``requests_per_cycle``:

- One request every cycle, to the banks in turn, so each bank receives one
  request per 8 cycles.
- Adds and cancels alternate. Every add has a trigger price that no trade of
  the run crosses. Half of the adds also carry a release time, spread evenly
  over the four wheel levels.
- Each cancel names a live order of its bank.
- One price per cycle, over all instruments, crossing no resting order.

Mix for ``drain_cycles_per_order``:

- Every bank holds the same number of orders on levels that one trade crosses,
  and half of those orders also carry a release time.
- One trade per instrument crosses them in all eight banks at once, and no
  request is offered during the drain.

Per bank and per 8 cycles, the requests cost about five record RAM accesses and
the drain one. Together they use 6 of the 8 cycles of the record RAM port, so
both mixes can run at once. The wheel link RAMs see about 2.3 accesses a cycle
over eight RAMs in the request mix (a quarter of an insert and a quarter of an
unlink per cycle), and about 3 in the drain mix (half a wheel unlink per
cycle).

A burst to one bank or one wheel level is served at that resource's rate, and
``req_ready`` falls when the target queue is full. The market-data port has no
ready, so every price is taken in the cycle in which it arrives. It updates the
trigger state in flops and never waits for a RAM.

Cells and bank count
--------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate)
   * - ingress
     - 2,500
   * - ack merge
     - 1,500
   * - bank, each of 8
     - 10,000 (about 3,700 flops)
   * - wheel
     - 5,000
   * - crossbar
     - 3,500
   * - egress
     - 1,500
   * - register front end and register file
     - 3,000
   * - total at 8 banks
     - about 97,000 (30,000 flops, 67,000 other cells)

The non-bank units are likely under-estimated. The ack merge's nine 4-entry
FIFOs of 48 bits alone hold 1,728 flops.

Wide registers with an enable (band table, trigger state, queue entries) are
clock gated by synthesis instead of taking a hold multiplexer on each scan
flop. Placement adds hold buffers, because the fakeram inputs need 50 ps of
hold at every corner. A bank has 444 SRAM inputs and the wheel 168, and we
count one and a half buffers for each. The SRAM clock pins hang on the tree of
the registers that drive them, not on a macro tree, to keep that number down.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - synthesized
     - hold buffers
     - clock tree
     - placed (estimate)
     - macros
   * - 8
     - 97,000
     - 5,600
     - 1,000
     - 103,600
     - 28
   * - 7
     - 87,000
     - 4,900
     - 900
     - 92,800
     - 25
   * - 6
     - 77,000
     - 4,200
     - 800
     - 82,000
     - 22

``NUM_BANKS`` is set to the value whose placed count comes nearest 85,000. The
first synthesis counts one bank and then the block, and at these estimates the
choice would be six. The macro count is three per bank plus four. Taps and
fillers are not counted.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 0.952 ns (1.05 GHz)
     - the core, all SRAMs
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - the register front end only
   * - shift mode
     - 10 ns on both clocks (``scan_en`` = 1, ``test_mode`` = 1)
     - scan chains

The core clock enters on the south edge, runs up the south wheel channel to
the die centre, and spreads along the centre band. It feeds one clock gate per
bank (``crs_clock_gate``, test enable on ``scan_en``), placed at the mouth of
the bank's channel, and the ungated logic. Each bank's enable is registered one
cycle ahead from everything that can reach the bank, as given under Units and
internal channels. The head and record RAMs of a bank are on its gated clock,
and its link RAM on its free clock, each on the branch of the registers that
drive it. We aim the tree at 40 ps of skew at the slow corner, which is our
own target and not the specification's.

``reg_clk`` enters on the north edge and drives only the register front end,
which sits in the centre band below the north pins.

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

Port budgets
~~~~~~~~~~~~

Every functional port is registered at the boundary. Port budgets count from
the mean clock arrival at the port registers, so the chip balances its clock
to that arrival and the insertion delay does not enter the budget. The table
gives what is left inside the block after the external delay and the 30 ps
setup uncertainty.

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
     - pin to the time register in the band, about 90 um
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

Internal paths to watch
~~~~~~~~~~~~~~~~~~~~~~~

We assume about 1 ps per um of buffered wire at the slow corner (estimate).

.. list-table::
   :header-rows: 1

   * - path
     - length
     - plan
   * - market data and requests, west register to every bank input register
     - up to 330 um
     - a whole cycle of transport (edge 0 to 1)
   * - bank release FIFO to lane register, with the round-robin select
     - up to 300 um
     - a whole cycle (edge 7 to 8)
   * - link RAM read data to the crossbar compare and select
     - up to 200 um
     - macro output at 218 ps, wire, 11-bit compare and select, in one cycle
   * - head RAM output to priority select
     - inside the bank
     - split over two cycles as above

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register front end. Each pin
goes through its own ``crs_reset_sync``, which synchronizes both edges, so
every flop sees a reset that is synchronous to its clock and every reset path
is timed. Every flop has a synchronous reset or none. In test mode the
synchronizer is bypassed and the pin drives the reset directly.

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

The block is full scan. Every flop maps to a scan flop, which is possible
because no core flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - chains
     - 24: chains 0 to 22 on ``clk``, chain 23 on ``reg_clk``
   * - length
     - at most 1,800 flops, about 1,300 on average in the core (estimate)
   * - order
     - stitched by location after the first global placement
   * - clock gates
     - one per bank, and those that synthesis adds, all with test enable on
       ``scan_en``
   * - resets in test
     - ``test_mode`` bypasses both reset synchronizers
   * - shift
     - 10 ns on both clocks, scan ports at 2.0 ns in and out

No chain crosses between the two clocks, so no lock-up latch is needed. Chains
are not bound to banks, because a bank of 3,700 flops would need two chains of
1,850, over the limit. The register-domain chain holds the front end and the
``reg_clk`` synchronizer flops. ``scan_en`` reaches about 30,000 scan flops and
gets its own buffer tree.

Floorplan
---------

The data flow sets the floorplan. Requests and prices enter on the west edge,
the banks stand in two rows, the crossbar and the wheel engines sit at the die
centre, and releases and acks leave on the east edge.

Outline
~~~~~~~

The outline is 1.6:1 and is fixed at RTL freeze from 58% utilization of the
area that macros and halos leave free in the core. The figures below are
estimates at eight banks, and they will be derived again from the cell area of
the first synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 8 head RAMs, 33.25 x 46.8
     - 12,449
   * - 8 record RAMs, 16.72 x 84.0
     - 11,236
   * - 12 RAMs of 256x32 (8 link, 4 slot), 8.36 x 42.0
     - 4,213
   * - halos, 4 um, counted edge by edge
     - 9,200
   * - scan-inserted cells: 30,000 flops at 0.36 and 67,000 others at 0.10
     - 17,500
   * - free area for 58% (17,500 / 0.58)
     - 30,172
   * - core, rounded to rows and sites
     - 328.7 um x 204.7 um
   * - die, with four rows (1.08 um) around the core, at 1.6:1
     - 330.9 um x 206.8 um

The halo of each macro edge is counted only where the edge faces placeable
area. Edges on the core boundary count nothing, a 0.5 um gap between two
macros that stand back to back counts as blocked, and a corner square where two
strips meet is counted once. A halo count per whole macro would be 18,200 um2,
and one on the pin edges alone 6,200 um2.

Macro placement
~~~~~~~~~~~~~~~

Banks 0 to 3 stand in a row along the south edge and banks 4 to 7 along the
north edge, west to east. The north row repeats the south row mirrored in
position only. The macro pins are on M4 along one vertical edge (the west edge
in R0), so macros are placed R0 or MY and are never rotated.

A bank cluster holds its three RAMs and its logic channel:

- The record RAM on the core edge, pins toward the channel.
- The logic channel, 26.7 um wide.
- The head RAM on the core edge, pins toward the channel, facing the record
  RAM.
- The link RAM stacked on the head RAM, 0.5 um above it, at the end away from
  the channel. Its pins face the pocket above the head RAM, which opens onto
  both the channel and the centre band.

Banks 0 and 1 (and 2 and 3) are mirror images that stand head RAM to head RAM,
so each row has record RAMs at both ends. That gives the west and east pins the
whole height of the centre band. Between banks 1 and 2 (and 5 and 6) stands a
stacked pair of slot RAMs (MY, pins east), levels 0 and 1 in the south row and
levels 2 and 3 in the north row. The pair faces a 12 um wheel channel that
opens onto the centre band at the die centre, next to the wheel engines.

.. list-table::
   :header-rows: 1

   * - macro (south row)
     - x (um)
     - y (um)
     - orientation
   * - record RAMs of banks 0 and 2
     - 1.08, 175.86
     - 1.08
     - MY
   * - record RAMs of banks 1 and 3
     - 138.28, 313.06
     - 1.08
     - R0
   * - head RAMs of banks 0 and 2
     - 44.54, 219.32
     - 1.08
     - R0
   * - head RAMs of banks 1 and 3
     - 78.29, 253.07
     - 1.08
     - MY
   * - link RAMs of banks 0 and 2
     - 69.43, 244.21
     - 48.38
     - R0
   * - link RAMs of banks 1 and 3
     - 78.29, 253.07
     - 48.38
     - MY
   * - slot RAMs of levels 0 and 1
     - 155.50
     - 1.08 and 43.58
     - MY

The table gives lower-left corners in die coordinates (estimate). In the north
row each macro's top edge lies as far below the north core edge as its bottom
edge lies above the south core edge in the south row. The placement script
finds the macros by instance name and computes these positions from the
outline, so they follow the outline when it changes.

Centre band
~~~~~~~~~~~

The band between the rows is 36.7 um tall between record RAMs and 26.1 um
between link RAMs. It carries the data flow from the ingress at the west end,
through the crossbar and the wheel engines in the middle, to the egress and
ack merge at the east end. The register front end sits at the north side of
the band, below the north pins.

Area budget per bank
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - um2 (estimate)
   * - bank cells (3,700 flops at 0.36 and 6,300 others at 0.10)
     - 1,962
   * - area at 58%
     - 3,383
   * - channel (26.7 x 84) and pocket (24.9 x 42.5), less halos
     - 2,511
   * - overflow into the centre band beside the channel
     - 872

The bank's own area is filled to 78%, and the rest (request queue, release
FIFO and completion FIFO first) is placed in the band at the mouth of its
channel. Each channel mouth has a partial placement blockage of 50% over a
10 um strip, so that the router can enter the channel.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span
   * - west
     - requests, market data
     - 195
     - M4, M6
     - the band between the record RAMs' halos, y 89.1 to 117.7 um
   * - east
     - acks, releases
     - 310
     - M4, M6
     - as on the west edge
   * - north
     - register port, ``exchange_time``
     - 149
     - M5, M7
     - the middle third of the edge
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan chains
     - 52
     - M5, M7
     - the middle third of the edge

The west and east spans are 28.7 um, because M4 is blocked over the macros.
Pins stand on every second track of each layer (0.096 um on M4, 0.128 um on
M6), which gives about 520 places per edge. The east edge uses 310 of them. At
every fourth track the span would hold only 261, fewer than the east edge
needs. Signals route on M1 to M7, and M8 and M9 carry only the supply.

Power
-----

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
     - width (um)
     - pitch of a VDD/VSS pair (um)
   * - M1, M2
     - horizontal
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - straps over the logic
     - 0.12
     - 5.4
   * - M5
     - vertical
     - straps over the SRAMs, onto their M4 supply bars
     - 0.12
     - 2.7
   * - M6
     - horizontal
     - straps over logic and macros
     - 0.288
     - 5.4
   * - M8
     - horizontal
     - supply pins
     - 1.6
     - 20
   * - M9
     - vertical
     - supply pins, where the chip grid lands
     - 1.6
     - 20

M7 is left to signals, so stacked vias join M5 to M8 and M6 to M9 where they
cross. The SRAMs get the denser M5 straps because each draws 2.5 mW from a
small area.

The static drop must stay within 2% of the supply on each rail, 14 mV at
0.7 V. The supply is fed over the M9 straps.

.. list-table::
   :header-rows: 1

   * - item
     - figure (estimate)
   * - macros, 28 at 2.5 mW
     - 70 mW
   * - logic, until the workload activity is measured
     - about 30 mW
   * - current at 0.7 V
     - 143 mA
   * - one head RAM (3.6 mA) through about 28 via stacks and its M5 straps
     - 3 mV
   * - M1 and M2 rails between M5 straps
     - under 0.1 mV
   * - M8 between M9 straps
     - under 0.5 mV

The macros set the drop. The estimate leaves more than half of the 14 mV as
margin, which the chip's landing pattern on M9 may use.

Late changes
------------

Two changes go in by ECO on the routed database, cancel wins and close cutoff.
The base layout is prepared for both. The priority select to release path
keeps at least 60 ps of slack, spare gates stand in each bank and at the
ingress reject logic, and ``CONTROL`` bit 0 and reject code 10 are reserved.
The integration notes describe the ECO plan in their section "ECO plan".
