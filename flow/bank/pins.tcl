source flow/config.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc track_step {layer} {
  global tech dbu
  return [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
}

# RAM SPANS
proc ram_box {pattern} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  error "no RAM matches $pattern"
}
lassign [ram_box *u_link_ram*] link_x0 link_y0 link_x1 link_y1
lassign [ram_box *u_head_ram*] head_x0 head_y0 head_x1 head_y1

# CLOCK PIN
# The clock enters at the middle of the north edge, where the top's tree
# reaches each bank from the band, and the bank's clock gate stands below
# it. Its track mirrors onto a track.
set pitch [track_step $band_pin_layer]
set clock_x [expr {(floor($die_width / 2 / $pitch) + 0.5) * $pitch}]
place_pin -pin_name clk -layer $band_pin_layer -location [list $clock_x $die_height] -force_to_die_boundary

# SPINE EDGE
# The link RAM's port stands beside the RAM's pins, the wheel requests and
# completions north of the RAM, clear of the head RAM below.
set all [lmap port [get_ports *] {get_full_name $port}]
set spine {}
set link {}
foreach name $all {
  foreach pattern $spine_pins {
    if {[string match $pattern $name]} {
      lappend spine $name
      break
    }
  }
}
foreach name $spine {
  foreach pattern $link_pins {
    if {[string match $pattern $name]} {
      lappend link $name
      break
    }
  }
}
set wheel [lmap name $spine {expr {$name in $link ? [continue] : $name}}]
set margin [expr {2 * $macro_halo_y}]
set_io_pin_constraint -pin_names [get_ports $link] \
  -region [format "right:%.3f-%.3f" [expr {$link_y0 + $margin}] [expr {$link_y1 - $margin}]]
set_io_pin_constraint -pin_names [get_ports $wheel] \
  -region [format "right:%.3f-%.3f" [expr {$link_y1 + $margin}] [expr {$die_height - $margin}]]

# BAND EDGE
# Every other pin stands on the north edge, clear of each VDD and VSS strap
# pair by two tracks on either side, since the straps reach the edge.
set band {}
foreach name $all {
  if {$name ne "clk" && $name ni $spine} {
    lappend band $name
  }
}
set_io_pin_constraint -pin_names [get_ports $band] -region top:*
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set clearance [expr {2 * $pitch}]
set excluded {}
for {set x [expr {$core_x + $strap_offset}]} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  set low [expr {$x - $strap_width / 2 - $clearance}]
  set high [expr {$x + 1.5 * $strap_width + $strap_spacing + $clearance}]
  lappend excluded -exclude [format "top:%.3f-%.3f" [expr {max(0.0, $low)}] [expr {min($die_width, $high)}]]
}
# The power grid closes with a pair at the core's east end, off the pitch.
set core_x1 [expr {double([[$block getCoreArea] xMax]) / $dbu}]
lappend excluded -exclude [format "top:%.3f-%.3f" [expr {$core_x1 - 1.5}] $die_width]
place_pins -hor_layers $spine_pin_layer -ver_layers $band_pin_layer \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$excluded

# Each pin must stand on its edge and layer, at its centre on a track.
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$name in $spine} {
        set ok [expr {[$box xMax] == [$die xMax] && $layer eq $spine_pin_layer}]
      } else {
        set ok [expr {[$box yMax] == [$die yMax] && $layer eq $band_pin_layer}]
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
  }
}
if {[llength $misplaced] > 0} {
  error "[llength $misplaced] pins off their edge or layer: [lrange $misplaced 0 9]"
}
puts "Pins: [llength $band] and the clock on the north edge ($band_pin_layer),\
  [llength $link] link and [llength $wheel] wheel on the east edge ($spine_pin_layer)"

# OUTPUT
file mkdir $build_dir/pins
write_db $build_dir/pins/$design.odb
write_def $build_dir/pins/$design.def
