source flow/config.tcl
source flow/timing.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
foreach name {ECO_START ECO_SCAN_RECORD} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name is not set or not readable"
  }
}
load_design $::env(ECO_START)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set final $build_dir/final
set reports $final/reports
file mkdir $reports

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

# START STATE
# Every cell's master and place, the clock nets with their drivers and
# sinks, and the blocks' places, to be compared with the result.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set slacks_before [slack_metrics]

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc clock_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend pins "driver $pin [[$inst getMaster] getName] [$inst getLocation]"
      } else {
        lappend pins $pin
      }
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc block_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

set cells_before [placement_state]
set clocks_before [clock_state]
set blocks_before [block_state]

remove_fillers
global_route -start_incremental

# NETLIST HELPERS
# Registers are found by their RTL names; the netlist appends the kind of
# flop after a $ and escapes brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set name [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}]
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

# Every net whose pins change is routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# The scan enable tree and the spares' tie net are dont_touch, so the flag
# is lifted for the change and set again.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set new_cells {}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# A new gate, its inputs given as pin and net, and its output net Y.
proc gate {master name inputs output} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  connect_inputs $inst $inputs
  set net [new_net $output]
  attach $inst Y $net
  lappend ::new_cells $inst
  return $net
}

proc connect_inputs {inst inputs} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  if {[lsort $pins] ne [lsort [dict keys $inputs]]} {
    error "[$inst getName] has inputs $pins, not [dict keys $inputs]"
  }
  dict for {pin net} $inputs {
    attach $inst $pin $net
  }
}

# A spare gate of the ingress takes the place of a new one. Its inputs
# leave the tie net, and it loses dont_touch, as a working gate.
proc spare {master name inputs output} {
  set found "NULL"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_ingress_* [$inst getName]] && [[$inst getMaster] getName] eq $master \
          && [$inst isDoNotTouch]} {
      set found $inst
      break
    }
  }
  if {$found eq "NULL"} {
    puts "No spare $master left: $name is a new gate"
    return [gate $master $name $inputs $output]
  }
  $found setDoNotTouch 0
  connect_inputs $found $inputs
  set net [new_net $output]
  attach $found Y $net
  lappend ::used_spares $found
  puts "Spare [$found getName] ($master) serves as $name"
  return $net
}
set used_spares {}

# CONTROL FLOP
# The new register is a scan flop of the top's kind, placed and clocked with
# a register of the register file: the ungated one nearest the read data
# register whose scan output feeds the next flop's scan input directly. It
# takes that register's clock leaf and scan enable, and enters the chain
# right after it.
set read_data [register {u_regfile.xfer_rdata[0]}]
lassign [$read_data getLocation] read_x read_y
set neighbour "NULL"
set best_distance 0
dict for {name inst} $registers {
  if {![string match u_regfile.* $name]} {
    continue
  }
  set clock [pin_net $inst CLK]
  if {[$clock getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk [$clock getName]]} {
    continue
  }
  set next ""
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $read_x) + abs($y - $read_y)}]
  if {$neighbour eq "NULL" || $distance < $best_distance} {
    set neighbour $inst
    set successor $next
    set best_distance $distance
  }
}
if {$neighbour eq "NULL"} {
  error "no register of the register file on a clock leaf with a direct scan link"
}
set clock_leaf [pin_net $neighbour CLK]
set scan_enable_leaf [pin_net $neighbour SE]
set link [pin_net $neighbour QN]

set control [odb::dbInst_create $block [$neighbour getMaster] {u_regfile.close_cutoff$_SDFFE_PP0P_}]
lassign [$neighbour getLocation] x y
$control setLocation $x $y
lappend new_cells $control
attach $control CLK $clock_leaf
attach $control SE $scan_enable_leaf
attach $control SI $link
set control_inverted [new_net close_cutoff_n]
attach $control QN $control_inverted
attach $successor SI $control_inverted
puts "CONTROL flop: clock leaf [$clock_leaf getName], scan enable [$scan_enable_leaf getName],\
  chain [$neighbour getName] -> [$control getName] -> [$successor getName]"

# CORE RESET
# The register clears with the core reset. Its net is taken from the reset
# tree where a load lies nearest, following buffers and inverter pairs.
set reset_root [pin_net [$block findInst u_core_reset.u_bypass] Y]
set reset_net "NULL"
set best_distance 0
set pending [list [list $reset_root 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
      continue
    }
    if {$inverted} {
      continue
    }
    lassign [$inst getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$reset_net eq "NULL" || $distance < $best_distance} {
      set reset_net $net
      set best_distance $distance
    }
  }
}
if {$reset_net eq "NULL"} {
  error "no core reset net"
}
puts "Core reset from [$reset_net getName], a load [expr {$best_distance / 1000.0}] um away"

# CONTROL DECODE AND WRITE
# Flops give QN only, so address bits that must be 0 enter as they come.
# CONTROL is address 0x0004 with the access in EXECUTE (state 2) and a
# write: bit 2 and state bit 1 must be 1, the rest 0.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set address($bit) [pin_net [register "u_regfile.command_addr\[$bit\]"] QN]
}
foreach bit {0 1 2} {
  set access_state($bit) [pin_net [register "u_regfile.state\[$bit\]"] QN]
}
set write_n [pin_net [register u_regfile.command_write] QN]
set data_n [pin_net [register {u_regfile.command_wdata[0]}] QN]

set high [gate AND5x1_ASAP7_75t_R eco_control_address_high \
  [list A $address(15) B $address(14) C $address(13) D $address(12) E $address(11)] control_address_high]
set middle [gate AND5x1_ASAP7_75t_R eco_control_address_middle \
  [list A $address(10) B $address(9) C $address(8) D $address(7) E $address(6)] control_address_middle]
set low [gate AND5x1_ASAP7_75t_R eco_control_address_low \
  [list A $address(5) B $address(4) C $address(3) D $address(1) E $address(0)] control_address_low]
set zeros_n [gate NAND3x1_ASAP7_75t_R eco_control_zeros_n [list A $high B $middle C $low] control_zeros_n]
set hit [gate NOR2x1_ASAP7_75t_R eco_control_hit [list A $address(2) B $zeros_n] control_hit]
set not_execute [gate NAND2x1_ASAP7_75t_R eco_control_state [list A $access_state(2) B $access_state(0)] control_state_n]
set write [gate NOR3x1_ASAP7_75t_R eco_control_write [list A $access_state(1) B $write_n C $not_execute] control_write]
set load_n [gate NAND2x1_ASAP7_75t_R eco_control_load_n [list A $hit B $write] control_load_n]
set load [gate INVx1_ASAP7_75t_R eco_control_load [list A $load_n] control_load]

# The select gives the written bit on a load and the held one otherwise,
# both taken inverted from QN.
set select [gate AOI22x1_ASAP7_75t_R eco_control_select \
  [list A1 $load A2 $data_n B1 $load_n B2 $control_inverted] control_select]
set next [gate AND2x2_ASAP7_75t_R eco_control_next [list A $select B $reset_net] control_next]
attach $control D $next

# CONTROL READ
# Bit 0 of the read data takes the flop while CONTROL is addressed.
set read_old [pin_net $read_data D]
set read_control [gate NOR3x1_ASAP7_75t_R eco_control_read \
  [list A $address(2) B $zeros_n C $control_inverted] control_read]
set read_new [gate OR2x2_ASAP7_75t_R eco_read_data [list A $read_old B $read_control] read_data_0]
attach $read_data D $read_new

# CUTOFF AT THE INGRESS
# An add (opcode 01) of kind 2 (market-on-close) while the bit is set. The
# gates come from the ingress spares.
foreach bit {124 125 126 127} {
  set request($bit) [pin_net [register "u_ingress.input_data\[$bit\]"] QN]
}
set kind_close [spare NOR2x1_ASAP7_75t_R eco_cutoff_kind [list A $request(126) B $request(125)] cutoff_kind]
set opcode_n [spare NAND2x1_ASAP7_75t_R eco_cutoff_opcode [list A $request(127) B $request(124)] cutoff_opcode_n]
# The ingress lies far from the register file, and the scan flop alone
# drove that wire to 0.456 ns of slew at SS, over the 0.32 ns limit. A
# buffer beside the flop takes the branch to the ingress.
set control_far [gate BUFx4f_ASAP7_75t_R eco_cutoff_buffer [list A $control_inverted] close_cutoff_far_n]
set armed [spare NOR2x1_ASAP7_75t_R eco_cutoff_armed [list A $opcode_n B $control_far] cutoff_armed]
set cutoff_n [spare NAND2x1_ASAP7_75t_R eco_cutoff_n [list A $kind_close B $armed] cutoff_n]
set cutoff [spare INVx1_ASAP7_75t_R eco_cutoff [list A $cutoff_n] cutoff]

# REJECT CODE
# Code 10 (1010) is taken when codes 1 to 3 are not, and is stored in
# bits 1 and 3 of the decode register.
set code_register(0) [register {u_ingress.decode_code[0]}]
set code_register(1) [register {u_ingress.decode_code[1]}]
set code_register(3) [register {u_ingress.decode_code[3]}]
set code0 [pin_net $code_register(0) D]
set code1 [pin_net $code_register(1) D]
set tied [pin_net $code_register(3) D]

set removed_cells {}
set code0_n [spare INVx1_ASAP7_75t_R eco_code_0_n [list A $code0] code_0_n]
set code1_new [spare AO21x1_ASAP7_75t_R eco_code_1 [list A1 $cutoff A2 $code0_n B $code1] code_1]
set code1_gate [[$code1_new getFirstOutput] getInst]

# Dispatch and the reject flag read the code's two bits through gates that
# synthesis shares with other terms. Every reader of bit 1 but the new gate
# takes the new bit, so that the cutoff's code counts as any other code.
set readers {}
foreach iterm [$code1 getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $code1_gate} {
    lappend readers [list $inst [[$iterm getMTerm] getName]]
  }
}
foreach reader $readers {
  lassign $reader inst pin
  attach $inst $pin $code1_new
}
puts "Code bit 1: [llength $readers] readers moved to [$code1_new getName]"
set code3 [gate NOR3x1_ASAP7_75t_R eco_code_3 [list A $cutoff_n B $code1 C $code0] code_3]
attach $code_register(3) D $code3

# The tie cell that held bit 3 low is left without a load and goes.
if {[llength [$tied getITerms]] == 1} {
  set tie [[lindex [$tied getITerms] 0] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "[$tied getName] is driven by [$tie getName], not a tie cell"
  }
  lappend removed_cells [$tie getName]
  dict unset touched [$tied getName]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tied
}

# PLACEMENT OF THE NEW CELLS
# Each starts at the centre of the cells it connects, leaving out nets of
# more than 16 pins; the flop starts on its neighbour. Every other cell is
# held where it is, and only the new cells are legalized.
set far_buffer [$block findInst eco_cutoff_buffer]
foreach inst $new_cells {
  if {$inst eq $control} {
    continue
  }
  if {$inst eq $far_buffer} {
    $inst setLocation {*}[$control getLocation]
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] peer_x peer_y
        incr sum_x $peer_x
        incr sum_y $peer_y
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  } else {
    $inst setLocation $x $y
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ROUTING OF THE TOUCHED NETS
foreach inst [concat $new_cells $used_spares] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend rerouted $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
set violations [report_entries $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Router violations: $violations"
puts "Antenna violations: $antennas"

# FILL
filler_placement $fill_cells
global_connect
check_placement

# OUTPUT
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $final/$design.spef

# TIMING
set slacks [slack_metrics]
set summary [open $reports/timing.rpt w]
foreach {scene suffix} {func_slow ss func_fast ff shift_slow shift_ss shift_fast shift_ff} {
  foreach check {setup hold} {
    set line [format "%-10s %-5s before WNS %8.1f ps  after WNS %8.1f ps  TNS %10.1f ps" $scene $check \
      [dict get $slacks_before ${check}_wns_ps_$suffix] [dict get $slacks ${check}_wns_ps_$suffix] \
      [dict get $slacks ${check}_tns_ps_$suffix]]
    puts $summary $line
    puts $line
  }
}
close $summary
set eco_pins [get_pins -of_objects [get_cells [lmap inst $new_cells {$inst getName}]]]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -through $eco_pins -path_delay max -scenes $scene -group_path_count 5 -digits 1 >> $reports/eco_paths.rpt
  report_checks -through $eco_pins -path_delay min -scenes $scene -group_path_count 5 -digits 1 >> $reports/eco_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 -scenes func_slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
write_metrics $final/metrics.txt [dict merge $slacks [layout_metrics] [dict create \
  router_drc $violations antenna_violations $antennas unrouted_nets [unrouted_nets]]]

# SCAN RECORD
# The base stitch record with the new flop after its neighbour: its chain
# is one flop and one inversion longer.
set source [open $::env(ECO_SCAN_RECORD)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set neighbour_name [$neighbour getName]
set record {}
set chain_line -1
set position -1
set flop_index 0
foreach line $lines {
  if {[regexp {^chain } $line]} {
    set header [llength $record]
    set flop_index 0
    lappend record $line
    continue
  }
  lappend record $line
  incr flop_index
  if {[string trim $line] eq $neighbour_name} {
    set chain_line $header
    set position $flop_index
    lappend record "  [$control getName]"
  }
}
if {$chain_line < 0} {
  error "the stitch record does not hold $neighbour_name"
}
if {![regexp {^chain ([0-9]+) (\S+) (\S+) length ([0-9]+) inversions ([0-9]+)$} [lindex $record $chain_line] -> \
        chain scan_in scan_out length inversions]} {
  error "unexpected record line [lindex $record $chain_line]"
}
if {[string trim [lindex $record [expr {$chain_line + $position + 2}]]] ne [$successor getName]} {
  error "the stitch record does not have [$successor getName] after $neighbour_name"
}
lset record $chain_line "chain $chain $scan_in $scan_out length [expr {$length + 1}] inversions [expr {$inversions + 1}]"
set handle [open $final/chains.txt w]
puts $handle [join $record "\n"]
close $handle

# ECO RECORD
# What changed against the start, and the checks that the clock tree (but
# for the new sink), the RAMs and the banks stayed as they were.
set cells_after [placement_state]
set added {}
set resized {}
set moved {}
set removed $removed_cells
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] && $name ni $removed} {
    lappend removed $name
  }
}
set start_count [dict size $cells_before]
set move_limit [expr {$start_count / 100}]

set clocks_after [clock_state]
set control_clock_pin "[$control getName]/CLK"
set clock_changes {}
dict for {net pins} $clocks_after {
  set expected [expr {[dict exists $clocks_before $net] ? [dict get $clocks_before $net] : {}}]
  if {$net eq [$clock_leaf getName]} {
    set expected [lsort [concat $expected [list $control_clock_pin]]]
  }
  if {$pins ne $expected} {
    lappend clock_changes $net
  }
}
dict for {net pins} $clocks_before {
  if {![dict exists $clocks_after $net]} {
    lappend clock_changes $net
  }
}
set block_changes {}
set blocks_after [block_state]
dict for {name state} $blocks_before {
  if {![dict exists $blocks_after $name] || [dict get $blocks_after $name] ne $state} {
    lappend block_changes $name
  }
}

set handle [open $final/eco_record.txt w]
puts $handle "start: $::env(ECO_START), $start_count cells besides fill"
puts $handle "cells added: [llength $added]"
foreach name [lsort $added] {
  puts $handle "  $name [lindex [dict get $cells_after $name] 0]"
}
puts $handle "spares used: [llength $used_spares]"
foreach inst $used_spares {
  puts $handle "  [$inst getName] [[$inst getMaster] getName]"
}
puts $handle "cells removed: [llength $removed] ([join $removed {, }])"
puts $handle "cells resized: [llength $resized]"
puts $handle "cells moved: [llength $moved], limit 1% of $start_count = $move_limit"
foreach name $moved {
  puts $handle "  $name"
}
puts $handle "nets routed again: [llength $rerouted]"
puts $handle "clock nets: [dict size $clocks_after], changed apart from the new sink: [llength $clock_changes] [lrange $clock_changes 0 9]"
puts $handle "RAMs and banks: [dict size $blocks_after], changed: [llength $block_changes] [lrange $block_changes 0 9]"
puts $handle "CONTROL flop: [$control getName] [[$control getMaster] getName] at [$control getLocation]"
puts $handle "  clock leaf: [$clock_leaf getName], driven by [[[$clock_leaf getFirstOutput] getInst] getName]"
puts $handle "  scan enable: [$scan_enable_leaf getName]"
puts $handle "  scan chain $chain: flop $position of [expr {$length + 1}], after $neighbour_name, before [$successor getName]"
puts $handle "router violations: $violations, antenna violations: $antennas"
close $handle
puts "ECO record: [llength $added] added, [llength $used_spares] spares used, [llength $removed] removed,\
  [llength $resized] resized, [llength $moved] moved (limit $move_limit), clock nets changed [llength $clock_changes],\
  blocks changed [llength $block_changes]"

set failures {}
if {[llength $moved] > $move_limit} {
  lappend failures "[llength $moved] cells moved, over 1%"
}
if {[llength $clock_changes] > 0} {
  lappend failures "clock tree changed on [llength $clock_changes] nets"
}
if {[llength $block_changes] > 0} {
  lappend failures "[llength $block_changes] RAMs or banks changed"
}
if {[llength $failures] > 0} {
  error "ECO rules: [join $failures {; }]"
}
