source flow/config.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build_dir/scan_stitch/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SPARE SITE
# The cancel-wins change sits on the find-first path, which reads the head
# RAM, so the spares go to the centre of the loads of the RAM's read data.
set readers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_head_ram* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend readers [$load getInst]
      }
    }
  }
}
if {[llength $readers] == 0} {
  error "no loads on the head RAM's read data"
}
set sum_x 0
set sum_y 0
foreach inst $readers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr {$sum_x / [llength $readers]}]
set y [expr {$sum_y / [llength $readers]}]

# SPARE GATES
# Inputs are tied low by one tie cell; the gates and the tie net are
# dont_touch, so that repair and the ECO find them as placed.
set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_tie]
set low [odb::dbNet_create $block spare_low]
[$tie findITerm L] connect $low
$tie setLocation $x $y
$tie setPlacementStatus PLACED
$tie setDoNotTouch 1
set index 0
foreach cell $spare_cells {
  set gate [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_$index]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1
  incr index
}
$low setDoNotTouch 1
puts [format "Spares: %d gates at (%.1f, %.1f) um, the centre of %d head RAM readers" $index \
  [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] [llength $readers]]

global_connect

# OUTPUT
file mkdir $build_dir/spares
write_db $build_dir/spares/$design.odb
write_def $build_dir/spares/$design.def
