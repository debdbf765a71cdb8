include = ["signoff/crs_bank.limits.toml", "signoff/crs_bank_feeds.toml"]
design = "designs/crs_bank_eco.json"
patience = 2

[files]
synth = "build/crs_bank_eco/synth/crs_bank.v"
def = "build/crs_bank_eco/final/crs_bank.def"
gds = "build/crs_bank_eco/final/crs_bank.gds"

# FROZEN
# The ECO edits the base bank's routed database, read here from its DEF,
# since the sign-off tools read an older database format than the router
# writes. The clock tree, the RAMs' places, the ports and pins and the
# outline stay as they were, and no cell of the start moves. The filler
# cells are taken out for the edit and placed again.
[frozen]
start = "build/crs_bank/final/crs_bank.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/crs_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crs_bank_shift.sdc"]

# PORTS
# The top balances each bank clock pin against the bank's insertion delay,
# so both levels count from one mean arrival. The top takes 400 ps of each
# path between its registers and a bank pin (clock to output, transport
# over the centre band and a channel, the row merge, setup and the mismatch
# of the two trees), and the bank keeps 952 - 30 - 400 = 522 ps for the pin
# and the register beside it.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The wheel-link RAM read data leaves straight from the RAM, which takes
# 240 ps of clock to output with its derate, and its pin lies about 40 um
# from the bank pin. The rest of the cycle carries the data to the wheel
# engines in the spine.
[[timing.port]]
name = ["link_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.550]

# Scan shift at 100 MHz, 2 ns each way as at the top.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The top's repeaters drive the bank pins and take their outputs.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# BENCHES
# The top's bench drives the bank from its register file, which holds
# band_write until band_done. This bench drives the bank's own pins and
# changes every data input while its valid is low, as the interface
# specification allows (section "Bank ports").
[[extra_bench]]
top = "bank_pins_tb"
files = ["tests/cases/bank/bank_pins_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Trades at, above and below the edges of a band, against stops on levels 0, 1, 30 and 31.
[[extra_bench]]
top = "bank_band_edge_tb"
files = ["tests/cases/bank/bank_band_edge_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# CROSSINGS
# None: the bank has one clock, and its reset comes from the top's core
# reset synchronizer and is registered at the pin.

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["req_data[32]", "test_mode"]
reason = "req_data[32] is a reserved field of the request format, by the interface specification; test_mode bypasses reset synchronizers, and the bank has none, since its reset comes registered from the top's synchronizer"
