# Holds the placed design and the flow's settings to the floorplan and scan targets of the specification.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[string match *.def $::env(CHECK_LAYOUT)]} {
  read_def $::env(CHECK_LAYOUT)
} else {
  read_db $::env(CHECK_LAYOUT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc report_item {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

# Whether one routing blockage on the layer covers the whole box.
proc blocked_on {layer box} {
  lassign $box bx0 by0 bx1 by1
  foreach obstruction [$::block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[[$obstruction_box getTechLayer] getName] ne $layer} continue
    lassign [box_um $obstruction_box] x0 y0 x1 y1
    if {$x0 <= $bx0 + 1e-3 && $y0 <= $by0 + 1e-3 && $x1 >= $bx1 - 1e-3 && $y1 >= $by1 - 1e-3} { return 1 }
  }
  return 0
}

proc cells_inside {box} {
  set inside {}
  foreach inst [$::block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $box]} { lappend inside [$inst getName] }
  }
  return $inside
}

proc rows_inside {box} {
  set count 0
  foreach row [$::block getRows] {
    if {[overlaps [box_um [$row getBBox]] $box]} { incr count }
  }
  return $count
}

# Supply wires on M1 to M3, and vias with their lower layer there, that reach into the box.
proc low_supply_shapes {box} {
  set count 0
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layer [$via getBottomLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {$layer eq "NULL" || [$layer getRoutingLevel] > 3 || [$layer getRoutingLevel] == 0} continue
        if {[overlaps [box_um $wire] $box]} { incr count }
      }
    }
  }
  return $count
}

# DIE
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_width die_height
set ratio [expr {$die_width / $die_height}]
report_item [expr {abs($ratio - 1.4) <= 0.01}] [format "die %.3f x %.3f um, width over height %.3f (1.4)" $die_width $die_height $ratio]

# KEEP-OUT
set keepout_size 30.0
set centre_x [expr {0.35 * $die_width}]
set centre_y [expr {$die_height / 2}]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [box_um [[$blockage getBBox] getBox]]
  lassign $box x0 y0 x1 y1
  if {abs($x1 - $x0 - $keepout_size) < 0.01 && abs($y1 - $y0 - $keepout_size) < 0.01} { set keepout $box }
}
report_item [expr {$keepout ne ""}] "keep-out has a hard placement blockage of $keepout_size x $keepout_size um"
if {$keepout eq ""} { set keepout [list [expr {$centre_x - 15}] [expr {$centre_y - 15}] [expr {$centre_x + 15}] [expr {$centre_y + 15}]] }
lassign $keepout kx0 ky0 kx1 ky1
set off_x [expr {($kx0 + $kx1) / 2 - $centre_x}]
set off_y [expr {($ky0 + $ky1) / 2 - $centre_y}]
report_item [expr {abs($off_x) <= 0.3 && abs($off_y) <= 0.3}] [format "keep-out centred at 35%% of the width and mid height (off by %.3f, %.3f um)" $off_x $off_y]
foreach layer {M1 M2 M3} {
  report_item [blocked_on $layer $keepout] "keep-out has a routing blockage on $layer"
}
set inside [cells_inside $keepout]
report_item [expr {[llength $inside] == 0}] "no cell inside the keep-out ([llength $inside] found[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}])"
set rows_inside [rows_inside $keepout]
report_item [expr {$rows_inside == 0}] "no row inside the keep-out, so rails stop at its edges ($rows_inside found)"
set low_wires [low_supply_shapes $keepout]
report_item [expr {$low_wires == 0}] "no supply wire or via below M4 inside the keep-out ($low_wires found)"

# MONITOR CHANNEL
# The monitor's way out: a hard placement blockage, no wider than the keep-out, from its north edge to the die's.
set settings_text [read [open flow/settings.tcl]]
if {![regexp {set monitor_channel_width ([0-9.]+)} $settings_text -> channel_width]} {
  puts "FAIL flow/settings.tcl sets no monitor_channel_width"
  exit 1
}
set channel ""
set channel_soft 0
foreach blockage [$block getBlockages] {
  set box [box_um [[$blockage getBBox] getBox]]
  lassign $box x0 y0 x1 y1
  if {$y1 - $y0 <= 1.0 || $y0 < $ky1 - 1e-3 || $x0 < $kx0 - 1e-3 || $x1 > $kx1 + 1e-3} continue
  if {$channel eq "" || $y1 - $y0 > [lindex $channel 3] - [lindex $channel 1]} {
    set channel $box
    set channel_soft [$blockage isSoft]
  }
}
if {$channel eq ""} {
  report_item 0 "monitor channel has a hard placement blockage north of the keep-out (none found)"
  set channel_x0 [expr {($kx0 + $kx1 - $channel_width) / 2}]
  set channel [list $channel_x0 $ky1 [expr {$channel_x0 + $channel_width}] $die_height]
} else {
  report_item [expr {!$channel_soft}] [format "monitor channel has a hard placement blockage north of the keep-out (x %.3f to %.3f, y %.3f to %.3f um)" \
    [lindex $channel 0] [lindex $channel 2] [lindex $channel 1] [lindex $channel 3]]
}
lassign $channel chx0 chy0 chx1 chy1
report_item [expr {abs($chy0 - $ky1) < 1e-3 && abs($chy1 - $die_height) < 1e-3}] \
  [format "monitor channel reaches from the keep-out's north edge to the die's (y %.3f to %.3f, edges at %.3f and %.3f um)" $chy0 $chy1 $ky1 $die_height]
set channel_off [expr {($chx0 + $chx1 - $kx0 - $kx1) / 2}]
report_item [expr {$chx1 - $chx0 >= $channel_width - 1e-3 && abs($channel_off) <= 0.054 + 1e-3}] \
  [format "monitor channel %.3f um wide (%.3f in the settings) and centred on the keep-out within a site (off by %.3f um)" [expr {$chx1 - $chx0}] $channel_width $channel_off]
foreach layer {M1 M2 M3} {
  report_item [blocked_on $layer $channel] "monitor channel has a routing blockage on $layer"
}
set inside [cells_inside $channel]
report_item [expr {[llength $inside] == 0}] "no cell inside the monitor channel ([llength $inside] found[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}])"
set rows_inside [rows_inside $channel]
report_item [expr {$rows_inside == 0}] "no row inside the monitor channel, so rails stop at its edges ($rows_inside found)"
set low_wires [low_supply_shapes $channel]
report_item [expr {$low_wires == 0}] "no supply wire or via below M4 inside the monitor channel ($low_wires found)"

# UTILIZATION
# Cells and macros over the core less the keep-out; taps and fill are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_size * $keepout_size}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
report_item [expr {$utilization >= 0.525 && $utilization <= 0.62}] [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2); 53%% at the floorplan, at most 62%% placed" [expr {100 * $utilization}] $cell_area $macro_area $free_area]

# MACROS
# Each macro's pins lie on one side; that side must face the centre of its own unit's cells.
proc pin_side {inst} {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lassign [box_um $pin_box] px0 py0 px1 py1
    set distances [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr sides $nearest
  }
  return $sides
}

# The cells that share a net with a macro's signal pins are the logic it faces.
proc facing_centre {macro} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict set macros $name $inst
  set orient [$inst getOrient]
  report_item [expr {$orient in {R0 MY}}] "$name orientation $orient is R0 or MY"
  set sides [pin_side $inst]
  set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
  report_item [expr {[dict size $sides] == 1}] "$name has its signal pins on one side ($sides)"
  set centre [facing_centre $inst]
  if {$centre eq ""} {
    report_item 0 "$name: no cell shares a net with its pins"
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign $centre ux uy
  set mx [expr {($x0 + $x1) / 2}]
  set my [expr {($y0 + $y1) / 2}]
  switch $side {
    east { set facing [expr {$ux > $mx}] }
    west { set facing [expr {$ux < $mx}] }
    north { set facing [expr {$uy > $my}] }
    south { set facing [expr {$uy < $my}] }
  }
  report_item $facing [format "%s pins face %s toward the cells on its nets (centre %.1f, %.1f)" $name $side $ux $uy]
}

proc macro_box {pattern} {
  foreach name [dict keys $::macros] {
    if {[string match $pattern $name]} { return [box_um [[dict get $::macros $name] getBBox]] }
  }
  return ""
}

set edge 0.01
lassign [macro_box u_bsbuf.u_bank0.*] b0x0 b0y0 b0x1 b0y1
lassign [macro_box u_bsbuf.u_bank1.*] b1x0 b1y0 b1x1 b1y1
report_item [expr {$b0x0 < $edge && abs($b0y1 - $die_height) < $edge}] "bank0 flush west and north"
report_item [expr {$b1y0 < $edge}] "bank1 flush south"
report_item [expr {$b1x0 - $b0x1 >= 14.0}] [format "bank0 and bank1 share a channel of %.2f um (at least 14)" [expr {$b1x0 - $b0x1}]]
report_item [expr {$b1x1 <= $kx0}] [format "the west band ends at %.2f um, west of the keep-out at %.2f um" $b1x1 $kx0]
lassign [macro_box u_init.u_ram.*] ix0 iy0 ix1 iy1
report_item [expr {$ix0 >= $kx1 && abs($iy1 - $die_height) < $edge}] "init table flush north, east of the keep-out"
lassign [macro_box u_ckpt.u_ram.*] cx0 cy0 cx1 cy1
report_item [expr {abs($cy1 - $die_height) < $edge && $cx0 > $ix1}] "checkpoint store flush north in the east zone"
lassign [macro_box u_tracker.u_map.*] mx0 my0 mx1 my1
report_item [expr {$my0 < $edge && $mx0 > $ix1}] "damage map flush south in the east zone"

# Macro pins on tracks
# A macro pin off the M4 track grid has no access point, and the router stops on it.
set track_ys [dict create]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
if {$m4_grid ne "NULL"} {
  foreach y [$m4_grid getGridY] { dict set track_ys $y 1 }
}
set off_track {}
dict for {name inst} $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $track_ys $centre]} { lappend off_track "$name/[[$iterm getMTerm] getName]" }
  }
}
report_item [expr {[dict size $track_ys] > 0 && ![llength $off_track]}] "every macro signal pin on an M4 track ([llength $off_track] off, such as [lrange $off_track 0 1])"

# ROWS AND TAPS
# Every row piece is at least 14 um wide and no point of it lies over 25 um from a tap.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  lassign [box_um [$inst getBBox]] tx0 ty0 tx1 ty1
  dict lappend taps_by_row [format %.3f $ty0] [expr {($tx0 + $tx1) / 2}]
}
set short_rows 0
set untapped_rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  if {$rx1 - $rx0 < 14.0 - 1e-3} { incr short_rows }
  set key [format %.3f $ry0]
  set taps {}
  if {[dict exists $taps_by_row $key]} {
    foreach x [dict get $taps_by_row $key] {
      if {$x >= $rx0 && $x <= $rx1} { lappend taps $x }
    }
  }
  if {![llength $taps]} {
    incr untapped_rows
    continue
  }
  set taps [lsort -real $taps]
  set worst [expr {max([lindex $taps 0] - $rx0, $rx1 - [lindex $taps end])}]
  for {set i 1} {$i < [llength $taps]} {incr i} {
    set worst [expr {max($worst, ([lindex $taps $i] - [lindex $taps [expr {$i - 1}]]) / 2)}]
  }
  if {$worst > 25.0} { incr untapped_rows }
}
report_item [expr {$short_rows == 0}] "no row piece under 14 um ($short_rows found)"
report_item [expr {$untapped_rows == 0}] "every row piece has a tap within 25 um of each point ($untapped_rows rows miss)"

# PINS
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return "" }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { return "" }
  set box [lindex [$bpin getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set side ""
  if {$x < 0.5} { set side west }
  if {$x > $::die_width - 0.5} { set side east }
  if {$y < 0.5} { set side south }
  if {$y > $::die_height - 0.5} { set side north }
  return [list $side $x $y [[$box getTechLayer] getName]]
}

set expected_side [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    es_* { set side west }
    dmg_* - core_clk_out { set side east }
    ahb_* - hclk - pll_* - core_rst_n - scan_clk - test_mode { set side north }
    scan_en - scan_in* - scan_out* { set side south }
    default { set side unknown }
  }
  dict set expected_side $name $side
}
set wrong_side {}
set wrong_layer {}
foreach {name side} $expected_side {
  set place [pin_place $name]
  if {[lindex $place 0] ne $side} { lappend wrong_side "$name ([lindex $place 0], not $side)" }
  if {[lindex $place 3] ni {M1 M2 M3 M4 M5 M6 M7}} { lappend wrong_layer "$name ([lindex $place 3])" }
}
report_item [expr {![llength $wrong_side]}] "every port on its side: stream west, records east, AHB and clocks north, scan south ([llength $wrong_side] wrong[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 4]" : ""}])"
report_item [expr {![llength $wrong_layer]}] "every signal pin on M1 to M7 ([llength $wrong_layer] wrong)"

# Damage record pins, north to south in the concealment block's order.
set east_order [list core_clk_out dmg_valid dmg_ready]
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend east_order "dmg_data\[$bit\]" }
set last_y inf
set out_of_order {}
foreach name $east_order {
  set y [lindex [pin_place $name] 2]
  if {$y eq "" || $y >= $last_y} { lappend out_of_order $name }
  if {$y ne ""} { set last_y $y }
}
report_item [expr {![llength $out_of_order]}] "east pins run north to south: core_clk_out, dmg_valid, dmg_ready, dmg_data\[63:0\] ([llength $out_of_order] out of order[expr {[llength $out_of_order] ? ", first [lindex $out_of_order 0]" : ""}])"

set pll_outside {}
foreach name {pll_hi pll_lo} {
  set x [lindex [pin_place $name] 1]
  if {$x eq "" || $x < $kx0 || $x > $kx1} { lappend pll_outside $name }
}
report_item [expr {![llength $pll_outside]}] "PLL pins lie above the keep-out"
set over_channel {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {$x0 < $chx1 - 1e-3 && $x1 > $chx0 + 1e-3 && $y1 > $die_height - 0.5} { lappend over_channel [$bterm getName] }
    }
  }
}
report_item [expr {![llength $over_channel]}] "no pin over the monitor channel at the north edge ([llength $over_channel] found[expr {[llength $over_channel] ? ": [lrange $over_channel 0 4]" : ""}])"
set bank0_bottom $b0y0
set stream_high {}
foreach {name side} $expected_side {
  if {$side ne "west"} continue
  if {[lindex [pin_place $name] 2] > $bank0_bottom} { lappend stream_high $name }
}
report_item [expr {![llength $stream_high]}] "stream pins lie below bank0 ([llength $stream_high] above)"

# ROUTING LAYERS
# Signal wires stay on M1 to M7 and supply wires use M8 and M9.
set setup_text [read [open flow/setup.tcl]]
set signal_top ""
regexp {set_routing_layers -signal M\d+-M(\d+)} $setup_text -> signal_top
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed_nets }
}
report_item [expr {$signal_top ne "" && $signal_top <= 7}] "the flow routes signals up to M$signal_top (M7 at most); $routed_nets nets routed here, whose wires sign-off judges"
set top_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "M9"} { incr top_supply }
    }
  }
}
report_item [expr {$top_supply > 0}] "supply straps on M9 ($top_supply wires)"
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} { incr supply_pins }
    }
  }
}
report_item [expr {$supply_pins > 0}] "supply pins are M9 straps ($supply_pins shapes)"

# SCAN CHAINS
# Each chain runs from its scan_in port through SI and QN pins to a gate with test_mode that drives its scan_out port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The clock ports in the fan-in of a flop's clock pin, through clock gates' clock pins and combinational cells.
proc clock_port_of {inst} {
  set seen [dict create]
  set ports [dict create]
  set todo [list [[$inst findITerm CLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { dict set ports [$bterm getName] 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master] || [[$cell getMaster] isBlock]} continue
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend todo [$iterm getNet]
    }
  }
  foreach port {es_clk hclk} {
    if {[dict exists $ports $port]} { return $port }
  }
  if {[dict exists $ports pll_hi] || [dict exists $ports pll_lo]} { return core }
  return [join [dict keys $ports] +]
}

# The port behind a net and any buffers that repair put on it.
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The next SI pin, or the scan output gate, behind a net and any buffers or inverters on it.
# The output port that a net reaches, through the buffers that port buffering put on it.
proc port_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    set net $next
  }
  return ""
}

proc next_on_chain {net} {
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[regexp {^(BUF|INV)} $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[string match AND* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [port_behind $out] eq ""} continue
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {![$other isInputSignal] || $other_net eq "NULL"} continue
          if {[source_port $other_net] eq "test_mode"} { return [list gate $inst] }
        }
      }
    }
  }
  return {none NULL}
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set chains {}
set chain_faults {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set domains {}
  set ended ""
  while {$net ne "NULL"} {
    lassign [next_on_chain $net] kind inst
    set net "NULL"
    if {$kind eq "flop"} {
      lappend flops [$inst getName]
      dict set domains [clock_port_of $inst] 1
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "gate"} {
      set ended [port_behind [[$inst findITerm Y] getNet]]
    }
    if {[llength $flops] > 100000} break
  }
  lappend chains [list $index [llength $flops] [dict keys $domains] $ended]
  foreach name $flops {
    if {![dict exists $scan_flops $name]} { lappend chain_faults "chain $index holds $name, no scan flop" ; continue }
    dict incr scan_flops $name
    if {[regexp {(^|\.)u_\w*sync\w*\.} $name]} { lappend chain_faults "chain $index holds synchronizer flop $name" }
  }
  if {$ended ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at '$ended', not through a test_mode gate at scan_out\[$index\]" }
  if {[dict size $domains] != 1} { lappend chain_faults "chain $index crosses domains [dict keys $domains]" }
}
set unchained 0
set doubled 0
dict for {name count} $scan_flops {
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr doubled }
}
set lengths [lmap chain $chains { lindex $chain 1 }]
set core_lengths [lrange $lengths 0 13]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
puts "floorplan: chains (index length domain end): $chains"
report_item [expr {[dict size $scan_flops] > 0 && $unchained == 0 && $doubled == 0}] "every scan flop on exactly one of 16 chains ([dict size $scan_flops] flops, $unchained on none, $doubled on several)"
report_item [expr {![llength $chain_faults]}] "chains stay in one domain, end through test_mode gates and hold no synchronizer ([llength $chain_faults] faults[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 2]" : ""}])"
set domain_plan [expr {[lindex $chains 14 2] eq "es_clk" && [lindex $chains 15 2] eq "hclk"}]
foreach chain [lrange $chains 0 13] {
  if {[lindex $chain 2] ne "core"} { set domain_plan 0 }
}
report_item $domain_plan "chains 0 to 13 in the core, 14 in the stream domain, 15 in the AHB domain"
report_item [expr {$spread <= 1}] "core chains balanced within one flop (lengths $core_lengths)"

puts "floorplan: $failures failed"
if {$failures} { exit 1 }
