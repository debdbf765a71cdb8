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
# west to east. Each bank's spine channel leaves by its east edge and its
# other pins by its north edge, so banks 0 and 1 stand R0, 2 and 3 MY, 4
# and 5 MX and 6 and 7 R180: every band edge faces the band and every
# spine edge the spine. A repeater channel parts banks 0 and 1, 2 and 3,
# 4 and 5, 6 and 7; the spine parts 1 and 2, 5 and 6. The rows are flush
# with the core's south and north edges, and each bank's origin lies on
# bank_step x bank_row_step from the core origin, as do the mirrored M4
# and M5 tracks, so that every pin of every copy lands on a track.
set bank_step 0.432
set bank_row_step 2.16
proc cross {x0 y0 width height} {
  upvar bank_width bw bank_height bh repeater_channel channel bank_step step bank_row_step row_step
  set snap_up {{value step} {expr {ceil($value / $step - 1e-9) * $step}}}
  set snap_down {{value step} {expr {floor($value / $step + 1e-9) * $step}}}
  set west [list 0.0 [apply $snap_up [expr {$bw + $channel}] $step]]
  set east_edge [apply $snap_down [expr {$width - $bw}] $step]
  set east [list [apply $snap_down [expr {$east_edge - $channel - $bw}] $step] $east_edge]
  set xs [concat $west $east]
  set north [apply $snap_down [expr {$height - $bh}] $row_step]
  set orients {R0 R0 MY MY MX MX R180 R180}
  set places {}
  for {set bank 0} {$bank < 8} {incr bank} {
    set x [expr {$x0 + [lindex $xs [expr {$bank % 4}]]}]
    set y [expr {$bank < 4 ? $y0 : $y0 + $north}]
    lappend places [list $bank $x $y [lindex $orients $bank]]
  }
  set spine_x0 [expr {[lindex $places 1 1] + $bw}]
  set spine_x1 [lindex $places 2 1]
  set band_y0 [expr {$y0 + $bh}]
  set band_y1 [expr {$y0 + $north}]
  return [list $places $spine_x0 $spine_x1 $band_y0 $band_y1]
}

# WHEEL LEVEL RAMS
# Two at each end of the spine, away from the band, so that the corners
# where the band meets the spine keep every layer: levels 0 and 1 at the
# south end, 2 and 3 at the north end, each pair with its pins facing the
# gap between them (the west RAM MY, the east one R0), where their port
# logic stands. Each keeps bank_halo from the banks and the core edge.
proc slot_places {spine_x0 spine_x1 band_y0 band_y1} {
  upvar slot_width sw slot_height sh bank_halo edge core_y0 y0 core_y1 y1
  set west [expr {$spine_x0 + $edge}]
  set east [expr {$spine_x1 - $edge - $sw}]
  set south [expr {$y0 + $edge}]
  set north [expr {$y1 - $edge - $sh}]
  return [list [list 0 $west $south MY] [list 1 $east $south R0] \
    [list 2 $west $north MY] [list 3 $east $north R0]]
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
# The outline is fixed: the specification's 58% at 1.6:1, derived at RTL
# freeze from every level's scan-inserted cell area over the area that
# the 28 RAMs and their halos leave free. The floorplan prints the
# utilization that the layout gives, by the same definition.
set all_scan_area [expr {$top_scan_area + $bank_count * $bank_scan_area}]
set ram_area [expr {$bank_count * $bank_ram_area + $slot_area}]
set bank_halo_total [expr {$bank_count * $bank_ram_count * $bank_ram_halo}]
set m $core_margin
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
set core_y0 $m
set core_y1 [expr {$m + $core_height}]
lassign [cross $m $m $core_width $core_height] places spine_x0 spine_x1 band_y0 band_y1
set slot_halo [halo_area [slot_places $spine_x0 $spine_x1 $band_y0 $band_y1] \
  [list $spine_x0 $m $spine_x1 [expr {$m + $core_height}]] $macro_halo]
set spine [expr {$spine_x1 - $spine_x0}]
set band [expr {$band_y1 - $band_y0}]
if {$spine < $spine_least || $band < $band_least} {
  error [format "the bank abstract (%.3f x %.3f um) leaves a spine of %.2f um and a band of %.2f um, under %.2f and %.2f" \
    $bank_width $bank_height $spine $band $spine_least $band_least]
}
if {abs($bank_height / $bank_row_step - round($bank_height / $bank_row_step)) > 1e-6
    || abs($bank_width / $bank_step - round($bank_width / $bank_step)) > 1e-6} {
  error "the bank abstract $bank_width x $bank_height um is off the $bank_step x $bank_row_step um grid"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
  -site $site_name
source flow/tracks.tcl
mirror_tracks $m $m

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

# REPEATER CHANNELS
# The outer banks' spine channels face the repeater channels, and global
# placement drew the crossbar's and the wheel's logic for those banks into
# them, up to 100 um from the spine. Soft blockages keep global placement
# out of the channels; legalizing and repair may still put repeaters there.
set core_x0 $m
set core_x1 [expr {$m + $core_width}]
foreach {west east} {0 1 2 3 4 5 6 7} {
  set x0 [expr {[lindex $places $west 1] + $bank_width}]
  set x1 [lindex $places $east 1]
  set y0 [lindex $places $west 2]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($y0 + $bank_height) * $dbu)}]]
  $blockage setSoft
}

# PLACEMENT REGIONS
# The ack merge's output registers stand at the band's east end, by the
# ack pins; they took the ingress's side when left free. A region steers
# global placement only and goes after it.
set ack_region [odb::dbRegion_create $block ack_output]
$ack_region setRegionType INCLUSIVE
odb::dbBox_create $ack_region [expr {round([lindex $places 3 1] * $dbu)}] [expr {round($band_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]
set ack_group [odb::dbGroup_create $ack_region ack_output]
set count 0
foreach inst [$block getInsts] {
  if {[string match {u_ack_merge.u_output.*} [string map {\\ {}} [$inst getName]]]} {
    $ack_group addInst $inst
    incr count
  }
}
if {$count == 0} {
  error "no register of the ack merge's output"
}
puts "Region ack_output: $count cells"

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
puts [format "  outline for %.0f%%: %.1f / %.2f + %.1f + %.1f + %.1f = %.1f um2 of core" [expr {100 * $target_utilization}] \
  $all_scan_area $target_utilization $ram_area $bank_halo_total $slot_halo \
  [expr {$all_scan_area / $target_utilization + $ram_area + $bank_halo_total + $slot_halo}]]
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
