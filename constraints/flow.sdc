set core_clock pll_hi
set core_clocks {pll_hi pll_lo}
set scan_clock_used 1
source constraints/clocks.sdc

# CLOCK GROUPS
# test_mode and scan_en are left free here so that shift paths and gated registers get repaired, and a register sees scan_clk or a functional clock, never both at once.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {pll_hi pll_lo es_clk hclk core_clk_out}]

source constraints/functional_ports.sdc

# SCAN PORTS
set test_clock [at_mean_arrival scan_clk]
set_input_delay {*}$test_clock -max 3000 [get_ports scan_en]
set_input_delay {*}$test_clock -min 0 [get_ports scan_en]
set_input_delay {*}$test_clock -max 3000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$test_clock -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$test_clock -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -min 0 [get_ports {scan_out[*]}]

source constraints/crossings.sdc
