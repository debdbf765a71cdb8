027: cut count of the floorplan at the locked outline
=====================================================

The plan's third revision sets the top's share of the core by a cut count,
recorded before the first layout of the new floorplan. This record counts
the top's wires across every cut of band, spine and repeater channels in the
plan's tiling, against the usable tracks there. No layout was run.

Method
------

``make cut-count`` runs ``scripts/cut_count.py`` on the top's synthesized
netlist (``build/crs/synth/crs.v``; the figures below are from the netlist
of the current release, ``CUT_NETLIST`` names another) with the tech LEF and
the wheel level RAM's LEF that the flow reads. It writes
``build/crs/cut_count.txt``.

- The routing space of the top is a tree of regions: the band over each bank
  column, the place where band and spine meet, each spine half split into a
  middle and an end (the level RAMs and the edge pins), and for each outer
  bank its repeater channel and the inner bank that its spine wires cross.
  Each cut is an edge of that tree.
- Registers, RAMs, ports and bank pins stand where the plan puts them
  (assumptions below). Each other cell of the top goes to the band or spine
  region that makes its nets shortest along the tree, a net weighed by
  1/(pins - 1), first outward from the fixed pins, then in three sweeps.
- A net crosses a cut when it has pins on both sides. The vertical cut in
  the spine counts the nets with pins both west and east of it. Nets of more
  than 40 pins (clock, reset, scan enable and test mode trees) count once.
- Each bank pin's net is traced through the top's logic, back from an input
  of the bank and forward from an output, to the registers, RAMs and ports
  that it reaches.
- Tracks come from the tech LEF pitch of each layer across the cut's
  length, in the direction that crosses the cut, and half of them are taken
  as usable after power and blockages. M2, M4 and M6 are horizontal
  (0.036, 0.048, 0.064 um) and cross a vertical cut; M3, M5 and M7 are
  vertical (0.036, 0.048, 0.064 um) and cross a horizontal cut. Over a bank
  only M6 and M7 are the top's.
- "Size that holds" is the cut length at which the same wires fill the
  usable tracks: the band height for band cuts, the spine width for spine
  cuts, and the length of bank edge that the wires need for channel rows.

Assumptions
-----------

- Core 395.712 x 246.240 um at (1.08, 1.08). Banks 90.72 x 112.32 um, 0 to 3
  in the south row and 4 to 7 in the north row, west to east; channels 3 um
  between banks 0 and 1 and between 2 and 3; spine 26.83 um; band 21.6 um.
- Bank pins: ``link_*``, ``wheel_req*`` and ``wheel_cpl*`` on the side edge
  that faces the spine, every other signal pin on the band edge.
- Ingress at the west end of the band, egress lanes and ack merge at the
  east end. The per-bank entries of the lanes and of the ack merge stand
  beside their bank in the band, so that each row merges along the band.
- Crossbar per-bank logic, the wheel front of each bank and the bank's
  wheel request credit in its row's half of the spine. Wheel engines of
  levels 0 and 1 in the south half, 2 and 3 in the north half, with their
  level RAMs at the spine's ends, two side by side at each end (8.36 um wide
  each, blocking M1 to M4, which leaves 10.11 um of M3 beside them). The
  wheel dispatch and the crossbar's shared registers where band and spine
  meet.
- Register front end, register file, register reset and tick tracker at the
  north end of the spine; core reset at the south end.
- Top pins: ``req_*`` and ``md_*`` west, ``ack_*``, ``rel0_*`` and ``rel1_*``
  east, ``reg_*`` and ``exchange_time`` north, clock, resets, scan and test
  south.

Bank pins
---------

Pins and nets of all eight banks. A shared net reaches several banks.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - pins (nets)
     - reaches
   * - ``req_data``, ``req_valid``
     - band, in
     - 1,032 (136, 128 shared)
     - ingress
   * - ``md_data``, ``md_valid``
     - band, in
     - 328 (41, shared)
     - ingress
   * - ``current_tick``
     - band, in
     - 256 (32, shared)
     - tick tracker
   * - ``band_write``, ``band_valid``, ``band_done``, ``band_refused``
     - band
     - 360 (66, 42 shared)
     - register file
   * - ``rel_data``, ``rel_valid``, ``rel_credit``
     - band
     - 1,040 (1,040)
     - lane entries, egress lanes
   * - ``ack_data``, ``ack_valid``, ``ack_credit``
     - band
     - 400 (400)
     - ack entries, ack merge
   * - ``req_ready``, ``init_done``, ``wake``
     - band
     - 24 (24)
     - ingress, register file, crossbar, entries
   * - ``scan_in``, ``scan_out``
     - band
     - 48 (48)
     - south scan ports
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``bank_id``
     - band, in
     - 56 (6)
     - trees, ports, tie cells
   * - ``link_addr``, ``link_wdata``, ``link_ce``, ``link_we``
     - spine, in
     - 336 (336)
     - wheel engines, wheel fronts, crossbar
   * - ``link_rdata``
     - spine, out
     - 256 (256)
     - crossbar per bank
   * - ``wheel_req``, ``wheel_req_valid``, ``wheel_req_credit``
     - spine
     - 352 (352)
     - crossbar per bank, wheel fronts
   * - ``wheel_cpl``, ``wheel_cpl_valid``, ``wheel_cpl_pop``
     - spine
     - 96 (96)
     - crossbar per bank

Each bank has 130 spine edge pins, as the plan counts.

Band, vertical cuts
-------------------

Horizontal tracks across 21.6 um: M2 600, M4 450, M6 337, 693 usable.
Columns: wires of band edge nets, of spine edge nets, of the top's own nets,
of trees, and the total.

.. list-table::
   :header-rows: 1

   * - cut
     - band
     - spine
     - top
     - trees
     - wires / usable
     - share
     - band that holds
   * - at channel 0|1
     - 517
     - 0
     - 706
     - 27
     - 1,250 / 693
     - 180%
     - 38.92 um
   * - at the spine's west edge
     - 616
     - 0
     - 943
     - 31
     - 1,590 / 693
     - 229%
     - 49.50 um
   * - in the spine
     - 486
     - 0
     - 725
     - 28
     - 1,239 / 693
     - 179%
     - 38.58 um
   * - at the spine's east edge
     - 510
     - 0
     - 960
     - 28
     - 1,498 / 693
     - 216%
     - 46.64 um
   * - at channel 2|3
     - 486
     - 0
     - 809
     - 20
     - 1,315 / 693
     - 190%
     - 40.94 um

The bank pins' own nets come to 486 to 616 wires, near the plan's 600. The
rest are the top's own nets of the merges. In the netlist the release merge
is not a chain of one partial result per bit: synthesis folded each bank's
choice between its lane entry and its pins into the OR with the next bank
(one AO332 takes bank 0's data, bank 0's entry and bank 1's data), so
about two wires a bit pass each cut of a row, for two lanes. At channel 0|1
the largest groups are 252 wires from the lane entries of banks 0 and 4 to
the lanes, 243 from those banks' release pins, 130 broadcasts from the
ingress, 98 from the ack entries to the ack merge, 86 from the ingress to
ack merge and banks, and 44 from the register file.

With every per-bank entry at the east end instead (``CUT_OPTIONS=--merge-at-egress``),
the cuts carry 891, 1,333, 1,195, 1,247 and 1,778 wires west to east (129%
to 257%).

Band to spine
-------------

The horizontal cuts at the band's south and north edges inside the spine.
Vertical tracks across 26.83 um: M3 745, M5 558, M7 419, 861 usable.

.. list-table::
   :header-rows: 1

   * - cut
     - band
     - spine
     - top
     - trees
     - wires / usable
     - share
     - spine that holds
   * - south
     - 50
     - 0
     - 1,284
     - 14
     - 1,348 / 861
     - 157%
     - 41.97 um
   * - north
     - 74
     - 0
     - 1,355
     - 21
     - 1,450 / 861
     - 168%
     - 45.15 um

No bank pin's spine net enters the band, as the plan intends. The crossing
is the top's own traffic between the rows. At the north crossing the
largest groups are the crossbar per bank to the wheel engines and fronts
(198, 84 and 74 wires), the engines' link writes to the banks (138), the
wheel fronts to dispatch and crossbar (128 and 102), 50 from the register
file and 79 from the tick tracker.

Spine halves
------------

The horizontal cut at the inner edge of the two level RAMs of each half.
Vertical tracks: M3 280 beside the RAMs, M5 558, M7 419, 628 usable.

.. list-table::
   :header-rows: 1

   * - cut
     - band
     - spine
     - top
     - trees
     - wires / usable
     - share
     - spine that holds
   * - south half
     - 50
     - 0
     - 296
     - 4
     - 350 / 628
     - 56%
     - 18.13 um
   * - north half
     - 74
     - 0
     - 480
     - 12
     - 566 / 628
     - 90%
     - 24.85 um

The north half also carries the register file's and tick tracker's nets to
the band.

Repeater channels and inner banks
---------------------------------

The spine wires of banks 0, 3, 4 and 7 cross their channel (horizontal
tracks along the 112.32 um edge: M2 3,120, M4 2,340, M6 1,754, 3,607
usable) and then the inner bank on M6 alone (1,754 tracks, 877 usable).

.. list-table::
   :header-rows: 1

   * - cut
     - wires / usable
     - share
     - edge that holds
   * - each of the four channels
     - 130 / 3,607
     - 4%
     - 4.05 um
   * - over each of banks 1, 2, 5 and 6 (M6)
     - 130 / 877
     - 15%
     - 16.64 um

Every count is the outer bank's 130 spine pins; nothing else uses the
channels in the model. The channel's width is set by its repeaters, not by
tracks.

East edge
---------

310 east pins on M4 and M6 at two-track spacing over the 21.6 um band end:
225 + 168 = 393 slots, 79%.

What it sets
------------

- Bank pins on two edges work as intended: the spine edge nets leave the
  band and the band to spine crossings, and the channels and the M6 over
  the inner banks carry them at 4% and 15%.
- A 21.6 um band does not hold its traffic: 179% to 229% of the usable
  tracks. Alone it needs 49.5 um, at the spine's west edge.
- A 26.83 um spine does not hold the band to spine crossing: 157% south and
  168% north. Alone it needs 45.2 um. The halves at the level RAMs hold
  (56% and 90%).
- At the locked core those sizes take the banks to 85.968 x 97.200 um, 82%
  of the planned bank area, which puts the bank near 79% against 65%. At 70%
  in run 024 the cancel-wins ECO already moved clock sinks, so the band and
  spine cannot grow to their own traffic.
- The M6 over the two bank rows has 877 usable tracks per row and loses 130
  of them to the outer banks' spine wires over the inner banks. Band plus
  both rows' M6 gives 693 + 2 x 747 = 2,187 usable horizontal tracks against
  the worst band cut's 1,590 (73%). The band's long wires (merges, ingress
  broadcasts, register file and tick) need the top's M6 over the banks, the
  plan's next step, from the first layout, and the row merges need entries
  and merge cells kept in order along the row.
- The band to spine crossing is set by the wheel and crossbar traffic
  between the rows, which the plan's count of 1,040 spine wires did not
  include. Holding it in 26.83 um needs about 590 of the 1,450 north wires
  to go elsewhere: the top's M7 over the inner banks beside the spine, or a
  split of wheel engines and crossbar that keeps more of the traffic inside
  one row.

The model places the top's logic by regions, not cells, and takes half of
every layer as usable. The first global route of the top at the locked die,
with its congestion at the band to spine crossings, checks these counts.
