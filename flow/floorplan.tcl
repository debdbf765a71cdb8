source flow/config.tcl
set_thread_count $thread_count

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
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

# MACROS BY NAME
# Bank b and wheel level l are read from the instance names of the plan.
set head {}
set record {}
set link {}
set slot {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {g_bank\\?\[([0-9]+)\\?\].*u_head_ram} $name -> bank]} {
    dict set head $bank $inst
  } elseif {[regexp {g_bank\\?\[([0-9]+)\\?\].*u_record_ram} $name -> bank]} {
    dict set record $bank $inst
  } elseif {[regexp {g_bank\\?\[([0-9]+)\\?\].*u_link_ram} $name -> bank]} {
    dict set link $bank $inst
  } elseif {[regexp {g_level\\?\[([0-9]+)\\?\].*u_slot_ram} $name -> level]} {
    dict set slot $level $inst
  } else {
    error "macro $name belongs to no bank or wheel level"
  }
}
set bank_count [dict size $head]
if {[dict size $record] != $bank_count || [dict size $link] != $bank_count || [dict size $slot] != 4} {
  error "expected three RAMs per bank and four slot RAMs, found [llength $macros] macros"
}
puts "Macros: $bank_count banks of head, record and link RAM, and 4 wheel slot RAMs"

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size [dict get $head 0]] head_width head_height
lassign [macro_size [dict get $record 0]] record_width record_height
lassign [macro_size [dict get $link 0]] link_width link_height
lassign [macro_size [dict get $slot 0]] slot_width slot_height

# MACRO ROWS
# The south row holds the first half of the banks, west to east, with the
# slot pair and the wheel channel in its middle. In each bank the record RAM
# (MY, pins east) faces the head RAM (R0, pins west) across the bank channel,
# and the link RAM stands on the channel end of the head RAM, pins toward the
# channel. The north row is the south row turned by 180 degrees about the
# die centre, with the other banks, so that a tall record RAM or slot pair
# always faces a low head RAM or a channel across the band. MY puts a
# macro's pins east; the turn swaps R0 and MY.
set back_gap 0.5                     ;# between macros that stand back to back
set edge_clearance 0.1               ;# keeps the move onto M4 tracks inside the core
set row_banks [expr {($bank_count + 1) / 2}]

proc row_parts {banks levels channel} {
  upvar head head record record link link slot slot back_gap gap \
    head_width head_width head_height head_height record_width record_width \
    record_height record_height link_width link_width link_height link_height \
    slot_width slot_width slot_height slot_height wheel_channel wheel_channel
  set parts {}
  set channels {}
  set stacked [expr {$head_height + $gap}]
  set x 0.0
  set index 0
  foreach bank $banks {
    if {$index == ([llength $banks] + 1) / 2} {
      set x [expr {$x + $gap}]
      lappend parts [list [dict get $slot [lindex $levels 0]] $x 0 $slot_width $slot_height MY]
      lappend parts [list [dict get $slot [lindex $levels 1]] $x [expr {$slot_height + $gap}] \
        $slot_width $slot_height MY]
      set x [expr {$x + $slot_width}]
      lappend channels [list $x [expr {$x + $wheel_channel}] [expr {2 * $slot_height + $gap}]]
      set x [expr {$x + $wheel_channel}]
    } elseif {$index > 0} {
      set x [expr {$x + $gap}]
    }
    lappend parts [list [dict get $record $bank] $x 0 $record_width $record_height MY]
    set x [expr {$x + $record_width}]
    lappend channels [list $x [expr {$x + $channel}] [expr {max($record_height, $stacked + $link_height)}]]
    set x [expr {$x + $channel}]
    lappend parts [list [dict get $head $bank] $x 0 $head_width $head_height R0]
    lappend parts [list [dict get $link $bank] $x $stacked $link_width $link_height R0]
    set x [expr {$x + $head_width}]
    incr index
  }
  return [list $parts $channels $x]
}

# The south row runs from x0; the north row is its turn, so its banks are
# listed east to west.
proc plan_row {x0 width bottom top north banks levels} {
  upvar macro_halo halo
  set fixed [lindex [uplevel [list row_parts $banks $levels 0.0]] 2]
  set channel [expr {($width - $fixed) / [llength $banks]}]
  lassign [uplevel [list row_parts $banks $levels $channel]] parts channels
  set placed {}
  foreach part $parts {
    lassign $part inst x offset part_width height orient
    if {$north} {
      set x [expr {$width - $x - $part_width}]
      set y [expr {$top - $offset - $height}]
      set orient [expr {$orient eq "MY" ? "R0" : "MY"}]
    } else {
      set y [expr {$bottom + $offset}]
    }
    lappend placed [list $inst [expr {$x0 + $x}] $y $orient]
  }
  set mouths {}
  foreach mouth $channels {
    lassign $mouth x1 x2 depth
    if {$north} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      set opening [expr {$top - $depth - $halo}]
    } else {
      set opening [expr {$bottom + $depth + $halo}]
    }
    lappend mouths [list [expr {$x0 + $x1 + $halo}] [expr {$x0 + $x2 - $halo}] $opening $north]
  }
  return [list $placed $mouths $channel]
}

# HALO AREA
# Union of the 4 um halos, clipped to the core, less the macros: each edge
# counts once, whether it meets a neighbour's halo or the core edge.
proc halo_area {places core halo} {
  lassign $core cx0 cy0 cx1 cy1
  set boxes {}
  set inner 0.0
  foreach place $places {
    lassign $place inst x y
    lassign [macro_size $inst] width height
    lappend boxes [list [expr {max($cx0, $x - $halo)}] [expr {max($cy0, $y - $halo)}] \
      [expr {min($cx1, $x + $width + $halo)}] [expr {min($cy1, $y + $height + $halo)}]]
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

# Both rows: the south one west to east, the north one turned.
proc plan_all {x0 y0 width height} {
  upvar bank_count bank_count row_banks row_banks edge_clearance clearance
  set south {}
  set north {}
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    if {$bank < $row_banks} {
      lappend south $bank
    } else {
      set north [linsert $north 0 $bank]
    }
  }
  set x0 [expr {$x0 + $clearance}]
  set width [expr {$width - 2 * $clearance}]
  set bottom [expr {$y0 + $clearance}]
  set top [expr {$y0 + $height - $clearance}]
  lassign [uplevel [list plan_row $x0 $width $bottom $top 0 $south {0 1}]] south_places south_mouths channel
  lassign [uplevel [list plan_row $x0 $width $bottom $top 1 $north {2 3}]] north_places north_mouths
  return [list [concat $south_places $north_places] [concat $south_mouths $north_mouths] $channel]
}
set fixed_width [lindex [row_parts [lrange [lsort -integer [dict keys $head]] 0 [expr {$row_banks - 1}]] {0 1} 0.0] 2]
set row_width [expr {$fixed_width + $row_banks * 2 * $macro_halo + 2 * $edge_clearance}]

# OUTLINE
# Die is 1.6:1; the core sits core_margin inside it on every side. The halo
# area shifts a little with the channel widths, so it is measured on the
# layout of each outline in turn until the outline settles.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set free_area [expr {$scan_cell_area / $target_utilization}]
set m $core_margin
set halo_total 0.0
for {set round 0} {$round < 10} {incr round} {
  set core_target [expr {$free_area + $macro_area + $halo_total}]
  set a [expr {$aspect_ratio}]
  set b [expr {-2.0 * $m * ($aspect_ratio + 1.0)}]
  set c [expr {4.0 * $m * $m - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_height [snap [expr {$die_height - 2 * $m}] $row_height]
  set core_width [snap [expr {$aspect_ratio * $die_height - 2 * $m}] $site_width]
  set plan_width [expr {max($core_width, $row_width)}]
  lassign [plan_all $m $m $plan_width $core_height] places
  set core [list $m $m [expr {$m + $plan_width}] [expr {$m + $core_height}]]
  set measured [halo_area $places $core $macro_halo]
  if {abs($measured - $halo_total) < 1.0} {
    break
  }
  set halo_total $measured
}
set halo_estimate $halo_total
if {$core_width < $row_width} {
  error [format "a macro row needs %.1f um, the %.0f%% outline gives a core %.1f um wide" \
    $row_width [expr {100 * $target_utilization}] $core_width]
}
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
  -site $site_name
source $tracks_script

# MACRO PLACEMENT
lassign [plan_all $m $m $core_width $core_height] places mouths channel_width
foreach place $places {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set placed {}
set core_box [$block getCoreArea]
foreach place $places {
  set inst [lindex $place 0]
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] lies outside the core"
  }
  lappend placed [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set core [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
set halo_total [halo_area $placed $core $macro_halo]
set core_area [expr {$core_width * $core_height}]
set free [expr {$core_area - $macro_area - $halo_total}]

puts "UTILIZATION"
puts [format "  standard cells: %d, area %.1f um2" [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area]
puts [format "  scan allowance: %d flops to their scan twins, +%.1f um2" $flop_count $scan_allowance]
puts [format "  scan-inserted cell area: %.1f um2" $scan_cell_area]
puts [format "  macros: %d, area %.1f um2; %.0f um halos, each edge once: %.1f um2" [llength $macros] $macro_area $macro_halo $halo_estimate]
puts [format "  core target: %.1f / %.2f + %.1f + %.1f = %.1f um2" $scan_cell_area $target_utilization $macro_area $halo_estimate $core_target]
puts [format "  die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um = %.1f um2" $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_area]
puts [format "  placed macros' halos %.1f um2, free area %.1f um2, utilization %.2f%%" $halo_total $free [expr {100.0 * $scan_cell_area / $free}]]
puts [format "  bank channels %.2f um between macros, wheel channel %.2f um" $channel_width $wheel_channel]

# TAPS AND ROWS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
# Each channel opens onto the centre band. In a narrow channel the wires of
# the RAM pins crowd at the mouth, so a soft blockage over its last strip
# keeps global placement clear of them and leaves room for repair buffers. A
# head RAM's 520 pins leave over about 15 um of M5 and M7 tracks, so a
# channel wider than mouth_channel_limit needs none.
foreach mouth $mouths {
  lassign $mouth x0 x1 opening north
  if {$x1 - $x0 > $mouth_channel_limit} {
    continue
  }
  if {$north} {
    create_blockage -region [list $x0 $opening $x1 [expr {$opening + $mouth_depth}]] -soft
  } else {
    create_blockage -region [list $x0 [expr {$opening - $mouth_depth}] $x1 $opening] -soft
  }
}

# OUTPUT
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
