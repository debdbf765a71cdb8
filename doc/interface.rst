Interface specification
=======================

The block ``crs`` holds conditional orders (stop, good-after-time and
market-on-close) and releases each one when its trigger price or its release
time is reached, whichever comes first. This document gives everything that is
visible at the ports and registers. The bench and the reference model are
written from it.

Parameters and identifiers
--------------------------

``NUM_BANKS`` is the number of price banks, 4 to 8. This design has 8, each
a hardened bank of its own (see Bank ports). Each bank owns 32
instruments and 255 order handles.

- An instrument is 8 bits, ``{bank[2:0], index[4:0]}``.
- A handle is 11 bits, ``{bank[2:0], local[7:0]}``. Local handle 255 is never
  allocated.
- A generation is 12 bits. It is returned with the handle. The first
  allocation of a handle after reset carries generation 0, and each later
  allocation of the same handle one more (modulo 4096).
- A bank hands out its free handles in rotation: each add takes the first free
  local handle after the one that the bank allocated last (local handle 0
  first after reset). A handle freed in the last two cycles before the add may
  be passed over, so the add can take a later handle, or get ``FULL`` if it
  was the only free one.
- A tick is 10 us. The current tick follows ``floor(exchange_time / 10000)
  mod 2**32`` one tick at a time, so it lags after a forward jump.

Ports
-----

All functional ports are registered at the boundary. Every output comes from a
flip-flop, except ``req_ready``, which is also forced low while ``rst_n`` is
low (asynchronously).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.05 GHz (0.952 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - add and cancel requests
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - out, in, out
     - 1, 1, 48
     - clk
     - one ack per request, in request order
   * - ``rel0_valid``, ``rel0_ready``, ``rel0_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - releases of the lower half of the banks (0 to 3, the south row)
   * - ``rel1_valid``, ``rel1_ready``, ``rel1_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - releases of the upper half of the banks (4 to 7, the north row)
   * - ``md_valid``, ``md_data``
     - in, in
     - 1, 64
     - clk
     - last-trade prices, one per cycle, no back-pressure
   * - ``exchange_time``
     - in
     - 64
     - clk
     - nanoseconds since midnight
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - reg_clk
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 31, 31
     - clk or reg_clk
     - scan chains (``scan_out`` is 0 until scan insertion). Index ``3b+i``
       is chain ``i`` of bank ``b`` (0 to 23), 24 to 29 are the top's core
       chains and 30 is the register port's chain on ``reg_clk``

A transfer on a valid/ready port happens on a rising ``clk`` edge at which both
valid and ready are high. Once raised, ``ack_valid`` and ``relN_valid`` stay
high with the same data until the transfer. The block never waits for
``req_valid`` before raising ``req_ready``.

Request format
--------------

``req_data[127:126]`` is the opcode: ``01`` add, ``10`` cancel. ``00`` and
``11`` are rejected.

Add:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:126
     - opcode ``01``
   * - 125:124
     - kind: 0 stop, 1 good-after-time, 2 market-on-close, 3 rejected
   * - 123
     - side: 0 buy, 1 sell
   * - 122
     - ``has_price``: the order has a trigger price
   * - 121
     - ``has_time``: the order has a release time
   * - 120:113
     - instrument
   * - 112:81
     - trigger price (unsigned)
   * - 80:49
     - release tick
   * - 48:33
     - quantity
   * - 32
     - reserved, ignored
   * - 31:0
     - client tag

Cancel:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:126
     - opcode ``10``
   * - 125:121
     - ignored
   * - 120:110
     - handle
   * - 109:98
     - generation
   * - 97:32
     - ignored
   * - 31:0
     - client tag

The kind is carried to the release and does not change how the order is
triggered. An order is triggered by price when ``has_price`` is set, by time
when ``has_time`` is set, and by whichever comes first when both are set.

Ack format
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - type: ``01`` add accepted, ``10`` cancel accepted, ``11`` rejected
   * - 45:42
     - reject code (0 when accepted)
   * - 41:31
     - handle (add accepted: the new handle; cancel: the request's handle;
       add rejected, or a rejected opcode: 0)
   * - 30:19
     - generation (as for the handle)
   * - 18:0
     - client tag bits 18:0 of the request

Reject codes, checked in this order:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - ``BAD_OPCODE``
     - opcode ``00`` or ``11``
   * - 2
     - ``BAD_KIND``
     - add with kind 3, or with neither ``has_price`` nor ``has_time``
   * - 3
     - ``BAD_BANK``
     - instrument or handle bank at or above ``NUM_BANKS``, or cancel of
       local handle 255
   * - 4
     - ``BAND_OFF``
     - add with ``has_price`` for an instrument whose band is not enabled
   * - 5
     - ``BAD_PRICE``
     - add with ``has_price`` whose trigger price is not on a level of the band
   * - 6
     - ``BAD_TIME``
     - add with ``has_time`` whose release tick is out of range (see below)
   * - 7
     - ``FULL``
     - add to a bank with no free handle
   * - 8
     - ``NOT_LIVE``
     - cancel of a handle that is free, released or already cancelled
   * - 9
     - ``STALE``
     - cancel whose generation differs from the handle's current one
   * - 10
     - ``CLOSE_CUTOFF``
     - add of kind 2 (market-on-close) while ``CONTROL`` bit 0 is set. Sent
       only by the ECO revision, decided after code 3 and ahead of code 4 (see
       Close cutoff)
   * - 11 to 15
     - reserved
     - never sent

Codes 1 to 3, and 10 in the ECO revision, are decided at the ingress and the
others in the bank. A cancel with a live handle but a stale generation gets
``STALE``. A cancel whose handle is not live gets ``NOT_LIVE`` whatever its
generation.

Release format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:126
     - reason: ``01`` price, ``10`` time
   * - 125:124
     - kind
   * - 123
     - side
   * - 122:115
     - instrument
   * - 114:104
     - handle
   * - 103:92
     - generation
   * - 91:60
     - trigger price (0 when the order has no price)
   * - 59:44
     - quantity
   * - 43:32
     - 0
   * - 31:0
     - client tag

Every accepted add leaves exactly one release, unless it is cancelled with an
accepted cancel. No release follows an accepted cancel. Lane 0 carries the
releases of banks 0 to ``NUM_BANKS/2 - 1`` and lane 1 those of the others. Within one bank,
releases leave in the order that the bank makes them. Between banks a lane
takes in round robin the banks whose next release is waiting at the lane; the
order at the pins is otherwise free.

Market data
-----------

``md_data[63:56]`` is the instrument, ``md_data[55:32]`` is ignored and
``md_data[31:0]`` is the last-trade price. Every cycle with ``md_valid`` high
is taken. A price for an instrument in a bank at or above ``NUM_BANKS`` is
ignored.

Price bands and levels
----------------------

Each instrument has a band: a base price ``B`` (32 bits), a shift ``S`` (0 to
15) and an enable. Level ``k`` (0 to 31) is the price ``B + k * 2**S``.

A stop's trigger price ``P`` must lie on a level: ``P >= B``, ``(P - B) mod
2**S = 0`` and ``(P - B) >> S <= 31``. Otherwise the add is rejected with
``BAD_PRICE``. The computation uses unsigned 33-bit arithmetic, so no price
wraps.

A trade at price ``T`` is mapped without clamping:

- ``below = T < B``; ``above = T > B + 31 * 2**S``
- ``floor = (T - B) >> S`` and ``ceil = (T - B + 2**S - 1) >> S``, when not
  below

A buy stop triggers when the trade is at or above its price: a buy stop at
level ``k`` is crossed by a trade with ``not below`` and ``k <= floor``. A
sell stop triggers when the trade is at or below its price: a sell stop at
level ``k`` is crossed by a trade with ``not above`` and ``k >= ceil`` (or with
``below``, which crosses every sell level).

The bank remembers the last trade of each instrument (none after reset, which
crosses nothing).

Price release
-------------

A trade that crosses levels releases every live order resting on them, with
reason price. Orders of one level leave in the order that they were added.
Levels leave nearest the trade price last: buy levels from level 0 upwards,
sell levels from level 31 downwards. An add whose level is already crossed by
the last trade of its instrument is released at once. The release can transfer
before the add's ack, since they leave on different ports.

An add whose level lies inside a range that an earlier trade crossed, and that
the bank is still draining, waits until that drain ends and is then tested
against the last trade. So an order is released on price only by a trade
that arrives after the order was accepted, or by the last trade before it.

Time release
------------

Let ``d = (release_tick - current_tick) mod 2**32`` when the bank checks the
add, a few cycles before it takes it.

- ``1 <= d < 2**31``: the order waits for its tick (at most 5.96 hours ahead).
- ``d = 0``, or ``d >= 2**32 - 2**20`` (at most 10.5 s in the past): the order
  is due, and is released at once with reason time. The release can
  transfer before the add's ack, since they leave on different ports.
  An add that is also on a level crossed by the last trade leaves with reason
  price.
- other values: rejected with ``BAD_TIME``.

The wheel walks tick ``t`` once the current tick reaches ``t``, and releases
every order whose release tick is ``t``. The current tick only advances, one
tick at a time, so a forward jump of ``exchange_time`` makes the wheel walk
every tick in between, in order. A backward jump is ignored until the time
passes the current tick again. ``exchange_time`` is ignored while the core is
in reset, and is first read at the edge at which the core leaves reset.

A release with reason time leaves within ``64 + 24 * N`` cycles of the start of
its tick, where ``N`` is the number of orders that the wheel releases or moves
to a lower level for that tick, as long as both lanes are ready. After a
forward jump a tick starts when the current tick reaches it, about seven
cycles a tick while the ticks hold no orders (320 ticks took 2,239 cycles in
a simulation of the RTL at ``64275b9``), and the order of the releases of
different ticks is then free: orders cascaded during the catch-up can leave
after orders of later ticks.

Register port
-------------

A four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it sees
``reg_ack``. The block raises ``reg_ack`` when the access is done, with
``reg_rdata`` valid for a read, and holds ``reg_ack``, and ``reg_rdata`` of a
read, until ``reg_req`` falls. The host drops ``reg_req``, and the block then
drops ``reg_ack``. The host raises the next ``reg_req`` only after ``reg_ack``
is low.

Either reset drops ``reg_ack``, even while ``reg_req`` is high, and
``reg_ack`` does not rise while the core initializes. Addresses are byte
addresses of 32-bit words. A read of an unlisted address returns 0, and a
write to it is ignored. An address that is not a multiple of 4 is unlisted.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x43525300 + NUM_BANKS``
   * - ``0x0004``
     - ``CONTROL``
     - R/W
     - bit 0 ``CLOSE_CUTOFF`` in the ECO revision (see Close cutoff), reads 0
       in the base revision. Other bits read 0
   * - ``0x0008``
     - ``STATUS``
     - R, W1C
     - bit 0 band write refused (sticky, cleared by writing 1)
   * - ``0x0010``
     - ``ADDS``
     - R
     - adds accepted
   * - ``0x0014``
     - ``CANCELS``
     - R
     - cancels accepted
   * - ``0x0018``
     - ``REJECTS``
     - R
     - requests rejected
   * - ``0x001C``
     - ``PRICE_RELEASES``
     - R
     - releases with reason price that left the block
   * - ``0x0020``
     - ``TIME_RELEASES``
     - R
     - releases with reason time that left the block
   * - ``0x0024``
     - ``PRICES_DROPPED``
     - R
     - prices that arrived while the core initialized
   * - ``0x0028``
     - ``BAND_REFUSED``
     - R
     - band commits refused
   * - ``0x0100``
     - ``BAND_BASE``
     - R/W
     - staged base price
   * - ``0x0104``
     - ``BAND_COMMIT``
     - R/W
     - bits 15:8 instrument, bit 4 enable, bits 3:0 shift; a write commits
       the staged band. A read returns bits 15:8, 4 and 3:0 of the last
       write, other bits 0

Counters are 32 bits, wrap, and clear with the core reset.

A band is written in two steps. ``BAND_BASE`` loads the staging register, and
a write to ``BAND_COMMIT`` applies the staged base with the written shift and
enable to the named instrument, as one change. Trades and adds between the two
writes see the old band. A commit to an instrument that has resting orders with
a price is refused: the band stays as it was, ``STATUS`` bit 0 is set and
``BAND_REFUSED`` counts. A refused commit is still acknowledged. A commit to
an instrument of a bank at or above ``NUM_BANKS`` is acknowledged and changes
nothing; it is neither refused nor counted. An accepted commit clears the
instrument's last trade, so that no level counts as crossed until the next
trade under the new band.

Close cutoff
~~~~~~~~~~~~

Two revisions of the block are delivered. In the base revision (``crs``)
``CONTROL`` bit 0 reads 0, a write to it is ignored and reject code 10 is never
sent. The ECO revision (``crs_eco``) adds the close cutoff described here. The
rest of this document holds for both.

``CONTROL`` bit 0 is ``CLOSE_CUTOFF``. A write to ``CONTROL`` sets or clears it,
a read returns it, and the core reset clears it. The other bits of ``CONTROL``
read 0 and ignore writes. While the bit is set, an add of kind 2
(market-on-close) that passes the checks for codes 1 to 3 is rejected at the
ingress with code 10, handle 0 and generation 0. It never reaches a bank, so it
takes no handle and is not checked for codes 4 to 9. Adds of kind 0 and 1 and
all cancels, including a cancel of a resting market-on-close order, are handled
as with the bit clear. Market-on-close orders that rest when the bit is set
stay and are released as usual. A code 10 reject counts in ``REJECTS``.

The ingress judges an add with the value that the bit holds when the add
enters its decode stage, in the cycle after the add's transfer unless earlier
requests still wait there. A write changes the bit in the core at least one
``reg_clk`` period plus four ``clk`` periods after ``reg_req`` rises, and
``reg_ack`` rises more than three ``reg_clk`` periods after the change. At the
pins this gives the following, for a write that sets the bit and for one that
clears it.

.. list-table::
   :header-rows: 1

   * - add transferred on the request port
     - judged with
   * - after ``reg_ack`` of the write has risen
     - the new value
   * - before ``reg_req`` of the write rises, with the acks of all earlier
       requests transferred before the add's transfer
     - the old value
   * - at any other time
     - either value

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register front end. Either
may fall or rise at any time. Inside the block each is synchronized to its own
clock in both edges, so the logic enters and leaves reset on a clock edge, two
or three edges after the pin changes. Until then outputs behave as before the
reset, and a transfer in those cycles is a normal transfer. The core clears
its state and then initializes for 300 cycles, during which ``req_ready`` is
low and every price is counted in ``PRICES_DROPPED`` and otherwise ignored.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``reg_clk`` cycles
     - all orders, handles, bands, counters, ``CONTROL``, ``STATUS``,
       ``BAND_BASE`` and ``BAND_COMMIT`` are cleared (the last two read 0);
       ``req_ready``, ``ack_valid``, ``relN_valid`` fall; a pending register
       access is handled as below
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 16 ``clk`` cycles
     - ``reg_ack`` falls and the register front end clears; the core keeps its
       orders and registers, and an access that the core has not yet
       performed is dropped
   * - both
     - the longer of the two
     - both of the above

``req_ready`` is the exception: it falls as soon as ``rst_n`` falls, so that
no request is taken on an edge after the reset starts. A request offered after
``rst_n`` falls is never acknowledged. Acks and releases not transferred
before the core enters reset are lost. Prices sampled at edges ``S - 301`` to
``S - 2``, where ``S`` is the first edge after the reset at which ``req_ready``
is high, are counted in ``PRICES_DROPPED``.

An access pending when ``rst_n`` falls takes effect before the reset, which
then clears it, or after the initialization, or both. One whose ``reg_ack``
rose before the reset dropped it is not performed again. A core reset clears
``CONTROL`` and the bands anyway, so the host sets them again after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - cancel and release of one order at the same time
     - the bank decides, as in Cancel wins. If it selected the order for
       release before the cancel reached the head of its queue, the release
       leaves and the cancel gets ``NOT_LIVE``. If it took the cancel first,
       the cancel is accepted and no release follows. A cancel that waits at
       the head in the cycle of the selection loses in the base revision and
       wins in the cancel-wins revision. Exactly one of the two happens.
   * - price and time release of one order together
     - one release leaves, with the reason of the index that reached the bank
       first; the other is dropped
   * - add to a level that the last trade has crossed
     - accepted, then released at once with reason price
   * - cancel of an order in a level being drained
     - accepted if the order has not left yet, and the order does not leave;
       otherwise ``NOT_LIVE``
   * - cancel with a stale generation
     - ``STALE``, and the order stays
   * - cancel after its handle has been allocated 4,096 more times
     - free: the generation can match a later order of the same handle. With
       rotation and at least 16 free handles that takes 65,536 adds to the
       bank, over 1 ms at one add per 16 cycles
   * - band commit with resting priced orders
     - refused, as above
   * - trade between the two writes of a band
     - uses the old band
   * - release tick due or out of range
     - as in Time release
   * - time jumps
     - as in Time release
   * - add and trade on one instrument that arrive together
     - free: the bank takes the trade either before the add, which is then
       tested against it, or after the add, which it then crosses
   * - requests for one bank faster than it serves them
     - ``req_ready`` falls once that bank's queue (4 requests) is full
   * - ``md_valid`` during reset or initialization
     - ignored, and counted in ``PRICES_DROPPED`` during initialization
   * - market-on-close add and a write of ``CONTROL`` bit 0 close together
     - as in Close cutoff. An add transferred after ``reg_ack`` of the write
       is judged with the new value, one transferred before its ``reg_req``
       with no earlier request waiting with the old value, and any other add
       with either

Cancel wins
~~~~~~~~~~~

Two revisions of the bank are delivered. The base revision (``crs_bank``,
placed in ``crs``) releases an order that it selects for release in the same
cycle as it would take a cancel of that order. The cancel-wins revision
(``crs_bank_eco``, placed in ``crs_eco``) takes the cancel instead. The rest of
this document holds for both.

A bank selects an order for release in one cycle. The walker selects it when
it reads the order's record while it drains the order's level, and the bank's
engine when it takes the order's time release, or a cascade of it, from the
wheel. The engine decides a cancel in the cycle in which it takes the cancel
from the head of the bank's request queue. In the base revision the walker's
read and the wheel's completions go ahead of a waiting request. In the
cancel-wins revision a cancel at the head of the queue holds off the walker's
read of its handle until the engine has taken it, so the drain waits as long
as the cancel does. It holds off the completion of its handle in the same
way while the bank's wheel requests leave room for the cancel's own unlink.
While they do not, the cancel waits for the wheel, and the completion goes
ahead of it as in the base revision, since the wheel's progress can need
later completions of the bank.

.. list-table::
   :header-rows: 1

   * - the cancel reaches the head of the bank's queue
     - base revision
     - cancel-wins revision
   * - and is taken before the cycle of the selection
     - cancel accepted, no release
     - cancel accepted, no release
   * - by the cycle of the selection, and is not yet taken
     - release, cancel gets ``NOT_LIVE``
     - cancel accepted, no release; for a selection by the engine, only
       while the bank's wheel requests leave room for the cancel
   * - after the cycle of the selection
     - release, cancel gets ``NOT_LIVE``
     - release, cancel gets ``NOT_LIVE``

An accepted cancel is acked with type ``10``, code 0 and the request's handle
and generation. A cancel with a stale generation gets ``STALE`` in both
revisions, and the order is released. Exactly one of the release and the
accepted cancel happens.

At the block's pins the change moves the last cancel that wins by one cycle.
The figures below hold for a block that holds this one order and nothing else
in flight (no other request, trade, release or wheel work), with
``ack_ready``, ``rel0_ready`` and ``rel1_ready`` high. ``C`` is the edge at
which the cancel transfers on ``req_valid`` and ``req_ready``.

.. list-table::
   :header-rows: 1

   * - release
     - reference edge
     - release, if it leaves, transfers at
     - cancel accepted, base revision
     - cancel accepted, cancel-wins revision
   * - price
     - ``M``, the edge at which the trade that crosses the order's level
       transfers on ``md_valid``
     - ``R = M + 9``
     - ``C <= M + 1``
     - ``C <= M + 2``
   * - time
     - ``T``, the first edge that samples ``exchange_time`` in the order's
       release tick
     - ``R = T + 23 - ((T - S + n) mod 2)`` for the south row (banks below
       ``NUM_BANKS/2``, banks 0 to 3 in this design), five edges later for
       the north row (the others; with four banks, banks 2 and 3), with
       ``S`` and ``n`` as below
     - ``C <= R - 10``
     - ``C <= R - 9``

Otherwise the order is released at ``R`` and the cancel gets ``NOT_LIVE``.

For the price release, the order's instrument has had a trade since its band
was committed, and that trade crossed none of the order's levels. For the time
release, ``exchange_time`` has been in the tick before the release tick for at
least 300 cycles, so that the wheel has walked it.

The time base compares the time with the next tick boundary at every second
edge, and each tick that it advances moves these edges by one. Its phase is
set at the pins by two figures:

- ``S`` is the first edge after the core reset at which a request can
  transfer (``req_ready`` high just before it). The core leaves reset at edge
  ``S - 302``, and the time base takes its first tick from the
  ``exchange_time`` that this edge samples.
- ``n`` is the release tick minus that first tick. Only its parity matters.

.. list-table::
   :header-rows: 1

   * - ``T - S + n``
     - banks
     - ``R``
     - last cancel accepted, base revision
     - last cancel accepted, cancel-wins revision
   * - odd
     - 0 to 3
     - ``T + 22``
     - ``C = T + 12``
     - ``C = T + 13``
   * - even
     - 0 to 3
     - ``T + 23``
     - ``C = T + 13``
     - ``C = T + 14``
   * - odd
     - 4 to 7
     - ``T + 27``
     - ``C = T + 17``
     - ``C = T + 18``
   * - even
     - 4 to 7
     - ``T + 28``
     - ``C = T + 18``
     - ``C = T + 19``

The level-0 engine stands in the south half of the spine, so the time
release of an order of the north row crosses the band to its bank, through
a flop on each side.

A cancel one edge after the last accepted one gets ``NOT_LIVE``, and the
order is released at ``R``.

Bank ports
----------

The price bank ``crs_bank`` is hardened as a level of its own and placed eight
times in the block, as ``g_bank[b].u_bank`` for ``b`` = 0 to 7. Its ports are
not visible at the block's pins, but the bank is signed off alone and
checked where it stands by the block's bench, so they are specified here. The
bank has no parameter. Every port is on the rising edge of ``clk``.

Every input but ``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` is
sampled by a flop next to its pin at every edge. Every output but
``link_rdata`` is driven by a flop. Below, an output that rises at edge E is
high in the cycle that edge E starts, and an input sampled at edge E is the
value that the pin holds just before edge E.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - at the pin
     - description
   * - ``clk``
     - in
     - 1
     - clock
     - core clock, to the bank's clock gate at the pin
   * - ``rst_n``
     - in
     - 1
     - registered
     - the block's synchronized core reset, active low
   * - ``bank_id``
     - in
     - 3
     - registered
     - the bank's number, tied to ``b`` in the block
   * - ``wake``
     - in
     - 1
     - registered
     - clock gate enable from the block
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - chain ends
     - scan chains (``scan_out`` is 0 until scan insertion)
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 128
     - registered, flop, registered
     - requests for this bank, in the request format
   * - ``ack_valid``, ``ack_data``, ``ack_credit``
     - out, out, in
     - 1, 48, 1
     - flop, flop, registered
     - acks, in the ack format, on one credit
   * - ``md_valid``, ``md_data``
     - in
     - 1, 40
     - registered
     - last-trade prices, ``md_data`` = ``{instrument[7:0], price[31:0]}``
   * - ``rel_valid``, ``rel_data``, ``rel_credit``
     - out, out, in
     - 1, 128, 1
     - flop, flop, registered
     - releases, in the release format, on one credit
   * - ``current_tick``
     - in
     - 32
     - registered
     - the wheel's current tick
   * - ``wheel_req_valid``, ``wheel_req``, ``wheel_req_credit``
     - out, out, in
     - 1, 42, 1
     - flop, flop, registered
     - wheel requests, on one credit (re-inserts aside)
   * - ``wheel_cpl_valid``, ``wheel_cpl``, ``wheel_cpl_pop``
     - in, in, out
     - 1, 10, 1
     - registered, registered, flop
     - wheel completions, on eight credits held by the crossbar
   * - ``link_ce``, ``link_we``, ``link_keep``, ``link_addr``, ``link_wdata``
     - in
     - 1, 1, 2, 8, 32
     - registered
     - the crossbar's access to the bank's wheel-link RAM
   * - ``link_rdata``
     - out
     - 32
     - from the RAM
     - the wheel-link RAM's read data, not registered
   * - ``band_valid``, ``band_write``
     - in
     - 1, 42
     - registered
     - band write, ``band_write`` = ``{index[4:0], base[31:0], shift[3:0],
       enable}``
   * - ``band_done``, ``band_refused``
     - out
     - 1, 1
     - flop
     - answer to a band write
   * - ``init_done``
     - out
     - 1
     - flop
     - the bank has finished its initialization

The bank has 314 input and 261 output pins, scan included.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - values
   * - ``wheel_req`` op
     - 41
     - 0 insert, 1 unlink
   * - ``wheel_req`` reinsert
     - 40
     - 1 for an insert that answers a ``WHEEL_CASCADE``
   * - ``wheel_req`` local handle
     - 39:32
     -
   * - ``wheel_req`` release tick
     - 31:0
     - insert only
   * - ``wheel_cpl`` kind
     - 9:8
     - 0 unlinked, 1 not linked, 2 time release, 3 cascade
   * - ``wheel_cpl`` local handle
     - 7:0
     -

Reset and identity
~~~~~~~~~~~~~~~~~~

The bank samples ``rst_n`` at its pin and resets at the next edge, one edge
after the rest of the block. From then until ``init_done`` rises the bank
clears its head RAM and writes every record, which takes 256 cycles.
``init_done`` stays high until the next reset. In reset ``req_ready``,
``ack_valid``, ``rel_valid``, ``wheel_req_valid``, ``wheel_cpl_pop``,
``band_done`` and ``band_refused`` are low, and the bank holds one credit on
each of its three credit channels. ``bank_id`` must hold its value from before
reset ends.

``wake`` must be high in every cycle in which the block drives one of these
to the bank's pins: ``req_valid`` while ``req_ready`` is high, ``md_valid``
with an instrument of this bank, ``band_valid``, ``wheel_cpl_valid``,
``ack_credit``, ``rel_credit`` or ``wheel_req_credit``. The bank's own state
keeps its clock running otherwise. ``wake`` may be high in any other cycle,
which costs only power.

Requests
~~~~~~~~

A request transfers on each edge at which ``req_valid`` and ``req_ready``
are both high at the pins, and at no other edge. ``req_ready`` is high only
while the bank's 4-entry request queue has room for one more request beyond
the one that its input register may hold. Requests are acked in the order of
their transfers, one ack each, and the bank treats every request as the
interface specification does once the ingress has passed it (reject codes 4
to 9).

Credit channels
~~~~~~~~~~~~~~~

Acks, releases and wheel requests leave the bank on credits. The receiver
(the ack merge, the egress lane, the wheel front stage) holds one entry for
each bank. Each channel obeys these rules:

- Out of reset the bank holds one credit.
- The bank sends one transfer by raising its valid for exactly one cycle,
  with the data in that cycle, and only while it holds a credit. The transfer
  spends the credit. The receiver takes every such transfer at the edge at
  which it samples the valid high.
- The receiver returns the credit by raising the channel's ``*_credit`` for
  exactly one cycle, at the earliest in the cycle in which the bank's entry
  drains, so the entry is empty again before the next transfer can reach it.
  It returns one credit for each transfer, and never a credit that the bank
  holds already.
- A credit that the bank samples at edge E can be spent by a valid that
  rises at edge E + 2 at the earliest.

So the number of transfers sent less the credits returned is always 0 or 1,
and a valid is never high in two successive cycles on the ack or release
channel.

A re-insert (``wheel_req`` with reinsert set) is sent without a credit and
does not spend one. The bank sends it only in answer to a ``WHEEL_CASCADE``,
and the crossbar takes it at once, because it keeps room for two re-inserts
of each bank before it sends a cascade. A re-insert and a credited request
share the output register, so at most one of them leaves in a cycle, and the
re-insert goes first.

The bank sends a wheel unlink for each accepted cancel of a timed order and
for each timed order that it releases by price. The walker does not wait for
room for the second kind. It marks the handle, and the bank sends the marked
handles' unlinks one at a time, lowest local handle first, while its wheel
request queue holds at most one request. Each such handle stays retiring
until its answer has come, so after a burst of price releases the handles
come back to the pool at the rate at which the wheel carries out the
unlinks.

Completions
~~~~~~~~~~~

The crossbar holds eight credits for each bank, one for each entry of the
bank's completion FIFO, and starts with all eight after reset. It sends a
completion by raising ``wheel_cpl_valid`` for one cycle with ``wheel_cpl``,
only while it holds a credit, and spends one. The bank takes every
completion. It raises ``wheel_cpl_pop`` for one cycle for each completion
that it takes out of its FIFO, which returns one credit, and may do so in
successive cycles. The bank takes completions out ahead of its requests and
walks, and answers a ``WHEEL_CASCADE`` (re-insert, release or drop) before it
takes out the next completion. For a cascade of a live order it raises
``wheel_cpl_pop`` in the cycle in which its answer is decided, and a
re-insert, if any, leaves on ``wheel_req`` in that same cycle. A re-insert
never leaves without that pop, so the crossbar's room for re-inserts counts
the cascades not yet popped and the re-inserts that it holds.

Market data and time
~~~~~~~~~~~~~~~~~~~~

A price is taken at every edge at which ``md_valid`` is high. The bank acts on
it only when ``md_data[39:37]`` equals ``bank_id``, and uses
``md_data[36:32]`` as the instrument's index in the bank and
``md_data[31:0]`` as the price. ``current_tick`` is sampled at every edge,
and the bank checks the release tick of an add against the value that it
sampled last.

Link RAM port
~~~~~~~~~~~~~

The crossbar owns the port of the bank's wheel-link RAM (256 words of 32
bits, single port, no write mask). An access that the bank samples at edge E
(``link_ce`` high) is performed by the RAM at edge E + 1. A write
(``link_we`` high) with ``link_keep`` at 0 replaces the whole word at
``link_addr`` with ``link_wdata``. A read returns the word on ``link_rdata``
after the RAM's clock to output following edge E + 1, and the crossbar
samples it at edge E + 2. A read returns the value of the last write to that
address performed before it. ``link_rdata`` is specified only in the cycle
after a read is performed. The bank never accesses this RAM itself.

A write with ``link_keep`` other than 0 is a field update. Bit 1 keeps the
word's previous pointer (bits 31:21) and bit 0 its next pointer (bits
20:10). The bank reads the word at edge E + 1 and writes it at edge E + 2
with each field that is not kept taken from ``link_wdata``, and the level
and slot (bits 9:0) kept as well. The crossbar must not set ``link_ce`` in
the cycle after it sends a field update, so that the bank samples no access
at edge E + 1. ``link_keep`` is ignored for reads, and ``link_rdata`` is not
specified in the cycle after the update's read.

Band writes
~~~~~~~~~~~

A band write is one cycle of ``band_valid`` with ``band_write``, and the block
sends the next one only after the answer to the last. For a band write
sampled at edge E after ``init_done`` has risen, ``band_done`` rises for one
cycle at edge E + 2, with ``band_refused`` high in the same cycle if the
instrument has resting priced orders, in which case the band stays as it was.
A band write sampled during initialization is answered in the same way at the
edge after ``init_done`` rises, or at edge E + 2 if that is later.
