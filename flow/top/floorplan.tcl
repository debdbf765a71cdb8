source flow/config.tcl
set_thread_count $thread_count

# LIBRARIES AND NETLIST
# The bank's RAMs are read too, for their area only.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach master $bank_ram_masters {
  if {$master ni $macro_masters} {
    read_lef $platform_dir/lef/$master.lef
  }
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# TOOL SETTINGS
# Settings of the layout tool's own, kept in the database for every stage.
source $layout_tool_settings

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The scan twin's extra area for a flop that scan insertion swaps, else 0.
proc scan_extra {master} {
  global scan_flop_pattern scan_twin_format
  if {![regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    return 0.0
  }
  set twin [[ord::get_db] findMaster [format $scan_twin_format $drive $vt]]
  return [expr {[master_area $twin] - [master_area $master]}]
}

# TOP CELL AREA
set cell_area 0.0
set cell_count 0
set flop_count 0
set scan_allowance 0.0
set banks {}
set slot {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq $bank_master} {
    if {![regexp $bank_instance_pattern [string map {\\ {}} $name] -> bank]} {
      error "bank $name is not named as the plan names the banks"
    }
    dict set banks $bank $inst
    continue
  }
  if {[$master isBlock]} {
    if {![regexp {g_level\\?\[([0-9]+)\\?\].*u_slot_ram} $name -> level]} {
      error "macro $name is no wheel level RAM"
    }
    dict set slot $level $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  set extra [scan_extra $master]
  if {$extra > 0} {
    set scan_allowance [expr {$scan_allowance + $extra}]
    incr flop_count
  }
}
if {[dict size $banks] != $bank_count || [dict size $slot] != 4} {
  error "expected $bank_count banks and 4 wheel level RAMs, found [dict size $banks] and [dict size $slot]"
}
set top_scan_area [expr {$cell_area + $scan_allowance}]

# BANK CELL AREA
# From the bank's synthesized netlist, one instance a line, with the same
# scan allowance; its RAMs count as RAM area.
set handle [open $bank_netlist]
set bank_text [read $handle]
close $handle
set bank_cell_area 0.0
set bank_cell_count 0
set bank_scan_allowance 0.0
set bank_ram_area 0.0
set bank_ram_count 0
foreach {line master_name} [regexp -all -inline -line {^\s*(\S+)\s+\S+\s*\($} $bank_text] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  if {$master_name in $bank_ram_masters} {
    set bank_ram_area [expr {$bank_ram_area + [master_area $master]}]
    incr bank_ram_count
    continue
  }
  set bank_cell_area [expr {$bank_cell_area + [master_area $master]}]
  incr bank_cell_count
  set bank_scan_allowance [expr {$bank_scan_allowance + [scan_extra $master]}]
}
if {$bank_ram_count != [llength $bank_ram_masters] || $bank_cell_count == 0} {
  error "$bank_netlist holds $bank_cell_count cells and $bank_ram_count RAMs"
}
set bank_scan_area [expr {$bank_cell_area + $bank_scan_allowance}]

# SIZES
proc inst_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [inst_size [dict get $banks 0]] bank_width bank_height
lassign [inst_size [dict get $slot 0]] slot_width slot_height
set slot_area [expr {4 * $slot_width * $slot_height}]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# CROSS
# Banks 0 to 3 stand along the south edge and 4 to 7 along the north edge,
# west to east, the north row mirrored about the x axis so that every bank
# faces the band with its pins. A repeater channel parts banks 0 and 1, 2
# and 3, 4 and 5, 6 and 7; the spine parts 1 and 2, 5 and 6. Each bank's
# x is a multiple of this step, which holds its M3 and M5 pins on the
# top's tracks and the cut rows on sites.
set bank_step 0.432
proc cross {x0 y0 width height} {
  upvar bank_width bw bank_height bh repeater_channel channel bank_step step
  set spine [expr {$width - 4 * $bw - 2 * $channel}]
  set band [expr {$height - 2 * $bh}]
  set xs [list 0.0 [expr {$bw + $channel}] [expr {2 * $bw + $channel + $spine}] \
    [expr {3 * $bw + 2 * $channel + $spine}]]
  set places {}
  for {set bank 0} {$bank < 8} {incr bank} {
    set x [expr {$x0 + [lindex $xs [expr {$bank % 4}]]}]
    set x [expr {$bank % 4 < 2 ? ceil($x / $step - 1e-9) * $step : floor($x / $step + 1e-9) * $step}]
    if {$bank < 4} {
      lappend places [list $bank $x $y0 R0]
    } else {
      lappend places [list $bank $x [expr {$y0 + $height - $bh}] MX]
    }
  }
  set spine_x0 [expr {[lindex $places 1 1] + $bw}]
  set spine_x1 [lindex $places 2 1]
  set band_y0 [expr {$y0 + $bh}]
  set band_y1 [expr {$y0 + $height - $bh}]
  return [list $places $spine_x0 $spine_x1 $band_y0 $band_y1]
}

# WHEEL LEVEL RAMS
# Levels 0 and 1 stand in the spine below the band against its west side,
# pins east (MY); levels 2 and 3 above the band against its east side, pins
# west (R0), the turn of the first pair about the die centre. The RAM next
# to the band keeps a halo's distance from it.
proc slot_places {spine_x0 spine_x1 band_y0 band_y1} {
  upvar slot_width sw slot_height sh slot_ram_gap gap macro_halo halo bank_halo edge
  set places {}
  set x [expr {$spine_x0 + $edge}]
  set y [expr {$band_y0 - $halo - $sh}]
  lappend places [list 0 $x $y MY]
  lappend places [list 1 $x [expr {$y - $gap - $sh}] MY]
  set x [expr {$spine_x1 - $edge - $sw}]
  set y [expr {$band_y1 + $halo}]
  lappend places [list 2 $x $y R0]
  lappend places [list 3 $x [expr {$y + $sh + $gap}] R0]
  return $places
}

# HALO AREA
# Union of the halos, clipped to the spine, less the RAMs: each edge counts
# once, whether it meets a neighbour's halo or not.
proc halo_area {places clip halo} {
  upvar slot_width sw slot_height sh
  lassign $clip cx0 cy0 cx1 cy1
  set boxes {}
  set inner 0.0
  foreach place $places {
    lassign $place level x y
    lappend boxes [list [expr {max($cx0, $x - $halo)}] [expr {max($cy0, $y - $halo)}] \
      [expr {min($cx1, $x + $sw + $halo)}] [expr {min($cy1, $y + $sh + $halo)}]]
    set inner [expr {$inner + $sw * $sh}]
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

# OUTLINE
# Core = every level's scan-inserted cell area / target utilization + the
# 28 RAMs + their halos; die 1.6:1 with core_margin on every side. The top
# RAMs' halos are measured on the layout of each outline until it settles.
# Where the bank abstract leaves less than the least spine or band, the
# outline grows at 1.6:1 until it fits, and says so.
set all_scan_area [expr {$top_scan_area + $bank_count * $bank_scan_area}]
set ram_area [expr {$bank_count * $bank_ram_area + $slot_area}]
set bank_halo_total [expr {$bank_count * $bank_ram_count * $bank_ram_halo}]
set free_target [expr {$all_scan_area / $target_utilization}]
set m $core_margin

proc outline {core_target} {
  upvar aspect_ratio a core_margin m row_height row bank_step step
  set b [expr {-2.0 * $m * ($a + 1.0)}]
  set c [expr {4.0 * $m * $m - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  return [list [snap [expr {$a * $die_height - 2 * $m}] $step] [snap [expr {$die_height - 2 * $m}] [expr {2 * $row}]]]
}

set slot_halo 0.0
set grown 0.0
for {set round 0} {$round < 200} {incr round} {
  set core_target [expr {$free_target + $ram_area + $bank_halo_total + $slot_halo + $grown}]
  lassign [outline $core_target] core_width core_height
  lassign [cross $m $m $core_width $core_height] places spine_x0 spine_x1 band_y0 band_y1
  set measured [halo_area [slot_places $spine_x0 $spine_x1 $band_y0 $band_y1] \
    [list $spine_x0 $m $spine_x1 [expr {$m + $core_height}]] $macro_halo]
  if {abs($measured - $slot_halo) >= 1.0} {
    set slot_halo $measured
    continue
  }
  if {$spine_x1 - $spine_x0 < $spine_least || $band_y1 - $band_y0 < $band_least} {
    set grown [expr {$grown + 0.002 * $core_target}]
    continue
  }
  break
}
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set spine [expr {$spine_x1 - $spine_x0}]
set band [expr {$band_y1 - $band_y0}]
if {$spine < $spine_least || $band < $band_least} {
  error [format "the bank abstract (%.3f x %.3f um) leaves a spine of %.2f um and a band of %.2f um" \
    $bank_width $bank_height $spine $band]
}

# The plan's bank is what the area outline leaves after the channels, the
# least spine and band, and the snapping of the banks onto bank_step.
lassign [outline [expr {$free_target + $ram_area + $bank_halo_total + $slot_halo}]] area_width area_height
set plan_bank_width [expr {floor(($area_width - $spine_least - 2 * $repeater_channel - 2 * $bank_step) / 4 / $bank_step) * $bank_step}]
set plan_bank_height [expr {floor(($area_height - $band_least) / 2 / (2 * $row_height)) * 2 * $row_height}]
puts [format "Plan: the area outline's core is %.3f x %.3f um and takes a bank of %.3f x %.3f um; the abstract is %.3f x %.3f um" \
  $area_width $area_height $plan_bank_width $plan_bank_height $bank_width $bank_height]
if {$grown > 0} {
  puts [format "Outline grown for the banks, the least band and spine by %.0f um2 to a core of %.3f x %.3f um" $grown $core_width $core_height]
}
if {abs($bank_height / (2 * $row_height) - round($bank_height / (2 * $row_height))) > 1e-6} {
  error "the bank height $bank_height um is no whole number of row pairs"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
  -site $site_name
source $tracks_script

# MACRO PLACEMENT
# The wheel level RAMs go first, and the rows are cut a full halo around
# them; then the banks, and tapcell cuts the rows only bank_halo short of
# them, so that the repeater channels keep their rows.
set slot_places [slot_places $spine_x0 $spine_x1 $band_y0 $band_y1]
foreach place $slot_places {
  lassign $place level x y orient
  place_macro -macro_name [[dict get $slot $level] getName] -location [list $x $y] -orientation $orient
  [dict get $slot $level] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach place $places {
  lassign $place bank x y orient
  place_macro -macro_name [[dict get $banks $bank] getName] -location [list $x $y] -orientation $orient
  [dict get $banks $bank] setPlacementStatus FIRM
}

set core_box [$block getCoreArea]
foreach inst [concat [dict values $banks] [dict values $slot]] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] lies outside the core"
  }
  puts [format "Placed %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# UTILIZATION
set core_area [expr {$core_width * $core_height}]
set bank_area [expr {$bank_width * $bank_height}]
set top_free [expr {$core_area - $bank_count * $bank_area - $slot_area - $slot_halo}]
set bank_free [expr {$bank_area - $bank_ram_area - $bank_ram_count * $bank_ram_halo}]
set all_free [expr {$core_area - $ram_area - $bank_halo_total - $slot_halo}]

puts "UTILIZATION"
puts [format "  top: %d cells, area %.1f um2, %d flops +%.1f um2 for scan: %.1f um2" \
  $cell_count $cell_area $flop_count $scan_allowance $top_scan_area]
puts [format "  bank: %d cells, area %.1f um2, +%.1f um2 for scan: %.1f um2; RAMs %.1f um2 (%s)" \
  $bank_cell_count $bank_cell_area $bank_scan_allowance $bank_scan_area $bank_ram_area [file tail $bank_netlist]]
puts [format "  all levels: %.1f + %d x %.1f = %.1f um2 of scan-inserted cells" \
  $top_scan_area $bank_count $bank_scan_area $all_scan_area]
puts [format "  RAMs: %.1f um2; halos: bank %d x %d x %.0f = %.1f um2, top measured %.1f um2" \
  $ram_area $bank_count $bank_ram_count $bank_ram_halo $bank_halo_total $slot_halo]
puts [format "  core target: %.1f / %.2f + %.1f + %.1f + %.1f = %.1f um2, grown by %.1f um2 for the banks, band and spine" \
  $all_scan_area $target_utilization $ram_area $bank_halo_total $slot_halo [expr {$core_target - $grown}] $grown]
puts [format "  die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um = %.1f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_area]
puts [format "  all levels: free %.1f um2, utilization %.2f%%" $all_free [expr {100.0 * $all_scan_area / $all_free}]]
puts [format "  bank %.3f x %.3f um: free %.1f um2, utilization %.2f%%" \
  $bank_width $bank_height $bank_free [expr {100.0 * $bank_scan_area / $bank_free}]]
puts [format "  top: free %.1f um2, utilization %.2f%%" $top_free [expr {100.0 * $top_scan_area / $top_free}]]
puts [format "  cross: band %.2f um, spine %.2f um, repeater channels %.2f um" $band $spine $repeater_channel]

# TAPS AND ROWS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# OUTPUT
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
