# CLOCK-DOMAIN CROSSINGS
set crossing_bound 1234.5

# es_clk to the core is the Gray-pointer FIFO and the reset synchronizers, so only its latency is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks es_clk] -to [get_clocks $core_clocks]
# Synchronized crossing, so hold is not checked across it.
set_false_path -hold -from [get_clocks es_clk] -to [get_clocks $core_clocks]
# The core to es_clk carries the FIFO read pointer and the core reset into synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks es_clk]
# Synchronized crossing, so hold is not checked across it.
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks es_clk]
# hclk to the core is the request toggle with its held data and the AHB reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks $core_clocks]
# Synchronized crossing, so hold is not checked across it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks $core_clocks]
# The core to hclk is the answer toggle with held read data, status and the core reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks hclk]
# Synchronized crossing, so hold is not checked across it.
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks hclk]

# CORE RESET
# With test_mode low, core_rst_n reaches only the core reset synchronizer and the rate mux's pll_lo request and enable synchronizers, so only its latency is bounded.
# The core reset itself starts at the synchronizer's output register and is timed to the core's registers as any core path.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous input, so hold is not checked from it.
set_false_path -hold -from [get_ports core_rst_n]
# The synchronizer's first stage takes nothing but the pin, so the pin gets a clock of
# reference, or that stage would be left without a check. The bound above sets its delay.
set_input_delay 0 -clock [get_clocks $core_clock] [get_ports core_rst_n]
