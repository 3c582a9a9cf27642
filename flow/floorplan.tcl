source flow/setup.tcl
source flow/settings.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_name asap7sc7p5t
set site [[lindex [$db getLibs] 0] findSite $site_name]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# AREA
# Flops are counted at the size of their scan twin, since they are swapped below.
proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![is_synchronizer [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# DIE
# Cells and macros fill the target share of the core less the keep-out.
set core_needed [expr {($cell_area + $macro_area) / $target_utilization + $keepout_size * $keepout_size}]
# The height is a whole number of rows and of M4 pitches, so the macros flush north keep their M4 pins on tracks, as those flush south do.
proc gcd {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}
set row_dbu [to_dbu $row_height]
set pitch_dbu [to_dbu $macro_pin_pitch]
set height_step [expr {$row_dbu * $pitch_dbu / [gcd $row_dbu $pitch_dbu] / double($dbu)}]
set die_height [snap [expr {sqrt($core_needed / $aspect_ratio)}] $height_step]
set die_width [snap [expr {$die_height * $aspect_ratio}] $site_width]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform/openRoad/make_tracks.tcl
set_signal_layers

# KEEP-OUT
set keepout_x0 [snap [expr {$keepout_x_share * $die_width - $keepout_size / 2}] $site_width]
set keepout_y0 [snap [expr {$die_height / 2 - $keepout_size / 2}] $row_height]
set keepout [list $keepout_x0 $keepout_y0 [expr {$keepout_x0 + $keepout_size}] [expr {$keepout_y0 + $keepout_size}]]
lassign $keepout kx0 ky0 kx1 ky1
set blockage [odb::dbBlockage_create $block [to_dbu $kx0] [to_dbu $ky0] [to_dbu $kx1] [to_dbu $ky1]]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [to_dbu $kx0] [to_dbu $ky0] [to_dbu $kx1] [to_dbu $ky1]
}

# MONITOR CHANNEL
# The monitor's wiring leaves the keep-out northward on M1 to M3, to the nearest edge without a row of pins.
set m3_pitch [[[$db getTech] findLayer M3] getPitch]
set site_dbu [$site getWidth]
set monitor_step [expr {$site_dbu * $m3_pitch / [gcd $site_dbu $m3_pitch] / double($dbu)}]
set monitor_width [snap $monitor_channel_width $monitor_step]
set mcx0 [expr {round(($kx0 + $kx1 - $monitor_width) / 2 / $site_width) * $site_width}]
set monitor_channel [list $mcx0 $ky1 [expr {$mcx0 + $monitor_width}] $die_height]
lassign $monitor_channel mcx0 mcy0 mcx1 mcy1
odb::dbBlockage_create $block [to_dbu $mcx0] [to_dbu $mcy0] [to_dbu $mcx1] [to_dbu $mcy1]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [to_dbu $mcx0] [to_dbu $mcy0] [to_dbu $mcx1] [to_dbu $mcy1]
}
puts [format "FLOORPLAN monitor channel x %.3f to %.3f um, y %.3f to %.3f um" $mcx0 $mcx1 $mcy0 $mcy1]

# MACROS
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "FLOORPLAN: [llength $found] macros match $pattern" }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# A macro's origin is its lower left corner after the orientation.
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

set bank0 [find_macro {^u_bsbuf\.u_bank0\.}]
set bank1 [find_macro {^u_bsbuf\.u_bank1\.}]
set init [find_macro {^u_init\.u_ram\.}]
set checkpoint [find_macro {^u_ckpt\.u_ram\.}]
set map [find_macro {^u_tracker\.u_map\.}]
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_engine\\?\[(\d+)\\?\]\.u_ctx\.} [$inst getName] -> engine]} {
    dict set regfiles $engine $inst
  }
}
if {[dict size $regfiles] != 4} { error "FLOORPLAN: expected four engine regfiles, found [dict size $regfiles]" }

# West band: bank0 flush west and north, a shared pin channel, bank1 flush south.
lassign [macro_size $bank0] bank_width bank_height
set band_east [expr {2 * $bank_width + $channel_width + $macro_halo}]
if {$band_east > $kx0} {
  error [format "FLOORPLAN: the west band needs %.2f um, the keep-out starts at %.2f um" $band_east $kx0]
}
place_macro_at $bank0 0 [expr {$die_height - $bank_height}] MY
set bank1_x [snap [expr {$bank_width + $channel_width}] $site_width]
place_macro_at $bank1 $bank1_x 0 R0

# Init table in the first column east of the keep-out, flush north, pins east.
lassign [macro_size $init] init_width init_height
set init_x [snap [expr {$kx1 + $macro_halo}] $site_width]
place_macro_at $init $init_x [expr {$die_height - $init_height}] MY
set east_zone_x [snap [expr {$init_x + $init_width + $channel_width}] $site_width]

# Checkpoint store flush north between the engine pairs, pins west toward its arbiter; engine 0's regfile at the west end of the east zone, pins east.
lassign [macro_size $checkpoint] checkpoint_width checkpoint_height
lassign [macro_size [dict get $regfiles 0]] regfile_width regfile_height
set checkpoint_x [snap [expr {($east_zone_x + $die_width) / 2 - $checkpoint_width / 2}] $site_width]
place_macro_at $checkpoint $checkpoint_x [expr {$die_height - $checkpoint_height}] R0

# The regfile's supply rails end 0.024 um inside its pins, so a via dropped onto a pin from an M5 track that crosses it shorts them.
# Each regfile is moved, away from its channel, until the outer edge of its pins lies on an M5 track and no track crosses them.
proc pin_edge_on_track {x orient direction} {
  lassign $::macro_pin_track offset pitch
  set edge [expr {$orient eq "MY" ? $x + $::regfile_width : $x}]
  set steps [expr {($edge - $offset) / $pitch}]
  set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round(($x + $offset + $steps * $pitch - $edge) * 1000) / 1000.0}]
}
place_macro_at [dict get $regfiles 0] [pin_edge_on_track $east_zone_x MY 1] [expr {$die_height - $regfile_height}] MY

# Engine 1's regfile flush north, a channel short of the east edge, pins west.
set regfile1_x [pin_edge_on_track [snap [expr {$die_width - $channel_width - $regfile_width}] $site_width] R0 -1]
place_macro_at [dict get $regfiles 1] $regfile1_x [expr {$die_height - $regfile_height}] R0

# Damage map flush south and east, pins west toward the tracker.
lassign [macro_size $map] map_width map_height
set map_x [expr {$die_width - $map_width}]
place_macro_at $map $map_x 0 R0

# Engine 3's regfile flush south, a channel west of the map, pins west; engine 2's at the west end of the east zone, pins east.
set regfile3_x [pin_edge_on_track [snap [expr {$map_x - $channel_width - $regfile_width}] $site_width] R0 -1]
place_macro_at [dict get $regfiles 3] $regfile3_x 0 R0
place_macro_at [dict get $regfiles 2] [pin_edge_on_track $east_zone_x MY 1] 0 MY

# ROWS
# Rows are cut around the macros' halos, the keep-out and the monitor channel; pieces too narrow for a tap are removed and blocked.
# The rows that touch the keep-out's top and bottom edges go too, since the M1 blockage would cut the rail they share with it.
set obstacles [list [list $kx0 [expr {$ky0 - $row_height}] $kx1 [expr {$ky1 + $row_height}]] $monitor_channel]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
set blocked_pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set pieces [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$ox1 <= $px0 || $ox0 >= $px1} {
        lappend cut $piece
        continue
      }
      if {$ox0 > $px0} { lappend cut [list $px0 $ox0] }
      if {$ox1 < $px1} { lappend cut [list $ox1 $px1] }
    }
    set pieces $cut
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set first_site [expr {int(ceil($px0 / $site_width - 1e-6))}]
    set last_site [expr {int(floor($px1 / $site_width + 1e-6))}]
    set sites [expr {$last_site - $first_site}]
    if {$sites <= 0} continue
    if {$sites * $site_width < $row_min_width} {
      odb::dbBlockage_create $block [to_dbu [expr {$first_site * $site_width}]] [to_dbu $y0] [to_dbu [expr {$last_site * $site_width}]] [to_dbu $y1]
      incr blocked_pieces
      continue
    }
    odb::dbRow_create $block ${name}_$index $site [to_dbu [expr {$first_site * $site_width}]] [to_dbu $y0] $orient HORIZONTAL $sites [$site getWidth]
    incr index
  }
}
puts "FLOORPLAN row pieces under $row_min_width um blocked: $blocked_pieces"

# TAPS
# Rows are already cut, so the tap step gets the same halo and minimum width and cuts nothing more.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SCAN FLOPS
set scan_enable_net [[$block findBTerm scan_en] getNet]
puts "FLOORPLAN scan flops swapped: [swap_scan_flops $block $scan_enable_net]"

# POWER GRID
source flow/power_grid.tcl

# PINS
source flow/pins.tcl

write_db $::env(FLOW_OUT_DB)
write_def $::env(FLOW_OUT_DEF)
