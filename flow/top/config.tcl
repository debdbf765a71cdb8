set design crs

# BANK VIEWS
# The hardened bank stands in the top as one abstract, one timing model a
# corner and one layout, from the bank level's hand-off.
set bank_master crs_bank
set bank_views build/crs_bank/views
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_views $::env(BANK_VIEWS)
}
set bank_instance_pattern {^g_bank\[([0-9]+)\]\.u_bank$}
# Views that make passes (BLOCK_LEFS, BLOCK_LIBS) come first; a run by hand
# takes them from bank_views.
if {[llength $block_lefs] == 0} {
  set block_lefs [list $bank_views/$bank_master.lef]
}
if {[llength [dict get $block_libs SS]] == 0} {
  foreach corner {SS TT FF} {
    dict set block_libs $corner [list $bank_views/${bank_master}_$corner.lib]
  }
}

# The top's own SRAMs are the four wheel level RAMs; the bank's RAMs lie
# inside its abstract and are read by the floorplan for their area only.
set bank_ram_masters $macro_masters
set macro_masters {fakeram7_256x32}
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_256x32.lib]

# FLOORPLAN
# The outline is the specification's, fixed at RTL freeze: every level's
# scan-inserted cell area over 58%, with the 28 RAMs and their halos, at
# 1.6:1. The floorplan prints the utilization by the same definition: the
# top's own netlist and eight banks of the bank's synthesized netlist over
# the area that the RAMs and halos leave free. The bank's RAM halos are the
# plan's estimate; the top's are measured.
set bank_netlist build/crs_bank/synth/crs_bank.v
if {[info exists ::env(BANK_NETLIST)]} {
  set bank_netlist $::env(BANK_NETLIST)
}
set bank_count 8
set bank_ram_halo 390.0              ;# um2 a RAM, each edge once
set target_utilization 0.58
set die_width 397.872
set die_height 248.4
set core_margin 1.08                 ;# four rows between die and core
set macro_halo 4.0                   ;# around the wheel level RAMs
set bank_halo 0.5                    ;# rows stop this short of a bank
set tap_distance 25.0                ;# keeps every cell within 30 um of a tap

# CROSS
# The banks take what the cut count leaves: band, spine and channels are
# set first. With the spine channel on the banks' side edges, the band
# carries the broadcasts and the two row merges, and the spine the eight
# spine channels, the crossbar and the wheel engines.
set spine_pin_patterns {link_* wheel_req* wheel_cpl*}
# The channels carry the outer banks' spine wires up to M6 and little
# else (4% of their tracks by the cut count), while the first global route
# at 3.024 um crowded the spine where the banks' spine pins meet it, so
# they give the spine 3.456 um (30.24 um).
set repeater_channel 1.296
set band_least 21.6
set spine_least 26.5

# PINS
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set pin_spacing_tracks 2

# POWER GRID
# M1 and M2 rails under the top's rows, M5 straps over band, spine and
# channels, twice as dense over the band, and an M5 grid over the wheel
# level RAMs, M6 and M7 over the whole core, M8 and M9 as the supply pins. The bank's M5 strap pins are
# fed only where M6 crosses them, so the M6 pitch sets the feed points of
# the bank's own IR analysis. At a 10 um M6 pitch the wheel level RAMs saw
# 1.3% of static drop, at 7 um 0.84% and at 5 um 0.70% (func, typical).
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set macro_m5_pitch 2.7               ;# denser over the RAMs, which draw 2.5 mW each
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.0
set m6_offset 2.0
set m7_width 0.544                   ;# the widest that the M7 width table allows
set m7_spacing 1.0
set m7_pitch 10.0
set top_width 1.6
set top_spacing 1.6
set top_pitch 20.0
set via_cut_pitch 0.078              ;# V6 and V7 cuts of 32 nm need 45 nm between them
set m8_m9_cut_pitch 0.114

# ROUTING
# M1 to M5 over a bank are the bank's; the top crosses the banks on M6 and
# M7.
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
# Ports 0 to 23 pass the banks' chains, three a bank, straight to the bank
# pins; the top's own chains take the ports from scan_first_chain up, the
# register front end's last.
set scan_first_chain 24
set scan_chain_count 7
set scan_max_length 1800
set register_domain_pattern {^(u_reg_front|u_reg_reset)[./]}

# PLACEMENT
# At the locked die attempt 2 let routability-driven placement raise its
# target to 0.91: the spine's two halves reached 90 to 100% of their area
# after repair, and the 37 router violations left stood in one 8 um patch of
# the south half, while the band east of x = 306 um held no cell. The cap
# spreads the spine's logic into the band.
set place_density 0.66
set place_max_density 0.74

# SCAN ENABLE TREE
# Loads a buffer at the top, where groups spread further than in the bank.
set scan_enable_fanout 12

# REPAIR MARGINS
# Setup repair keeps 30 ps in hand. With 10 ps, the wheel's north row stage
# (a re-insert queue's read pointer to the stage's credits) came out of the
# eco stage 15.9 ps short, 39 ps worse than after the repair at placement,
# and sign-off reads a release path from a bank a little shorter than the
# flow (run 017).
set setup_margin 30

# The eco stage may repair setup twice more on its own routed wires: after
# one round the wheel's row stage 0 stood 0.4 ps short in sign-off.
set eco_setup_rounds 2

# The eco stage checks and repairs the electrical limits with the case
# analysis of scan enable and test mode lifted, as sign-off reads them.
set eco_free_test_controls 1

# The last electrical check of the eco stage holds the outputs 10% under
# their 150 ps limit: an acknowledge output that the flow read just under
# the limit read 151.2 ps in sign-off.
set eco_output_slew_ps 135

# Tie trees are sized in the eco stage, and it takes up to five electrical
# rounds: three left one repair buffer's input 8 ps over in sign-off.
set eco_tie_buffer BUFx5_ASAP7_75t_R
set eco_electrical_rounds 5

# Paths into a bank are captured inside it behind up to six hold buffers and
# the bank's clock tree, none of which the bank's timing view derates: flat
# timing of release 1.2 missed by 9.7 ps on such paths (engine 0 to bank
# 0's link write data), which the top on the views passed. Setup repair
# gives the banks' clock pins 50 ps of uncertainty in place of the clock's
# 30 ps.
set block_capture_cells {g_bank*.u_bank}
set block_capture_uncertainty 50

# The scan enable tree is repaired with the other nets after the tree.
set repair_scan_enable 1

# LAYOUT TOOL
# Settings that only the layout tool knows, read once by the floorplan.
set layout_tool_settings tools/layout_top.tcl

# STATIC IR DROP
# Powers at the typical corner: the bank's from its own run (the plan's
# figure until then), each RAM's from the specification.
set bank_power_w 0.025
if {[info exists ::env(BANK_POWER_W)]} {
  set bank_power_w $::env(BANK_POWER_W)
}
set sram_power_w 0.0025
set supply_voltage 0.7
set source_step 5.0                  ;# um between feed points on an M9 pin
