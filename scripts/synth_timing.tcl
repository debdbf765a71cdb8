# LIBRARIES AND NETLIST
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design crs

# CONSTRAINTS
read_sdc $::env(SDC_FILE)

# CHECKS
puts "check_setup begin"
check_setup -verbose
puts "check_setup end"

# WORST PATHS
# Ideal clocks and no wires: a view of the logic depth, not of the layout.
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
