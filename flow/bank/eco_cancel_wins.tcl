source flow/config.tcl
source flow/timing.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_design $::env(ECO_START)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/eco/reports
file mkdir $reports

# The signals that the change reads and the nets that it rewires, found by
# their function in the routed netlist.
source $::env(ECO_ANCHORS)

# STARTING POINT
# The frozen parts are recorded before any edit: every cell's master and
# place, the clock nets with their pins, and the RAMs.
proc clock_record {} {
  set record {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set record [$net getName] [lsort $pins]
  }
  return $record
}

proc ram_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set record [$inst getName] "[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  return $record
}

set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_clocks [clock_record]
set start_rams [ram_record]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set slacks_before [slack_metrics]

# EDIT HELPERS
# Every gate starts as a new cell. Once the new cells have a place, each
# takes the nearest unused spare of its master instead, if one stands
# within spare_reach; the cells on the walker's path to the record read
# are SLVT, since the compare follows the selection of the handle late in
# the cycle, and the bank's spares are of those masters.
set spare_reach 12.0
set spare_slack 80.0
set spare_pool {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_tie* [$inst getName]]} {
    dict lappend spare_pool [[$inst getMaster] getName] $inst
  }
}
set new_cells {}
set spares_used {}
set touched_nets {}
set eco_index 0

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

# gate MASTER VT {PIN NET ...} OUTPUT_PIN: the output net is new
proc gate {master vt inputs output_pin} {
  global block db new_cells touched_nets eco_index
  set cell ${master}_ASAP7_75t_$vt
  set output [odb::dbNet_create $block cancel_wins_net_$eco_index]
  set inst [odb::dbInst_create $block [$db findMaster $cell] cancel_wins_$eco_index]
  lappend new_cells $inst
  incr eco_index
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
  [$inst findITerm $output_pin] connect $output
  dict set touched_nets [$output getName] $output
  return $output
}

# A placed new cell hands its pins to the nearest spare of its master,
# unless its output has less than spare_slack ps of setup slack with wires
# estimated from the places: a spare keeps its size and place, and only a
# new cell can be sized by the repair that follows. The spare's inputs
# leave the tie net, whose wire is routed again.
proc use_spares {} {
  global block new_cells spare_pool spares_used touched_nets spare_reach spare_slack spares_declined
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$spare_reach * $dbu}]
  estimate_parasitics -placement
  set kept {}
  set spares_declined 0
  foreach inst $new_cells {
    set cell [[$inst getMaster] getName]
    set slack ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      }
    }
    if {$slack eq "" || $slack < $spare_slack} {
      lappend kept $inst
      incr spares_declined
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance $reach
    if {[dict exists $spare_pool $cell]} {
      foreach spare [dict get $spare_pool $cell] {
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $best_distance} {
          set best $spare
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      lappend kept $inst
      continue
    }
    set pool [dict get $spare_pool $cell]
    dict set spare_pool $cell [lsearch -all -inline -not -exact $pool $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
        dict set touched_nets [$net getName] $net
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$best findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    lappend spares_used $best
  }
  set new_cells $kept
}

# A new cell starts at the centre of the cells that drive its inputs and
# of those that its output drives, new ones once they have a place; the
# legalizer then finds it a site.
proc place_new_cells {} {
  global new_cells
  set waiting $new_cells
  while {[llength $waiting] > 0} {
    set left {}
    foreach inst $waiting {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ![$other_inst isPlaced]} {
            continue
          }
          if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count == 0} {
        lappend left $inst
        continue
      }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $waiting]} {
      error "[llength $left] new cells join no placed cell"
    }
    set waiting $left
  }
}

# every load of a net moves to the new net
proc move_loads {from to} {
  global touched_nets
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $from} {
      set inst [$iterm getInst]
      set driver_of_to 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] eq $to} {
          set driver_of_to 1
        }
      }
      if {!$driver_of_to} {
        $iterm disconnect
        $iterm connect $to
      }
    }
  }
  dict set touched_nets [$from getName] $from
  dict set touched_nets [$to getName] $to
}

# a net of the signal, in the sense asked for where one has it
proc anchor {name {sense any}} {
  global eco_anchors
  set choice [lindex [dict get $eco_anchors $name] 0]
  foreach entry [dict get $eco_anchors $name] {
    if {[lindex $entry 1] eq $sense} {
      set choice $entry
      break
    }
  }
  lassign $choice net true
  return [list [net_of $net] $true]
}

# REGISTERS
# A register is read at its QN pin, which every scan flop has, so its net
# carries the stored value inverted.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub -all {\\} [$inst getName] {} name
    dict set registers [lindex [split $name $] 0] $inst
  }
}

proc register_net {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "register $name is not in the database"
  }
  set iterm [[dict get $registers $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register $name has no QN net"
  }
  return [list [$iterm getNet] 0]
}

# A signal is a net and its sense (1 true, 0 inverted). Each inverse is
# made once.
set inverses {}
proc sense {signal wanted} {
  global inverses
  lassign $signal net true
  if {$true == $wanted} {
    return $net
  }
  if {![dict exists $inverses [$net getName]]} {
    dict set inverses [$net getName] [gate INVx2 SL [list A $net] Y]
  }
  return [dict get $inverses [$net getName]]
}

# EQUALITY OF TWO HANDLES
# An XNOR per bit where both have one sense, an XOR where they differ,
# then two four-input ANDs and one AND.
proc handle_equal {first second} {
  set bits {}
  for {set i 0} {$i < 8} {incr i} {
    lassign [lindex $first $i] a true_a
    lassign [lindex $second $i] b true_b
    lappend bits [gate [expr {$true_a == $true_b ? "XNOR2x2" : "XOR2x2"}] SL [list A $a B $b] Y]
  }
  set low [gate AND4x2 SL [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]] Y]
  set high [gate AND4x2 SL [list A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6] D [lindex $bits 7]] Y]
  return [list [gate AND2x2 SL [list A $low B $high] Y] 1]
}

# LOGIC CHANGE
remove_fillers
global_route -start_incremental

# THE REQUEST AT THE QUEUE HEAD
# Its handle and opcode are selected afresh from the queue's registers,
# beside the queue's own select, which is late and loaded.
set pointer_0 [register_net u_queue.read_pointer\[0\]]
set pointer_1 [register_net u_queue.read_pointer\[1\]]
set slots {}
foreach {one zero} {0 0 0 1 1 0 1 1} {
  lappend slots [gate AND2x2 SL [list A [sense $pointer_1 $one] B [sense $pointer_0 $zero]] Y]
}
proc head_bit {bit} {
  global slots
  set entries {}
  for {set slot 0} {$slot < 4} {incr slot} {
    lappend entries [lindex [register_net u_queue.entries\[$slot\]\[$bit\]] 0]
  }
  set low [gate AO22x2 SL [list A1 [lindex $slots 0] A2 [lindex $entries 0] B1 [lindex $slots 1] B2 [lindex $entries 1]] Y]
  set high [gate AO22x2 SL [list A1 [lindex $slots 2] A2 [lindex $entries 2] B1 [lindex $slots 3] B2 [lindex $entries 3]] Y]
  return [list [gate OR2x2 SL [list A $low B $high] Y] 0]
}
set cancel_handle {}
for {set i 0} {$i < 8} {incr i} {
  lappend cancel_handle [head_bit [expr {110 + $i}]]
}

# A cancel waits at the head: the queue holds a request whose opcode is not
# the add's 01.
set opcode_0 [head_bit 126]
set opcode_1 [head_bit 127]
lassign [anchor request_valid 1] request_valid true_valid
if {!$true_valid} {
  error "no net of the queue's valid in the true sense"
}
set cancel_waiting [gate OA21x2 SL [list A1 [sense $opcode_1 1] A2 [sense $opcode_0 0] B $request_valid] Y]

# THE WALKER'S HANDLE
# The handle that the walker reads is its current one, or in the first read
# of a level the head of the first group with a crossed level, from the
# bottom for a buy row and from the top for a sell row. The cancel's handle
# is compared with each of them from the registers, and a one-hot choice,
# also from the registers, picks a compare in two gates.
proc register_handle {prefix} {
  set bits {}
  for {set i 0} {$i < 8} {incr i} {
    lappend bits [register_net ${prefix}\[$i\]]
  }
  return $bits
}
set current_equal [handle_equal $cancel_handle [register_handle u_walker.current]]
set group_equal {}
for {set g 0} {$g < 4} {incr g} {
  lappend group_equal [handle_equal $cancel_handle [register_handle u_walker.group_head\[$g\]]]
  set found_$g [register_net u_walker.group_found\[$g\]]
}

# first group with a crossed level, for each side; none found reads no record
set buy [list [sense $found_0 1] \
  [gate AND2x2 SL [list A [sense $found_0 0] B [sense $found_1 1]] Y] \
  [gate AND3x2 SL [list A [sense $found_0 0] B [sense $found_1 0] C [sense $found_2 1]] Y] \
  [gate AND3x2 SL [list A [sense $found_0 0] B [sense $found_1 0] C [sense $found_2 0]] Y]]
set sell [list [gate AND3x2 SL [list A [sense $found_3 0] B [sense $found_2 0] C [sense $found_1 0]] Y] \
  [gate AND3x2 SL [list A [sense $found_3 0] B [sense $found_2 0] C [sense $found_1 1]] Y] \
  [gate AND2x2 SL [list A [sense $found_3 0] B [sense $found_2 1]] Y] \
  [sense $found_3 1]]
set side [register_net u_walker.row\[0\]]
set first [register_net u_walker.first]
set picks {}
for {set g 0} {$g < 4} {incr g} {
  set pick [gate AO22x2 SL [list A1 [sense $side 1] A2 [lindex $sell $g] B1 [sense $side 0] B2 [lindex $buy $g]] Y]
  lappend picks [gate AND2x2 SL [list A [sense $first 1] B $pick] Y]
}
set pair_low [gate AO22x2 SL [list A1 [lindex $picks 0] A2 [sense [lindex $group_equal 0] 1] \
  B1 [lindex $picks 1] B2 [sense [lindex $group_equal 1] 1]] Y]
set pair_high [gate AO22x2 SL [list A1 [lindex $picks 2] A2 [sense [lindex $group_equal 2] 1] \
  B1 [lindex $picks 3] B2 [sense [lindex $group_equal 3] 1]] Y]
set with_current [gate AO21x2 SL [list A1 [sense $first 0] A2 [sense $current_equal 1] B $pair_low] Y]
set walker_equal [list [gate OR2x2 SL [list A $with_current B $pair_high] Y] 1]

# The walker's record read waits while the cancel names its handle. A net
# of the wish in the true sense takes the free form, one in the inverted
# sense the held form, each made once and only where a net needs it.
set walker_forms {}
foreach entry [dict get $eco_anchors walker_want] {
  lassign $entry name true
  set want [net_of $name]
  if {![dict exists $walker_forms $true]} {
    dict set walker_forms $true [gate [expr {$true ? "NAND2x2" : "AND2x2"}] SL \
      [list A $cancel_waiting B [sense $walker_equal 1]] Y]
  }
  set want_new [gate [expr {$true ? "AND2x4" : "OR2x4"}] SL [list A $want B [dict get $walker_forms $true]] Y]
  move_loads $want $want_new
}

# WHEEL ROOM
# The wheel request FIFO holds at most two requests, the room that a cancel
# waits for: its pointers differ by less than three. Both pointers are read
# inverted, so their XOR and XNOR are those of the values.
set write_pointer {}
set read_pointer {}
for {set i 0} {$i < 3} {incr i} {
  lappend write_pointer [register_net u_wheel_requests.write_pointer\[$i\]]
  lappend read_pointer [register_net u_wheel_requests.read_pointer\[$i\]]
}
lassign $write_pointer write_0 write_1 write_2
lassign $read_pointer read_0 read_1 read_2
set count_0 [gate XOR2x2 SL [list A [lindex $write_0 0] B [lindex $read_0 0]] Y]
set borrow_0 [gate AND2x2 SL [list A [sense $write_0 0] B [sense $read_0 1]] Y]
set equal_1 [gate XNOR2x2 SL [list A [lindex $write_1 0] B [lindex $read_1 0]] Y]
set count_1 [gate XNOR2x2 SL [list A $equal_1 B $borrow_0] Y]
set below_1 [gate AND2x2 SL [list A [sense $write_1 0] B [sense $read_1 1]] Y]
set borrow_1 [gate AO21x2 SL [list A1 $equal_1 A2 $borrow_0 B $below_1] Y]
set differ_2 [gate XOR2x2 SL [list A [lindex $write_2 0] B [lindex $read_2 0]] Y]
set count_2 [gate XOR2x2 SL [list A $differ_2 B $borrow_1] Y]
set count_3 [gate AND2x2 SL [list A $count_1 B $count_0] Y]
set wheel_full [gate OR2x2 SL [list A $count_2 B $count_3] Y]
set wheel_room [list $wheel_full 0]

# THE COMPLETION
# The engine leaves a completion of that handle until the cancel is taken,
# but not while the cancel waits for wheel room.
set completion_handle {}
for {set i 0} {$i < 8} {incr i} {
  lappend completion_handle [anchor completion_handle_$i 1]
}
set completion_equal [handle_equal $cancel_handle $completion_handle]
set held_inputs [list A $cancel_waiting B [sense $completion_equal 1] C [sense $wheel_room 1]]
foreach entry [dict get $eco_anchors completion_idle] {
  lassign $entry name true
  set anchor_net [net_of $name]
  if {$true} {
    if {![info exists completion_held]} {
      set completion_held [gate AND3x2 SL $held_inputs Y]
    }
    set anchor_new [gate OR2x4 SL [list A $anchor_net B $completion_held] Y]
  } else {
    # The anchor is the completion's valid, so the held completion is
    # built inverted, without an inverter on the path of the handle compare.
    if {![info exists completion_free]} {
      set completion_free [gate NAND3x2 SL $held_inputs Y]
    }
    set anchor_new [gate AND2x4 SL [list A $anchor_net B $completion_free] Y]
  }
  move_loads $anchor_net $anchor_new
}
place_new_cells
use_spares
puts "Cancel wins: [llength $new_cells] new cells ($spares_declined under $spare_slack ps), [llength $spares_used] spares used"

# REPAIR
# The compare follows the handle's selection, and its new loads slow the
# gates that select it. Setup repair may resize the new cells and add
# buffers, but every cell of the start is dont_touch for it, so that none
# changes, and locked, so that the legalizing inside repair moves none of
# them either. They are placed again after the new cells are legalized.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set fenced {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend fenced $inst
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
foreach inst $fenced {
  $inst setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
}
puts "Cancel wins after repair: [llength $new_cells] new cells"

# PLACEMENT OF THE NEW CELLS
# The new ones are legalized with every cell of the start still locked.
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING OF THE TOUCHED NETS
# By name, since repair may have removed a net that the edit touched.
dict for {name net} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1

# ELECTRICAL ROUNDS
# The router can bring a net back longer than it was: on the bank of
# release 1.4 a scan link of the handle state came back 55 ps over the slew
# limit. Each round repairs the limits on the routed wires with every cell
# of the start dont_touch, so that only buffers and the change's own cells
# are added or sized, legalizes the round's new cells with all others
# locked, and routes the nets that they touch.
set rounds 0
while {$rounds < 3} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set over [regexp -all {VIOLATED} [report_text {report_check_types -max_slew -max_capacitance -violators}]]
  puts "Electrical violations after round $rounds: $over"
  if {$over == 0} {
    break
  }
  incr rounds
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set fenced {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend fenced $inst
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  foreach inst $fenced {
    $inst setDoNotTouch 0
  }
  set round_cells {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend round_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set round_nets {}
  foreach inst $round_cells {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
      lappend new_cells $inst
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set round_nets [$net getName] $net
        dict set touched_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $round_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  puts "Electrical round $rounds: [llength $round_cells] cells added or sized, [dict size $round_nets] nets routed again"
}
set violations [report_entries $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Router violations: $violations"
puts "Antenna violations: $antennas"

# FILL
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# OUTPUT
# As in the base's last stage: the database and DEF before extraction, the
# netlist without fillers, then the parasitics.
set final $build_dir/final
file mkdir $final/reports
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $final/$design.spef

# TIMING AT BOTH CORNERS IN BOTH MODES
set slacks [slack_metrics]
set summary [open $reports/timing.rpt w]
foreach {scene suffix} {func_slow ss func_fast ff shift_slow shift_ss shift_fast shift_ff} {
  foreach check {setup hold} {
    set line [format "%-10s %-5s WNS before %8.1f ps  after %8.1f ps" $scene $check \
      [dict get $slacks_before ${check}_wns_ps_$suffix] [dict get $slacks ${check}_wns_ps_$suffix]]
    puts $summary $line
    puts $line
  }
}
close $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 -scenes func_slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set changed_paths {}
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend changed_paths $name
  }
}
report_checks -through [get_nets [lsort -unique $changed_paths]] -path_delay max -digits 1 \
  -scenes func_slow -group_path_count 5 > $reports/changed_paths.rpt

# FIND-FIRST PATH
# Each step of the level's find-first path, as the base's last stage
# reports it, and the worst path through the change. The plan keeps 60 ps
# on each step after the change.
set find_first [open $reports/find_first.rpt w]
set find_first_worst ""
dict for {step patterns} $find_first_steps {
  set paths [find_timing_paths {*}[path_cells $patterns] -path_delay max -scenes func_slow -sort_by_slack]
  if {[llength $paths] == 0} {
    error "find-first path: no path for the step $step"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $find_first [format "%-13s worst setup slack %7.1f ps" $step $slack]
  puts [format "Find-first path after the change, %s: %.1f ps" $step $slack]
  if {$find_first_worst eq "" || $slack < $find_first_worst} {
    set find_first_worst $slack
  }
}
set paths [find_timing_paths -through [get_nets [lsort -unique $changed_paths]] -path_delay max -scenes func_slow -sort_by_slack]
set changed_worst [get_property [lindex $paths 0] slack]
puts $find_first [format "%-13s worst setup slack %7.1f ps" through_change $changed_worst]
puts [format "Worst path through the change: %.1f ps" $changed_worst]
close $find_first

# RECORD
# Cells added, removed, resized and moved against 1% of the instances, and
# the frozen parts against the start. A changed clock net or RAM fails it.
set added 0
set resized 0
set moved 0
set moved_names {}
set end_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    lappend moved_names "$name [[$inst getMaster] getName] from $location to [$inst getLocation]"
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
set instances [dict size $start_cells]
set limit [expr {$instances / 100}]
set end_clocks [clock_record]
set end_rams [ram_record]
set clock_changes 0
dict for {net pins} $start_clocks {
  if {![dict exists $end_clocks $net] || [dict get $end_clocks $net] ne $pins} {
    incr clock_changes
  }
}
incr clock_changes [expr {[dict size $end_clocks] - [dict size $start_clocks]}]
set ram_changes 0
dict for {ram place} $start_rams {
  if {![dict exists $end_rams $ram] || [dict get $end_rams $ram] ne $place} {
    incr ram_changes
  }
}
set new_flops 0
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    incr new_flops
  }
}
set record [open $reports/record.txt w]
puts $record "instances at the start (fill aside): $instances, 1% is $limit"
puts $record "cells added: $added new, and [llength $spares_used] spares rewired"
puts $record "cells removed: $removed"
puts $record "cells resized: $resized"
puts $record "cells moved: $moved (limit $limit)"
foreach line $moved_names {
  puts $record "  moved $line"
}
puts $record "clock nets changed (cells, places or pins): $clock_changes of [dict size $start_clocks]"
puts $record "RAMs moved: $ram_changes of [dict size $start_rams]"
puts $record "new flops: $new_flops (none joins a clock leaf or a scan chain)"
puts $record [format "find-first path, worst step: %.1f ps of setup slack (at least 60); worst path through the change: %.1f ps" \
  $find_first_worst $changed_worst]
puts $record "router violations: $violations, antenna violations: $antennas"
foreach inst [concat $new_cells $spares_used] {
  puts $record "  [$inst getName] [[$inst getMaster] getName]"
}
close $record
puts "ECO record: $added added, $removed removed, $resized resized, $moved moved (1% is $limit),\
  $clock_changes clock nets changed, $ram_changes RAMs moved"
write_metrics $build_dir/eco/metrics.txt [dict merge $slacks [layout_metrics] [dict create \
  router_drc $violations antenna_violations $antennas unrouted_nets [unrouted_nets] \
  eco_cells_added $added eco_spares_rewired [llength $spares_used] eco_find_first_slack_ps $find_first_worst eco_changed_slack_ps $changed_worst eco_cells_removed $removed eco_cells_resized $resized eco_cells_moved $moved \
  eco_clock_nets_changed $clock_changes eco_rams_moved $ram_changes]]
if {$moved > $limit || $clock_changes > 0 || $ram_changes > 0 || $removed > 0} {
  error "the ECO moved more than 1% of the cells, changed the clock tree or moved a RAM"
}
