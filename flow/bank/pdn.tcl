source flow/config.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build_dir/pins/$design.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, joined by M5 straps that run the whole
# height of the bank over the RAMs as well. The straps are the bank's
# supply pins: the top's M6 straps cross them and feed them there.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list M1 M2]
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# RAM GRID
# The RAMs have VDD and VSS as M4 bars across their width. The core's M5
# straps cross them, so the RAMs need only the vias between the two.
foreach {grid orient} {ram_west R0 ram_east MY} {
  define_pdn_grid -name $grid -macro -cells {fakeram.*} -orient $orient -voltage_domains CORE -halo 0
  add_pdn_connect -grid $grid -layers [list M4 $strap_layer]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# STRAPS AND SIGNAL PINS
# The signal pins were placed clear of the straps; a pin within one spacing
# of a strap on the same layer would short or break the spacing rule.
set block [ord::get_db_block]
set spacing [expr {round($strap_spacing * [$block getDbUnitsPerMicron])}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set crowded {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $strap_layer} {
        continue
      }
      foreach strap $straps {
        lassign $strap x0 x1
        if {[$box xMin] < $x1 + $spacing && [$box xMax] > $x0 - $spacing} {
          lappend crowded [$bterm getName]
        }
      }
    }
  }
}
if {[llength $crowded] > 0} {
  error "signal pins too close to a supply strap: [lrange $crowded 0 9]"
}
puts "Supply straps: [llength $straps] on $strap_layer, [format %.3f $strap_pitch] um apart in each net"

# STRAPS ON TRACKS
# Each strap's centre stands on a track of its layer, which mirrors onto a
# track of the top in every orientation of the bank.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $strap_layer]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set off_track {}
foreach strap $straps {
  lassign $strap x0 x1
  if {($x0 + $x1) % 2 != 0 || (($x0 + $x1) / 2 - $track_origin) % $track_step != 0} {
    lappend off_track [format %.3f [expr {($x0 + $x1) / 2.0 / [$block getDbUnitsPerMicron]}]]
  }
}
if {[llength $off_track] > 0} {
  error "[llength $off_track] supply straps off the $strap_layer tracks, at x = [lrange $off_track 0 5] um"
}

# OUTPUT
file mkdir $build_dir/pdn
write_db $build_dir/pdn/$design.odb
write_def $build_dir/pdn/$design.def
