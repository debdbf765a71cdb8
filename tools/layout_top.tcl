# NOISE CURES
# By default the router's repair sharpens the edges of every net that runs
# into or over a hardened block, against the block's own wires switching
# beside it. At the top's first global route that asked for repeaters on
# 16,113 nets (21,369 buffers, 2,710 slew misses), which crowded band and
# spine until global routing overflowed; no limit of the specification asks
# for it. Off, the same repair found 18 slew misses. The setting is kept in
# the database, so the floorplan sets it once for every later stage.
set_signoff_parts -noise_cures 0

# NAMED BUSES ON M6 AND M7
# Two flop-to-flop buses leave the band for M6 over the bank rows, with
# their repeaters in the channels and the spine: the request broadcast from
# the ingress to every bank's request pins, and the ingress's rejects and
# order record to the ack merge. The cut count of the band holds only
# without them, so they and the buffers that repair puts on them keep to
# M6 and M7 but for the ways into pins.
proc named_bus_nets {} {
  global bank_master
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$master eq $bank_master && [string match req_* $pin] && $pin ne "req_ready"} {
        dict set nets [$net getName] 1
      }
      if {[string match u_ack_merge.* $name]} {
        foreach other [$net getITerms] {
          if {[string match u_ingress.* [string map {\\ {}} [[$other getInst] getName]]]} {
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
}
set bus_nets [named_bus_nets]
set_net_routing -layers M6-M7 [get_nets $bus_nets]
puts "Named buses: [llength $bus_nets] nets kept to M6 and M7"

# LONG LATE NETS
# Setup repair on global routes gives long nets that miss setup a rule that
# keeps the next tracks free, where that gains time and tracks are left.
set_opt_config -wide_late_nets 1
