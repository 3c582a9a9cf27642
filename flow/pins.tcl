# PINS
# Each side's pins are spread evenly over a span of the edge, in the order given.
set tech [$db getTech]

proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc bus_descending {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend names "$name\[$bit\]" }
  return $names
}

proc place_pins_along {names side from to} {
  set count [llength $names]
  if {$count == 0} return
  set layer [expr {$side in {north south} ? $::pin_layer_vertical : $::pin_layer_horizontal}]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      north { set location [list $along $::die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# East edge, north to south in the concealment block's order, above the damage map.
set east_pins [concat core_clk_out dmg_valid dmg_ready [bus_descending dmg_data 64]]
place_pins_along [lreverse $east_pins] east [expr {$map_height + $pin_margin}] [expr {$die_height - $pin_margin}]

# West edge below bank0: the stream input.
set stream_pins [concat es_clk es_rst_n es_tvalid es_tready es_tlast [bus_descending es_tkeep 4] [bus_descending es_tdata 32]]
place_pins_along $stream_pins west $pin_margin [expr {$die_height - $bank_height - $pin_margin}]

# North edge: AHB-Lite west of the keep-out, the PLL clocks, core reset and test controls above it, west of the monitor channel.
set ahb_pins [concat hclk ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp \
  [bus_descending ahb_htrans 2] [bus_descending ahb_hsize 3] [bus_descending ahb_haddr 16] \
  [bus_descending ahb_hwdata 32] [bus_descending ahb_hrdata 32]]
place_pins_along $ahb_pins north [expr {$bank_width + $pin_margin}] [expr {$kx0 - $pin_margin}]
place_pins_along {pll_hi pll_lo core_rst_n scan_clk test_mode} north [expr {$kx0 + $pin_margin}] [expr {$mcx0 - $pin_margin}]

# South edge: scan enable and the chains, between bank1 and the damage map.
set scan_pins [concat scan_en [bus_descending scan_in 16] [bus_descending scan_out 16]]
place_pins_along $scan_pins south [expr {$bank1_x + $bank_width + $pin_margin}] [expr {$map_x - $pin_margin}]

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "PINS: port [$bterm getName] has no side"
  }
}
