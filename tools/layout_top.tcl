# NOISE CURES
# By default the router's repair sharpens the edges of every net that runs
# into or over a hardened block, against the block's own wires switching
# beside it. At the top's first global route that asked for repeaters on
# 16,113 nets (21,369 buffers, 2,710 slew misses), which crowded band and
# spine until global routing overflowed; no limit of the specification asks
# for it. Off, the same repair found 18 slew misses. The setting is kept in
# the database, so the floorplan sets it once for every later stage.
set_signoff_parts -noise_cures 0
