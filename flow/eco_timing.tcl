source flow/config.tcl
source flow/timing.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_design $build_dir/detail_route/$design.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build_dir/eco/reports
file mkdir $reports

# TIMING ON EXTRACTED WIRES
# The routed wires replace the global-route estimate that the last repair
# used. Hold ends that routing pushed under the margin are padded here, on
# the routed database, and only the nets that the new cells touch are
# routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set slacks_before [slack_metrics]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold_before.rpt

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

# Cells that were there before stay where they are; only new and resized
# cells are legalized. A net whose pins changed keeps its old wire until it
# is destroyed, and the router would then leave it as it was, so those
# wires go before the routers run.
proc place_and_route_changes {masters reports} {
  set block [ord::get_db_block]
  set new_cells {}
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend new_cells $inst
    } elseif {[dict get $masters $name] ne [$inst getMaster]} {
      lappend changed_cells $inst
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0 \
          && [lsearch -exact $changed_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  foreach inst [concat $new_cells $changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  return [list [llength $new_cells] [llength $changed_cells] [dict size $touched]]
}

if {![info exists eco_electrical_rounds]} {
  set eco_electrical_rounds 3
}

proc electrical_violations {} {
  return [regexp -all {VIOLATED} [report_text {report_check_types -max_slew -max_capacitance -violators}]]
}

# TEST CONTROLS
# Scan enable and test mode are constants in both modes, and the timer gives
# a constant net no slew, while sign-off reads the slew of their trees: at
# the top it read 34 scan enable pins over the limit where the flow read
# none. A level that sets eco_free_test_controls checks and repairs the
# electrical limits with their case analysis lifted.
proc free_test_controls {} {
  if {[info exists ::eco_free_test_controls] && $::eco_free_test_controls} {
    foreach mode {func shift} {
      set_mode $mode
      unset_case_analysis [get_ports {scan_en test_mode}]
    }
  }
}

proc hold_test_controls {} {
  if {[info exists ::eco_free_test_controls] && $::eco_free_test_controls} {
    foreach {mode value} {func 0 shift 1} {
      set_mode $mode
      set_case_analysis $value [get_ports {scan_en test_mode}]
    }
  }
}

# FIRST ROUND
set masters [cell_masters]
global_route -start_incremental
free_test_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_test_controls
reserve_find_first
repair_timing -setup -setup_margin $setup_margin
release_find_first
set before [instance_names]
repair_timing -hold -hold_margin $eco_hold_margin
write_hold_cell_report $before $reports/hold_cells.rpt $eco_hold_margin
lassign [place_and_route_changes $masters $reports] new_count changed_count touched_count
puts "ECO cells: $new_count new, $changed_count resized, $touched_count nets routed again"

# TIE TREES
# Buffers that repeat a tie cell's constant drive nets that the timer gives
# no slew, while sign-off reads it: at the top a BUFx2 of such a tree drove
# a long branch to 0.368 ns. A level that sets eco_tie_buffer sizes every
# buffer of a tie tree that is weaker than that master up to it, and the
# stage places and routes them as its own.
if {[info exists eco_tie_buffer]} {
  set strong [[ord::get_db] findMaster $eco_tie_buffer]
  regexp {^BUFx([0-9]+)} $eco_tie_buffer -> strong_drive
  set masters [cell_masters]
  global_route -start_incremental
  set sized 0
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^BUFx([0-9]+)} $master -> drive]} {
        continue
      }
      if {$drive < $strong_drive} {
        $inst swapMaster $strong
        incr sized
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  lassign [place_and_route_changes $masters $reports] count resized routed
  puts "Tie trees: $sized buffers sized to $eco_tie_buffer, $routed nets routed again"
  incr changed_count $resized
  incr touched_count $routed
}

# ELECTRICAL ROUNDS
# Up to three rounds, or a level's eco_electrical_rounds. Nets routed again
# can detour round the crowded corners of band and
# spine: at the locked die one 40 um connection came back 180 um long and
# 60 ps over the slew limit. Each round repairs the limits on the new
# wires, and places and routes only its own cells.
set rounds 0
while {$rounds < $eco_electrical_rounds} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  free_test_controls
  set over [electrical_violations]
  puts "Electrical violations after round $rounds: $over"
  if {$over == 0} {
    hold_test_controls
    break
  }
  incr rounds
  set masters [cell_masters]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  hold_test_controls
  lassign [place_and_route_changes $masters $reports] count resized routed
  puts "Electrical round $rounds: $count new, $resized resized, $routed nets routed again"
  incr new_count $count
  incr changed_count $resized
  incr touched_count $routed
}

# SETUP ROUNDS
# The first round repaired setup on the wires of the detailed route, and
# the electrical rounds buffer long nets without regard to timing: at the
# top they once put four BUFx2 on the request broadcast, 50 ps short. Where
# the wires leave setup short, a level may allow more rounds
# (eco_setup_rounds), which repair it on them, with hold after each, and
# place and route only their own cells.
if {![info exists eco_setup_rounds]} {
  set eco_setup_rounds 0
}
set setup_rounds 0
while {$setup_rounds < $eco_setup_rounds} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set worst [dict get [slack_metrics] setup_wns_ps_ss]
  puts "Setup WNS at SS after setup round $setup_rounds: $worst ps"
  if {$worst >= 0} {
    break
  }
  incr setup_rounds
  set masters [cell_masters]
  global_route -start_incremental
  reserve_find_first
  repair_timing -setup -setup_margin $setup_margin
  release_find_first
  repair_timing -hold -hold_margin $eco_hold_margin
  lassign [place_and_route_changes $masters $reports] count resized routed
  puts "Setup round $setup_rounds: $count new, $resized resized, $routed nets routed again"
  incr new_count $count
  incr changed_count $resized
  incr touched_count $routed
}

# LAST ELECTRICAL CHECK
# The setup rounds size and buffer cells of their own; one more electrical
# round, if needed, repairs what their wires broke. A level may hold its
# outputs to a lower slew here (eco_output_slew_ps), because sign-off
# extracts the wires to the output pins a little heavier than the flow.
if {[info exists eco_output_slew_ps]} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $eco_output_slew_ps [all_outputs]
  }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
free_test_controls
set over [electrical_violations]
puts "Electrical violations after the setup rounds: $over"
if {$over > 0} {
  set masters [cell_masters]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  hold_test_controls
  lassign [place_and_route_changes $masters $reports] count resized routed
  puts "Last electrical round: $count new, $resized resized, $routed nets routed again"
  incr new_count $count
  incr changed_count $resized
  incr touched_count $routed
} else {
  hold_test_controls
}

# OUTPUT DRIVERS
# The port buffers are dont_touch, so repair_design leaves them as they are.
# At a level that holds its outputs to eco_output_slew_ps each such buffer
# over that slew becomes a BUFx6f of its own threshold voltage, and stays
# dont_touch.
set drivers {}
if {[info exists eco_output_slew_ps]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  foreach line [split [report_text {report_check_types -max_slew -violators}] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] $name
      }
    }
  }
}
if {[dict size $drivers] > 0} {
  set masters [cell_masters]
  global_route -start_incremental
  dict for {inst_name port} $drivers {
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\S+)$} $master -> vt]} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
      $inst setDoNotTouch $held
      puts "Output $port: $inst_name from $master to BUFx6f_ASAP7_75t_$vt"
    } else {
      puts "Output $port: $inst_name is a $master, not a buffer, and stays"
    }
  }
  lassign [place_and_route_changes $masters $reports] count resized routed
  puts "Output drivers: $resized resized, $routed nets routed again"
  incr changed_count $resized
  incr touched_count $routed
}

set violations [report_entries $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Router violations: $violations"
puts "Antenna violations: $antennas"

# OUTPUT
write_db $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set slacks [slack_metrics]
set summary [open $reports/eco.rpt w]
puts $summary "new cells: $new_count, resized: $changed_count, nets routed again: $touched_count, setup rounds: $setup_rounds, electrical rounds: $rounds"
foreach key {setup_wns_ps_ss setup_wns_ps_ff hold_wns_ps_ss hold_wns_ps_ff hold_wns_ps_shift_ss hold_wns_ps_shift_ff} {
  puts $summary [format "%-22s before %8.1f ps  after %8.1f ps" $key [dict get $slacks_before $key] [dict get $slacks $key]]
}
close $summary
free_test_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
hold_test_controls
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 -scenes func_slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
write_metrics $build_dir/eco/metrics.txt [dict merge $slacks [layout_metrics] [dict create \
  overflow [stage_metric $build_dir/global_route/metrics.txt overflow] \
  router_drc $violations antenna_violations $antennas unrouted_nets [unrouted_nets] \
  eco_new_cells $new_count eco_resized_cells $changed_count eco_electrical_rounds $rounds]]
