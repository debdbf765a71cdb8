source flow/config.tcl
source flow/timing.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_design $build_dir/repair/$design.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# LAYER ADJUSTMENTS
# Part of each layer is held back for the detailed router, most of M2,
# whose tracks the cell pins and the rails crowd. Larger shares left gcell
# edges at the macro edges over capacity after the repair.
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# Overflow stops the stage here: detailed routing runs only on a clean
# global route.
set reports $build_dir/global_route/reports
file mkdir $reports
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Routed wires are longer than the placement estimate, so setup, hold and
# the electrical limits are repaired once more, and the touched nets are
# routed again. Hold is repaired only where it misses the margin: the
# placement-stage margin already pads the narrow ends, and padding them
# again here took some 2,400 more cells.
set hold_margin $route_hold_margin
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
reserve_find_first
repair_timing -setup -setup_margin $setup_margin
release_find_first
# Timing repair strings new buffers on long nets; the electrical limits are
# repaired again behind it with the same margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set hold_cells [write_hold_cell_report $before $reports/hold_cells.rpt $hold_margin]
puts "Hold cells added on global routes: $hold_cells"
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/congestion_repaired.rpt
check_placement

# SECOND REPAIR
# Rerouting the repaired nets round the crowded band lengthens some of the
# long ones again: at the top's first global route in the locked die the
# worst slack went from -29 ps after the repair to -164 ps after the
# reroute. A second round repairs setup on the new routes, and the
# electrical limits and hold behind it.
estimate_parasitics -global_routing
if {[sta::worst_slack -max] < 0} {
  global_route -start_incremental
  reserve_find_first
  repair_timing -setup -setup_margin $setup_margin
  release_find_first
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set before [instance_names]
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  incr hold_cells [write_hold_cell_report $before $reports/hold_cells_second.rpt $hold_margin]
  detailed_placement
  global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/congestion_repaired.rpt
  check_placement
}

# REPORTS
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 -scenes func_slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
report_design_area > $reports/area.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# The route stops with an error where a gcell edge has no free track, so a
# stage that gets here has no overflow. Edges over the capacity that the
# adjustments leave, but with free tracks, are the entries of the last
# congestion report; they are counted apart.
set adjusted_overflow [report_entries $reports/congestion_repaired.rpt]
puts "Global route: no overflow; $adjusted_overflow gcell edges over the adjusted capacity"
write_metrics $build_dir/global_route/metrics.txt \
  [dict merge [slack_metrics] [layout_metrics] [dict create hold_cells $hold_cells overflow 0 overflow_adjusted $adjusted_overflow]]

# OUTPUT
write_db $build_dir/global_route/$design.odb
write_def $build_dir/global_route/$design.def
