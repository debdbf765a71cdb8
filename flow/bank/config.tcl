set design crs_bank

# FLOORPLAN
# The outline is fixed for the top, which places the bank eight times,
# mirrored about either axis. Its height is a whole number of 2.16 um (four
# row pairs, 45 M4 tracks) and its width of 0.432 um (eight sites, nine M5
# tracks), so that with the mirrored M4 and M5 tracks of both levels a pin
# of any copy lands on a track of the top. The size is the plan's tiling of
# the locked core: 210 x 0.432 by 52 x 2.16 um. The floorplan reports the
# utilization that this outline gives against the target, and the outline
# that the target alone would give.
set die_width 90.72
set die_height 112.32
set height_step 2.16
set width_step 0.432
set target_utilization 0.65
set core_margin 0.54                 ;# two rows, ten sites
set macro_halo 4.0                   ;# rows cut beside a RAM's pin edge
set macro_halo_y 2.0                 ;# and above and below it
set back_gap 0.5                     ;# between the stacked head and link RAMs
set link_gap 6.0                     ;# link RAM pins to the spine edge: halo and port registers
set edge_clearance 0.1               ;# keeps the move onto M4 tracks inside the core
set tap_distance 25.0                ;# keeps every cell within 30 um of a tap

# PINS
# Two edges. The spine channel (link RAM port, wheel requests and
# completions) stands on the east edge, which faces the top's spine in
# every orientation of the plan, on M4; every other signal pin stands on
# the north edge, which faces the band, on M5. One layer an edge, since M3
# and M5 tracks cannot both mirror onto the top's.
set band_pin_layer M5
set spine_pin_layer M4
set spine_pins {link_* wheel_req* wheel_cpl*}
set link_pins {link_*}
set pin_spacing_tracks 2

# POWER GRID
# M1 and M2 rails under the rows and M5 straps across the whole bank, RAMs
# included. The M5 straps are the supply pins, on which the top's M6 straps
# land. They are fed only where the M6 straps cross them, about every
# 10 um, so they stand about 2.7 um apart, as over the SRAMs of the flat
# layout: 56 M5 tracks, so that each strap's centre is on a track that
# mirrors onto a track.
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.688
set strap_offset 1.02                 ;# first VSS centre from the core edge, on a track

# ROUTING
# The top routes over the banks on M6 and M7.
set top_routing_layer M5
set signal_layers M2-M5
set clock_layers M4-M5
set routing_adjustments {M2 0.2 M3-M5 0.05}

# SCAN
# Three chains of at most 1,800 flops, all on clk, one for each scan port.
set scan_chain_count 3
set scan_max_length 1800
set register_domain_pattern {}

# PLACEMENT
set place_density 0.72

# ECO SPARES
# The room for the cancel-wins change is made of spare gates of the
# masters that it uses, placed at the base next to the logic that it
# changes, not of lower density. The counts are about 1.2 times what the
# change took on the bank of release 1.0 (132 cells); at 70% of the free
# area it took 154 (run 024). On release 1.0 half of its cells stood by
# the engine and the completions, a third by the walker (find-first
# selection, walker and release load) and the rest by the head RAM's
# readers, so the spares go round those in turn, in that proportion.
set eco_spare_vt SL
set eco_spares {
  AND2x2 22 AND3x2 5 AND4x2 15 AO21x2 2 AO22x2 31 INVx2 11
  OA21x2 2 OR2x2 13 OR2x4 3 XNOR2x2 48 XOR2x2 10
}
set eco_spare_anchors {*u_engine.* *u_walker.* *u_engine.* *u_walker.* *u_completions.* head_readers}
set eco_spare_pitch 1.6              ;# um between spares, before legalization
set eco_spares_per_tie 8

# SETUP MARGIN
# Sign-off's extraction and flat timing across both levels read the bank
# a few ps apart from the flow, so repair after the tree aims 20 ps above
# zero slack.
set setup_margin 20

# FIND-FIRST PATH
# The cancel-wins change adds a handle compare on this path, so the plan
# keeps 60 ps of setup slack on each of its three steps at the slow corner:
# the head row read into the find-first registers, the selection from them,
# and the walker's decision to load the release register. The release data
# (price arithmetic) is reported too but takes no compare. Setup repair
# sees the steps' capture registers with 90 ps of uncertainty, the clock's
# 30 ps and those 60 ps.
set find_first_steps {
  head_read {-to {*u_walker.group_*}}
  selection {-from {*u_walker.group_*}}
  release_load {-from {*u_walker.*} -to {*u_release.rel_valid* *u_release.reserved*}}
}
set find_first_data {-from {*u_walker.*} -to {*u_release.rel_data*}}
set find_first_uncertainty 90

# HOLD MARGINS
# Hold inside the bank reads 4 to 6 ps worse in flat timing across both
# levels than in the bank alone, so the bank keeps that much more.
set place_hold_margin 15
set route_hold_margin 12
set eco_hold_margin 10
