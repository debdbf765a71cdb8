set core_period 952
set register_period 4000
set test_value 0

# The scan ports carry nothing in functional use. They keep the request
# budget, so that their paths stay short and timed.
set scan_budget 380

source [file join [file dirname [info script]] crs_common.sdc]

# CORE CLOCK PORTS
# requests
input_budget $core 380 {req_valid req_data[*]}
output_budget $core 380 req_ready

# market data and time base
input_budget $core 475 {md_valid md_data[*]}
input_budget $core 340 {exchange_time[*]}

# acks
input_budget $core 380 ack_ready
output_budget $core 380 {ack_valid ack_data[*]}

# releases
input_budget $core 430 {rel0_ready rel1_ready}
output_budget $core 430 {rel0_valid rel0_data[*] rel1_valid rel1_data[*]}

# REGISTER CLOCK PORTS
input_budget $register 2000 {reg_req reg_write reg_addr[*] reg_wdata[*]}
output_budget $register 2000 {reg_ack reg_rdata[*]}

# RESETS
# Both resets are asserted asynchronously and enter two-flop synchronizers,
# rst_n in both clock domains, and rst_n also forces req_ready low without a
# clock. Each gets a delay of 0 only to start its paths.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# The core reset reaches its synchronizers and req_ready within one core
# cycle. Assertion has no phase to either clock, so hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register port reset reaches its synchronizer within one register port
# cycle. Assertion has no phase to the clock, so hold is not checked.
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
