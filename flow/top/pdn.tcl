source flow/config.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build_dir/pins/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails run under the top's own rows, and M5 straps over band,
# spine and channels, cut where a bank's M5 lies. M6 straps cross the whole
# core and land on the banks' M5 strap pins and on the top's M5; M7 joins
# M6, and M8 and M9 carry the supply pins, where the chip grid lands. Each
# layer joins only the next, so no via stack leaves a landing pad wider
# than a layer allows. The V6 and V7 arrays stand on a 78 nm pitch and the
# V8 arrays on a 114 nm pitch, since the generator's default cut spacing
# breaks the rules.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3

# BAND AND WHEEL COLUMN STRAPS
# The rails fed only every 5.4 um left 1.22% of VDD drop on the port
# buffers at the band's east end, and the rows between each pair of level
# RAMs had a VSS strap only at their east end, which left 1.07% on the RAM
# clock buffers. The band takes a second set of straps halfway between the
# first, but stops a pitch short of the spine: there the band's routes turn
# into the spine, and the via stacks on every rail took their tracks at the
# global route. One pair runs down the middle of the rows between the level
# RAMs, from end to end of the spine.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set pair_width [expr {2 * $m5_width + $m5_spacing}]

set bank_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend bank_edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set bank_edges [lsort -real -index 0 [lsort -unique $bank_edges]]
set spine_x0 $core_x
set spine_x1 $core_x
foreach west [lrange $bank_edges 0 end-1] east [lrange $bank_edges 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > $spine_x1 - $spine_x0} {
    set spine_x0 [lindex $west 1]
    set spine_x1 [lindex $east 0]
  }
}

set band_offset [expr {0.3 + $m5_pitch / 2}]
foreach {x0 x1} [list $core_x [expr {$spine_x0 - $m5_pitch}] [expr {$spine_x1 + $m5_pitch}] $core_x1] {
  set first [expr {int(ceil(($x0 - $core_x - $band_offset) / $m5_pitch))}]
  set last [expr {int(floor(($x1 - $core_x - $band_offset - $pair_width) / $m5_pitch))}]
  if {$last >= $first} {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
      -offset [expr {$band_offset + $first * $m5_pitch}] -number_of_straps [expr {$last - $first + 1}]
  }
}

set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
set column_x0 $spine_x0
set column_x1 $spine_x1
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {$x1 < $spine_middle} {
    set column_x0 [expr {max($column_x0, $x1 + $macro_halo)}]
  } elseif {$x0 > $spine_middle} {
    set column_x1 [expr {min($column_x1, $x0 - $macro_halo)}]
  }
}
if {$column_x1 - $column_x0 < $pair_width} {
  error [format "the rows between the level RAMs (%.3f to %.3f um) hold no strap pair" $column_x0 $column_x1]
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {($column_x0 + $column_x1 - $pair_width + $m5_width) / 2 - $core_x}] -number_of_straps 1

add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via_cut_pitch $via_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $via_cut_pitch $via_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# BANK GRID
# The bank's supply pins are its M5 straps; the core grid's M6 joins them
# where it crosses, which are the bank's only feed points.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo $bank_halo
add_pdn_connect -grid bank -layers {M5 M6}

# SRAM GRID
# The wheel level RAMs have VDD and VSS as M4 bars across their width; M5
# straps cross them and join the core grid's M6. M6 straps of their own
# would cut the core grid's M6 at the RAM, and the M7 straps can miss an
# 8.36 um RAM. Only the pin edge keeps a
# halo, so that the core straps stand clear of the pins; the edge against
# the bank needs none.
set pin_halo [expr {$macro_halo / 2}]
foreach {grid orient halo} [list sram_west R0 [list $pin_halo 0 0 0] sram_east MY [list 0 0 $pin_halo 0]] {
  define_pdn_grid -name $grid -macro -cells {fakeram.*} -orient $orient -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BANK FEED POINTS
# The M6 straps that cross each bank, in the bank's own coordinates: these
# are the feed points that the bank's IR analysis takes. A north bank is
# mirrored about x, so its straps count down from its top edge.
file mkdir $build_dir/pdn
set report [open $build_dir/pdn/bank_feeds.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  set feeds {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]
            || [$shape xMax] < [$box xMin] || [$shape xMin] > [$box xMax]} {
          continue
        }
        if {$mirrored} {
          set y0 [expr {double([$box yMax] - [$shape yMax]) / $dbu}]
        } else {
          set y0 [expr {double([$shape yMin] - [$box yMin]) / $dbu}]
        }
        set height [expr {double([$shape yMax] - [$shape yMin]) / $dbu}]
        lappend feeds [list $net [format %.3f $y0] [format %.3f $height]]
      }
    }
  }
  set feeds [lsort -unique -real -index 1 $feeds]
  puts $report "[$inst getName] [$inst getOrient]: [llength $feeds] M6 straps (net, y from the bank's origin, width in um)"
  foreach feed $feeds {
    puts $report "  $feed"
  }
}
close $report

# OUTPUT
file mkdir $build_dir/pdn
write_db $build_dir/pdn/$design.odb
write_def $build_dir/pdn/$design.def
