Design plan
===========

The block ``crs`` holds stop, good-after-time and market-on-close orders and
releases each one when its trigger price or its release time is reached,
whichever comes first. It is one flat level in ASAP7, clocked at 1.05 GHz
(0.952 ns). Its behaviour at the ports and registers is given in the interface
specification. This document says how the block produces that behaviour, and
how it is clocked, tested, placed and powered.

The block is built around two indexes of the same orders:

- Four price banks (``NUM_BANKS`` = 4). Each bank owns 32 instruments and 255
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
Releases leave on two lanes, lane 0 for banks 0 and 1 and lane 1 for banks 2
and 3, and acks leave in request order.

At four banks the block has 16 SRAM macros (three per bank and four in the
wheel) and 109,330 synthesized cells with 25,753 flops (runs/003). The sizing
parameter allows 4 to 8 banks. Eight banks would give 210,385 cells, about
twice what sign-off fits in one level on this machine, so the block is built
at the smallest size. Its cost is the request rate, which misses its goal (see
Throughput).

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
   sends ``WHEEL_UNLINK`` to the wheel.

Time release
   The wheel advances the current tick one tick at a time and sweeps the slot
   of that tick at each level whose lower bytes have just wrapped to zero. A
   sweep takes the head of the slot list one order at a time and hands it to
   its bank with ``WHEEL_TIME_RELEASE`` (level 0) or ``WHEEL_CASCADE``
   (levels 1 to 3). The bank reads the record, unlinks a priced order from its
   price list, and releases it with reason time. A cascaded order is sent back
   by the bank as a re-insert, which lands at a lower level.

Egress and acks
   Each bank has one release register, loaded by its walker or its engine.
   Lane 0 takes banks 0 to ``NUM_BANKS/2 - 1`` (0 and 1) and lane 1 the others
   (2 and 3), round robin among the banks that have a release. The ingress
   records the source of every accepted request in the order FIFO, and the ack
   merge takes each ack from the FIFO of the source that the order FIFO names
   next.

Register port
   The register front end runs on ``reg_clk`` and passes each access to the
   register file on ``clk`` by a four-phase handshake. Band commits go from the
   register file to the owning bank, which answers within 8 cycles. An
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
on ``clk``. A valid/ready channel transfers on an edge where both are high. A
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
completion never waits for a wheel request. Requests of one bank are carried
out in the order that they were sent, per handle.

Cascade. The release tick of an order is kept only in its record, which
belongs to the bank. When the wheel empties a slot of level 1 to 3 it takes
each order out (its link word points to itself) and sends ``WHEEL_CASCADE``.
The bank reads the record and answers with an ``INSERT`` whose ``reinsert``
bit is set, or releases the order at once with reason time if it is due by
then. A ``WHEEL_CASCADE`` for a handle that is retiring counts exactly as a
dropped ``WHEEL_TIME_RELEASE``: the handle is freed once the ``NOT_LINKED``
answer to its unlink has also arrived, in either order. The crossbar always
accepts a re-insert, whatever ``wheel_req_ready`` says, and the bank sends it
only in answer to a cascade, from a register of its own that goes ahead of
its queued wheel requests. The bank answers a cascade (re-insert, release or
drop) before it takes its next completion out of the FIFO. The crossbar keeps
two re-insert entries per bank and holds back the next cascade to a bank until
it has room for that bank's re-inserts, so the re-inserts never wait and a
completion never waits for a request. An insert that is due against the last
tick whose sweeps have started is released at once with
``WHEEL_TIME_RELEASE``.

Link RAM of bank ``b``: the RAM stands inside ``crs_bank`` for the floorplan,
but the crossbar owns its port: ``link_ce``, ``link_we``, ``link_addr`` (8),
``link_wdata`` (32) in, ``link_rdata`` (32) out, straight to and from the
macro. The port registers that drive these stand in the crossbar, and the
crossbar registers ``link_rdata`` on its side. Read data appears at the macro
one cycle after the access, and the macro is on the bank's free clock.

Bank ``b`` to egress: ``rel_valid``, ``rel_ready``, ``rel_data`` (128 bits)
from the bank's release register. Lane 0 takes banks 0 to ``NUM_BANKS/2 - 1``
and lane 1 the others, round robin, through an output skid register.

Initialization: each bank clears its head RAM (64 rows of 255s) and writes
every record with generation 4095, so that the first allocation gives 0. The
crossbar writes every link word to point to itself, and the wheel clears its
four slot RAMs (256 words of null head and tail). Each raises
``init_done``. The ingress holds ``req_ready`` low until all are done and
``INIT_CYCLES`` have passed since reset.

Clock gating. Each bank has one ``crs_clock_gate`` (test enable on
``scan_en``). The bank's input registers (request queue write port, market
data register, completion FIFO write port, band write register) and its link
RAM run on the free clock. Everything else in the bank runs on the gated
clock. The enable is decoded from flops only, the input registers' valid bits
and the busy flags of the bank's units, so the latch in the gate has it half
a cycle early.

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

Flops per bank (5,128 in all in runs/003, most of them in the first three
items):

- Band table of 32 entries, each a base price (32 bits), a shift (4) and an
  enable (1,442 flops).
- Handle state of 255 entries, four bits each: live, skip (a cancelled order
  in a list that the walker drains), unlink (a wheel unlink awaits its answer)
  and time (toggled by the ``WHEEL_NOT_LINKED`` answer and by the dropped time
  release or cascade). A handle is free when no bit is set (1,130 flops).
- Trigger state (829 flops). For each instrument side, the last trade as a
  count of crossed levels (a buy count n crosses the levels below n, a sell
  count n the top n levels), and the mark up to which trades have crossed,
  with a pending flag while the walker has not reached it.
- Count of resting priced orders per instrument, for the band commit.
- Allocator registers for the last allocated local handle and the prepared
  candidate.

The head row is not cached. The walker and the engine each change the row by
a read followed in the next cycle by a write of the same row, as a locked
sequence on the head RAM, so the row is always current in the RAM.

The allocator keeps the next free handle ready so that an add never waits for
a search. The search over 255 handles is split into two steps, the first free
handle in each group of 16 and then the first group after the last allocated
handle, wrapping. The candidate lags the handle state by two cycles, and the
next allocation waits two cycles after an allocation or a handle going live.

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
     - 1 read in the front stage, reads and writes of the neighbours, 1 write
       of itself
     - 1 read and 1 write at one end of the list, 1 write at both
   * - price release in a walk
     - 1 read per level scanned, 1 read and 1 write per level drained
     - 1 read
     - wheel unlink sent to the wheel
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
- bank input register, after transport across the die (edge 1)
- band lookup and subtraction of the base
- shift to floor and ceiling levels with the band flags, then the trigger
  state update and the registered walk request
- head RAM read of the instrument side's row
- per group of eight levels, the first crossed non-empty level and its head,
  registered from the RAM output
- choice of the group, and record RAM read of that head
- release register in the bank, loaded from the record RAM output
- lane output register, ``relN_valid`` high

The limit is 9 cycles. The latency run of the bench
(``+test=latency``) measures 8 edges in five of its six cases and 9 in the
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
slack. It has not yet been measured on its own. The worst path of the whole
routed block had +28.1 ps at the slow corner (runs/013).

Wheel engines
~~~~~~~~~~~~~

The wheel has one engine per level, and each engine owns its slot RAM. A
front stage per bank takes that bank's requests in order and, for an unlink,
reads the element's link word to find its level. A dispatcher places each
operation in the queue of its level's engine. The engines reach the link RAMs
through one arbiter per bank's link RAM port, with fixed priority to the lower
levels.

Each engine carries out one list operation at a time. An insert writes the
new element, then reads and rewrites the old tail, then the slot word. An
unlink reads both neighbours and rewrites them, rewrites the slot word if the
element was at an end, and points the element to itself. A slot word is read
only when the element is at exactly one end of its list, because at both ends
the slot simply becomes empty.

The link RAM of a bank sits in the bank's cluster, while the crossbar that
drives its port sits at the die centre. The port registers are in the
crossbar, the access reaches the macro a cycle later, and the read data is
registered back in the crossbar in the cycle after the access. A read
therefore returns three edges after its grant.

Single writer per level
~~~~~~~~~~~~~~~~~~~~~~~

The wheel has no table of operations in flight and no forwarding across the
bank array. Neither is needed, because a slot list never leaves its level:

- The slot words of a level and the link words of every element in that
  level's lists are written only by that level's engine.
- The engine finishes one operation before it starts the next, and its
  accesses reach a RAM port in the order in which it issues them. So two
  unlinks of neighbours in one list run one after the other and the second
  reads what the first wrote. No forwarding is needed.
- The front stage reads an unlink's link word before the operation reaches
  its engine. If a later write to that handle reaches the bank's link RAM
  port in the meantime, the copy is marked stale, and the engine reads the
  word again before it uses it.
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
(``+test=wrap``) fills all four banks (1,020 orders) into one level-2 slot and
cascades them through levels 1 and 0 at the wrap to tick 0x10000. The last
release left 4,578 cycles after the wrap tick began, and the latest release
relative to its own bound left 88 cycles inside it.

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
mixes below. Acks and both lanes are ready in every cycle, and each bank
starts with about half of its handles live, so no add is refused with
``FULL``.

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
     - 0.565 (``+test=workload``), missed
   * - ``drain_cycles_per_order``
     - at most 8
     - cycles from the crossing trade to the last release of the drain,
       divided by the orders that one bank releases
     - 4.578 (``+test=drain``)
   * - ``tick_to_release_cycles``
     - at most 9
     - edges from the edge that samples ``md_valid`` to the first edge with
       ``relN_valid`` high, bank idle, one order on the crossed level
     - 9, worst of six cases (``+test=latency``)

Mix for ``requests_per_cycle``:

- One request every cycle, to the banks in turn.
- Adds and cancels alternate. Every add has a trigger price that no trade of
  the run crosses. Half of the adds also carry a release time, spread evenly
  over the four wheel levels.
- Each cancel names a live order of its bank.
- One price per cycle, over all instruments, crossing no resting order.

Mix for ``drain_cycles_per_order``:

- Every bank holds the same number of orders on levels that one trade crosses,
  and half of those orders also carry a release time.
- One trade per instrument crosses them in every bank at once, and no request
  is offered during the drain.

The request goal of one per cycle was set for eight banks, each taking one
request per eight cycles. A bank does take about one request per eight
cycles, mainly because its engine runs one operation at a time over
single-port RAMs and a request costs about five record RAM accesses. With
four banks the block can therefore accept only about 0.5 requests per cycle,
and the workload run measured 0.565. Eight banks would be needed to reach
1.0, and they do not fit sign-off on this machine (see Cells and bank count).

The drain uses one record read per order, and a bank releases an order in
about 4.6 cycles. By estimate the requests of one bank take about five of
every 8 cycles of its record RAM port and a drain about two more, so both mixes
can run at once.

A burst to one bank or one wheel level is served at that resource's rate, and
``req_ready`` falls when the target queue is full. The market-data port has no
ready, so every price is taken in the cycle in which it arrives. It updates the
trigger state in flops and never waits for a RAM.

Cells and bank count
--------------------

The first synthesis counted one bank and then the block (runs/003):

.. list-table::
   :header-rows: 1

   * - design
     - cells
     - flops
     - clock gates
     - area (um2, with SRAMs)
   * - one bank
     - 23,495
     - 5,128
     - 193
     - 6,518
   * - block, four banks
     - 109,330
     - 25,753
     - 993
     - 30,259
   * - block, eight banks
     - 210,385
     - 48,097
     - 1,842
     - 57,604

A bank adds about 25,300 cells to the block, against 10,000 in the first
estimate, and the units outside the banks about 8,300. Sign-off fits about
110,000 synthesized cells in one level on this machine, so ``NUM_BANKS`` is 4,
the lowest value of its range. The placed count stays above the 85,000 that
the plan aimed for: 117,186 cells after placement in run 005, before the
clock tree and hold cells.

Wide registers with an enable (band table, trigger state, queue entries) are
clock gated by synthesis from 16 bits up, instead of taking a hold
multiplexer on each scan flop. The fakeram inputs need 50 ps of hold at every
corner, so the SRAM clock pins hang on the register tree, each on a leaf
buffer of its own beside the nearest register leaf. The routed layout of
run 013 added 4,626 hold cells at repair after the clock tree and 294 at
global route: 3,079 on scan links, 817 on register data inputs, 264 on SRAM
inputs and 467 before logic gates (a cell is counted under each kind of end
it pads).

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

The core clock enters on the south edge, in the middle third, and is
distributed by a buffer tree. It feeds one clock gate per bank
(``crs_clock_gate``, test enable on ``scan_en``), the clock gates that
synthesis infers, and the ungated logic. The tree builder places the bank
gates by their loads, and moving them to the die centre beforehand gave the
same tree (runs/012). The head and record RAMs of a bank are on its gated
clock and its link RAM on its free clock. Each SRAM clock pin is taken off
before the tree is built and then gets a leaf buffer of its own, fed by the
net that feeds the nearest register leaf behind the same driver, so that it
is clocked like the registers around it.

The tree is built with buffers only, a skew bound of 25 ps and a sink slew
bound of 50 ps, which are the flow's own targets and not the specification's. In
run 013 the tree of ``clk`` has 2,228 buffers and 16 SRAM leaf buffers in 10
levels. On extracted wires its registers are reached between 315.9 and
400.1 ps at the slow corner, and the worst clock pin slew is 52.2 ps at the
typical corner.

``reg_clk`` enters on the north edge and drives only the register front end,
which sits in the centre band below the north pins (13 buffers in 3 levels in
run 013).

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

The estimate assumes about 1 ps per um of buffered wire at the slow corner (estimate).

.. list-table::
   :header-rows: 1

   * - path
     - length
     - plan
   * - market data and requests, west register to every bank input register
     - up to 290 um
     - a whole cycle of transport (edge 0 to 1)
   * - bank release register to lane register, with the round-robin select
     - up to 290 um
     - a whole cycle
   * - crossbar port registers to a link RAM, and its read data back to the
       crossbar
     - up to 150 um
     - a whole cycle each way
   * - head RAM output to priority select
     - inside the bank
     - split over two cycles as above
   * - bank logic to the record RAM address, across the bank channel
     - up to 83 um
     - closed by timing repair at placement (-97.8 ps before it in run 011)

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
     - as built
   * - chains
     - 24: chains 0 to 22 on ``clk``, chain 23 on ``reg_clk``
   * - length
     - at most 1,800 flops; about 1,100 on each core chain and 95 on the
       ``reg_clk`` chain (runs/005)
   * - order
     - stitched by location after global placement, each core chain one
       horizontal strip of equal count, walked along x
   * - links
     - every link inverts, because the scan flop (``SDFH``) has only QN and
       SI takes the previous flop's QN
   * - clock gates
     - the four bank gates and the 989 that synthesis infers, all with test
       enable on ``scan_en`` (runs/011)
   * - resets in test
     - ``test_mode`` bypasses both reset synchronizers
   * - shift
     - 10 ns on both clocks, scan ports at 2.0 ns in and out

Synthesis ties the test enable of the clock gates that it infers low. The
scan stage moves each of them to ``scan_en``, or their registers would get no
clock in shift and the chains through them would stop (runs/008). No chain
crosses between the two clocks, so no lock-up latch is needed. Chains are not
bound to banks, because a bank of 5,100 flops would need three chains. A
chain does not end on the first stage of a synchronizer. ``scan_en`` reaches
about 26,700 loads and has its own buffer tree of 1,164 buffers in 3 levels,
at most 24 loads each (runs/011).

Floorplan
---------

The data flow sets the floorplan. Requests and prices enter on the west edge,
the banks stand in two rows, the crossbar and the wheel engines sit in the
centre band, and releases and acks leave on the east edge.

Outline
~~~~~~~

The outline is 1.6:1 and is fixed at RTL freeze from 58% utilization of the
area that macros and halos leave free in the core. The floorplan script
derives it from the synthesized netlist. The figures below are those of run
011, whose outline the routed layout of run 013 uses.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 4 head RAMs, 33.25 x 46.8
     - 6,224
   * - 4 record RAMs, 16.72 x 84.0
     - 5,618
   * - 8 RAMs of 256x32 (4 link, 4 slot), 8.36 x 42.0
     - 2,809
   * - halos, 4 um, counted as the area that they cover
     - 6,291
   * - scan-inserted cells (each flop at its scan twin's area)
     - 17,767
   * - free area for 58% (17,767 / 0.58)
     - 30,633
   * - core target
     - 51,575
   * - core, rounded to rows and sites
     - 287.9 um x 179.0 um
   * - die, with four rows (1.08 um) around the core
     - 290.1 um x 181.2 um (1.601:1)

The halo area is the union of the 4 um halos clipped to the core, less the
macros, so each edge counts once whether it meets the core edge or a
neighbour's halo. The channel widths move the halos a little, so the script
measures them on the layout of each trial outline until the outline settles.
With the macros placed, the free area is 30,600 um2 and the utilization 58.06%.

Macro placement
~~~~~~~~~~~~~~~

At four banks the die is only about 180 um tall. Two 84 um record RAMs facing
each other across the middle would leave about 4 um between their halos, so
the two rows are staggered.

- The south row holds banks 0 and 1, west to east. Each bank is its record
  RAM (MY, pins east), its channel, and its head RAM (R0, pins west). The
  link RAM stands on the channel end of the head RAM, 0.5 um above it, with
  its pins toward the channel.
- Between bank 0's head RAM and bank 1's record RAM stand the slot RAMs of
  levels 0 and 1, stacked (MY, pins east), and the 12 um wheel channel that
  they face.
- The north row is the south row turned 180 degrees about the die centre,
  with banks 2 and 3 still west to east and the slot RAMs of levels 2 and 3.
  The turn swaps R0 and MY.

The macro pins are on M4 along one vertical edge, so macros are placed R0 or
MY and never rotated. The bank channels take the width that the row leaves,
about 83 um each. Every tall macro (a record RAM, a slot pair or a link RAM
stack) faces a low head RAM or a channel across the centre band. The
narrowest gap across the band is between a record RAM and a head RAM, 48.0 um
in run 011 (46.7 um in the smaller outline of run 004). The placement script
finds the macros by instance name and computes their positions from the
outline, so they follow the outline when it changes.

A channel narrower than 30 um would get a soft blockage of 10 um across its
mouth, because the head RAM's pins need about 15 um of M5 and M7 tracks to
leave. At four banks no channel is that narrow and there are no blockages. In
run 004 the blockages cut 10 um strips across the middle of the die.

Centre band
~~~~~~~~~~~

The band between the rows carries the data flow from the ingress at the west
end, through the crossbar and the wheel engines in the middle, to the egress
and ack merge at the east end. The register front end sits at the north side
of the band, below the north pins. The bank logic fills its channel and the
band beside it. Trial global routing of run 007 converged with no overflow,
and its tightest spot lay over bank 2's record RAM next to the slot pairs.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span in run 011 (die y)
   * - west
     - requests, market data
     - 195
     - M4, M6
     - 89.2 to 129.2 um, between the record RAM of bank 0 and the head RAM of
       bank 2
   * - east
     - acks, releases
     - 310
     - M4, M6
     - 52.0 to 92.0 um, between the head RAM of bank 1 and the record RAM of
       bank 3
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

The west and east spans lie between the macros at that edge and their halos,
because M4 is blocked over the macros. Pins stand on every second track of
each layer (0.096 um on M4, 0.128 um on M6), which gives about 730 places in a
40 um span, well above the 310 of the east edge. Should a span ever hold
fewer places than its edge has pins, the script puts the highest bits of
``req_data`` or ``ack_data`` on M6 over the macros beside the span. Signals
route on M1 to M7, and M8 and M9 carry only the supply.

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
   * - M7
     - vertical
     - straps between M6 and M8
     - 0.544
     - 10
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

Each layer from M5 up joins only the next one, with V6 and V7 cuts on a
78 nm pitch and V8 cuts on 114 nm. A first grid left M7 to signals and
joined M5 to M8 and M6 to M9 by via stacks; their landing pads on M6 and M7
were 1.6 um wide against the 0.64 um that those layers allow, and sign-off
DRC failed on them (runs/014). The M7 straps take about 13% of the M7
tracks. The SRAMs get the denser M5 straps because each draws 2.5 mW from a
small area. The SRAM grid is split by orientation, with a halo only on the
pin edge (west for R0, east for MY). A halo on every side cut the straps of
the neighbour where macros stand 0.5 um apart, and left M4 bars of the link
and slot RAMs unjoined (runs/002).

The static drop must stay within 2% of the supply on each rail, 12.6 mV at
0.63 V at the slow corner. The supply is fed over the M9 straps. The router's
grid analysis on the placed layout of run 005, with 2.5 mW on each of the 16
SRAMs and the cells at default activity (63 mW in all), gave the estimates
below. Sign-off measured the drop on the routed layout of run 016 with the
workload's activity (116.3 mW at the typical corner): 0.93% on VDD and 0.87%
on VSS, at the slot RAM of wheel level 2. The SRAMs' share is an estimate.

.. list-table::
   :header-rows: 1

   * - rail
     - drop (estimate, run 005)
   * - VDD
     - 5.9 mV (0.94%)
   * - VSS
     - 8.1 mV (1.29%)

Late changes
------------

Two changes go in by ECO on the routed database, cancel wins and close cutoff.
The base layout is prepared for both. The priority select to release path
should keep at least 60 ps of slack; in run 016 the selection keeps 102.9 ps
and the release load 153.4 ps, while the head row read into the find-first
registers has 48.1 ps, so the compare belongs after those registers. Spare
gates stand in each bank and at the ingress reject logic, and ``CONTROL``
bit 0 and reject code 10 are reserved.
The integration notes describe the ECO plan in their section "ECO plan".
