Design review
=============

This table keeps the faults found in the design plan before design work
(R1 to R13), in a second review of the changed plan (S1 to S6), in the
review of the two-level plan with eight banks (R14 to R18), in the
review of the floorplan at the locked outline (R19 to R21), and in the
review of the top's interconnect by row (R22 to R26), in the
completion channel at the block's pins (R27), and in the wheel's rate at
the block's pins (R28, R29). Each row gives
the failing case, its severity, the fix and the bench run or layout run that
covers it. Where the built fix differs from the one first planned, the row
says so. Behaviour that the reviews left open is settled in the interface
specification.

Rows R1 to R13 and S1 to S6 were closed on the flat block with four banks,
and their figures are from that layout. Rows R14 to R18 give the fix of the
two-level plan. Rows R19 to R21 give the fixes of the plan's floorplan at
the locked outline as the fourth outline attempt built them (record 028),
with the plan's second floorplan step in the fifth (record 030). Neither
attempt was adopted, and the released layout stays release 1.0's. Rows
R22 to R26 give the fixes of the top's interconnect by row, with the runs
and bench cases that cover them.

A bench run is named by its plusargs, and a synthesis or layout run by its
record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - id
     - failing case
     - severity
     - fix as built
     - covered by
   * - R1
     - Unlinks of B and then C from the list A, B, C, D issue on consecutive
       cycles. C reads its links before B's writes land, and A ends up
       pointing to the retired B, so D and the rest are never released.
     - serious
     - One engine per level carries out one list operation at a time, and it
       is the only writer of its level's slot words and of the link words in
       its lists. A queued unlink's word takes the engine's writes to its
       element, so the second unlink starts from what the first wrote. A link
       word read early by the front stage is marked stale by a later write to
       it and read again. This replaces the planned table of entries in
       flight and its one-cycle forwarding.
     - ``+test=wheel`` (adjacent unlinks), ``+test=random`` (seeds 1 to 3)
   * - R2
     - A cancel's unlink finds an order self-linked while a cascade moves it
       between levels, so the bank frees the handle and the cascade then
       inserts a freed handle.
     - serious
     - The cascade passes through the bank. The wheel hands the order over
       with ``WHEEL_CASCADE``, and the bank keeps a retiring handle until both
       that and the ``WHEEL_NOT_LINKED`` answer have arrived. The plan first
       held the handle in the table of entries in flight.
     - ``+test=wheel`` (cancel and price release at cascade offsets 0 to 39
       in a nearly full bank)
   * - R3
     - One wheel engine, or a lock-step pipeline over the link RAMs, cannot
       carry one unlink per cycle when eight banks drain at once.
     - serious
     - One engine per level with its own slot RAM, an arbiter per link RAM
       port with the lower levels first, and a stated traffic mix for each
       throughput figure.
     - ``+test=workload`` (``requests_per_cycle`` 0.565, goal 1.0 missed
       because four banks take about 0.5), ``+test=drain``
       (``drain_cycles_per_order`` 4.578)
   * - R4
     - With base 1000 and shift 4, a trade at 1175 fires a sell stop at 1160,
       and a trade at 999 is clamped to level 0 and fires buy stops at 1000.
     - serious
     - Floor level for buy stops, ceiling level for sell stops, flags for
       below and above the band, no clamping.
     - ``+test=latency`` (boundaries of three bands), ``+test=stress`` (band
       edges near 0 and 2**32)
   * - R5
     - A cancel sent before the sender saw the order's release arrives after
       the handle was given to another add, and cancels that order.
     - serious
     - Generation count in the record, returned in the ack and checked on
       cancel, 12 bits wide (S5).
     - ``+test=handles`` (stale cancels)
   * - R6
     - At a level-0 wrap the walk reads slot 0, an insert rewrites the same
       slot word, and the walk then clears it, so the inserted order is in no
       list.
     - serious
     - The sweep and the inserts of a level run on the same engine, one
       operation at a time, and a sweep takes the slot's head one order at a
       time, leaving the list whole. The plan first made slot words entries
       of the table in flight. The interface specification bounds the
       lateness of a time release.
     - ``+test=wrap`` (1,020 orders cascaded at the wrap to tick 0x10000,
       worst release 88 cycles inside its bound), ``+test=wheel``
   * - R7
     - With lane 0 stalled, the walk holds a time release of X, a cancel of X
       is answered at once, X is freed and reused, and the held release then
       releases the new order.
     - serious
     - An unlink of a self-linked element answers ``WHEEL_NOT_LINKED``, and
       the bank keeps the handle retiring until the time release arrives and
       is dropped.
     - ``+test=handles`` (held time release with lane 0 off);
       ``+test=stress``, late cascade case (the order waits out of its slot
       for cascade room, its cancel is answered as not linked, and an add to
       the full bank is refused while the time bit holds the handle)
   * - R8
     - ``rst_n`` falls while a request transfer is on the port. The sender
       sees the transfer, the ingress is reset, and the request vanishes
       without an ack.
     - serious
     - ``req_ready`` is the AND of its flop and the raw ``rst_n``.
     - ``+test=resets`` (``rst_n`` in six phases of a transfer, alone and
       with ``reg_rst_n``)
   * - R9
     - A band needs two writes, and a trade between them uses a new base with
       an old shift. Rewriting a base moves every resting stop.
     - minor
     - Staged band committed whole by ``BAND_COMMIT``. A commit to an
       instrument with resting priced orders is refused, with a status bit
       and a counter. An accepted commit clears the instrument's last trade.
     - ``+test=latency`` (band staging and refused commit), ``+test=stress``
       (accepted commit forgets the last trade)
   * - R10
     - One request per eight cycles at five record accesses plus a drain at
       five accesses per order is ten accesses per eight cycles on one port.
     - serious
     - The walker follows next pointers at one record read per order and owns
       the list while it drains. A cancel in that list is completed when the
       walker reaches it, and an add to a crossed level is released at once.
       There is no head row cache, so each drained level costs one read and
       one write of its row.
     - ``+test=drain`` (cancel at each list position, add to a crossed level,
       4.578 cycles per order), ``+test=workload``
   * - R11
     - Halos on the pin edges alone are 6,200 um2 against 5,000 planned, the
       outline is 63% utilized, and the north row needs 306 of 308 um.
     - serious
     - Halos counted as the area that they cover, and the outline derived by
       the floorplan script from the scan-inserted cell area at 58%. At four
       banks the rows are staggered, each with one slot RAM pair. On the
       frozen RTL: die 291.5 x 182.3 um, 58.00% at the floorplan; the routed
       layout of run 016 has 0 overflow and 0 router violations. The fix
       first planned was a die of about 331 x 207 um for eight banks.
     - runs/004 (staggered rows), runs/015 (outline at the freeze),
       runs/016 (routed), ``make check-layout`` (utilization after placement
       and routing)
   * - R12
     - 3,700 flops per bank with a hold multiplexer on each scan flop, and the
       band and trigger read multiplexers, come to about 9,200 cells before
       any datapath.
     - serious
     - Clock gates from synthesis on enabled registers of 16 bits or more,
       one bank synthesized first, ``NUM_BANKS`` set from the first
       synthesis. A bank came to 23,495 cells, so ``NUM_BANKS`` is 4; the
       block at four banks is 111,280 cells (buffers and ties aside) and
       25,965 flops, and 129,530 placed cells after routing. The two-level
       plan hardens the bank once and places it eight times, so
       ``NUM_BANKS`` is 8 (R14 to R18).
     - runs/003 (one bank, four and eight banks), runs/016
   * - R13
     - The fakeram inputs need 50 ps of hold, and 3,700 SRAM inputs at
       several buffers each could add over 10,000 cells.
     - serious
     - SRAM clock pins on the register tree, each on a leaf buffer beside
       the nearest register leaf. Hold cells are counted at each stage by
       the endpoints that they pad: 4,145 after the tree, 730 at global
       route and 2,543 on the routed wires (eco stage), 7,418 in all, of
       which 369 pad SRAM inputs and 5,265 scan links.
     - runs/013, runs/016
   * - S1
     - Unlinks of two neighbouring wheel orders each hold an entry that the
       other needs in the table of entries in flight, and both wait for ever.
     - serious
     - No such table is built (R1). An unlink waits only for a pending insert
       of the same handle, and an engine never waits for another engine.
     - ``+test=wheel`` (adjacent unlinks)
   * - S2
     - A time release arrives before the ``WHEEL_NOT_LINKED`` answer to the
       bank's unlink. The bank drops it, then waits for it again, and the
       handle is never freed.
     - serious
     - One bit per handle toggles on the answer and on the dropped time
       release or cascade, so the handle is freed once both have arrived, in
       either order. The plan had two separate bits.
     - ``+test=handles`` (fill, release, refill), ``+test=wheel``
   * - S3
     - After a price spike and a fall, a stop added above the new trade is
       linked into a level that the walker is still draining for the spike,
       and leaves although no trade after it crossed it.
     - serious
     - An add whose level lies inside the pending or draining range of its
       side is held until the drain ends and is then tested against the last
       trade. Adds to other levels link at once.
     - ``+test=drain`` (add after a spike must rest)
   * - S4
     - An insert reaches a slot that the walk or a cascade has just passed,
       and the order leaves 2.56 ms late at level 0, or 11.9 hours late at
       level 3.
     - serious
     - An insert is placed against the last tick whose sweeps have started,
       and is released at once if it is due by then. The plan compared the
       tick once the insert held its slot word in the table in flight.
     - ``+test=wheel`` (inserts racing their slot's sweep, also at a wrap)
   * - S5
     - A 4-bit generation repeats after 16 allocations of a handle, so a late
       cancel can match a later order of the same handle.
     - serious
     - 12-bit generation and handles reused in rotation. The interface
       specification states when a late cancel is safe. The allocator's
       candidate lags by two cycles, so a handle freed in the last two
       cycles can be passed over.
     - ``+test=handles`` (one handle reused 12 times, every generation bit
       flipped)
   * - S6
     - The raw reset pin reaches synchronous-reset flops untimed. Near a clock
       edge some flops of the register front end reset and others do not, and
       the core can perform a write with a cleared address or data.
     - serious
     - Both resets synchronized in both edges. Only ``req_ready`` sees the raw
       ``rst_n``, and the minimum reset lengths include the cycles that the
       synchronizers add.
     - ``+test=resets`` (each reset at 10 register-clock edges of a write)
   * - R14
     - Bank 2 is idle with one crossed order. Its release register loads X at
       edge 7 and the lane takes X at edge 8, but the bank's registered
       ``rel_ready`` has not yet seen the grant, so ``rel_valid`` stays high
       and X is taken again at edge 9. Acks are pushed twice or lost when the
       room in a FIFO changes, which shifts the order FIFO, and a wheel
       request is popped twice.
     - serious
     - Releases, acks and wheel requests cross the bank boundary on credits.
       The lane, the ack merge and the wheel front stage each hold one entry
       per bank and return a credit as a registered one-cycle pulse. The bank
       holds its first credit from reset, so the first release still leaves
       on edges 7 and 8. Clock, ``scan_en`` and ``test_mode`` are the only
       bank inputs that are not registered at the pin.
     - ``+test=credits`` (a release, an ack and a wheel request held until
       the first cycle after their credit returns, with the lane, the ack
       merge and the wheel front stage stalled across the cycles around a
       transfer), ``+test=latency`` (at most 9 cycles, also just after a
       release of the same bank), and the bench's ledger, which checks in
       every run that each order is released exactly once. All pass at
       eight banks (records 017 and 018).
   * - R15
     - The front stage reads bank 0's link word and the level-1 engine reads
       bank 2's in the same cycle. Two edges later both drive the read bus of
       the south row, and one engine writes a wrong pointer. The drain mix
       reads about 1.5 link words a cycle, so this is the normal case.
     - serious
     - Each bank's link RAM read data has its own 32-bit bus to the spine,
       eight buses in all. Only releases and acks merge along a row.
     - ``+test=drain`` (eight banks, half of the orders timed, against the
       model), ``+test=credits`` (the link RAMs of two banks read at the same
       edge, for pairs in one row and across the rows). Both pass; the
       drain run sees 139 edges with two banks' link RAMs read at once.
   * - R16
     - The bank's IR run feeds its M5 strap pins along their whole length,
       but in the layout they are fed only where the top's M6 crosses them.
       At 35 mA per bank over about 17 straps, landings 30 um apart leave
       about 1.05% of drop that neither level counts, so both pass at 1.0%
       while the true drop is near 3%.
     - serious
     - The top's M6 straps cross the banks at about 10 um pitch, and the
       bank's IR analysis is fed only at those landing points, so the drop
       along a strap between landings is counted in the bank's 1.0%.
     - The bank's sign-off IR, fed at the top's landing points, and the top's
       IR, each recorded in runs/ with the M6 pitch. M6 at 5 um; the bank
       reads 0.18% VDD and 0.19% VSS fed at 816 landings a net (record 018),
       and the top's own analysis 0.75% VDD (record 017).
   * - R17
     - The four wheel level RAMs have horizontal M4 supply bars. M6 runs
       parallel to them, and M7 straps at 10 um pitch can miss an 8.36 um
       RAM, leaving a supply pin unconnected. The flat layout needed M5
       straps at 2.7 um there and still had its worst drop there (0.93%).
     - serious
     - The top keeps the M5 grid over its four RAMs and M5 straps over the
       band, the spine and the channels, joined to its M6.
     - The top's power grid check and IR, with the location of the worst
       drop, recorded in runs/. The top's own analysis reads 0.75% VDD and
       0.66% VSS, worst near the spine at (215.5, 55.9) um; sign-off's ir
       check stops on the bank's RAMs at the top (records 017 and 018).
   * - R18
     - Four banks of 95 um and the spine (406 um) and two rows of 121 um and
       the band (254 um) fill the whole core, so the channels between banks
       have no width, and the area table left out the bank port flops.
     - moderate
     - Channels of about 6 um between banks 0 and 1, 2 and 3, 4 and 5, and 6
       and 7 are set first, from the repeater count. The bank size (about
       92 x 121 um, about 61% of its own area) follows from the outline, and
       halos and cell area are scaled from the four-bank floorplan.
     - The top's first floorplan and placement, with the repeater count in
       each channel and the utilization of each level, recorded in runs/.
       170 to 357 repeaters a channel at 10% to 15%; the bank 57.3% of its
       own area, the top's rows 31.5%, the block 46.6% (record 017).
   * - R19
     - At 16 um the band's M2, M4 and M6 give about 514 usable horizontal
       tracks for about 600 wires (117%), and every one of them passes the
       crossing into the spine, because the merges of banks 0, 1, 4 and 5
       cross the spine to the egress. The east edge needs 310 pins where
       16 um holds 291, and a crossbar at the die centre would bring all
       1,040 spine wires through the band.
     - serious
     - Not fixed in the locked die. With each bank's spine channel on its
       side edge no spine wire enters the band, but the cut count still
       finds a 21.60 um band at 179% to 229% of half its tracks and the
       crossings between band and spine at 157% and 168%, and asks for a
       band of 49.5 um and a spine of 45.2 um. The fourth outline attempt
       kept the 21.60 um band and a router setting that holds the 1,792
       nets at the banks' band edges to M6 and M7, and missed setup at
       global route. The plan's second step, the bank's pins in M5 strips
       reached from M6 over the bank (record 030), left the crowding
       where it was. The released layout is release 1.0's, with a 24 um
       band and a 46.22 um spine in its larger die.
     - Record 027 (cut count of every cut, before the first layout). The
       first global routes of the top at the locked die (record 028), with
       no overflow at best and setup at -164.1 ps at the slow corner
       (run 2), and overflow when the spine and band logic is held where
       the plan puts it (runs 3 and 5); with a 25.92 um band, -88.7 ps,
       on banks that miss setup by 86.6 ps (run 6), and a detailed route
       of that top with 330,882 router violations at the band edges
       (record 030). With the pins in strips, overflow at the plan's
       tiling and -98.6 ps with the 25.92 um band (record 030, runs 7
       and 8), with congestion maps of the band-to-spine crossing in
       both records.
   * - R20
     - Four banks of 88.9 um, a 30 um spine and two 6 um channels come to
       397.6 um against a 395.712 um core, and the top region to about
       16,000 um2, not 15,500. With the whole block at 58% and the top at
       33%, the banks come to about 65%, and about 67% once the band is
       widened, too near the 70% at which the cancel-wins ECO moved clock
       sinks (record 024) to rely on free room.
     - serious
     - The fourth outline attempt tiled the core with banks of 90.72 x
       112.32 um, a band of 21.60 um, a spine of 26.78 um and channels of
       3.02 um. The room for the ECO was 162 spare gates placed at the base
       by the bank's engine, walker, completions and head RAM readers, and
       the ECO took a spare only where its output keeps 80 ps of setup
       slack. The attempt was not adopted. The released layout is release
       1.0's, whose cancel-wins ECO (record 019) stands.
     - The floorplan's printed utilization at the locked die (record 028),
       the whole block 58.00%, the bank 65.41% and the top 32.98%. The
       cancel-wins ECO on the attempt's routed bank (record 028), with 145
       new cells, 10 spares rewired, 0 cells moved and 0 clock nets changed,
       find-first steps of 142.9, 62.3 and 218.6 ps, and the worst path
       through the change at +34.4 ps.
   * - R21
     - Banks 2, 3, 6 and 7 stand MY or R180. A width of 88.9 um is
       0.016 um over a whole number of M3 pitches and 0.004 um over M5, so
       every band-edge pin of a mirrored bank lies between the top's tracks.
       A height of 115 um is 0.040 um over M4, so the side-edge pins of the
       north row do too. Off-track pins at pitches of 36 to 48 nm give
       router violations or pins that cannot be reached.
     - serious
     - The floorplan check holds a mirroring grid rule at both levels. The
       bank is a whole number of 0.432 um across and 2.16 um up, its pins
       and straps stand on tracks that mirror onto tracks, and every bank's
       corner lies on that grid. The bank meets the rule with M4 and M5
       tracks that start half a pitch from the mirror origin (record 028),
       and release 1.3 places it in all four orientations.
     - The floorplan check in CI, seen to fail on the bad inputs
       ``tests/cases/checks/floorplan_grid_bank.def``,
       ``floorplan_grid_bank.lef`` and ``floorplan_grid_top.def`` (a bank
       0.016 um over the width step with a strap 4 nm off its track, placed
       eight times with one copy 0.2 um off the step and copies MY, MX and
       R180), with 14 of 24 bank pins and 13 of 16 straps off the top's
       tracks. On release 1.3's layout the check finds 0 of 4,584 bank
       pins and 0 of 544 straps off the top's tracks, and the top routes
       with no router violation, at the pins of every orientation too
       (record 038).
   * - R22
     - Bank 0's release register loads on edge 7 and the lane output
       register at the east edge must load on edge 8. With the round robin
       at the east end and gating at each position, the valid goes east, the
       grant comes back west and the gated bus goes east again, about
       1,050 um in one cycle, where one pass (``ack_ready`` to a west bank's
       clock gate enable) already missed by 57.5 ps (record 030). A
       registered grant makes tick to release 10 cycles, and acks with a
       registered grant leave one every two cycles.
     - serious
     - Every decision of a row merge is made in one pass from west to east:
       a bypass bit per position registered a cycle ahead, a taken bit that
       travels east with the partial bus, entries granted by a round robin
       from registered entry-valid bits with the grant registered at each
       position. Acks always pass through their entries, with a grant
       registered a cycle ahead for an ack already waiting.
     - The latency run (``+test=latency``) at 9 cycles. Bench cases with
       releases from all four positions of a row in one cycle with the lane
       busy (``tests/cases/top/tb_egress_row.sv``), and banks 0 and 4
       releasing to an idle lane at edge 8 through the ports
       (``tb_top_latency.sv``), each seen to fail on broken copies (record
       033). Bank 0's release register to the lane output register: +64.6
       ps at the global route of the second locked-die attempt (record
       036), +61.9 ps routed in release 1.2's layout (bank 4 to lane 1:
       +88.6 ps), and in release 1.3's layout -15.3 ps at global route and
       +36.7 ps routed in the flow (bank 4 to lane 1: +27.0 ps; record
       038).
   * - R23
     - Engine 0 (south) unlinks A with neighbours P in bank 5 and N in bank
       6 (north). Read P crosses at c0 and read N at c1. Bank 5's port
       serves engine 2 at c2, so P waits and N is served at once, and both
       return at c4 on the north row's one read bus for engine 0. One is
       lost, since returns are always accepted. About 7% of unlinks meet
       this.
     - serious
     - Each engine has in each row either one read in flight or a return
       buffer with an entry for every read in flight, so a row's return bus
       for an engine never carries two returns in one cycle.
     - The wheel case ``far_returns`` with two reads of one engine to two
       banks of the other row, the first held at its port, and the RTL's
       assertion and a bench monitor that no return bus carries two returns
       in a cycle, both seen to fail on a broken copy (record 033). As
       built there is no return buffer: an engine's requests to a row are
       granted in order and return a fixed three edges after the grant.
   * - R24
     - With registered crossings a link access takes about 3 cycles in a row
       and 5 across, and a wheel operation about 6.25 cycles, so four free
       engines carry 0.64 operations a cycle against the mix's 0.5. A row
       stage and a two-stage dispatcher that pass transfers in order let one
       busy engine stop the rest, and the fronts then keep the banks' wheel
       credits and ``req_ready`` falls.
     - serious
     - Each engine has a two-entry input queue per row with a credit per
       entry back to the row stage, which sends only transfers whose engine
       holds a credit. The snoop also covers the words waiting in those
       queues. The cycle counts are in the plan (section Top
       interconnect), and a queue model of the mix was run before the RTL.
     - The queue model (record 032): refusals at a bank queue of 4 fall
       from 2.43% to 1.19% with the credits, and a 2,040-order cascade at a
       level-0 wrap ends in 14,495 cycles against a bound of 49,024. It
       also shows that the credits do not give the other levels their rate
       during a wrap, because each bank's wheel operations leave in order.
       The stress and wrap runs stay within the lateness bound, the wrap's
       last release 10,702 cycles after its tick against 49,024 (record
       033). The workload run gives ``requests_per_cycle`` 0.647 under the
       locked bench's traffic from 09:30:00, where most wheel operations
       fall on level 3, short of the goal (record 039), which R28
       resolves.
   * - R25
     - The band items come to about 780 wires with trees and grants, 113% of
       the 693 usable tracks of a 21.6 um band. A 25.92 um band needs banks
       110.16 um tall, the bank that missed by 86.6 ps (record 028). The
       row merges cannot take M6, since they are chains and not
       flop-to-flop buses. Each crossing carries all four engines'
       cross-row buses (312 wires), so about 580 wires.
     - moderate
     - Banks stay 112.32 um tall and the band 21.6 um. The request broadcast
       (136 wires) and the ingress-to-ack-merge bus (about 55, registered
       at the ingress) are assigned by name to M6 over the south row, with
       repeaters in the channels and the spine. The band then needs about
       613 wires (88%).
     - The cut count of the new netlist against the track model written in
       the plan (section Top interconnect), before the first layout (record
       034): band cuts 76% to 85%, crossings 81% and 88% (85% and 92% for
       the final RTL).
   * - R26
     - With 3 um channels and a 26.83 um spine, bank 1 starts at 93.72 um
       (216.94 steps of 0.432 um) and bank 2 at 211.27 um, off the step
       that the mirroring rule and the floorplan check require.
     - moderate
     - Channels of 3.024 um (7 steps) and a spine of 26.784 um (62 steps),
       as record 028 used.
     - The second locked-die attempt's channels of 1.296 um (3 steps) and
       spine of 30.24 um (70 steps) put every bank origin on the 0.432 um
       step from the core origin, by the floorplan's log (record 036),
       and the floorplan check, which holds every origin to that step,
       passes on release 1.3's layout in CI and at release (record 038).
   * - R27
     - In the cancel-wins revision, two cancels of one time order of a
       level-1 slot that cascades while a trade drains the slot's stops
       stop the bank for good. The second cancel holds the cascade of its
       handle while it waits for wheel room; the answers that the room
       needs wait at the other row's landing behind a cascade that the
       channel refuses, since the room still counts the cascade before,
       which the bank answered with a release.
     - severe
     - The cancel-wins bank holds a completion of the cancel's handle only
       while its wheel request FIFO holds at most two requests. Each
       engine's answers to the other row have their own launch register
       and landing. The bank pops a cascade in the cycle in which it
       answers it, with its re-insert, and the room counts held cascades
       and held re-inserts only.
     - ``tb_cancel_cascade`` (unit benches of the top): 161 trials a seed
       with the first cancel from T+40 to T+200, 8 and 4 banks, on both
       revisions. It hangs the cancel-wins revision of ``2c7147c`` and
       passes both revisions of ``64275b9``; CI runs it on both.
   * - R28
     - At the block's pins with eight banks, the workload mix from 09:30:00
       puts most wheel operations on level 3 and the drain puts every timed
       order on one level-2 slot. One engine a level carrying out one list
       operation at a time, 7 to 14 cycles each with the neighbour reads,
       accepts 0.647 requests a cycle and drains at 53.352 cycles an order
       (record 039).
     - serious, resolved in simulation
     - An insert or an unlink no longer reads a neighbour. A write at a
       bank's link RAM port can keep fields of the old word
       (``link_keep``), which the bank merges by a read and a write in
       consecutive cycles, and the port grants nothing in the cycle after
       it. An unlink updates one pointer of each neighbour by such a write,
       and an insert updates the old tail's next pointer the same way. A
       queued unlink's word takes the engine's own writes to its element,
       and an unlink of an element that a sweep took is answered without
       any access. The walker no longer waits for room in the bank's wheel
       request queue. A released timed order's handle owes its unlink,
       which the bank sends, lowest handle first, while the queue holds at
       most one request, so after a burst the handles come back at the
       engine's rate. The layout and sign-off figures are in record 042.
     - ``+test=workload`` (1.000 requests a cycle) and ``+test=drain``
       (4.094 cycles an order) at eight banks in both revisions, with
       ``+test=latency`` still at 9 and every run of the bench passing. The
       wheel unit bench, whose monitor fails any port access in the cycle
       after a field update, with ``far_returns`` holding far field updates
       at their port. The bank unit bench, with field updates at the link
       RAM port and 40 owed unlinks across the wrap of the handle rotation
       while the wheel credit is withheld. Both unit benches pass. Layouts
       in record 042.
   * - R29
     - The workload mix from other minutes of the trading day puts up to
       56% of the timed adds on one level (14:38:00, level 3) or 50%
       (15:48:00, level 2). One engine carrying out one operation at a
       time, 5.7 cycles an operation with its answer, idle and slot cycles,
       accepts 0.771 and 0.704 requests a cycle there (record 043).
     - serious, resolved in simulation
     - An operation that leaves the queue holds only link-word writes, own
       word first and field updates after it, and the next leaves in the
       cycle its last write is granted. The head's slot word is read ahead
       and written before it leaves, an unlink's only once the lane asks
       for the last write before it. Answers wait in a queue of two in the
       engine. A front reads a word that a write made stale while it held
       it again. The layout and sign-off figures are in record 043.
     - ``+test=workload`` from 09:30:00, 14:38:00 and 15:48:00 (1.000
       requests a cycle from each) in both revisions, ``+test=drain``
       (4.094) and ``+test=latency`` (9), every run of the bench passing;
       the wheel and top unit benches. Layouts in record 043.
