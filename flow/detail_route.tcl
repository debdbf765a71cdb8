source flow/config.tcl
source flow/timing.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_design $build_dir/global_route/$design.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set reports $build_dir/detail_route/reports
file mkdir $reports
detailed_route -output_drc $reports/drc.rpt -verbose 1

# The report lists each violation that is left; make fails the route on any.
set violations [report_entries $reports/drc.rpt]
puts "Router violations: $violations"

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check is run for
# the record; make fails the route on any finding.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"

# OUTPUT
# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/detail_route/$design.odb
write_def $build_dir/detail_route/$design.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 -scenes func_slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_metrics $build_dir/detail_route/metrics.txt [dict merge [slack_metrics] [layout_metrics] [dict create \
  overflow [stage_metric $build_dir/global_route/metrics.txt overflow] \
  overflow_adjusted [stage_metric $build_dir/global_route/metrics.txt overflow_adjusted] \
  router_drc $violations antenna_violations $antennas unrouted_nets [unrouted_nets]]]
