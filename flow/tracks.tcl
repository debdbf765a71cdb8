# ROUTING TRACKS
# The kit's tracks, except the bank's pin layers M4 and M5. The kit starts
# them a quarter pitch from the die origin, so a bank mirrored about either
# axis would put its pins half a pitch between the top's tracks. Here their
# tracks across the preferred direction start half a pitch from a mirror
# origin: the bank's own origin in the bank, and the core origin in the
# top, where every bank's origin lies on the 0.432 x 2.16 um grid. A
# track of the bank then lands on a track of the top in every orientation.
source $tracks_script

proc mirror_tracks {origin_x origin_y} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  foreach layer_name {M4 M5} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
      error "expected one track pattern each way on $layer_name"
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    set x_offset [expr {double($x_origin) / $dbu}]
    set x_pitch [expr {double($x_step) / $dbu}]
    set y_offset [expr {double($y_origin) / $dbu}]
    set y_pitch [expr {double($y_step) / $dbu}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set y_offset [expr {(round(($origin_y + $y_pitch / 2) * $dbu) % $y_step) / double($dbu)}]
    } else {
      set x_offset [expr {(round(($origin_x + $x_pitch / 2) * $dbu) % $x_step) / double($dbu)}]
    }
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer_name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    puts [format "Tracks: %s from %.3f um across x, %.3f um across y" $layer_name $x_offset $y_offset]
  }
}
