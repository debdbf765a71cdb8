source flow/config.tcl
set_thread_count $thread_count

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/pins/$design.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the supply pins, where the chip grid lands. Each layer from
# M5 up has straps of its own and joins only the next, so no via stack leaves
# a landing pad wider than a layer allows (M6 and M7 take at most 0.64 um
# across). The V6 and V7 arrays stand on a 78 nm pitch and the V8 arrays on a
# 114 nm pitch, since the generator's default cut spacing breaks the rules.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via_cut_pitch $via_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $via_cut_pitch $via_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRID
# The SRAMs have VDD and VSS as M4 bars across their width; M5 straps cross
# them and join the core grid's M6. Only the pin edge keeps a halo, so that
# the core straps stand clear of the pins. Stacked and back-to-back macros
# get none, which would cut the straps of the bars next to the neighbour.
set pin_halo [expr {$macro_halo / 2}]
foreach {grid orient halo} [list sram_west R0 [list $pin_halo 0 0 0] sram_east MY [list 0 0 $pin_halo 0]] {
  define_pdn_grid -name $grid -macro -cells {fakeram.*} -orient $orient -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUT
file mkdir $build_dir/pdn
write_db $build_dir/pdn/$design.odb
write_def $build_dir/pdn/$design.def
