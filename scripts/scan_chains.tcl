source flow/config.tcl

# INPUTS
# SCAN_LAYOUT is a DEF or a netlist of the whole block. SCAN_OUT receives the
# netlist for the simulation and the table of chains that the bench expects.
foreach name {SCAN_LAYOUT SCAN_OUT} {
  if {![info exists ::env($name)]} {
    puts "scan chains FAIL: $name is not set"
    exit 1
  }
}
set layout $::env(SCAN_LAYOUT)
set out_dir $::env(SCAN_OUT)
if {![file exists $layout]} {
  puts "scan chains FAIL: no layout $layout"
  exit 1
}
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_verilog $layout
  link_design crs
}
set block [ord::get_db_block]

# LIMITS
set chain_count 24
set chain_limit 1800

# CELLS ON A LINK
# Repair may put buffers and inverters on a link between two flops. A scan
# flop is any cell with an SI pin, and each inverts, since SDFH has only QN.
set buffer_pattern {^(BUF|HB)}
set inverter_pattern {^(INV|CKINV)}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"}]
}

# From one net, the scan inputs and scan outputs that it reaches through
# buffers and inverters, each with the inversions on the way. Functional
# ports that the last flop of a link also drives are no part of the chain.
proc reached {net} {
  global buffer_pattern inverter_pattern
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $master]} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp $buffer_pattern [$master getName]] || [regexp $inverter_pattern [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set step [regexp $inverter_pattern [$master getName]]
          lappend queue [list $output [expr {$inverted ^ $step}]]
        }
      }
    }
  }
  return $found
}

# TRACE
# Each chain is followed from scan_in[k] to scan_out[k]. A link that reaches
# no scan input, or more than one, or another scan output, ends the trace.
set failures 0
set on_chains [dict create]
set table [open $out_dir/chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  set end_name "scan_out\[$index\]"
  set length 0
  set parity 0
  set problem ""
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    set problem "scan_in\[$index\] is missing or unconnected"
  } else {
    set net [$start getNet]
    while {$problem eq ""} {
      set found [reached $net]
      set flops {}
      set ports {}
      foreach item $found {
        if {[lindex $item 0] eq "flop"} {
          lappend flops $item
        } else {
          lappend ports $item
        }
      }
      if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq $end_name} {
        set parity [expr {$parity ^ [lindex $ports 0 2]}]
        break
      }
      if {[llength $flops] != 1 || [llength $ports] > 0} {
        set names {}
        foreach item [concat $flops $ports] {
          set target [lindex $item 1]
          lappend names [expr {[lindex $item 0] eq "flop" ? [$target getName] : $target}]
        }
        set problem "after $length flops the link reaches [llength $names] ends: [lrange $names 0 3]"
        break
      }
      lassign [lindex $flops 0] kind flop inverted
      if {[dict exists $on_chains [$flop getName]]} {
        set problem "[$flop getName] is reached twice"
        break
      }
      dict set on_chains [$flop getName] $index
      incr length
      set parity [expr {$parity ^ $inverted ^ 1}]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$flop getName] has no QN net"
      }
    }
  }
  if {$problem ne ""} {
    puts "scan chain $index: trace FAIL, $problem"
    incr failures
    puts $table "$index -1 0"
    continue
  }
  if {$length > $chain_limit} {
    puts "scan chain $index: FAIL, $length flops, more than $chain_limit"
    incr failures
  }
  puts "scan chain $index: $length flops, parity $parity"
  puts $table "$index $length $parity"
}
close $table

# EVERY SCAN FLOP ON A CHAIN
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  incr scan_flops
  if {![dict exists $on_chains [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  puts "scan flops FAIL: [llength $missing] of $scan_flops are on no chain, such as [lrange $missing 0 2]"
  incr failures
}

# STITCH RECORD
# Where the flow's record of the stitch is given, its lengths must agree.
if {[info exists ::env(SCAN_RECORD)] && $::env(SCAN_RECORD) ne ""} {
  set record [open $::env(SCAN_RECORD)]
  while {[gets $record line] >= 0} {
    if {[regexp {^chain ([0-9]+) .* length ([0-9]+)} $line -> index length]} {
      set traced [expr {[dict size [dict filter $on_chains value $index]]}]
      if {$traced != $length} {
        puts "scan chain $index: FAIL, the stitch record has $length flops, the netlist $traced"
        incr failures
      }
    }
  }
  close $record
}

# NETLIST FOR THE SIMULATION
# Cells without signal pins (taps, fill, decaps) have no model and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/crs.v

puts "scan chains: [dict size $on_chains] of $scan_flops scan flops traced on $chain_count chains, $failures failures"
if {$failures > 0} {
  exit 1
}
