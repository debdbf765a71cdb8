034: cut count of the top's interconnect by row
================================================

The gate before any layout at the locked die: the cut count of record 027
on the new synthesized netlist of the top, with the track model that the
plan writes down (section Top interconnect, The gate before layout). No
layout ran before this count held. The top's floorplan and grid had been
built once beforehand from the netlist with the row merges alone, to
write the bank's IR feed points (record 035), which depend on the grid and
not on the netlist; nothing was placed.

Method
------

``make synth cut-count`` in the tree of the locked-die attempt (the flow of
record 028 with this RTL), at the plan's tiling: banks 90.72 x 112.32 um,
band 21.6 um, spine 26.784 um, channels 3.024 um. Against record 027:

- The two named buses go on M6 over the south row: nets driven by the
  ingress's decode registers (the request broadcast, and the reject words
  made from them) and by its order FIFO, each through its inverter or
  buffer (``--m6-south``, now in ``CUT_OPTIONS``).
- The kept instances stand where the plan puts them: each release and ack
  stage beside its bank in the band, each engine's link and its crossing
  launches in its engine's half of the spine, each row's landings, return
  select and row stage in that row's half, each front's handle copy and
  check result beside the other half's engines, and both copies of the
  tick where band and spine meet.

The netlist has 36,685 cells, 9,560 of them registers (record 027's had
25,655). A first count of the RTL with the row merges and the wheel by row
gave 928 and 1,047 wires at the crossings (108% and 122%). Their largest
unplanned groups were the fronts' handles fanning out to compares with the
other half's engine queues (128), and those engines' pending inserts sent
to capture registers (90, 47). The pending-insert check of the other half
was then moved to the engines' side with one result bit a front, and the
tick was copied where band and spine meet, so that only its next value
crosses.

Result
------

.. list-table::
   :header-rows: 1

   * - cut
     - record 027
     - this netlist
     - usable
     - share
   * - band at channel 0|1
     - 1,250 (180%)
     - 548
     - 693
     - 79%
   * - band at the spine's west edge
     - 1,590 (229%)
     - 579
     - 693
     - 84%
   * - band in the spine
     - 1,239 (179%)
     - 530
     - 693
     - 76%
   * - band at the spine's east edge
     - 1,498 (216%)
     - 589
     - 693
     - 85%
   * - band at channel 2|3
     - 1,315 (190%)
     - 586
     - 693
     - 85%
   * - band to spine, south
     - 1,348 (157%)
     - 698
     - 860
     - 81%
   * - band to spine, north
     - 1,450 (168%)
     - 758
     - 860
     - 88%
   * - M6 over the south row, worst
     - 
     - 317
     - 877
     - 36%

Every band cut and both crossings are at most 100% of their usable tracks,
so the gate holds. The final RTL of record 033, which adds the completion
channel's answer room, was counted again on the netlist of its layouts: 36,925 cells,
band cuts 551, 583, 530, 581 and 584 wires (76% to 84%), crossings 727 and
794 (85% and 92%). Record 027's crossings were counted at a 26.83 um spine
(861 usable); this count uses 26.784 um (860).

Groups
------

The largest groups of nets, sources > sinks, at the worst band cut and at
the north crossing, beside record 027's.

.. list-table::
   :header-rows: 1

   * - cut
     - record 027
     - this netlist
   * - band at channel 0|1
     - lane entries to the lanes 252, release pins 243, broadcasts from the
       ingress 130, ack entries 98, ingress to ack merge and banks 86,
       register file 44
     - release stages along the chain 258, ack stages along the chain 96,
       register file to banks 50, market data from the ingress 41, tick
       32; the request broadcast and the ingress-to-ack-merge bus (185)
       on M6 over the south row
   * - band to spine, north
     - crossbar per bank to engines and fronts 198, 84 and 74, engines'
       link writes 138, fronts to dispatch and crossbar 128 and 102,
       register file 50, tick tracker 79
     - crossing launches to landings 236 (link requests and completions of
       all four engines), return selects to engine links 130, row stages
       to engines 86, front handle copies 64, register file to banks 50,
       dispatcher to row stages 34

The release chain carries 258 wires (two partial buses of 129) where the
central merge carried about 500, and the crossings carry the plan's
request and return buses (366 of the plan's 312 estimate, with the
completions) where the central crossbar carried each bank's port to every
engine.

Not part of the gate
--------------------

- The north half of the spine at the level RAMs counts 652 wires against
  627 (104%): the level 2 and 3 engines' own logic, which the model splits
  between the middle of the half and its end (204), and the register file
  and tick tracker on their way to the band. The south half is at 66%.
- The east edge holds 310 pins on 393 slots (79%), as before.
- The model places free logic by its nets; small changes of the netlist
  moved about 60 wires of the dispatcher's compare logic between the band
  and the crossings, which is why the tick has one copy for the banks and
  one for the dispatcher.
