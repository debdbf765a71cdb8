# MODES AND CORNERS
# Both modes are timed at the slow and the fast corner, as sign-off times
# them: the resets and the scan ports keep hold checks in shift alone. The
# SRAM views are typical only and serve both corners.
set shift_sdc_file constraints/${design}_shift.sdc
if {[info exists ::env(SHIFT_SDC_FILE)]} {
  set shift_sdc_file $::env(SHIFT_SDC_FILE)
}

proc read_modes {} {
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
}

proc load_design {odb} {
  foreach lib [lsort -unique [concat [corner_libs SS] [corner_libs FF]]] {
    read_liberty $lib
  }
  read_db $odb
  read_modes
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [corner_libs SS]
    define_scene ${mode}_fast -mode $mode -liberty [corner_libs FF]
  }
  source $::rc_script
}

# CLOCK INSERTION DELAY
# The latency of the clock from its port to the register clock pins, least
# and most, at the slow and the fast corner in func, as the timer's latency
# report gives it. The top balances its tree against these figures.
proc insertion_metrics {} {
  set metrics {}
  foreach {scene suffix} {func_slow ss func_fast ff} {
    set text [report_text [list report_clock_latency -clock clk -scenes $scene -digits 1]]
    if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> least most]} {
      error "no rising latency of clk at $scene"
    }
    dict set metrics insertion_min_ps_$suffix $least
    dict set metrics insertion_max_ps_$suffix $most
  }
  return $metrics
}

proc write_insertion_report {path} {
  set handle [open $path w]
  puts $handle "clk insertion delay, port to register clock pins (min with early, max with late derates)"
  dict for {key value} [insertion_metrics] {
    puts $handle [format "  %-22s %7.1f ps" $key $value]
  }
  foreach scene {func_slow func_fast} {
    puts $handle [report_text [list report_clock_latency -clock clk -scenes $scene -digits 1]]
  }
  close $handle
}

# FIND-FIRST PATH
# A level's find-first steps are given as cell patterns; path_cells turns
# them into the -from and -to arguments of the timer.
proc path_cells {patterns} {
  set arguments {}
  dict for {option cells} $patterns {
    lappend arguments $option [get_cells $cells]
  }
  return $arguments
}

# Setup repair sees the capture registers of the find-first steps with the
# level's find_first_uncertainty in place of the clock's own, so that it
# leaves them the slack that a later change on the path needs. The
# registers that the selection step reaches are found by their fan-out.
proc find_first_clock_pins {} {
  set cells {}
  dict for {step patterns} $::find_first_steps {
    if {[dict exists $patterns -to]} {
      lappend cells {*}[get_cells [dict get $patterns -to]]
      continue
    }
    set outputs [get_pins -of_objects [get_cells [dict get $patterns -from]] -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if {[get_property $pin direction] eq "input"} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  }
  if {[llength $cells] == 0} {
    return {}
  }
  return [get_pins -of_objects [get_cells [lsort -unique [lmap cell $cells {get_full_name $cell}]]] \
    -filter "is_clock == 1"]
}

# A level that holds hardened blocks may also name their instances
# (block_capture_cells) and a setup uncertainty for their clock pins
# (block_capture_uncertainty, in place of the clock's own). A block's timing
# view carries each input's path inside the block as one setup arc, which
# the level's cell derates do not reach, while flat timing derates the
# block's cells and its clock tree as well.
proc block_capture_clock_pins {} {
  if {![info exists ::block_capture_cells] || [llength $::block_capture_cells] == 0} {
    return {}
  }
  set pins [get_pins -of_objects [get_cells $::block_capture_cells] -filter "is_clock == 1"]
  if {[llength $pins] == 0} {
    error "no clock pin on the cells $::block_capture_cells"
  }
  return $pins
}

proc reserve_find_first {} {
  set ::find_first_pins [find_first_clock_pins]
  if {[llength $::find_first_pins] > 0} {
    set_clock_uncertainty -setup $::find_first_uncertainty $::find_first_pins
    puts "Find-first reserve: [llength $::find_first_pins] capture clock pins at $::find_first_uncertainty ps"
  }
  set ::block_capture_pins [block_capture_clock_pins]
  if {[llength $::block_capture_pins] > 0} {
    set_clock_uncertainty -setup $::block_capture_uncertainty $::block_capture_pins
    puts "Block capture reserve: [llength $::block_capture_pins] block clock pins at $::block_capture_uncertainty ps"
  }
}

proc release_find_first {} {
  if {[llength $::find_first_pins] > 0} {
    unset_clock_uncertainty -setup $::find_first_pins
  }
  if {[llength $::block_capture_pins] > 0} {
    unset_clock_uncertainty -setup $::block_capture_pins
  }
}

# STAGE METRICS
# A stage ends by writing its figures as "key value" lines, all taken from
# the tool in the same session, for the flow gate of CI. Slack is in ps,
# the worst of all scenes and then each scene's.
proc slack_metrics {} {
  set metrics [dict create \
    setup_wns_ps [sta::worst_slack -max] \
    setup_tns_ps [sta::total_negative_slack -max] \
    hold_wns_ps [sta::worst_slack -min] \
    hold_tns_ps [sta::total_negative_slack -min]]
  foreach {name suffix} {func_slow ss func_fast ff shift_slow shift_ss shift_fast shift_ff} {
    set scene [sta::find_scene $name]
    foreach {check path_delay} {setup max hold min} {
      dict set metrics ${check}_wns_ps_$suffix [expr {1e12 * [sta::worst_slack_scene $scene $path_delay]}]
      dict set metrics ${check}_tns_ps_$suffix [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $path_delay]}]
    }
  }
  return $metrics
}

# The text of a report that gives its figures only as text.
proc report_text {command} {
  close [file tempfile path]
  eval $command > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  return $text
}

proc layout_metrics {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unplaced 0
  set unconnected 0
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  # A macro is illegal outside the core or over another macro.
  set illegal 0
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [lindex $macros $i]
    set bad [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
    for {set j 0} {$j < [llength $macros]} {incr j} {
      set other [lindex $macros $j]
      if {$j != $i && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        set bad 1
      }
    }
    incr illegal $bad
  }

  return [dict create \
    unplaced_instances $unplaced \
    unconnected_supply_pins $unconnected \
    illegal_macros $illegal \
    utilization_pct [lindex [regexp -inline {([0-9.]+)% utilization} [report_text report_design_area]] 1] \
    unconstrained_endpoints [unconstrained_endpoints]]
}

# Endpoints without timing. Input ports that drive nothing are ignored
# fields of the specification and are named in the log, not counted.
proc unconstrained_endpoints {} {
  set lines [split [report_text {check_setup -verbose -unconstrained_endpoints}] "\n"]
  set count 0
  set unread {}
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
      && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      lappend unread $name
    } else {
      incr count
    }
  }
  if {[llength $unread] > 0} {
    puts "Unread input ports, not counted as unconstrained: $unread"
  }
  return $count
}

# Signal nets with two pins or more and no wire.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc write_metrics {path metrics} {
  set handle [open $path w]
  dict for {key value} $metrics {
    if {![string is integer -strict $value]} {
      set value [format %.1f $value]
    }
    puts $handle "$key $value"
  }
  close $handle
}

# A figure that an earlier stage wrote, such as the overflow of the global
# route, carried into a later stage's file.
proc stage_metric {path key} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] eq $key} {
      return [lindex $line 1]
    }
  }
  error "$path has no $key"
}

# Entries of a congestion or violation report of the router.
proc report_entries {path} {
  set count 0
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# HOLD CELLS
# The names of the instances before a hold repair, then a report of the
# cells that it added: each new cell is followed forward through other new
# cells to the pins that it pads, which are grouped by kind and by top-level
# instance. A cell that pads several kinds counts under each.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM [$master getName] input"
  }
  if {[$master isSequential]} {
    return [expr {$pin eq "SI" ? "scan input" : "register $pin"}]
  }
  return "logic input"
}

proc write_hold_cell_report {before path margin} {
  set tally {}
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr added
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
    set kinds {}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$net getBTerms] {
        dict set kinds "output port" 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {![dict exists $before [$load getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
          continue
        }
        set top "top level"
        if {[string first . [$load getName]] >= 0} {
          set top [regsub -all {\\} [lindex [split [$load getName] .] 0] {}]
        }
        dict set kinds "[endpoint_kind $iterm], $top" 1
      }
    }
    foreach key [dict keys $kinds] {
      dict incr tally $key
    }
  }
  set report [open $path w]
  puts $report "hold cells added: $added (margin $margin ps)"
  puts $report "cells padding each kind of endpoint, by top-level instance (a cell that pads several counts under each):"
  foreach {key count} [lsort -stride 2 -index 0 $tally] {
    puts $report [format "  %6d  %s" $count $key]
  }
  close $report
  return $added
}
