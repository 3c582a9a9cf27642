# CLOCKS
# pll_lo is twice the pll_hi period exactly, because both come from one PLL and their edges stay aligned.
set pll_hi_period 1234.5
set pll_lo_period [expr {2 * $pll_hi_period}]

create_clock -name pll_hi -period $pll_hi_period [get_ports pll_hi]
create_clock -name pll_lo -period $pll_lo_period -waveform [list 0 $pll_hi_period] [get_ports pll_lo]
create_clock -name es_clk -period 4000 [get_ports es_clk]
create_clock -name hclk -period 5000 [get_ports hclk]
if {$scan_clock_used} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

# FORWARDED CLOCK
create_generated_clock -name core_clk_out -source [get_ports $core_clock] -master_clock $core_clock -divide_by 1 [get_ports core_clk_out]

# UNCERTAINTY
set_clock_uncertainty -setup 37.1 [get_clocks pll_hi]
set_clock_uncertainty -setup 74.1 [get_clocks pll_lo]
set_clock_uncertainty -setup 120 [get_clocks es_clk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
if {$scan_clock_used} {
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set forwarded_uncertainty [dict get {pll_hi 37.1 pll_lo 74.1 scan_clk 300} $core_clock]
set_clock_uncertainty -setup $forwarded_uncertainty [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros' Liberty views are typical only, so their delays carry 10% either way and their setup and hold checks grow by 10%.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_macros
set_timing_derate -cell_delay -late 1.10 $typical_macros
set_timing_derate -cell_check -early 1.10 $typical_macros
set_timing_derate -cell_check -late 1.10 $typical_macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
