source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# TARGETS
set outline_ratio 1.6
set utilization_target 58.0
set utilization_tolerance 0.5
set halo_target 4.0
set orientations {R0 MY}
set chain_count 24
set chain_length 1800
set register_chain 23
set signal_layer_range {M1 M7}
set pin_sides {
  left {req_valid req_ready req_data md_valid md_data}
  right {ack_valid ack_ready ack_data rel0_valid rel0_ready rel0_data rel1_valid rel1_ready rel1_data}
  top {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata exchange_time}
  bottom {clk rst_n scan_en test_mode scan_in scan_out}
}
set pin_layers {left {M4 M6} right {M4 M6} top {M5 M7} bottom {M5 M7}}

# SETTINGS
if {abs($aspect_ratio - $outline_ratio) > 1e-6} {
  fail "setting: aspect ratio $aspect_ratio, target $outline_ratio"
}
if {abs(100.0 * $target_utilization - $utilization_target) > 1e-6} {
  fail "setting: utilization [expr {100.0 * $target_utilization}]%, target $utilization_target%"
}
if {$macro_halo < $halo_target} {
  fail "setting: macro halo $macro_halo um, target $halo_target um"
}
if {$scan_chain_count != $chain_count || $scan_max_length > $chain_length} {
  fail "setting: $scan_chain_count chains of at most $scan_max_length flops"
}
set tech [$db getTech]
set lowest [[$tech findLayer [lindex $signal_layer_range 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layer_range 1]] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  foreach name [split $range -] {
    set level [[$tech findLayer $name] getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
      fail "setting: routing layer $name outside [join $signal_layer_range -]"
    }
  }
}
if {[lsort $horizontal_pin_layers] ne [dict get $pin_layers left]
    || [lsort $vertical_pin_layers] ne [dict get $pin_layers top]} {
  fail "setting: pin layers $horizontal_pin_layers and $vertical_pin_layers"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
puts [format "outline: %.3f x %.3f um, %.4f:1" $die_width $die_height $ratio]
if {abs($ratio - $outline_ratio) > 0.005 * $outline_ratio} {
  fail [format "outline ratio %.4f, target %.1f" $ratio $outline_ratio]
}

# MACROS
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  set orient [$inst getOrient]
  if {[lsearch -exact $orientations $orient] < 0} {
    fail "macro [$inst getName] in $orient"
  }
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
puts "macros: [llength $macros], area [format %.1f $macro_area] um2"

# The macro pins lie on M4 along a vertical edge, so each must sit on an M4
# track, and every macro on the manufacturing grid.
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
    fail "macro [$inst getName] is off the manufacturing grid"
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
    fail "macro [$inst getName] has $off_track pins off the M4 tracks"
  }
}

# HALOS
# The keep-out is the union of the macros grown by the halo, inside the core.
set halo [expr {round($halo_target * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {max([$core xMin], [$box xMin] - $halo)}] \
    [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] \
    [expr {min([$core yMax], [$box yMax] + $halo)}]]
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
          fail "[$inst getName] lies within $halo_target um of a macro"
        }
        incr intruders
        break
      }
    }
  }
  if {[lsearch -exact {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} [$master getType]] >= 0} {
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
  fail "[expr {$intruders - 10}] more cells within $halo_target um of a macro"
}

# UTILIZATION
# Scan-inserted cell area over the core less macros and halos. Before
# placement it must be the target; once placed, repair only adds to it.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area - $halo_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %.1f / (%.1f - %.1f - %.1f) = %.2f%%" $cell_area $core_area $macro_area $halo_area $utilization]
if {$placed == 0} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.2f%%, target %.1f%%" $utilization $utilization_target]
  }
} elseif {$utilization < $utilization_target - $utilization_tolerance} {
  fail [format "utilization %.2f%% under the %.1f%% outline" $utilization $utilization_target]
}

# PINS
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  set side ""
  dict for {edge ports} $pin_sides {
    if {[lsearch -exact $ports $base] >= 0} {
      set side $edge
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
      if {[lsearch -exact [dict get $pin_layers $side] $layer] < 0} {
        fail "port $name on $layer, not [dict get $pin_layers $side]"
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name is not placed"
  }
  incr pin_count
}
puts "pins: $pin_count checked"

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI pins to scan_out[k]. Repair
# puts buffers and inverters of every kind on the links (clock inverters
# too), so any cell with one signal input and one output is followed.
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

proc next_net {net} {
  set flop ""
  set passes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [single_output $inst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flop $inst
    } elseif {$output ne ""} {
      lappend passes [[$inst findITerm $output] getNet]
    }
  }
  return [list $flop $passes]
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    return [list {} 0]
  }
  set flops {}
  set nets [list [$start getNet]]
  set visited 0
  while {[llength $nets] > 0 && $visited < 200000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr visited
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list $flops 1]
      }
    }
    lassign [next_net $net] flop passes
    foreach inst $flop {
      lappend flops $inst
      lappend nets [[$inst findITerm QN] getNet]
    }
    foreach pass $passes {
      if {$pass ne "NULL"} {
        lappend nets $pass
      }
    }
  }
  return [list $flops 0]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] flops complete
  set length [llength $flops]
  incr stitched $length
  if {!$complete} {
    fail "chain $index does not reach scan_out\[$index\] ($length flops)"
    continue
  }
  if {$length > $chain_length} {
    fail "chain $index holds $length flops, more than $chain_length"
  }
  set register 0
  foreach inst $flops {
    if {[regexp $register_domain_pattern [$inst getName]]} {
      incr register
    }
  }
  if {$index == $register_chain ? $register != $length : $register != 0} {
    fail "chain $index mixes the register port's flops with the core's ($register of $length)"
  }
  if {$length > 0 && [regexp $synchronizer_first_stage [[lindex $flops end] getName]]} {
    fail "chain $index ends on [[lindex $flops end] getName]"
  }
  puts "chain $index: $length flops"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on the chains"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
