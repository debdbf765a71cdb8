set design crs_bank

# FLOORPLAN
# The outline is fixed for the top, which places the bank eight times. Its
# height is a whole number of 2.16 um (four row pairs, 45 M4 tracks), so
# that a copy mirrored about the x axis lands on the top's rows and tracks;
# its width is a whole number of 0.432 um (eight sites, nine M5 tracks).
# The floorplan reports the utilization that this outline gives against the
# target, and the outline that the target alone would give.
set die_width 92.016
set die_height 120.96
set height_step 2.16
set width_step 0.432
set target_utilization 0.60
set core_margin 0.54                 ;# two rows, ten sites
set macro_halo 4.0                   ;# rows cut beside a RAM's pin edge
set macro_halo_y 2.0                 ;# and above and below it
set back_gap 0.5                     ;# between the stacked head and link RAMs
set edge_clearance 0.1               ;# keeps the move onto M4 tracks inside the core
set tap_distance 25.0                ;# keeps every cell within 30 um of a tap

# PINS
# Every signal pin stands on the north edge, which faces the top's centre
# band in the south row and, mirrored, in the north row.
set pin_layers {M3 M5}
set pin_spacing_tracks 2

# POWER GRID
# M1 and M2 rails under the rows and M5 straps across the whole bank, RAMs
# included. The M5 straps are the supply pins, on which the top's M6 straps
# land. They are fed only where the M6 straps cross them, about every
# 10 um, so they stand 2.7 um apart, as over the SRAMs of the flat layout.
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 1.0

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
set place_density 0.66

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
