source flow/config.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# CLOCK PIN
# The clock enters at the middle of the north edge, where the top's tree
# reaches each bank from the centre band, and the bank's clock gate stands
# below it.
set clock_layer [lindex $pin_layers end]
set pitch [expr {double([[[ord::get_db_tech] findLayer $clock_layer] getPitch]) / $dbu}]
set clock_x [expr {round($die_width / 2 / $pitch) * $pitch}]
place_pin -pin_name clk -layer $clock_layer -location [list $clock_x $die_height] -force_to_die_boundary

# SIGNAL PINS
# Every other pin stands on the north edge as well, on the vertical layers
# under the top's routing, and the placer orders them by their loads.
set signals [lsearch -all -inline -not -exact [lmap port [get_ports *] {get_full_name $port}] clk]
set_io_pin_constraint -pin_names [get_ports $signals] -region top:*

# The supply straps reach the north edge on M5, so the pins keep clear of
# each VDD and VSS pair, by two tracks on either side.
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set clearance [expr {2 * $pitch}]
set excluded {}
for {set x [expr {$core_x + $strap_offset}]} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  set low [expr {$x - $strap_width / 2 - $clearance}]
  set high [expr {$x + 1.5 * $strap_width + $strap_spacing + $clearance}]
  lappend excluded -exclude [format "top:%.3f-%.3f" [expr {max(0.0, $low)}] [expr {min($die_width, $high)}]]
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  {*}$excluded

# Every pin must have landed on the north edge.
set off_edge 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[[$pin getBBox] yMax] != [$die yMax]} {
      incr off_edge
    }
  }
}
if {$off_edge > 0} {
  error "$off_edge pins are off the north edge"
}
puts "Pins: [llength [$block getBTerms]] on the north edge"

# OUTPUT
file mkdir $build_dir/pins
write_db $build_dir/pins/$design.odb
write_def $build_dir/pins/$design.def
