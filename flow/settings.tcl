# FLOORPLAN
set target_utilization 0.53
set aspect_ratio 1.4
set keepout_size 30.0
set keepout_x_share 0.35
# Row pieces narrower than this get no tap, so they are blocked.
set row_min_width 14.0
# Space kept free of rows around each macro.
set macro_halo 1.08
# A channel with macro pins on one or both sides holds a 14 um row piece inside the halos.
set channel_width [expr {$row_min_width + 2 * $macro_halo}]

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_margin 2.0

# PLACEMENT
set place_density 0.62
set tap_distance 25

# SCAN
set core_chains 14
