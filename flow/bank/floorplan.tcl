source flow/config.tcl
set_thread_count $thread_count

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cell_area 0.0
set flop_count 0
set scan_allowance 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    set twin [$db findMaster [format $scan_twin_format $drive $vt]]
    set scan_allowance [expr {$scan_allowance + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}
set scan_cell_area [expr {$cell_area + $scan_allowance}]

# RAMS BY NAME
proc find_ram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one RAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set head [find_ram {u_head_ram}]
set record [find_ram {u_record_ram}]
set link [find_ram {u_link_ram}]
if {[llength $macros] != 3} {
  error "expected the head, record and link RAMs, found [llength $macros] macros"
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size $head] head_width head_height
lassign [macro_size $record] record_width record_height
lassign [macro_size $link] link_width link_height

# RAM PLACES
# The record RAM stands in the south-west corner with its pins east (MY),
# and faces the head RAM in the south-east corner, pins west (R0), across
# the logic. The link RAM stands on the head RAM against the east edge,
# which faces the spine, with its pins east (MY): the top alone uses it,
# and its unregistered read data leaves the bank over link_gap. The north
# strip above the RAMs holds the port registers next to the band pins.
proc ram_places {x0 y0 x1 y1} {
  upvar head head record record link link head_width head_width head_height head_height \
    record_width record_width link_width link_width back_gap back_gap edge_clearance clearance \
    link_gap link_gap
  set x0 [expr {$x0 + $clearance}]
  set y0 [expr {$y0 + $clearance}]
  set x1 [expr {$x1 - $clearance}]
  return [list \
    [list $record $x0 $y0 MY] \
    [list $head [expr {$x1 - $head_width}] $y0 R0] \
    [list $link [expr {$x1 - $link_gap - $link_width}] [expr {$y0 + $head_height + $back_gap}] MY]]
}

# HALO AREA
# The rows cut round each RAM, clipped to the core, less the RAMs: each
# strip counts once, whether it meets another RAM's or the core edge.
proc halo_area {places core halo_x halo_y} {
  lassign $core cx0 cy0 cx1 cy1
  set boxes {}
  set inner 0.0
  foreach place $places {
    lassign $place inst x y
    lassign [macro_size $inst] width height
    lappend boxes [list [expr {max($cx0, $x - $halo_x)}] [expr {max($cy0, $y - $halo_y)}] \
      [expr {min($cx1, $x + $width + $halo_x)}] [expr {min($cy1, $y + $height + $halo_y)}]]
    set inner [expr {$inner + $width * $height}]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set union 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set union [expr {$union + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return [expr {$union - $inner}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# OUTLINE AT THE TARGET
# For the record: the outline of the same proportions that would give the
# target utilization, with the halos measured on its own layout.
set m $core_margin
set ratio [expr {$die_height / $die_width}]
set halo_total 0.0
for {set round 0} {$round < 10} {incr round} {
  set core_target [expr {$scan_cell_area / $target_utilization + $macro_area + $halo_total}]
  set target_width [expr {sqrt($core_target / $ratio)}]
  set target_height [expr {$target_width * $ratio}]
  set core [list 0 0 $target_width $target_height]
  set measured [halo_area [ram_places {*}$core] $core $macro_halo $macro_halo_y]
  if {abs($measured - $halo_total) < 1.0} {
    break
  }
  set halo_total $measured
}
set target_die_width [snap_up [expr {$target_width + 2 * $m}] $width_step]
set target_die_height [snap_up [expr {$target_height + 2 * $m}] $height_step]

# OUTLINE
if {abs($die_height / $height_step - round($die_height / $height_step)) > 1e-6
    || abs($die_width / $width_step - round($die_width / $width_step)) > 1e-6} {
  error "the outline $die_width x $die_height um is off the $width_step x $height_step um grid"
}
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
  -site $site_name
source flow/tracks.tcl
mirror_tracks 0.0 0.0

# RAM PLACEMENT
set core [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
foreach place [ram_places {*}$core] {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set placed {}
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] lies outside the core"
  }
  lappend placed [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  puts [format "RAM %s: %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set halo_total [halo_area $placed $core $macro_halo $macro_halo_y]
set core_area [expr {$core_width * $core_height}]
set free [expr {$core_area - $macro_area - $halo_total}]
set utilization [expr {$scan_cell_area / $free}]

puts "UTILIZATION"
puts [format "  standard cells: %d, area %.1f um2" [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area]
puts [format "  scan allowance: %d flops to their scan twins, +%.1f um2" $flop_count $scan_allowance]
puts [format "  scan-inserted cell area: %.1f um2" $scan_cell_area]
puts [format "  RAMs: %d, area %.1f um2; halos %.1f x %.1f um, each strip once: %.1f um2" \
  [llength $macros] $macro_area $macro_halo $macro_halo_y $halo_total]
puts [format "  die %.3f x %.3f um, core %.3f x %.3f um = %.1f um2" $die_width $die_height $core_width $core_height $core_area]
puts [format "  free area %.1f um2, utilization %.2f%% (target %.0f%%)" $free [expr {100.0 * $utilization}] \
  [expr {100.0 * $target_utilization}]]
puts [format "  outline at the target: %.3f x %.3f um" $target_die_width $target_die_height]

# TAPS AND ROWS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y

# OUTPUT
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
