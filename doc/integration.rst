Integration notes
=================

The block ``crs`` is delivered as one hard macro for the order-entry ASIC,
which holds four of them, one per market segment. Its ports, formats, codes
and registers are given in the interface specification, and its floorplan and
clocking in the design plan. These notes cover what the chip team needs to
place, connect, time and power it, and how the two late changes will arrive.

The block has four price banks and 16 SRAM macros. Its outline is derived
from the synthesized netlist at 58% utilization and is fixed at RTL freeze.
The current layout (runs/013) is 290.1 um by 181.2 um (1.6:1).

Releases leave on two lanes by halves of the banks. ``rel0_*`` carries the
releases of banks 0 and 1 (instruments 0 to 63), and ``rel1_*`` those of
banks 2 and 3 (instruments 64 to 127). A lane that is held off stalls only
its own banks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - functional mode
     - shift mode
   * - ``clk``
     - south
     - 0.952 ns (1.05 GHz)
     - 10 ns
   * - ``reg_clk``
     - north
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns

The two clocks need no phase relation. Their only crossing is the register
port handshake inside the block, through two-flop synchronizers. Port budgets
count from the mean clock arrival at the port registers, which the timing views
give for each corner, and the chip tree must be balanced to that arrival. In
the current layout the registers of ``clk`` are reached 315.9 to 400.1 ps
after the pin at the slow corner and 176.3 to 230.0 ps at the fast corner, on
extracted wires with the 5% derates (runs/013).

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 10 ns and
each scan chain stays in one clock domain. ``scan_en`` and ``test_mode`` are 0
in functional use.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register front end. Both are
active low and may be asserted and released asynchronously. Inside the block
both edges of each are synchronized to their clock, so the logic enters and
leaves reset two or three edges after the pin moves. The one exception is
``req_ready``, which is forced low while the ``rst_n`` pin is low, without a
clock. It can therefore fall at any point of the cycle in which ``rst_n`` falls,
and the chip's request sender must treat that cycle's transfer as not taken.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 16 ``clk`` cycles

Both clocks must run during either reset. After ``rst_n`` the core initializes
for 300 ``clk`` cycles, and ``req_ready`` and ``reg_ack`` stay low until it is
done. Prices that arrive in that time are counted as dropped. In shift mode
``test_mode`` takes both resets past their synchronizers, and both reset pins
should be held high while the chains shift.

Port timing
-----------

Every functional port is registered at the boundary, and every output comes
from a flop except ``req_ready``. The chip must meet the external delays below,
which are measured from the clock at the block's port registers. Each port is
characterized with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - external delay (ns)
   * - ``req_valid``, ``req_data``
     - in
     - ``clk``
     - 0.380
   * - ``req_ready``
     - out
     - ``clk``
     - 0.380
   * - ``md_valid``, ``md_data``
     - in
     - ``clk``
     - 0.475
   * - ``exchange_time``
     - in
     - ``clk``
     - 0.340
   * - ``ack_ready``
     - in
     - ``clk``
     - 0.380
   * - ``ack_valid``, ``ack_data``
     - out
     - ``clk``
     - 0.380
   * - ``rel0_ready``, ``rel1_ready``
     - in
     - ``clk``
     - 0.430
   * - ``rel0_valid``, ``rel0_data``, ``rel1_valid``, ``rel1_data``
     - out
     - ``clk``
     - 0.430
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 2.0
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 2.0
   * - ``scan_in``, ``scan_out`` (shift mode)
     - in, out
     - ``clk``, chain 23 on ``reg_clk``
     - 2.0

The path from the ``rst_n`` pin to ``req_ready`` is bounded to one ``clk``
period. ``exchange_time`` is sampled on ``clk`` and must move monotonically in
nanoseconds, but it need not be synchronous to anything else.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span
   * - west
     - requests, market data
     - M4, M6
     - between the macros at that edge, y 89.2 to 129.2 um
   * - east
     - acks, releases
     - M4, M6
     - between the macros at that edge, y 52.0 to 92.0 um
   * - north
     - register port, ``exchange_time``
     - M5, M7
     - the middle third of the edge
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M5, M7
     - the middle third of the edge

The spans are those of the current outline, and the pins stand on every
second track of their layers. The block uses M1 to M7 for its signals and M8
and M9 for its supply, so the chip can route over it only on M8 and M9,
between the supply straps.

Supply
------

``VDD`` and ``VSS`` are pins on M8 (horizontal) and M9 (vertical) straps,
1.6 um wide, one pair every 20 um, over the whole block. The chip grid lands on
the M9 straps. The block's static drop of 2% of the supply per rail is computed with
the supply fed over those straps, so any drop in the chip grid up to them adds
to the block's and belongs to the chip's budget. Landing on each M9 strap at least
every 50 um keeps the part along the strap under 2 mV (estimate).

The block draws about 63 mW by an estimate at default activity (runs/005),
40 mW of it in the 16 SRAM macros at 2.5 mW each. Sign-off measured 116.3 mW at the
typical corner on the workload's activity (run 016), with the SRAMs' share an
estimate.

Hand-off views
--------------

``make views`` writes each view from the final layout into
``build/crs/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``final/crs.gds``
     - the routed block, cells merged, SRAMs as empty cells
   * - LEF
     - ``crs.lef``
     - outline 291.546 x 182.250 um, 706 signal pins on M4 to M7, VDD and
       VSS on the M8 and M9 straps, M1 to M7 blocked over the whole block
   * - Liberty
     - ``crs_SS.lib``, ``crs_TT.lib``, ``crs_FF.lib``
     - timing model of the ports in the functional mode, one corner a file,
       each written in a session with only that corner's libraries
   * - netlist
     - ``crs.v``
     - the scan-inserted, routed netlist without fill
   * - SPEF
     - ``crs.spef``
     - parasitics of the routed block from the flow's extraction
   * - SDC
     - ``crs_func.sdc``, ``crs_shift.sdc``
     - constraints by mode, as the layout was timed

The models are timed from the functional constraints without their
driving cell, with the block's 5% derates and routed parasitics. A top that
applies its own derates to the block's arcs counts them twice. Arcs that a
path exception with ``-to`` bounds (the two clocks' crossings) are left out
of the models, and the scan ports, held constant in the functional mode,
have no arcs. The SRAM timing comes from typical-only models at every
corner, so figures that rest on them are estimates.

Register port handshake
-----------------------

The register port is synchronous to ``reg_clk`` and uses a four-phase
handshake:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until it sees ``reg_ack``.
2. The block raises ``reg_ack`` when the access is done, with ``reg_rdata``
   valid for a read, and holds it until ``reg_req`` falls.
3. The host drops ``reg_req``, and the block then drops ``reg_ack``.
4. The host raises the next ``reg_req`` only after ``reg_ack`` is low.

An access crosses into the core and back through two synchronizers, so it
takes several ``reg_clk`` cycles, and a band commit waits up to 8 more
``clk`` cycles for the bank. The host must not assume a fixed latency.

``reg_ack`` stays low while either reset is asserted and while the core
initializes. An access pending during a core reset waits and completes after
initialization. An access during a front-end reset that the core has not yet
performed is dropped, and the host must issue it again after the reset.

ECO plan
--------

Two changes go in after netlist freeze, by ECO on the routed database. Both
revisions are delivered, and the chip team can take either one. The first
change waits for regulator approval of a rulebook change, and the second for
sign-off from market operations.

.. list-table::
   :header-rows: 1

   * - change
     - base revision
     - ECO revision
   * - cancel wins
     - a cancel for a handle that its bank selects for release in the same
       cycle gets ``NOT_LIVE``, and the order is released
     - the cancel suppresses the release and gets a cancel ack
   * - close cutoff
     - ``CONTROL`` bit 0 reads 0, and code 10 is never sent
     - with ``CONTROL`` bit 0 set, a new market-on-close add is rejected with
       code 10

Cancel wins sits on the path from the bank's priority select to its release
register. The base layout keeps at least 60 ps of slack on that path for the
added handle compare. Close cutoff adds one flop to the register file and a
kind check at the ingress reject logic.

The base revision is prepared for both:

- ``CONTROL`` bit 0 and reject code 10 are reserved.
- Spare gates stand in each bank and at the ingress reject logic.
- The new ``CONTROL`` flop joins an existing clock leaf and an existing scan
  chain.

The ECO keeps the clock tree and the SRAM placement frozen, adds or moves
cells with at most 1% of instances moved, and is proven equivalent to its
changed RTL. It is signed off again against the same targets. The RTL and test
changes stand as patches on a copy, so the base revision still builds as
frozen.
