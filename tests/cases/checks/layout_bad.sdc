create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

# A clock-path slew limit that no tree meets
set_max_transition -clock_path 5 [get_clocks clk]
