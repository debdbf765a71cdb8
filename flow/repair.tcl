source flow/config.tcl
source flow/timing.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_design $build_dir/cts/$design.odb
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# PORT BUFFERS
# Every port that meets logic gets a buffer of its own beside its pin, so
# that the block's edge is the same cell whatever synthesis put behind it.
# Ports that reach only registers, or a buffer already, are left. The
# buffers are dont_touch, since setup repair otherwise takes some out again.
set port_buffer_cell BUFx2_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^BUF} [$master getName]] && !([$master isSequential] && ![string match ICG* [$master getName]])} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "Port buffers added: $port_buffers"
detailed_placement

# SETUP
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# HOLD
# The margin covers the gap between estimated and extracted wires. The new
# cells are counted below by the endpoints that they pad: the SRAM inputs
# ask for 50 ps of hold at every corner, and a scan link often joins flops
# on different leaves of the tree.
set hold_margin 10
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# HOLD CELL COUNT
# Each new buffer is followed forward through other new buffers to the pins
# that it pads, which are grouped by kind and by top-level instance.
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

set tally {}
set added 0
foreach inst [$block getInsts] {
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

set reports $build_dir/repair/reports
file mkdir $reports
set report [open $reports/hold_cells.rpt w]
puts $report "hold cells added: $added (margin $hold_margin ps)"
puts $report "cells padding each kind of endpoint, by top-level instance (a cell that pads several counts under each):"
foreach {key count} [lsort -stride 2 -index 0 $tally] {
  puts $report [format "  %6d  %s" $count $key]
}
close $report
puts "Hold cells added: $added"

# REPORTS
report_clock_latency -scenes func_slow -digits 1 > $reports/latency.rpt
report_clock_latency -scenes func_fast -digits 1 >> $reports/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 -scenes func_slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
report_design_area > $reports/area.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_metrics $build_dir/repair/metrics.txt \
  [dict merge [slack_metrics] [layout_metrics] [dict create hold_cells $added]]

# OUTPUT
write_db $build_dir/repair/$design.odb
write_def $build_dir/repair/$design.def
