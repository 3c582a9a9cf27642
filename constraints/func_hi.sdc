set core_clock pll_hi
set core_clocks pll_hi
set scan_clock_used 0
source constraints/clocks.sdc

# CASE ANALYSIS
# Functional mode, so the scan clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode, so scan flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]
# The core runs on pll_hi, so the idle pll_lo branch of the rate mux is held off.
set_case_analysis 0 [get_pins u_clk_rst.u_lo_gate.u_icg/GCLK]

source constraints/functional_ports.sdc
source constraints/crossings.sdc
