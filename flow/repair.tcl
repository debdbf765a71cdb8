source flow/config.tcl
source flow/timing.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_design $build_dir/cts/$design.odb
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# SCAN ENABLE TREE
# The stitch builds the tree by location and keeps it out of placement's
# hands. A level that sets repair_scan_enable hands its nets to repair from
# here on, so that each keeps the slew margin as the loads move: at release
# 1.2's top, sign-off read 0.3206 ns at a second-level buffer's input
# against the 0.32 ns limit, where the tree had been left alone.
if {[info exists repair_scan_enable] && $repair_scan_enable} {
  set freed 0
  foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_enable_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  if {$freed == 0} {
    error "repair_scan_enable is set, but the level has no scan enable buffer"
  }
  puts "Scan enable tree handed to repair: $freed buffers"
}

# PORT BUFFERS
# Every port that meets logic gets a buffer of its own beside its pin, so
# that the block's edge is the same cell whatever synthesis put behind it.
# A RAM counts as logic: the bank's link RAM drives its read data ports
# straight. Ports that reach only registers, or a buffer already, are left, and such a
# buffer is kept. The buffers are dont_touch, since setup repair otherwise
# takes some out again (md_valid then met clock gate enables directly).
set port_buffer_cell BUFx2_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set logic 0
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      lappend buffers [$inst getName]
    } elseif {[$master isBlock] || !([$master isSequential] && ![string match ICG* [$master getName]])} {
      set logic 1
    }
  }
  if {!$logic} {
    foreach buffer $buffers {
      set_dont_touch [get_cells $buffer]
    }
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
reserve_find_first
repair_timing -setup -setup_margin $setup_margin
release_find_first
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# HOLD
# The margin covers the gap between estimated and extracted wires. The new
# cells are counted below by the endpoints that they pad: the SRAM inputs
# ask for 50 ps of hold at every corner, and a scan link often joins flops
# on different leaves of the tree.
set hold_margin $place_hold_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# HOLD CELL COUNT
set reports $build_dir/repair/reports
file mkdir $reports
set added [write_hold_cell_report $before $reports/hold_cells.rpt $hold_margin]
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
