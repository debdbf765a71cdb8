Integration notes
=================

The block ``crs`` is delivered as one hard macro for the order-entry ASIC,
which holds four of them, one per market segment. Its ports, formats, codes
and registers are given in the interface specification, and its floorplan and
clocking in the design plan. These notes cover what the chip team needs to
place, connect, time and power it, and how the two late changes will arrive.

The block has eight price banks and 28 SRAM macros, and is built in two
levels. The price bank ``crs_bank`` is hardened once and placed eight times
in the top ``crs``, which the chip sees. The chip team takes the top's views.
The bank's views are delivered as well, because the top is built on them and
the flat timing across both levels reads them. The die is 397.872 um by
248.400 um (98,831 um2, 1.6017:1), the outline fixed at RTL freeze, and the
core is 395.712 um by 246.240 um, four rows (1.08 um) inside the die on
every side. The outline was sized for the specification's 58% utilization.
The cells added after the freeze raise the whole block's utilization, as the
specification defines it, to 66.52% placed and 73.75% routed (``make
check-floorplan``, ``make check-layout``).

Releases leave on two lanes by rows of banks. ``rel0_*`` carries the releases
of banks 0 to 3 (instruments 0 to 127), and ``rel1_*`` those of banks 4 to 7
(instruments 128 to 255). A lane that is held off stalls its own banks.
Time releases of the other lane's banks can also wait until it is ready
again; their price releases and requests go on.

A timed order that leaves by price still owes the wheel an unlink, which its
bank sends at the rate of the wheel level that holds it. After a burst of
such releases the handles come back to the pool late, up to about 1,060
cycles after the last release in the drain of the locked bench, and a bank
that was nearly full can answer adds with ``FULL`` until then.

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

Either clock may run at any frequency up to its nominal one. The two clocks
need no phase relation. Their only crossing is the register
port handshake inside the block, through two-flop synchronizers. Port budgets
count from the mean clock arrival at the port registers, which the timing views
give for each corner, and the chip tree must be balanced to that arrival. The
top's tree balances the bank clock pins against the bank's own insertion
delay, so the registers of both levels share that arrival. Flat timing of
this layout across both levels (record 042) gives the arrivals below, from
the clock pin in the functional mode. All 751 port registers on ``clk`` and
all 84 on ``reg_clk`` lie within 30 ps of their clock's mean at both corners.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - arrival (ps)
     - mean (ps)
     - mean by level (ps)
   * - ``clk``
     - SS
     - 52,753
     - 444.7 to 488.5
     - 458.4
     - banks 453.7 to 462.3, top 464.8
   * - ``clk``
     - FF
     - 52,753
     - 260.6 to 292.4
     - 271.9
     - banks 268.1 to 272.6, top 279.2
   * - ``reg_clk``
     - SS
     - 95
     - 186.2 to 189.2
     - 187.8
     - all in the top
   * - ``reg_clk``
     - FF
     - 95
     - 99.6 to 103.3
     - 100.9
     - all in the top

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 10 ns and
each scan chain stays in one clock domain. The block has 31 chains: chains 0
to 23 are the banks' own, three a bank (chain ``3b + i`` is chain ``i`` of
bank ``b``), chains 24 to 29 are the top's on ``clk``, and chain 30 is the
register front end's on ``reg_clk``. ``scan_en`` and ``test_mode`` are 0
in functional use. In the ECO revision one of the top's chains on ``clk``
holds one flop more, the ``CONTROL`` flop of the close cutoff.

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
     - ``clk``, chain 30 on ``reg_clk``
     - 2.0

The path from the ``rst_n`` pin to ``req_ready`` is bounded to one ``clk``
period. ``exchange_time`` counts nanoseconds and must be synchronous to
``clk``, within its input delay. A backward jump is ignored as the interface
specification says.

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
     - the end of the centre band, between the two rows of banks
   * - east
     - acks, releases
     - M4, M6
     - the end of the centre band for the acks, with the release pins on
       M6 beside it, lane 0 to the south along bank 3 and lane 1 to the
       north along bank 7
   * - north
     - register port, ``exchange_time``
     - M5, M7
     - over the spine at the die centre
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M5, M7
     - over the spine at the die centre

The pins stand on every second track of their layers, and their places
follow the outline. The block uses M1 to M7 for its signals and M8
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

Inside the block the 2% is shared between the two levels. The top keeps
1.0% from its M8 and M9 pins to the banks' supply pins and its own cells, and
each bank keeps 1.0% from its M5 straps, fed where the top's M6 crosses them.
The chip sees only the top's pins.

The power of a bank and of the whole block at the typical corner, on the
workload's activity, is as the README's table gives. The SRAMs' share of it
is an estimate.

Hand-off views
--------------

``make handoff`` gathers the views of both levels and both revisions
under ``build/handoff/base`` and ``build/handoff/eco``, one folder for
``crs`` and one for ``crs_bank``. ``make views`` and ``make bank-views``
write the base revision's views into ``build/crs/views`` and
``build/crs_bank/views``, and ``make eco-views`` and ``make
bank-eco-views`` those of the ECO revision. Each level's views are written
from its own layout.

.. list-table::
   :header-rows: 1

   * - view
     - bank (``crs_bank``)
     - top (``crs``)
   * - GDS
     - ``crs_bank.gds``, the routed bank, cells merged, SRAMs as empty cells
     - ``final/crs.gds``, the routed top with the eight banks merged
   * - LEF
     - ``crs_bank.lef``, outline, signal pins on M5 along the north edge
       and the spine channel's on M4 along the east edge, supply pins on
       the M5 straps, M1 to M5 blocked over the whole bank and M6 and M7
       left to the top
     - ``crs.lef``, outline, signal pins on M4 to M7, supply pins on the M8
       and M9 straps, M1 to M7 blocked over the whole block
   * - Liberty
     - ``crs_bank_SS.lib``, ``crs_bank_TT.lib``, ``crs_bank_FF.lib``
     - ``crs_SS.lib``, ``crs_TT.lib``, ``crs_FF.lib``
   * - netlist
     - ``crs_bank.v``, scan-inserted and routed, without fill
     - ``crs.v``, scan-inserted and routed, without fill, the banks as
       instances of ``crs_bank``
   * - SPEF
     - ``crs_bank.spef``, from the flow's extraction
     - ``crs.spef``, the top's own wires, the banks left out
   * - SDC
     - ``crs_bank_func.sdc``, ``crs_bank_shift.sdc``, as the bank was timed
     - ``crs_func.sdc``, ``crs_shift.sdc``, as the top was timed

A Liberty view holds one corner and is written in a session with only that
corner's libraries, because with several corners loaded every view takes the
slow corner's clock to output. It is timed from the functional constraints
without the driving cell of the inputs, which would otherwise count into
every arc, and without the 5% derates, so that the level that reads the view
applies OCV once. The SRAMs keep only the part of their derate above 5%,
because their views are typical only. Arcs that a path exception with
``-to`` bounds (the two clocks' crossings) are left out of the models, and
the scan ports, held constant in the functional mode, have no arcs. Figures
that rest on the typical-only SRAM models are estimates.

The top is timed on the bank's Liberty views, with its own derates, so its
slack leaves out the paths inside the banks. The flat timing script of the
project reads both levels' netlists and parasitics (each bank's SPEF under
its instance) and checks setup and hold across the boundary, the skew
between the registers of both levels and the insertion delay, at the slow and
fast corners. A chip team that times the block flat does the same.

Bank copies
-----------

The bank's abstract (``crs_bank.lef``) is 90.72 um by 112.32 um. The pins of
its spine channel (``link_*``, ``wheel_req*``, ``wheel_cpl*``) stand on its
east edge on M4, and every other signal pin on its north edge on M5. The top
places banks 0 to 3 west to east along the south edge at R0, R0, MY and MY,
and banks 4 to 7 along the north edge at MX, MX, R180 and R180. Every north
edge of a bank then faces the centre band and every east edge faces the
spine. The band is 21.6 um high and the spine 30.24 um wide, and a 1.296 um
repeater channel parts the two banks on either side of the spine. The four
wheel level RAMs stand two at each end of the spine.

A copy mirrored about either axis must still put its pins and straps on the
top's tracks. At both levels the M4 and M5 tracks start half a pitch
(0.024 um) from the mirror origin, which is the bank's origin in the bank and
the core origin in the top, and every bank origin lies on a grid of 0.432 um
across and 2.16 um up from the core origin. The floorplan check holds every
signal pin and strap of the bank on its track and mirrored track, and every
pin and strap of the eight copies on the top's tracks.

Bank port budgets
-----------------

The bank is signed off alone, against budgets at its pins that leave the top
the transport between its registers and the bank. The top's tree reaches each
bank clock pin earlier than the top's registers by the bank's insertion delay,
so the registers of both levels share one mean arrival, which the budgets
count from. The insertion delay then enters only as the mismatch between the
two trees. The bank run reports the insertion delay at each corner, and the
top's clock tree takes it from there. The bank's layout reads 270.5 to
290.5 ps at SS and 147.6 to 163.5 ps at FF, with the 5% derates (``make
check-layout``).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - external delay (ns)
     - left inside the bank (ns)
     - the top's part
   * - every input but ``clk``, every output but ``link_rdata``
     - func
     - 0.400
     - 0.522
     - 60 ps clock to output, 250 ps of transport over up to 450 um at
       about 0.55 ps per um, 40 ps for a merge or the broadcast buffers,
       25 ps setup, 25 ps mismatch of the two trees
   * - ``link_rdata``
     - func
     - 0.580
     - 0.342
     - route to the crossbar's read register in the spine, while the bank
       keeps the RAM's clock to output (240 ps derated), its leaf buffer
       (20 ps) and about 60 ps to the pin
   * - every port
     - shift
     - 2.0 of 10.0
     - 7.97
     - as at the top's scan ports

What is left inside is the period less the external delay and the 30 ps
setup uncertainty. Hold counts from 0 at every bank port, because the
fastest launch of the top at the fast corner, less the tree mismatch, arrives
no earlier than the mean edge. Every bank port is characterized with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load, as at the top's ports.
``clk``, ``scan_en`` and ``test_mode`` are not registered at the bank's pins,
and the two test inputs are held by case analysis in each mode.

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

Late changes
------------

Two changes went in after netlist freeze, by ECO on the routed databases, one
on each level. Both revisions are delivered, and the chip team can take
either one. The first change waits for regulator approval of a rulebook
change, and the second for sign-off from market operations. The interface
specification states both revisions (sections Cancel wins and Close cutoff).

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

Cancel wins is a change of the bank, signed off as ``crs_bank_eco``. A
cancel at the head of the bank's request queue holds off the walker's record
read and the engine's completion of its handle until the engine has taken
the cancel. The ECO adds 283 cells, rewires 8 of the bank's spares and
moves none. Close cutoff is a change of the top, signed off as ``crs_eco``
with the eight banks on the ``crs_bank_eco`` views. It adds the ``CONTROL``
flop on an existing clock leaf and scan chain, the register decode and the
ingress check, 16 cells with 7 of the ingress spares and none moved.

Neither change moves a pin, a supply strap, an SRAM or a bank, or changes a
clock tree cell, so the LEF of each level is the same in both revisions. The
timing views differ only on the paths through the changed logic.
