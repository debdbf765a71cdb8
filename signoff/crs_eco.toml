include = "signoff/crs.limits.toml"
design = "designs/crs_eco.json"
patience = 3

[files]
synth = "build/crs_eco/synth/crs.v"
def = "build/crs_eco/final/crs.def"
gds = "build/crs_eco/final/crs.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/crs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crs_shift.sdc"]

# PORTS
# In func the scan ports carry no data (scan_en is 0); the SDC still times
# them, at the request budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# MACROS
# The bank, hardened once and placed eight times, by the views of its ECO
# revision with cancel wins. The RAMs inside it are named here too.
[[macro]]
name = "crs_bank"
lef = "build/crs_bank_eco/views/crs_bank.lef"
gds = "build/crs_bank_eco/final/crs_bank.gds"
lib = { slow = "build/crs_bank_eco/views/crs_bank_SS.lib", typical = "build/crs_bank_eco/views/crs_bank_TT.lib", fast = "build/crs_bank_eco/views/crs_bank_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/crs_eco/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/crs_eco/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/crs_eco/tb/models/fakeram7_256x32.sv"]

# BENCHES
# A level-1 slot whose sweep waits on held lanes while the order behind its
# head is cancelled, over separate resets, and the walk to the slot 128
# above it.
[[extra_bench]]
top = "tb_sweep_unlink"
files = ["tests/cases/top/tb_sweep_unlink.sv"]
plusargs = ["+case=sweep", "+case=partner"]

# SCAN
# Ports 0 to 23 pass the banks' chains, three a bank, and ports 24 to 30
# the top's own, the register port's last.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# UNREAD FIELDS
[[allow]]
what = "unread_input"
names = ["md_data[32]", "md_data[33]", "md_data[34]", "md_data[35]", "md_data[36]", "md_data[37]", "md_data[38]", "md_data[39]", "md_data[40]", "md_data[41]", "md_data[42]", "md_data[43]", "md_data[44]", "md_data[45]", "md_data[46]", "md_data[47]", "md_data[48]", "md_data[49]", "md_data[50]", "md_data[51]", "md_data[52]", "md_data[53]", "md_data[54]", "md_data[55]"]
reason = "ignored and reserved fields of the market data and request formats, by the interface specification"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.init_done", "u_reg_front.xfer_req", "u_regfile.xfer_ack"]
reason = "initialization status and the two levels of the four-phase register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_reg_front.u_core_reset_sync.meta"]
reason = "core reset pin into its synchronizer and into the register front end's copy of the core reset status"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.meta"]
reason = "register port reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset.synced"]
reason = "register port reset status into the core's synchronizer, so that the core sees a register reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.xfer_write", "u_reg_front.xfer_addr", "u_reg_front.xfer_wdata"]
to = ["u_regfile.command_write", "u_regfile.command_addr", "u_regfile.command_wdata"]
reason = "held stable while the request level is up; the core takes them only after the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.xfer_rdata"]
to = ["u_reg_front.reg_rdata"]
reason = "held stable while the acknowledge level is up; the front end takes it only after the synchronized acknowledge arrives"

# FROZEN
# The close cutoff is an ECO on the base top's routed database. Only the new
# cells are placed, and the CONTROL flop joins an existing clock leaf. The
# tie cell that held code bit 3 low went with its last load.
[frozen]
start = "build/crs/final/crs.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_regfile.close_cutoff$_SDFFE_PP0P_"]
reason = "the CONTROL flop is a new sink on an existing clock leaf"
