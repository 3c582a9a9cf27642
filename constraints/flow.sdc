set core_clock pll_hi
set core_clocks {pll_hi pll_lo}
set scan_clock_used 1
source constraints/clocks.sdc

# CLOCK GROUPS
# test_mode and scan_en are left free here so that shift paths and gated registers get repaired, and a register sees scan_clk or a functional clock, never both at once.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {pll_hi pll_lo es_clk hclk core_clk_out}]
# The rate mux passes pll_hi or pll_lo, never both, so the flow times each rate alone on the shared tree as the functional modes do.
# Timed together they meet on every register pair with no common path credit, and hold repair took 25,000 buffers.
set_clock_groups -physically_exclusive -group [get_clocks pll_hi] -group [get_clocks pll_lo]

source constraints/functional_ports.sdc

# SCAN PORTS
set test_clock [at_mean_arrival scan_clk]
set_input_delay {*}$test_clock -max 3000 [get_ports scan_en]
set_input_delay {*}$test_clock -min 0 [get_ports scan_en]
set_input_delay {*}$test_clock -max 3000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$test_clock -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$test_clock -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -min 0 [get_ports {scan_out[*]}]
# The functional ports also carry the shift mode's budgets, so that hold is repaired on them for scan_clk too.
set shift_inputs [get_ports {es_tdata[*] es_tkeep[*] es_tlast es_tvalid es_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn dmg_ready}]
set shift_outputs [get_ports {es_tready ahb_hreadyout ahb_hresp ahb_hrdata[*] dmg_valid dmg_data[*]}]
set_input_delay {*}$test_clock -max 3000 -add_delay $shift_inputs
set_input_delay {*}$test_clock -min 0 -add_delay $shift_inputs
set_output_delay {*}$test_clock -max 3000 -add_delay $shift_outputs
set_output_delay {*}$test_clock -min 0 -add_delay $shift_outputs

source constraints/crossings.sdc
