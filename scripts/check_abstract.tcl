set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report_item {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$dx > 1e-6 && $dy > 1e-6 ? $dx * $dy : 0.0}
}

# Rectangles of an OBS section, by layer, in um.
proc obstructions {path macro} {
  set found {}
  set in [open $path]
  set inside 0
  set section 0
  while {[gets $in line] >= 0} {
    if {[regexp "^\\s*MACRO\\s+$macro\\s*$" $line]} { set inside 1 }
    if {$inside && [regexp {^\s*OBS\s*$} $line]} { set section 1 }
    if {$section && [regexp {^\s*END\s*$} $line]} { set section 0 }
    if {$section && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { dict set found $layer {} }
    if {$section && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend found $layer [list $x0 $y0 $x1 $y1]
    }
  }
  close $in
  return $found
}

# KEEP-OUT
set keepout_size 30.0
set keepout {}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  if {abs([$box dx] / double($dbu) - $keepout_size) < 1e-3 && abs([$box dy] / double($dbu) - $keepout_size) < 1e-3} {
    set keepout [box_um $box]
  }
}
if {$keepout eq ""} {
  puts "FAIL the layout has no $keepout_size um placement blockage for the keep-out"
  exit 1
}
set keepout_area [expr {$keepout_size * $keepout_size}]
set die [box_um [$block getDieArea]]

# MONITOR CHANNEL
# The placement blockage that runs north from the keep-out's edge, within its width.
lassign $keepout kx0 ky0 kx1 ky1
set channel {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  lassign $box x0 y0 x1 y1
  if {abs($y0 - $ky1) < 1e-3 && $y1 - $y0 > 1.0 && $x0 >= $kx0 - 1e-3 && $x1 <= $kx1 + 1e-3} { set channel $box }
}
if {$channel eq ""} {
  puts "FAIL the layout has no placement blockage running north from the keep-out for the monitor channel"
  exit 1
}
lassign $channel chx0 chy0 chx1 chy1
report_item [expr {abs($chy1 - [lindex $die 3]) < 1e-3}] \
  [format "the monitor channel runs from the keep-out to the outline's north edge (x %.3f to %.3f, y %.3f to %.3f, edge at %.3f um)" $chx0 $chx1 $chy0 $chy1 [lindex $die 3]]
set channel_area [expr {($chx1 - $chx0) * ($chy1 - $chy0)}]
# Open means free of obstructions up to the outline's north edge and past it.
set channel_column [list $chx0 $chy0 $chx1 Inf]

# LAYERS USED OVER THE KEEP-OUT AND THE CHANNEL
# The layout's own exact shapes, from an abstract without bloat, tell which layers the block occupies there.
# The routing blockages are taken off first, because the abstract would count them as shapes.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set exact_lef $::env(CHECK_WORK)/exact.lef
write_abstract_lef -bloat_factor 0 $exact_lef
set used {}
set used_low {}
dict for {layer rects} [obstructions $exact_lef [$block getName]] {
  foreach rect $rects {
    if {[overlap_area $rect $keepout] > 0 || [overlap_area $rect $channel] > 0} {
      dict set used $layer 1
      if {$layer in {M1 M2 M3}} { lappend used_low $layer }
      break
    }
  }
}
report_item [expr {![llength $used_low]}] "the layout has no shape on M1, M2 or M3 in the keep-out or the monitor channel ([expr {[llength $used_low] ? "found on $used_low" : "none found"}])"

# ABSTRACT
set abstract [obstructions $::env(CHECK_LEF) [$block getName]]
report_item [expr {[dict size $abstract] > 0}] "the abstract has obstructions for [$block getName] ([dict size $abstract] layers)"
set opened {}
set die_area [expr {([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
set open_area [expr {$keepout_area + $channel_area}]
dict for {layer rects} $abstract {
  set covered 0.0
  set over_keepout 0.0
  set over_channel 0.0
  foreach rect $rects {
    set covered [expr {$covered + [overlap_area $rect $die]}]
    set over_keepout [expr {$over_keepout + [overlap_area $rect $keepout]}]
    set over_channel [expr {$over_channel + [overlap_area $rect $channel_column]}]
  }
  if {[dict exists $used $layer]} {
    report_item [expr {abs($over_keepout - $keepout_area) < 1e-3 && abs($covered - $die_area) < 1e-3}] \
      [format "%s carries the block over the keep-out or channel and is blocked over the whole die (%.3f of %.3f um2)" $layer $covered $die_area]
  } else {
    if {$over_keepout == 0 && $over_channel == 0} { lappend opened $layer }
    report_item [expr {$over_keepout == 0 && $over_channel == 0 && abs($covered - ($die_area - $open_area)) < 1e-3}] \
      [format "%s is free over the keep-out and channel, open there (%.3f and %.3f um2 blocked) and blocked elsewhere (%.3f of %.3f um2)" \
        $layer $over_keepout $over_channel $covered [expr {$die_area - $open_area}]]
  }
}
foreach layer [dict keys $used] {
  if {[[[[ord::get_db] getTech] findLayer $layer] getType] ne "ROUTING"} continue
  report_item [dict exists $abstract $layer] "$layer carries the block over the keep-out or channel and has obstructions in the abstract"
}
foreach layer {M1 M2 M3} {
  report_item [expr {$layer in $opened}] "$layer is open over the keep-out and over the channel to the north edge"
}
puts "abstract open over the keep-out and channel: $opened"
if {$failures} {
  puts "FAIL check-abstract: $failures items"
  exit 1
}
puts "PASS check-abstract"
