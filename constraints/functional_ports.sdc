# PORT BUDGETS
source /opt/signoff/sdc.tcl

# STREAM INPUT
set stream_clock [at_mean_arrival es_clk]
set stream_inputs [get_ports {es_tdata[*] es_tkeep[*] es_tlast es_tvalid es_rst_n}]
set_input_delay {*}$stream_clock -max 2000 $stream_inputs
set_input_delay {*}$stream_clock -min 0 $stream_inputs
set_output_delay {*}$stream_clock -max 1800 [get_ports es_tready]
set_output_delay {*}$stream_clock -min 0 [get_ports es_tready]
# es_rst_n falls asynchronously into its two-stage synchronizer, and the input budget above times its release to the stream registers.
# The pin also holds es_tready low. Its fall there is asynchronous, and it rises while write_alive is still low, so it never changes the port within a cycle.
set_false_path -from [get_ports es_rst_n] -to [get_ports es_tready]

# AHB-LITE
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_clock -max 2750 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 2500 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs
# ahb_hresetn falls asynchronously into its two-stage synchronizer, and the input budget above times its release to the slave's registers.
# The pin also forces the reset response. Its fall there is asynchronous, and it rises while the slave's registers already give that response, so it never changes the ports within a cycle.
set_false_path -from [get_ports ahb_hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]

# DAMAGE RECORDS
set core_period [get_property [get_clocks $core_clock] period]
set record_clock [at_mean_arrival $core_clock]
set record_outputs [get_ports {dmg_valid dmg_data[*]}]
set_input_delay {*}$record_clock -max [expr {0.40 * $core_period}] [get_ports dmg_ready]
set_input_delay {*}$record_clock -min 0 [get_ports dmg_ready]
set_output_delay {*}$record_clock -max [expr {0.45 * $core_period}] $record_outputs
set_output_delay {*}$record_clock -min 0 $record_outputs

# SCAN INPUTS
# scan_en holds the chains off in these modes; each scan input still gets the budget of the domain its chain shifts in.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$record_clock -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$record_clock -min 0 $core_scan_inputs
set_input_delay {*}$stream_clock -max 2000 [get_ports {scan_in[14]}]
set_input_delay {*}$stream_clock -min 0 [get_ports {scan_in[14]}]
set_input_delay {*}$ahb_clock -max 2750 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[15]}]
