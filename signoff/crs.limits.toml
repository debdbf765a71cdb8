# Conditional release scheduler, top level: targets of the specification
kind = "block"
kit = "asap7"
cells = 45000                   # twice the top's own estimated 22,400 cells, banks excluded

[limits]
ir_drop_pct = 1.0               # the top's share of the 2% per rail

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x32 = 2.5 }   # the wheel level RAMs; each bank counts with its own run's power

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952               # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0                 # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["md_*"]
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = ["exchange_time*"]
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["rel0_*", "rel1_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY, from the workload run of the bench
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_drain_cycles_per_order"
max = 8.0

[[goal]]
figure = "bench_tick_to_release_cycles"
max = 9

# OUTLINE, fixed at RTL freeze: 58% utilization at 1.6:1 gives a core of
# 395.712 x 246.240 um and a die of 397.872 x 248.400 um (98,831 um2)
[[goal]]
figure = "die_area_um2"
max = 98900

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
