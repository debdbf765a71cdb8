source flow/config.tcl
set_thread_count $thread_count

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design.odb

# SIDE SPANS
# West and east pins stand between the macros at that edge, since M4 is
# blocked over the macros.
proc side_span {side} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set low 0.0
  set high [expr {double([$die yMax]) / $dbu}]
  set middle [expr {$high / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$side eq "left"} {
      set distance [expr {double([$box xMin] - [$core xMin]) / $dbu}]
    } else {
      set distance [expr {double([$core xMax] - [$box xMax]) / $dbu}]
    }
    if {$distance > $macro_halo} {
      continue
    }
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$y0 + $y1 < 2 * $middle} {
      set low [expr {max($low, $y1 + $macro_halo)}]
    } else {
      set high [expr {min($high, $y0 - $macro_halo)}]
    }
  }
  if {$high <= $low} {
    error "no room for pins on the $side edge"
  }
  puts [format "Pins: %s edge from %.2f to %.2f um" $side $low $high]
  return [format "%s:%.3f-%.3f" $side $low $high]
}

# North and south pins gather over the middle third, above and below the
# wheel and the register front end.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set middle_region [format "%.3f-%.3f" [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]

# PIN SIDES
set west [get_ports {req_valid req_ready req_data* md_valid md_data*}]
set east [get_ports {ack_valid ack_ready ack_data* rel0_* rel1_*}]
set north [get_ports {reg_* exchange_time*}]
set south [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}]

# SIDE OVERFLOW
# Where the span of an edge holds fewer places than the edge has pins, the
# highest bits of its widest loose bus go onto M6 over the macros beside the
# span, which M6 crosses freely. The requests and the acks have the loosest
# budgets on their edges.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach {side ports bus} [list left $west req_data right $east ack_data] {
  set region [side_span $side]
  regexp {:([0-9.]+)-([0-9.]+)} $region -> low high
  set places 0
  foreach layer $horizontal_pin_layers {
    set step [expr {$pin_spacing_tracks * double([[$tech findLayer $layer] getPitch]) / $dbu}]
    incr places [expr {int(($high - $low) / $step)}]
  }
  set overflow [expr {[llength $ports] - $places}]
  set inside [lmap port $ports {get_full_name $port}]
  if {$overflow > 0} {
    set step [expr {$pin_spacing_tracks * double([[$tech findLayer M6] getPitch]) / $dbu}]
    set x [expr {$side eq "left" ? 0.0 : double([$die xMax]) / $dbu}]
    set bits [lsort -dictionary -decreasing [lmap port [get_ports $bus*] {get_full_name $port}]]
    for {set index 0} {$index < $overflow} {incr index} {
      set name [lindex $bits $index]
      set distance [expr {($index / 2 + 1) * $step}]
      set y [expr {$index % 2 ? $high + $distance : $low - $distance}]
      place_pin -pin_name $name -layer M6 -location [list $x $y] -force_to_die_boundary
      set inside [lsearch -all -inline -not -exact $inside $name]
    }
    puts "Pins: $overflow of [llength $ports] on the $side edge go onto M6 beside the span"
  }
  set_io_pin_constraint -pin_names [get_ports $inside] -region $region
}
set_io_pin_constraint -pin_names $north -region top:$middle_region
set_io_pin_constraint -pin_names $south -region bottom:$middle_region

set port_count [llength [get_ports *]]
set sided [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south]}]
if {$sided != $port_count} {
  error "$sided of $port_count ports have a side"
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# OUTPUT
file mkdir $build_dir/pins
write_db $build_dir/pins/$design.odb
write_def $build_dir/pins/$design.def
