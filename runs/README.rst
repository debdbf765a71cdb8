Runs
====

Each row is one run of the flow on a synthesized netlist, judged at the slow
corner with the functional SDC and ideal clocks. Hold, overflow and DRC wait
for the clock tree and routing. Area counts every cell and macro after
detailed placement. A record of each run that decided something stands
beside this table.

From run 012 on, a row is a routed run: WNS and TNS are at the slow corner
on extracted wires, hold is the worst of both modes at both corners, and
area is after routing, without the fill. A figure marked sign-off comes
from the sign-off command's own extraction. Record 015 declares the RTL
freeze and is not a run of the flow, record 032 is a queue model with no
netlist, and record 027 counts wires across the
floorplan's cuts from a netlist, with no layout. The layouts of record 040
stop at global route, and so do the candidates of record 043 that were not
routed.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `001 <001_first_netlist.rst>`_
     - 223,000 cells, 48,473 flops
     - global placement; scan stitching refused
     - -208.5
     - -209.4
     - not timed
     - not routed
     - not routed
     - 65,043
   * - `002 <002_sram_grid.rst>`_
     - as 001
     - global placement
     - -206.5
     - -209.4
     - not timed
     - not routed
     - not routed
     - 65,043
   * - `003 <003_synthesis.rst>`_
     - 109,330 cells, 25,753 flops, four banks (one bank 23,495)
     - synthesis
     - -16.9
     - -0.9
     - -2.2, ideal clocks
     - not routed
     - not routed
     - 30,259
   * - `004 <004_four_banks.rst>`_
     - 106,959 cells, 25,073 flops, four banks
     - detailed placement
     - -131.3
     - -38.2
     - not timed
     - not routed
     - not routed
     - 32,827
   * - `005 <005_synthesis_netlist.rst>`_
     - 107,370 cells, 25,077 flops, four banks
     - detailed placement
     - -145.2
     - -20.4
     - not timed
     - not routed
     - not routed
     - 32,850
   * - 006
     - 108,296 cells, 25,657 flops, four banks
     - detailed placement
     - -100.1
     - -8.5
     - not timed
     - not routed
     - not routed
     - 32,936
   * - `007 <007_timing_repair.rst>`_
     - as 006
     - detailed placement with timing repair
     - 0.0
     - 0.0
     - not timed
     - 0 (trial global route)
     - not routed
     - 32,961
   * - `008 <008_clock_gate_enables.rst>`_
     - as 006
     - detailed placement with timing repair
     - -67.8
     - -4.2
     - not timed
     - not routed
     - not routed
     - 32,911
   * - `009 <008_clock_gate_enables.rst>`_
     - as 006, density 0.60
     - detailed placement with timing repair
     - -0.4
     - -0.0004
     - not timed
     - not routed
     - not routed
     - 32,959
   * - `010 <008_clock_gate_enables.rst>`_
     - as 006, density 0.75
     - detailed placement with timing repair
     - 0.0
     - 0.0
     - not timed
     - not routed
     - not routed
     - 32,903
   * - `011 <011_latest_netlist.rst>`_
     - 109,146 cells, 25,753 flops, four banks
     - detailed placement with timing repair
     - 0.0
     - 0.0
     - not timed
     - not routed
     - not routed
     - 33,166
   * - `012 <012_first_route.rst>`_
     - as 005
     - GDS, functional mode only
     - +11.1
     - 0.0
     - +8.7
     - 0 (118 edges over the adjusted capacity)
     - 0
     - 34,380
   * - `013 <013_routed_layout.rst>`_
     - 109,613 cells, 25,753 flops, four banks
     - GDS
     - +28.1
     - 0.0
     - +5.5
     - 0 (1 edge over the adjusted capacity)
     - 0
     - 34,224
   * - `014 <014_first_signoff.rst>`_
     - 111,740 cells, 25,965 flops, four banks (commit ``06ed21b``)
     - GDS and the whole sign-off run
     - +22.7 (sign-off)
     - 0.0
     - +4.7 FF (sign-off)
     - 0
     - 0 by the router; 2,379 sign-off markers on the power grid
     - 34,418
   * - `016 <016_grid_and_eco.rst>`_
     - 111,280 cells, 25,965 flops, four banks (frozen RTL, commit
       ``56dd132``)
     - GDS with the eco stage, and the whole sign-off run
     - +11.1
     - 0.0
     - +11.5 FF
     - 0 (2 edges over the adjusted capacity)
     - 0 by the router
     - 34,760
   * - `017 <017_two_levels.rst>`_
     - bank 22,834 cells, 5,345 flops; top 25,667 cells, 7,002 flops,
       eight banks (commit ``e5ffde3``)
     - GDS of both levels; flat timing
     - bank +47.6, top +1.5; flat +1.8
     - 0.0
     - bank +15.3, top +13.1; flat +13.2 FF
     - 0 at both levels
     - 0 by the router
     - bank 4,284 cells; top 96,701 with the banks
   * - `018 <018_signoff.rst>`_
     - as 017; the top's scan enable tree rebuilt (commit ``b7ff659``)
     - GDS and the whole sign-off run of each level
     - bank +63.8 (sign-off), top +35.0
     - 0.0
     - bank +15.0 FF (sign-off), top +12.2 FF
     - 0 at both levels
     - 0 by the router; sign-off DRC passes on the bank
     - bank 4,284 cells
   * - `019 <019_eco_cancel_wins.rst>`_
     - bank ECO revision: the routed bank of 018 and 132 new cells
     - ECO layout, GDS and views; frozen, equiv, slack and routing of
       sign-off
     - bank +42.7, +55.6 (sign-off)
     - 0.0
     - bank +15.3 FF, +15.0 FF (sign-off)
     - 0 (128 edges over the adjusted capacity)
     - 0 by the router
     - bank, 16.9 um2 more
   * - `020 <020_eco_close_cutoff.rst>`_
     - top ECO revision: the routed top of 021, 16 new cells, 2 removed,
       banks on the views of 019
     - ECO layout and GDS; frozen and equiv of sign-off
     - top +22.4 (flow), unchanged
     - 0.0
     - top +11.2 FF (flow), unchanged
     - 0
     - 0 by the router
     - top, 16 cells more
   * - `021 <021_top_signoff.rst>`_
     - as 018; the top's scan enable tree with BUFx12f above its leaves
     - GDS and the top's whole sign-off run
     - top +34.1 (sign-off)
     - 0.0
     - top +10.6 FF (sign-off)
     - 0
     - 0 by the router; sign-off DRC passes on the top
     - top 6,001 um2 of its own cells
   * - `022 <022_release_runs.rst>`_
     - base of 018 and 021; ECO revisions of 019 and 020 (``bede492``)
     - whole runs of all four configurations, release run of the bank
     - crs +34.1, crs_bank_eco +55.6, crs_eco +34.0 (sign-off)
     - 0.0
     - crs +10.6, crs_bank_eco +15.0, crs_eco +10.6 FF (sign-off)
     - 0
     - 0; sign-off DRC passes at every configuration
     - crs_eco 17 cells more than crs
   * - `023 <023_top_power_retry.rst>`_
     - as 021
     - the top's power and ir checks alone, signoff 1.6d
     - not timed
     - not timed
     - not timed
     - as 021
     - as 021
     - as 021
   * - `024 <024_outline_at_58.rst>`_
     - as 022, bank outline 88.992 x 110.160 um (settings not committed)
     - bank routed, its ECO failed its frozen check; top global route
       stopped, not converging
     - bank +49.3 (flow); top -413.7 during global route repair
     - 0.0 bank
     - bank +13.5 FF (flow)
     - bank 0; top 1,116 tracks on 1,076 gcell edges
     - bank 0 by the router; top not routed
     - core 395.712 x 246.240 um, 58.09% at the floorplan
   * - `025 <025_clean_signoff.rst>`_
     - a clean checkout of ``01d9433``: both levels and both revisions
       from synthesis
     - ``make signoff``: GDS, the four whole runs and the own checks
     - crs_bank +63.8, crs +34.1, crs_bank_eco +55.6, crs_eco +34.0
       (sign-off, as 022)
     - 0.0
     - as 022
     - 0
     - 0; sign-off DRC passes at every configuration
     - as 022
   * - `026 <026_top_power_ir.rst>`_
     - as 025, with the locked limits that name only the wheel level RAMs
     - the top's power and ir checks alone, both revisions
     - not timed
     - not timed
     - not timed
     - as 025
     - as 025
     - as 025; 187.82 mW (crs), 187.94 mW (crs_eco); drop 0.81% VDD,
       0.74% VSS
   * - `027 <027_cut_count.rst>`_
     - the top's synthesized netlist of 025
     - cut count of the plan's floorplan at the locked outline; no layout
     - not timed
     - not timed
     - not timed
     - not routed; worst cuts at 229% (band) and 168% (band to spine) of
       half the tracks
     - not routed
     - not laid out
   * - `028 <028_outline_two_edges.rst>`_
     - the tree of ``06a1b33``: bank 90.72 x 112.32 um with pins on two
       edges, the top in the locked die
     - bank routed and its ECO; six global routes of the top; not adopted
     - bank +26.1 (flow); top -164.1 at global route with the plan's
       tiling, -88.7 with a 25.92 um band (bank -86.6)
     - 
     - bank +14.5 FF (flow)
     - bank 0; top none at best, 9,854 tracks with the channels blocked
     - bank 0 by the router; top not routed
     - 58.00% at the floorplan
   * - `029 <029_clean_signoff.rst>`_
     - a clean checkout of ``b023cd8`` (release 1.0's layout), the locked
       limits compared
     - ``make signoff``: GDS, the four whole runs and the own checks
     - crs_bank +63.8, crs +34.1, crs_bank_eco +55.6, crs_eco +34.0
       (sign-off)
     - 0.0
     - as 022
     - 0
     - 0; sign-off DRC passes at every configuration
     - 46.68% placed, 52.04% routed (whole block)
   * - `030 <030_outline_pin_strips.rst>`_
     - the tree of ``90132d9``: bank pins on M5 in strips along both pin
       edges, the top in the locked die; the detailed route of 028's run 6
     - bank routed; two global routes of the top; run 6 of 028 routed in
       detail; not adopted
     - bank +31.1 (flow, 112.32 um), -37.4 (110.16 um); top overflow with
       the plan's tiling, -98.6 at global route with a 25.92 um band
     - top -2.75 (run 8)
     - bank +14.9 FF (flow)
     - run 7 stopped with 93 gcell edges short of tracks; run 8 none
     - bank 0 by the router; run 6 of 028: 330,882 router violations
     - as 028
   * - `031 <031_release_1_1.rst>`_
     - the layouts of 029 (release 1.0's layout)
     - ``signoff run --release`` at all four configurations; the table of
       release 1.0 against the locked die; CI in three chains
     - as 029
     - 0.0
     - as 029
     - 0
     - 0; sign-off DRC passes at every configuration
     - as 029
   * - `032 <032_wheel_queue_model.rst>`_
     - none: a cycle model of the wheel's queues by row, from the plan's
       cycle counts
     - queue model of the workload mix and of a level-0 wrap with a full
       slot, before the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
   * - `033 <033_interconnect_by_row.rst>`_
     - 36,685 cells, 9,560 flops in the top: the interconnect by row
     - bench, directed cases and mutants of the new RTL; no layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
   * - `034 <034_cut_count_by_row.rst>`_
     - as 033
     - cut count at the plan's tiling: band cuts 76 to 85%, crossings 81%
       and 88% of their usable tracks; no layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
   * - `035 <035_bank_locked_die.rst>`_
     - the bank of record 028, 22,831 cells
     - bank 90.72 x 112.32 um routed, cancel-wins ECO, whole runs of both
       revisions
     - +46.3 (sign-off)
     - 0.0
     - +13.1 FF (sign-off)
     - 0
     - 0 by the router; sign-off DRC passes on 36 of 120 windows
     - 10,190 (die)
   * - `036 <036_top_locked_die.rst>`_
     - as 033, the final RTL
     - the top at the locked die: first floorplan stopped at global route;
       second (spine 30.24 um) routed; not adopted
     - first -402.7 before repair; second +10.6 (flow)
     - 0.0 (second)
     - +9.5 FF (second, flow)
     - first 1 gcell edge short after repair; second none
     - second: 37 router violations in one patch
     - 98,831 (die)
   * - `037 <037_release_1_2.rst>`_
     - as 033, in release 1.0's outline
     - release 1.2: build from a fresh clone, release runs, own checks, CI
     - crs +9.0, crs_eco +8.5 (sign-off); banks +63.8, +55.6
     - 0.0
     - +11.6 FF (tops), +15.0 (banks)
     - 0
     - 0 by the router
     - 115,245 (die)
   * - `038 <038_locked_die_closed.rst>`_
     - as 033, the final RTL
     - the top at the locked die with the placement density capped at
       0.74: routed clean; release 1.3
     - -16.4 at global route, +14.6 routed (flow)
     - 0.0 (routed)
     - +10.3 FF (flow)
     - none; 19 gcell edges over the adjusted capacity
     - 0 by the router
     - 98,831 (die)
   * - `039 <039_cancel_cascade_and_throughput.rst>`_
     - the hang fix (``64275b9``): bank 22,304 cells, top 37,889
     - both levels and both ECOs again at the locked die, six top runs to
       the eco stage's final form; release 1.4
     - top +13.0 (flow), +19.8 (sign-off); bank +3.6 (sign-off), -1.8
       (flow)
     - 0.0 (top, routed)
     - +6.3 (top, sign-off), +14.5 (banks)
     - none
     - 0 by the router
     - 98,831 (die)
   * - `040 <040_wheel_rate_attempts.rst>`_
     - three changes of the wheel on branches (``3a8ca25``, ``5827bdf``,
       ``adace26``, ``cf329d3``); top 39,966 to 57,050 cells
     - global route on release 1.4's bank; stopped there
     - -427.2 to -515.7 at the first global route (field updates); not
       reached (pipelined engines)
     - not routed
     - not routed
     - 557 to 74,578 tracks over
     - not routed
     - not routed
   * - `041 <041_release_1_5.rst>`_
     - release 1.4's netlists; the top's new M5 straps (``84b7e0c``)
     - both levels and both ECOs again in a fresh clone; release 1.5
     - top +28.3 (flow), +31.1 (sign-off); bank +3.6 (sign-off), -1.8
       (flow)
     - 0.0 (top, routed)
     - +8.3 (top, sign-off), +14.5 (banks)
     - none
     - 0 by the router
     - 98,831 (die)
   * - `042 <042_field_updates_owed_unlinks.rst>`_
     - field updates in the bank, owed unlinks (``07183b4``); bank 24,764
       cells, top 38,248
     - both levels and both ECOs in a fresh clone of ``59e3e32``; release 1.6
     - top +14.3 (flow), +27.2 (sign-off); bank +21.6 (flow), +36.7
       (sign-off)
     - 0.0 (top, routed)
     - +8.0 (top, sign-off), +13.8 (banks)
     - none
     - 0 by the router
     - 98,831 (die)
   * - `043 <043_engine_writes_back_to_back.rst>`_
     - engines with back-to-back writes (``21c5d92``, ``84ada74``); top
       39,460 and 39,258 cells
     - ``21c5d92``: detailed route, 89 violations; ``84ada74``: both levels
       and both ECOs in a fresh clone, release 1.7
     - top +11.8 (flow), +16.8 (sign-off); bank +36.7 (sign-off)
     - 0.0 (top, routed)
     - +6.5 (top, sign-off), +13.8 (banks)
     - none
     - 89 (``21c5d92``); 0 by the router (``84ada74``)
     - 98,831 (die)
