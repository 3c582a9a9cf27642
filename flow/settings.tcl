# FLOORPLAN
set target_utilization 0.53
set aspect_ratio 1.4
set keepout_size 30.0
set keepout_x_share 0.35
# Channel from the keep-out to the north edge for the monitor's supply and signals, rounded up to whole sites and M3 pitches.
set monitor_channel_width 5.0
# Row pieces narrower than this get no tap, so they are blocked.
set row_min_width 14.0
# Space kept free of rows around each macro.
set macro_halo 1.08
# A channel with macro pins on one or both sides holds a 14 um row piece inside the halos.
set channel_width [expr {$row_min_width + 2 * $macro_halo}]
# M4 track pitch, on which every macro pin lies.
set macro_pin_pitch 0.048
# M5 tracks, x offset and pitch, which reach the regfile pins from above.
set macro_pin_track {0.012 0.048}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_margin 2.0

# PLACEMENT
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set tap_distance 25

# SCAN
set core_chains 14

# CLOCK TREE
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_leaf_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew 60
# Aimed at the slow corner, so the clock pins stay near 60 ps at the typical one.
set cts_max_slew 70
set forward_repeater_distance 60

# REPAIR
set setup_margin 0
# Hold is repaired on estimated wires, so a small margin covers extraction.
set hold_margin 5

# ROUTING
set route_layer_adjustments {M2-M7 0.25}
# Each threshold needs fillers of its own implant.
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
# Seconds; the router stops there with its violations left, so a run always ends with a database.
set route_time_limit 5400

# ECO
# ps; the flow's extraction reads hold at FF a few ps better than sign-off's
set eco_hold_margin 5
# ps, 5% of the pll_hi period
set eco_setup_reach 62
# ps, kept in hand for sign-off's own extraction
set eco_swap_margin 10
