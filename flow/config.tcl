# DESIGN AND PATHS
set design crs
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Make passes BUILD_DIR, NETLIST and SDC_FILE; the defaults serve a run by hand.
set build_dir build/crs
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set netlist $build_dir/synth/crs.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_file constraints/crs_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set thread_count 4

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner only until the clock tree; every Vt that synthesis may use.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
                 OA_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz \
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* DFFHQN*_SL ICG*}
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# FLOORPLAN
set target_utilization 0.58
set aspect_ratio 1.6                 ;# width over height
set core_margin 1.08                 ;# four rows between die and core
set site_name asap7sc7p5t
set macro_halo 4.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0                ;# keeps every cell within 30 um of a tap
set scan_flop_pattern {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_twin_format SDFH%s_ASAP7_75t_%s
set wheel_channel 12.0               ;# between the slot pair and the next record RAM
set mouth_depth 10.0                 ;# soft blockage across each channel mouth
set mouth_channel_limit 30.0

# PINS
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set pin_spacing_tracks 2

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set macro_m5_pitch 2.7               ;# denser over the SRAMs, which draw 2.5 mW each
set top_width 1.6
set top_spacing 1.6
set top_pitch 20.0
set m7_width 0.544                    ;# the widest that the M7 width table allows
set m7_spacing 1.0
set m7_pitch 10.0
set via_cut_pitch 0.078              ;# V6 and V7 cuts of 32 nm need 45 nm between them
set m8_m9_cut_pitch 0.114

# ELECTRICAL MARGINS
# Sign-off's extraction read 10% more slew than the flow's on a net of eight
# rebuffers (0.353 ns against the slow corner's 0.32 ns limit), so repairs
# after the tree aim 15% below the limits.
set slew_margin 15
set cap_margin 10

# ROUTED ECO
# Sign-off read fast-corner hold about 2 ps under the flow's extraction on
# the same layout (run 014).
set eco_hold_margin 5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chain_count 24
set scan_max_length 1800
set register_domain_pattern {^(u_reg_front|u_reg_reset)[./]}
set synchronizer_first_stage {[./]meta(\$|$|\[)}
set scan_buffer_cell BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24

# PLACEMENT
set place_density 0.66
set spare_cells {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AO21x1 AO22x1}
set spare_tie_cell TIELOx1_ASAP7_75t_R
