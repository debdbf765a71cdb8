source flow/config.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build_dir/global_place/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS BY DOMAIN
# Where the level has a register port, its flops form the last chain; all
# others are on clk.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list $x $y $inst]
  if {$register_domain_pattern ne "" && [regexp $register_domain_pattern [$inst getName]]} {
    lappend register_flops $flop
  } else {
    lappend core_flops $flop
  }
}
# The top's chains take the scan ports from scan_first_chain up to the
# last; the ports below it pass the banks' own chains.
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  incr port_count
}
if {$port_count != $scan_first_chain + $scan_chain_count} {
  error "$port_count scan ports, not $scan_first_chain for the banks and $scan_chain_count for the top"
}
set core_chains $scan_chain_count
set core_count [llength $core_flops]
set register_count [llength $register_flops]
if {$register_domain_pattern ne ""} {
  incr core_chains -1
  if {$register_count == 0 || $register_count > $scan_max_length} {
    error "the register port has $register_count scan flops"
  }
}
if {$core_count > $core_chains * $scan_max_length} {
  error "$core_count core scan flops do not fit $core_chains chains of $scan_max_length"
}

# CHAIN ORDER
# The core flops are cut into horizontal strips of equal count, one strip a
# chain, each walked along x and every other one backwards.
set by_height [lsort -integer -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $core_count) / $core_chains}]
  set last [expr {(($chain + 1) * $core_count) / $core_chains - 1}]
  set strip [lsort -integer -index 0 [lrange $by_height $first $last]]
  if {$chain % 2} {
    set strip [lreverse $strip]
  }
  lappend chains $strip
}
if {$register_domain_pattern ne ""} {
  lappend chains [lsort -integer -index 0 $register_flops]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach the scan port without its second stage.
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && [regexp $synchronizer_first_stage [[lindex $chain $end 2] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $end]
  lappend ordered [concat [lreplace $chain $end $end] [list $tail]]
}

# STITCHING
# SI takes the previous flop's QN, so each link inverts. The scan_out ports
# were tied low in the netlist; a buffer now drives each from its last flop.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that drove a net once nothing reads it: the tie cell of
# a scan output and any buffers that placement put behind it.
proc remove_dangling {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      error "[$net getName] is driven by [$driver getName], not a tie cell"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "" || $input eq "NULL"} {
      return
    }
    set net $input
  }
}

set buffer_master [$db findMaster $scan_buffer_cell]
file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/chains.txt w]
set index $scan_first_chain
foreach chain $ordered {
  set net [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  set name "scan_out\[$index\]"
  set bterm [$block findBTerm $name]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL"} {
    remove_dangling $tied
  }
  set port [port_net $name]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port
  lassign [lindex $chain end] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $chain] inversions [llength $chain]"
  foreach flop $chain {
    puts $report "  [[lindex $flop 2] getName]"
  }
  puts [format "Scan chain %2d: %4d flops" $index [llength $chain]]
  incr index
}
close $report

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its loads are split by
# location into groups of at most scan_enable_fanout, each driven by a buffer
# at its centre, and the buffers are grouped again up to the port. The
# functional constraints hold scan_en at 0, so repair sees no slew on this
# tree and once shrank its buffers to BUFx2 (0.421 ns at scan enable pins
# over the banks, against 0.32). The tree is therefore dont_touch.
# The leaf buffers sit among their loads, but the upper levels span the
# spine and the banks: with BUFx4f there, the slow corner's slew reached
# 0.351 ns at two level-1 buffer inputs (run 018), so the upper levels take
# BUFx12f.
set upper_buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
if {$upper_buffer_master eq "NULL"} {
  error "BUFx12f_ASAP7_75t_R is not in the libraries"
}
proc split_by_location {points size} {
  set groups [expr {([llength $points] + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lsort -integer -index 0 $points]
  set ys [lsort -integer -index 1 $points]
  set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set cut [expr {([llength $sorted] * ($groups / 2)) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_location [lrange $sorted $cut end] $size]]
}

# Buffers and inverter pairs that placement put on scan_en are taken out
# first; a load behind an odd number of inverters would be logic, not repair.
set scan_enable [$block findNet scan_en]
set loads {}
set nets [list [list $scan_enable 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {[string match *INV $kind] ? !$inverted : $inverted}]]
      }
      continue
    }
    if {$inverted} {
      error "[$inst getName] reads scan_en inverted"
    }
    lassign [$inst getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
set level 0
set buffer_count 0
set enable_tree {}
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [split_by_location $loads $scan_enable_fanout] {
    set net [odb::dbNet_create $block "scan_enable_${level}_$group_index"]
    set master [expr {$level == 0 ? $buffer_master : $upper_buffer_master}]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    lappend enable_tree $buffer $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffer_count
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 2] connect $scan_enable
}
foreach object $enable_tree {
  $object setDoNotTouch 1
}
puts "Scan enable: $buffer_count buffers in $level levels, at most $scan_enable_fanout loads each"

global_connect

# OUTPUT
write_db $build_dir/scan_stitch/$design.odb
write_def $build_dir/scan_stitch/$design.def
