# NOISE CURES
# By default the router's repair sharpens the edges of every net that runs
# into or over a hardened block, against the block's own wires switching
# beside it. At the top's first global route that asked for repeaters on
# 16,113 nets (21,369 buffers, 2,710 slew misses), which crowded band and
# spine until global routing overflowed; no limit of the specification asks
# for it. Off, the same repair found 18 slew misses. The setting is kept in
# the database, so the floorplan sets it once for every later stage.
set_signoff_parts -noise_cures 0

# BAND WIRES ON M6 AND M7
# Every net at a bank's band edge runs along the band, most of them across
# it from the ingress or to the egress. At the first global route in the
# locked die, such nets that the router pushed onto M2 to M4 in the crowded
# band lost up to 440 ps to detours and resistance, while M6 and M7 over
# the banks stood three quarters free. These nets, and the buffers that
# repair puts on them, keep to M6 and M7 but for the ways into pins.
proc band_edge_nets {} {
  global bank_master spine_pin_patterns
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq "clk"} {
        continue
      }
      set spine 0
      foreach pattern $spine_pin_patterns {
        if {[string match $pattern $pin]} {
          set spine 1
        }
      }
      if {!$spine} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}
set band_nets [band_edge_nets]
set_net_routing -layers M6-M7 [get_nets $band_nets]
puts "Band wires: [llength $band_nets] nets kept to M6 and M7"

# LONG LATE NETS
# Setup repair on global routes gives long nets that miss setup a rule that
# keeps the next tracks free, where that gains time and tracks are left.
set_opt_config -wide_late_nets 1
