set core_clock scan_clk
set core_clocks {}
set scan_clock_used 1
source constraints/clocks.sdc

# CASE ANALYSIS
# Shift mode, so every domain runs on scan_clk through its scan clock mux.
set_case_analysis 1 [get_ports test_mode]
# Shift mode, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival scan_clk]
set test_inputs [get_ports {es_tdata[*] es_tkeep[*] es_tlast es_tvalid es_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn dmg_ready scan_in[*]}]
set test_outputs [get_ports {es_tready ahb_hreadyout ahb_hresp ahb_hrdata[*] dmg_valid dmg_data[*] scan_out[*]}]
set_input_delay {*}$test_clock -max 3000 $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max 3000 $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs

# CROSSINGS
# The rate controller's select enters the rate mux synchronizers on the PLL clocks, so only its latency is bounded.
set_max_delay 1234.5 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {pll_hi pll_lo}]
# Synchronized crossing, so hold is not checked across it.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {pll_hi pll_lo}]
# The rate mux reports its branch enables to the rate controller through synchronizers, so only their latency is bounded.
set_max_delay 1234.5 -ignore_clock_latency -from [get_clocks {pll_hi pll_lo}] -to [get_clocks scan_clk]
# Synchronized crossing, so hold is not checked across it.
set_false_path -hold -from [get_clocks {pll_hi pll_lo}] -to [get_clocks scan_clk]
# core_rst_n is asynchronous and enters through a two-stage synchronizer, so only its latency is bounded.
set_max_delay 1234.5 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous input, so hold is not checked from it.
set_false_path -hold -from [get_ports core_rst_n]
# The core reset synchronizer's first stage takes nothing but the pin, so the pin gets a
# clock of reference, or that stage would be left without a check. The bound above sets its delay.
set_input_delay 0 -clock [get_clocks scan_clk] [get_ports core_rst_n]
