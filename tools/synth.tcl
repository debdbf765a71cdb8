# LIBRARIES
# The first library sets the units (ps, fF); the macros' views come last.
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}

# Scan insertion swaps DFFHQN for SDFH later, so only flops with a scan twin
# are used, and the flops and clock gates stay out of SLVT.
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set top $::env(SYNTH_TOP)
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
# A hardened block stays an instance, timed by its own view among the
# macro libraries.
set black_boxes {}
foreach module $::env(SYNTH_BLACK_BOXES) {
  lappend black_boxes -blackbox $module
}
read_rtl -top $top {*}$parameters {*}$black_boxes $::env(RTL_FILES)

# HIERARCHY
# Each bank position of the release and ack merges stays its own instance
# with the ports of its text, so that placement keeps one partial bus per
# cut of a row. The wheel's row stages, the crossbar's return selects and
# the two ends of each crossing between the halves of the spine stay
# instances, so that the floorplan can place each in its own half.
# Everything else is flattened.
if {$top eq "crs"} {
  set_keep_hierarchy -ports crs_egress_stage crs_ack_stage
  set_keep_hierarchy -in_place {crs_wheel_row_stage* crs_xbar_return_select* crs_xbar_landing* crs_xbar_launch*}
}

# REGISTERS
# Registers stay as written, so that simulation and equivalence checks pair
# them by name, and each stores its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Wide registers with an enable get a clock gate instead of a hold mux on
# each scan flop. Instantiated clock gates stay as placed.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)

# CONSTRAINTS
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
  synthesize -stages $out/hints
} else {
  synthesize -period $::env(SYNTH_PERIOD) -stages $out/hints
}

# RESULTS
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# CELL MIX
# Cells by threshold voltage (SLVT at most 35% of all), then flops, clock
# gates, buffers and ties among them.
set mix [dict create R 0 L 0 SL 0 macro 0 flops 0 clock_gates 0 buffers 0 ties 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr mix $vt
  } else {
    dict incr mix macro
  }
  if {[string match DFF* $master]} {
    dict incr mix flops
  }
  if {[string match ICG* $master]} {
    dict incr mix clock_gates
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    dict incr mix buffers
  }
  if {[string match TIE* $master]} {
    dict incr mix ties
  }
}
set channel [open $out/mix.txt w]
dict for {kind count} $mix {
  puts $channel "$kind $count"
}
close $channel
