source flow/config.tcl

# INPUTS
# FLOW_LEVEL names the level (bank or top) and LAYOUT_DEF its layout. The
# bank's check writes its areas to LEVEL_FIGURES, and the top's reads them
# from BANK_FIGURES, since the utilization of the whole block counts every
# level.
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# A miss that signoff/pending lists under KEY is printed, and fails nothing.
proc fail_unless_pending {key message} {
  set listed 0
  if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
      if {[lindex $line 0] eq $key} {
        set listed 1
      }
    }
    close $handle
  }
  if {$listed} {
    puts "PENDING $key: $message"
  } else {
    fail $message
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: passed"
  exit 0
}

if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
  fail "no layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : {(LAYOUT_DEF is not set)}}]"
  finish
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "top"} {
  foreach lef $block_lefs {
    if {![file readable $lef]} {
      fail "no abstract $lef"
      finish
    }
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_area {box} {
  return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

proc dbu_of {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# TARGETS
# The plan's, by level. Halos are x and y; a chain list gives each chain's
# scan port and what it passes: the level's own flops, the register port's,
# or a bank's chain.
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "the layout has no rows"
  set row_pair 0.54
} else {
  set row_pair [expr {2 * [microns [[[lindex $rows 0] getSite] getHeight]]}]
}
# The bank's spine channel stands on its east edge, every other signal pin
# on its north edge, which faces the band.
set spine_pin_target {link_* wheel_req* wheel_cpl*}
set band_layer_target M5
set spine_layer_target M4
if {$level eq "bank"} {
  set utilization_target 65.0
  set utilization_tolerance 3.0
  set halo_target {4.0 2.0}
  set orientations {R0 MY}
  set block_orientations {}
  set chain_length 1800
  set signal_layer_range {M1 M5}
  set pin_sides [list right $spine_pin_target top *]
  set side_layers [list top $band_layer_target right $spine_layer_target]
} else {
  set outline_ratio 1.6
  set die_area_limit 98900.0
  set utilization_target 58.0
  set utilization_tolerance 0.5
  set halo_target {4.0 4.0}
  set orientations {R0 MY}
  set block_orientations {R0 MY MX R180}
  set chain_length 1800
  set signal_layer_range {M1 M7}
  set pin_sides {
    left {req_valid req_ready req_data md_valid md_data}
    right {ack_valid ack_ready ack_data rel0_valid rel0_ready rel0_data rel1_valid rel1_ready rel1_data}
    top {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata exchange_time}
    bottom {clk rst_n scan_en test_mode scan_in scan_out}
  }
  set side_layers {left {M4 M6} right {M4 M6} top {M5 M7} bottom {M5 M7}}
  set bank_chains 3
  set bank_count 8
}

# Bank copies stand mirrored about either axis, so the bank's outline and
# its origin in the top are whole numbers of these steps (um).
set bank_width_step 0.432
set bank_height_step 2.16

# SETTINGS
if {$level eq "bank"} {
  if {abs(100.0 * $target_utilization - $utilization_target) > 1e-6} {
    fail "setting: utilization [expr {100.0 * $target_utilization}]%, target $utilization_target%"
  }
  if {abs($width_step - $bank_width_step) > 1e-6 || abs($height_step - $bank_height_step) > 1e-6} {
    fail "setting: outline steps $width_step x $height_step um, not $bank_width_step x $bank_height_step um"
  }
  if {$macro_halo < [lindex $halo_target 0] || $macro_halo_y < [lindex $halo_target 1]} {
    fail "setting: macro halo $macro_halo x $macro_halo_y um, target [join $halo_target { x }] um"
  }
  if {$scan_chain_count != 3} {
    fail "setting: $scan_chain_count chains, where the top has 3 scan ports a bank"
  }
  set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
  if {$top_level > [[$tech findLayer [lindex $signal_layer_range 1]] getRoutingLevel]} {
    fail "setting: routing up to $top_routing_layer, above [lindex $signal_layer_range 1]"
  }
  if {$band_pin_layer ne [dict get $side_layers top] || $spine_pin_layer ne [dict get $side_layers right]} {
    fail "setting: band pins on $band_pin_layer and spine pins on $spine_pin_layer, not [dict get $side_layers top] and [dict get $side_layers right]"
  }
  if {[lsort $spine_pins] ne [lsort $spine_pin_target]} {
    fail "setting: spine pins $spine_pins, not $spine_pin_target"
  }
} else {
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio - $outline_ratio) > 0.005 * $outline_ratio} {
    fail [format "setting: die %.3f x %.3f um, %.4f:1, target %.1f:1" $die_width $die_height $ratio $outline_ratio]
  }
  if {$die_width * $die_height > $die_area_limit} {
    fail [format "setting: die %.3f x %.3f um, %.1f um2, over %.0f um2" $die_width $die_height \
      [expr {$die_width * $die_height}] $die_area_limit]
  }
  if {abs(100.0 * $target_utilization - $utilization_target) > 1e-6} {
    fail "setting: utilization [expr {100.0 * $target_utilization}]%, target $utilization_target%"
  }
  if {$macro_halo < [lindex $halo_target 0]} {
    fail "setting: macro halo $macro_halo um, target [lindex $halo_target 0] um"
  }
  if {$scan_first_chain != $bank_count * $bank_chains} {
    fail "setting: the top's chains start at port $scan_first_chain, after [expr {$bank_count * $bank_chains}] bank chains"
  }
  if {[lsort $horizontal_pin_layers] ne [dict get $side_layers left]
      || [lsort $vertical_pin_layers] ne [dict get $side_layers top]} {
    fail "setting: pin layers $horizontal_pin_layers and $vertical_pin_layers"
  }
  if {[lsort $spine_pin_patterns] ne [lsort $spine_pin_target]} {
    fail "setting: bank spine pins $spine_pin_patterns, not $spine_pin_target"
  }
}
if {$scan_max_length > $chain_length} {
  fail "setting: chains of up to $scan_max_length flops, more than $chain_length"
}
set lowest [[$tech findLayer [lindex $signal_layer_range 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layer_range 1]] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  foreach name [split $range -] {
    set layer_level [[$tech findLayer $name] getRoutingLevel]
    if {$layer_level < $lowest || $layer_level > $highest} {
      fail "setting: routing layer $name outside [join $signal_layer_range -]"
    }
  }
}

# OUTLINE
# Both levels' outlines are the flow's die settings. The top's is held to
# 1.6:1 and the die area limit. The bank's comes from the top's tiling, and
# its height is a whole number of row pairs, so that a copy mirrored about
# the x axis keeps the rows' supply order.
set die [$block getDieArea]
set core [$block getCoreArea]
set outline_width [microns [$die dx]]
set outline_height [microns [$die dy]]
set outline_area [expr {$outline_width * $outline_height}]
set ratio [expr {$outline_width / $outline_height}]
puts [format "outline: %.3f x %.3f um, %.1f um2, %.4f:1" $outline_width $outline_height $outline_area $ratio]
if {abs($outline_width - $die_width) > 1e-6 || abs($outline_height - $die_height) > 1e-6} {
  fail [format "outline %.3f x %.3f um, where the flow sets %.3f x %.3f um" $outline_width $outline_height $die_width $die_height]
}
if {$level eq "top"} {
  if {abs($ratio - $outline_ratio) > 0.005 * $outline_ratio} {
    fail [format "outline ratio %.4f, target %.1f" $ratio $outline_ratio]
  }
  if {$outline_area > $die_area_limit} {
    fail [format "outline area %.1f um2, over %.0f um2" $outline_area $die_area_limit]
  }
} else {
  set pairs [expr {$outline_height / $row_pair}]
  if {abs($pairs - round($pairs)) > 1e-6} {
    fail [format "outline height %.3f um is not a whole number of %.3f um row pairs" $outline_height $row_pair]
  }
  foreach {axis size step} [list width [$die dx] $bank_width_step height [$die dy] $bank_height_step] {
    set excess [expr {$size % [dbu_of $step]}]
    if {$excess != 0} {
      fail [format "bank outline %s %.3f um is %.3f um over a whole number of %.3f um" $axis [microns $size] [microns $excess] $step]
    }
  }
}

# MACROS
# RAMs at both levels, and at the top the bank copies, each in one of its
# allowed orientations, placed and inside the core.
set macros {}
set banks {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set is_bank [expr {$level eq "top" && [$master getName] eq $bank_master}]
  if {$is_bank} {
    lappend banks $inst
    set allowed $block_orientations
  } else {
    lappend macros $inst
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
    set allowed $orientations
  }
  set box [$inst getBBox]
  if {[lsearch -exact $allowed [$inst getOrient]] < 0} {
    fail "[$master getName] [$inst getName] in [$inst getOrient], not [join $allowed { or }]"
  }
  if {![$inst isPlaced]} {
    fail "[$master getName] [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$master getName] [$inst getName] lies outside the core"
  }
}
puts "RAMs: [llength $macros], area [format %.1f $macro_area] um2"
if {$level eq "top"} {
  set names [lsort [lmap inst $banks {string map {\\ {}} [$inst getName]}]]
  set expected {}
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    lappend expected "g_bank\[$bank\].u_bank"
  }
  if {$names ne [lsort $expected]} {
    fail "the top places [llength $banks] banks ([join $names {, }]), not [join $expected {, }]"
  }
  puts "banks: [llength $banks]"
}

# BANK EDGES
# Each copy's band edge (the bank's north edge) must face the band between
# the rows, and its spine edge (east) the spine at the core's centre, as its
# orientation turns them. Banks 0 to 3 form the south row and 4 to 7 the
# north row, west to east.
if {$level eq "top"} {
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set places {}
  foreach inst $banks {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $bank_instance_pattern $name -> index]} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set band_edge [expr {$orient in {MX R180} ? "south" : "north"}]
    set spine_edge [expr {$orient in {MY R180} ? "west" : "east"}]
    set band_side [expr {[$box yMin] + [$box yMax] < 2 * $centre_y ? "north" : "south"}]
    set spine_side [expr {[$box xMin] + [$box xMax] < 2 * $centre_x ? "east" : "west"}]
    if {$band_edge ne $band_side} {
      fail "$name stands $orient, so its band pins face $band_edge, away from the band to its $band_side"
    }
    if {$spine_edge ne $spine_side} {
      fail "$name stands $orient, so its spine pins face $spine_edge, away from the spine to its $spine_side"
    }
    set row [expr {$band_side eq "north" ? "south" : "north"}]
    if {$row ne [expr {$index < 4 ? "south" : "north"}]} {
      fail "$name stands in the $row row"
    }
    dict set places $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set in_order [expr {[dict size $places] == 8}]
  foreach bank {0 1 2 4 5 6} {
    set next [expr {$bank + 1}]
    if {[dict exists $places $bank] && [dict exists $places $next]
        && [lindex [dict get $places $bank] 2] > [lindex [dict get $places $next] 0]} {
      fail "g_bank\[$bank\].u_bank does not stand west of g_bank\[$next\].u_bank"
      set in_order 0
    }
  }
  if {$in_order} {
    set band [microns [expr {[lindex [dict get $places 4] 1] - [lindex [dict get $places 0] 3]}]]
    set spine [microns [expr {[lindex [dict get $places 2] 0] - [lindex [dict get $places 1] 2]}]]
    set channels {}
    foreach {west east} {0 1 2 3 4 5 6 7} {
      lappend channels [format %.3f [microns [expr {[lindex [dict get $places $east] 0] - [lindex [dict get $places $west] 2]}]]]
    }
    puts [format "cross: band %.3f um, spine %.3f um, repeater channels %s um" $band $spine [join [lsort -unique $channels] { and }]]
  }
}

# The abstract must keep the bank's pin edges that the orientations assume.
if {$level eq "top" && [llength $banks] > 0} {
  set master [[lindex $banks 0] getMaster]
  set off_edge {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set spine_pin 0
    foreach pattern $spine_pin_target {
      if {[string match $pattern [$mterm getName]]} {
        set spine_pin 1
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        if {$spine_pin} {
          set ok [expr {[$shape xMax] == [$master getWidth] && $layer_name eq $spine_layer_target}]
        } else {
          set ok [expr {[$shape yMax] == [$master getHeight] && $layer_name eq $band_layer_target}]
        }
        if {!$ok} {
          lappend off_edge [$mterm getName]
        }
      }
    }
  }
  if {[llength $off_edge] > 0} {
    fail "[llength [lsort -unique $off_edge]] pins of the bank abstract off their edge (band pins north on $band_layer_target, spine pins east on $spine_layer_target), such as [join [lrange [lsort -unique $off_edge] 0 2] {, }]"
  }
}

# The RAM pins lie on M4 along a vertical edge, so each must sit on an M4
# track, and every RAM on the manufacturing grid.
set track_grid [$block findTrackGrid [$tech findLayer M4]]
if {$track_grid eq "NULL"} {
  fail "the layout has no M4 tracks"
  set macros_on_tracks {}
} else {
  set tracks [$track_grid getGridY]
  set track_origin [lindex $tracks 0]
  set track_step [expr {[lindex $tracks 1] - $track_origin}]
  set macros_on_tracks $macros
}
set grid [expr {max(1, [$tech getManufacturingGrid])}]
foreach inst $macros_on_tracks {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "RAM [$inst getName] is off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "RAM [$inst getName] has $off_track pins off the M4 tracks"
  }
}

# HALOS
# The keep-out is the union of the RAMs grown by the halo, inside the core.
lassign $halo_target halo_x halo_y
set grow_x [expr {round($halo_x * $dbu)}]
set grow_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {max([$core xMin], [$box xMin] - $grow_x)}] \
    [expr {max([$core yMin], [$box yMin] - $grow_y)}] \
    [expr {min([$core xMax], [$box xMax] + $grow_x)}] \
    [expr {min([$core yMax], [$box yMax] + $grow_y)}]]
}
set xs {}
set ys {}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set union 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
        set union [expr {$union + [microns [expr {$xb - $xa}]] * [microns [expr {$yb - $ya}]]}]
        break
      }
    }
  }
}
set halo_area [expr {$union - $macro_area}]

# STANDARD CELLS
# Scan-inserted area: a flop that is not swapped yet counts as its scan twin.
set cell_area 0.0
set placed 0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst isPlaced]} {
    incr placed
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        if {$intruders < 10} {
          fail "[$inst getName] lies within the [join $halo_target { x }] um halo of a RAM"
        }
        incr intruders
        break
      }
    }
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    set twin [$db findMaster [format $scan_twin_format $drive $vt]]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells within the halo of a RAM"
}

# UTILIZATION
# The specification's figure: scan-inserted cell area over the core less
# the RAMs and their halos. At the top it counts every level, the banks'
# cells, RAMs and halos once a copy, and the bank outlines are not
# subtracted. The bank's must be its target before placement; once placed,
# repair only adds to it. The top's outline is fixed at RTL freeze, so cells
# added after the freeze raise the block's figure, which is held at or
# above the target at every stage.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set level_free [expr {$core_area - $macro_area - $halo_area}]
puts [format "utilization of this level: %.1f / (%.1f - %.1f - %.1f) = %.2f%%" \
  $cell_area $core_area $macro_area $halo_area [expr {100.0 * $cell_area / $level_free}]]
if {$level eq "bank"} {
  if {[info exists ::env(LEVEL_FIGURES)] && $::env(LEVEL_FIGURES) ne ""} {
    set handle [open $::env(LEVEL_FIGURES) w]
    puts $handle [list cell_area $cell_area ram_area $macro_area halo_area $halo_area rams [llength $macros] placed $placed]
    close $handle
  }
  set utilization [expr {100.0 * $cell_area / $level_free}]
  set label "the bank"
} else {
  set figures {}
  if {[info exists ::env(BANK_FIGURES)] && [file readable $::env(BANK_FIGURES)]} {
    set handle [open $::env(BANK_FIGURES)]
    set figures [read -nonewline $handle]
    close $handle
  }
  if {![dict exists $figures cell_area]} {
    fail "no figures of the bank's layout (BANK_FIGURES), so the whole block's utilization is unknown"
    set utilization 0.0
  } else {
    set copies [llength $banks]
    set all_cells [expr {$cell_area + $copies * [dict get $figures cell_area]}]
    set all_rams [expr {$macro_area + $copies * [dict get $figures ram_area]}]
    set all_halos [expr {$halo_area + $copies * [dict get $figures halo_area]}]
    set ram_count [expr {[llength $macros] + $copies * [dict get $figures rams]}]
    set utilization [expr {100.0 * $all_cells / ($core_area - $all_rams - $all_halos)}]
    puts [format "utilization of the block: %.1f / (%.1f - %.1f of %d RAMs - %.1f of halos) = %.2f%%" \
      $all_cells $core_area $all_rams $ram_count $all_halos $utilization]
    if {$ram_count != 28} {
      fail "the block holds $ram_count RAMs, not 28"
    }
    if {($placed > 0) != ([dict get $figures placed] > 0)} {
      fail "the top and the bank layouts are not of one stage: [expr {$placed ? {placed} : {unplaced}}] top, [expr {[dict get $figures placed] ? {placed} : {unplaced}}] bank"
    }
  }
  set label "the block"
}
if {$placed == 0 && $level eq "bank"} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail_unless_pending floorplan_utilization_$level [format "utilization of %s %.2f%%, target %.1f%% within %.1f" $label $utilization $utilization_target $utilization_tolerance]
  }
} elseif {$utilization < $utilization_target - $utilization_tolerance} {
  fail_unless_pending floorplan_utilization_$level [format "utilization of %s %.2f%% under the %.1f%% target less %.1f" \
    $label $utilization $utilization_target $utilization_tolerance]
}

# PINS
# The first edge whose patterns match a port's name is its side.
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  set side ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set side $edge
        break
      }
    }
    if {$side ne ""} {
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no side"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] <= [$die xMin]} {
        lappend edges left
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend edges right
      }
      if {[$box yMax] >= [$die yMax]} {
        lappend edges top
      }
      if {[$box yMin] <= [$die yMin]} {
        lappend edges bottom
      }
      if {[lsearch -exact $edges $side] < 0} {
        fail "port $name on [join $edges ,], not $side"
      }
      if {[lsearch -exact [dict get $side_layers $side] $layer] < 0} {
        fail "port $name on $layer, not [dict get $side_layers $side]"
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name is not placed"
  }
  incr pin_count
}
puts "pins: $pin_count checked"

# MIRRORING GRID
# A mirrored bank copy must still meet the top's tracks. In the bank every
# signal pin and supply strap stands on a track of its layer, where it is
# and mirrored into the opposite edge: x and width - x on the x tracks of a
# vertical layer, y and height - y on the y tracks of a horizontal one. At
# the top every bank origin is a whole number of steps from the core's
# lower-left corner, from which the top's M4 and M5 tracks start half a
# pitch in, and every bank pin, mapped by its copy's orientation (R0, MY,
# MX or R180), lands on a top track of its layer. The steps keep the sites,
# the row pairs and the M2 to M5 pitches, not the track offsets, which only
# the pins show: a track a quarter pitch from the edge mirrors onto a track
# only where the outline is half a pitch over a whole number of pitches.
set track_lists [dict create]

proc layer_tracks {layer} {
  global block track_lists
  set name [$layer getName]
  if {![dict exists $track_lists $name]} {
    set tracks {}
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL"} {
      if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
      } else {
        set tracks [$grid getGridY]
      }
    }
    if {[llength $tracks] == 0} {
      fail "the layout has no $name tracks, so no pin on $name can be checked"
    }
    dict set track_lists $name [lsort -integer -unique $tracks]
  }
  return [dict get $track_lists $name]
}

# A shape's centre across its layer's tracks, doubled so that it stays
# whole: {x sum} on a vertical layer, {y sum} on a horizontal one.
proc pin_centre {layer x0 y0 x1 y1} {
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return {}
  }
  switch [$layer getDirection] {
    VERTICAL {
      return [list x [expr {$x0 + $x1}]]
    }
    HORIZONTAL {
      return [list y [expr {$y0 + $y1}]]
    }
  }
  return {}
}

# Distance in um from a doubled centre to the nearest track
proc track_offset {tracks doubled} {
  global dbu
  set index [lsearch -sorted -integer -bisect $tracks [expr {$doubled / 2}]]
  set nearest ""
  foreach track [lrange $tracks [expr {max(0, $index)}] [expr {$index + 1}]] {
    set distance [expr {abs(2 * $track - $doubled)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return [expr {$nearest / 2.0 / $dbu}]
}

set grid_checked 0
set grid_off 0
set strap_checked 0
set strap_off 0
if {$level eq "bank"} {
  set mirror_sum [dict create x [expr {[$die xMin] + [$die xMax]}] y [expr {[$die yMin] + [$die yMax]}]]
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set label [expr {$supply ? "[$bterm getName] strap" : "pin [$bterm getName]"}]
    set seen {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set centre [pin_centre $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$centre eq ""} {
          fail "$label has a shape on [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}], which has no tracks"
          continue
        }
        lassign $centre axis doubled
        set layer_name [$layer getName]
        if {[lsearch -exact $seen "$layer_name $doubled"] >= 0} {
          continue
        }
        lappend seen "$layer_name $doubled"
        set tracks [layer_tracks $layer]
        if {[llength $tracks] == 0} {
          continue
        }
        set image [expr {2 * [dict get $mirror_sum $axis] - $doubled}]
        set offset [track_offset $tracks $doubled]
        set image_offset [track_offset $tracks $image]
        if {$supply} {
          incr strap_checked
        } else {
          incr grid_checked
        }
        if {$offset > 0 || $image_offset > 0} {
          incr [expr {$supply ? "strap_off" : "grid_off"}]
          fail_unless_pending floorplan_pin_tracks_bank [format "%s on %s at %s %.4f um is %.3f um off the tracks and %.3f um off once mirrored to %s %.4f um" \
            $label $layer_name $axis [expr {$doubled / 2.0 / $dbu}] $offset $image_offset $axis [expr {$image / 2.0 / $dbu}]]
        }
      }
    }
  }
  puts "mirroring grid: $grid_off of $grid_checked signal pins and $strap_off of $strap_checked straps off their tracks or their mirrored tracks"
  if {$grid_checked == 0} {
    fail "no signal pin of the bank stands on a layer with tracks, so none was checked"
  }
} elseif {[llength $banks] > 0} {
  set master [[lindex $banks 0] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach {axis size step} [list width $width $bank_width_step height $height $bank_height_step] {
    set excess [expr {$size % [dbu_of $step]}]
    if {$excess != 0} {
      fail [format "bank abstract %s %.3f um is %.3f um over a whole number of %.3f um" $axis [microns $size] [microns $excess] $step]
    }
  }
  foreach inst $banks {
    set name [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set origin_x [expr {[$box xMin] - [$core xMin]}]
    set origin_y [expr {[$box yMin] - [$core yMin]}]
    foreach {axis value step} [list x $origin_x $bank_width_step y $origin_y $bank_height_step] {
      set excess [expr {$value % [dbu_of $step]}]
      if {$excess != 0} {
        fail_unless_pending floorplan_bank_origin [format "%s origin %s %.3f um is %.3f um over a whole number of %.3f um from the core origin" \
          $name $axis [microns $value] [microns $excess] $step]
      }
    }
    if {$orient ni {R0 MX MY R180}} {
      fail "$name stands $orient, so its pins do not map onto the top's tracks"
      continue
    }
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    foreach mterm [$master getMTerms] {
      set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
      set label [expr {$supply ? "[$mterm getName] strap" : "pin [$mterm getName]"}]
      set seen {}
      set union {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set x0 [$shape xMin]
          set y0 [$shape yMin]
          set x1 [$shape xMax]
          set y1 [$shape yMax]
          if {$flip_x} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$flip_y} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          set x0 [expr {$x0 + [$box xMin]}]
          set x1 [expr {$x1 + [$box xMin]}]
          set y0 [expr {$y0 + [$box yMin]}]
          set y1 [expr {$y1 + [$box yMin]}]
          if {$union eq ""} {
            set union [list $x0 $y0 $x1 $y1]
          } else {
            lassign $union u0 v0 u1 v1
            set union [list [expr {min($u0, $x0)}] [expr {min($v0, $y0)}] [expr {max($u1, $x1)}] [expr {max($v1, $y1)}]]
          }
          set layer [$shape getTechLayer]
          set centre [pin_centre $layer $x0 $y0 $x1 $y1]
          if {$centre eq ""} {
            continue
          }
          lassign $centre axis doubled
          set layer_name [$layer getName]
          if {[lsearch -exact $seen "$layer_name $doubled"] >= 0} {
            continue
          }
          lappend seen "$layer_name $doubled"
          set tracks [layer_tracks $layer]
          if {[llength $tracks] == 0} {
            continue
          }
          if {$supply} {
            incr strap_checked
          } else {
            incr grid_checked
          }
          set offset [track_offset $tracks $doubled]
          if {$offset > 0} {
            incr [expr {$supply ? "strap_off" : "grid_off"}]
            fail_unless_pending floorplan_pin_tracks_top [format "%s (%s) %s on %s lands at %s %.4f um, %.3f um off the top's tracks" \
              $name $orient $label $layer_name $axis [expr {$doubled / 2.0 / $dbu}] $offset]
          }
        }
      }
      # The mapping must agree with the database's own placement of the pin.
      set iterm [$inst findITerm [$mterm getName]]
      if {$iterm ne "NULL" && $union ne ""} {
        set placed [$iterm getBBox]
        if {$union ne [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]} {
          fail "$name $label maps to ([join $union {, }]), where the layout places it at ([$placed xMin], [$placed yMin], [$placed xMax], [$placed yMax])"
        }
      }
    }
  }
  puts "mirroring grid: $grid_off of $grid_checked bank pins and $strap_off of $strap_checked straps in [llength $banks] copies off the top's tracks"
  if {$grid_checked == 0} {
    fail "no signal pin of the bank abstract stands on a layer with tracks, so none was checked"
  }
}

# ROUTED LAYERS
# Where the layout has wires, no signal wire lies above the level's range.
set high_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set opcode [$decoder next]
  while {$opcode != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
    set opcode [$decoder next]
  }
}
if {[llength $high_nets] > 0} {
  fail "[llength $high_nets] nets routed above [lindex $signal_layer_range 1], such as [join [lrange $high_nets 0 2] {, }]"
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI pins to scan_out[k]. Repair
# puts buffers and inverters of every kind on the links (clock inverters
# too), so any cell with one signal input and one output is followed. At
# the top, a bank chain's port reaches the bank's own scan_in pin, and the
# bank's scan_out pin the port.
proc single_output {inst} {
  set inputs 0
  set outputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {$inputs == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return ""
}

# The next stops from a net: scan flops by their SI pin, a bank's scan
# inputs, and the nets beyond single-output cells.
proc next_net {net} {
  set stops {}
  set passes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match {scan_in\[*} $pin]} {
        lappend stops [list pin $inst $pin]
      }
    } elseif {$pin eq "SI"} {
      lappend stops [list flop $inst SI]
    } elseif {[set output [single_output $inst]] ne ""} {
      lappend passes [[$inst findITerm $output] getNet]
    }
  }
  return [list $stops $passes]
}

# From a net to the first scan output port, collecting the flops on the way.
proc trace_from {net end_name} {
  set flops {}
  set bank_pins {}
  set nets [list $net]
  set visited 0
  while {[llength $nets] > 0 && $visited < 200000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr visited
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end_name} {
        return [list $flops $bank_pins 1]
      }
    }
    lassign [next_net $net] stops passes
    foreach stop $stops {
      lassign $stop kind inst pin
      if {$kind eq "flop"} {
        lappend flops $inst
        lappend nets [[$inst findITerm QN] getNet]
      } else {
        lappend bank_pins "[$inst getName]/$pin"
      }
    }
    foreach pass $passes {
      if {$pass ne "NULL"} {
        lappend nets $pass
      }
    }
  }
  return [list $flops $bank_pins 0]
}

set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  incr port_count
}
if {$level eq "bank"} {
  set own_first 0
  set register_chain ""
  if {$port_count != 3} {
    fail "the bank has $port_count scan ports, not 3"
  }
} else {
  set own_first [expr {$bank_count * $bank_chains}]
  set register_chain [expr {$port_count - 1}]
  if {$port_count < $own_first + 2} {
    fail "the top has $port_count scan ports, fewer than the banks' $own_first and two of its own"
  }
}
puts "scan ports: $port_count, the level's own from $own_first"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Bank chains at the top: the port reaches exactly the bank pin of its
# index, and that bank's scan output reaches the port.
for {set index 0} {$index < min($own_first, $port_count)} {incr index} {
  set bank [expr {$index / $bank_chains}]
  set chain [expr {$index % $bank_chains}]
  set bank_name "g_bank\[$bank\].u_bank"
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fail "chain $index: scan_in\[$index\] is missing or unconnected"
    continue
  }
  lassign [trace_from [$start getNet] ""] flops pins complete
  set pins [lmap pin $pins {string map {\\ {}} $pin}]
  if {[llength $flops] > 0 || $pins ne [list "$bank_name/scan_in\[$chain\]"]} {
    fail "chain $index: scan_in\[$index\] reaches [llength $flops] flops and [join $pins {, }], not $bank_name/scan_in\[$chain\] alone"
    continue
  }
  set instance "NULL"
  foreach inst $banks {
    if {[string map {\\ {}} [$inst getName]] eq $bank_name} {
      set instance $inst
    }
  }
  if {$instance eq "NULL"} {
    fail "chain $index: no bank $bank_name"
    continue
  }
  set output [$instance findITerm "scan_out\[$chain\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "chain $index: $bank_name/scan_out\[$chain\] is unconnected"
    continue
  }
  lassign [trace_from [$output getNet] "scan_out\[$index\]"] flops pins complete
  if {!$complete || [llength $flops] > 0 || [llength $pins] > 0} {
    fail "chain $index: $bank_name/scan_out\[$chain\] does not reach scan_out\[$index\] alone"
    continue
  }
}

# The level's own chains
set stitched 0
for {set index $own_first} {$index < $port_count} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fail "chain $index: scan_in\[$index\] is missing or unconnected"
    continue
  }
  lassign [trace_from [$start getNet] "scan_out\[$index\]"] flops pins complete
  set length [llength $flops]
  incr stitched $length
  if {!$complete || [llength $pins] > 0} {
    fail "chain $index does not reach scan_out\[$index\] ($length flops[expr {[llength $pins] ? ", and [join $pins {, }]" : ""}])"
    continue
  }
  if {$length > $chain_length} {
    fail "chain $index holds $length flops, more than $chain_length"
  }
  set register 0
  if {$register_domain_pattern ne ""} {
    foreach inst $flops {
      if {[regexp $register_domain_pattern [$inst getName]]} {
        incr register
      }
    }
  }
  if {$index eq $register_chain ? $register != $length : $register != 0} {
    fail "chain $index mixes the register port's flops with the core's ($register of $length)"
  }
  if {$length > 0 && [regexp $synchronizer_first_stage [[lindex $flops end] getName]]} {
    fail "chain $index ends on [[lindex $flops end] getName]"
  }
  puts "chain $index: $length flops"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on the level's chains"
}

finish
