set core_period 10000
set register_period 10000
set test_value 1
set scan_budget 2000
source [file join [file dirname [info script]] crs_common.sdc]

# CORE CLOCK PORTS
input_budget $core 2000 {rst_n req_valid req_data[*] ack_ready rel0_ready rel1_ready}
input_budget $core 2000 {md_valid md_data[*] exchange_time[*]}
output_budget $core 2000 {req_ready ack_valid ack_data[*]}
output_budget $core 2000 {rel0_valid rel0_data[*] rel1_valid rel1_data[*]}

# REGISTER CLOCK PORTS
input_budget $register 2000 {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}
output_budget $register 2000 {reg_ack reg_rdata[*]}
