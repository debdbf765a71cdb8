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

# ECO SPARES
# In turn round the centres of eco_spare_anchors, each on a square grid of
# its own; the legalizer then finds each a site nearby. head_readers is the
# centre of the head RAM's readers. Every eco_spares_per_tie spares of an
# anchor share a tie cell placed among them, which keeps the tie nets'
# slew within the library's limit.
set dbu [$block getDbUnitsPerMicron]
set centres {}
foreach anchor [lsort -unique $eco_spare_anchors] {
  if {$anchor eq "head_readers"} {
    dict set centres $anchor [list $x $y [llength $readers]]
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $anchor [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] ax ay
      incr sum_x $ax
      incr sum_y $ay
      incr count
    }
  }
  if {$count == 0} {
    error "no register matches $anchor"
  }
  dict set centres $anchor [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set masters {}
foreach {cell count} $eco_spares {
  for {set i 0} {$i < $count} {incr i} {
    lappend masters ${cell}_ASAP7_75t_$eco_spare_vt
  }
}
set share {}
foreach master_name $masters {
  set anchor [lindex $eco_spare_anchors [expr {[llength $share] % [llength $eco_spare_anchors]}]]
  lappend share $anchor
}
set step [expr {round($eco_spare_pitch * $dbu)}]
set core [$block getCoreArea]
set placed_at {}
set eco_ties {}
set anchor_low {}
set eco_index 0
foreach master_name $masters anchor $share {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set gate [odb::dbInst_create $block $master spare_eco_$eco_index]
  set count [expr {[llength [lsearch -all -exact $share $anchor]]}]
  set side [expr {int(ceil(sqrt($count)))}]
  dict incr placed_at $anchor
  set slot [expr {[dict get $placed_at $anchor] - 1}]
  lassign [dict get $centres $anchor] centre_x centre_y
  set gx [expr {$centre_x + ($slot % $side - $side / 2) * $step}]
  set gy [expr {$centre_y + ($slot / $side - $side / 2) * $step}]
  set gx [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $gx))}]
  set gy [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $gy))}]
  if {$slot % $eco_spares_per_tie == 0} {
    set tie_index [llength $eco_ties]
    set eco_tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_tie_eco_$tie_index]
    set eco_low [odb::dbNet_create $block spare_low_eco_$tie_index]
    [$eco_tie findITerm L] connect $eco_low
    $eco_tie setLocation $gx $gy
    $eco_tie setPlacementStatus PLACED
    $eco_tie setDoNotTouch 1
    lappend eco_ties $eco_tie
    dict set anchor_low $anchor $eco_low
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [dict get $anchor_low $anchor]
    }
  }
  $gate setLocation $gx $gy
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1
  incr eco_index
}
foreach tie $eco_ties {
  [[$tie findITerm L] getNet] setDoNotTouch 1
}
dict for {anchor centre} $centres {
  lassign $centre centre_x centre_y count
  puts [format "Spares: %d ECO gates round (%.1f, %.1f) um, the centre of %d cells of %s" \
    [dict get $placed_at $anchor] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $count $anchor]
}

$low setDoNotTouch 1
puts [format "Spares: %d gates at (%.1f, %.1f) um, the centre of %d head RAM readers" $index \
  [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] [llength $readers]]

global_connect

# OUTPUT
file mkdir $build_dir/spares
write_db $build_dir/spares/$design.odb
write_def $build_dir/spares/$design.def
