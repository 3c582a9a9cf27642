source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Whether a box reaches into the keep-out or the monitor channel.
proc over_holes {box} {
  foreach hole $::holes {
    lassign $hole x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 1 }
  }
  return 0
}

# The pieces of a rectangle that lie outside a hole.
proc cut_hole {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$x0 >= $hx1 || $x1 <= $hx0 || $y0 >= $hy1 || $y1 <= $hy0} { return [list $rect] }
  set band_y0 [expr {max($y0, $hy0)}]
  set band_y1 [expr {min($y1, $hy1)}]
  set pieces {}
  foreach piece [list [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] \
      [list $x0 $band_y0 [expr {max($x0, $hx0)}] $band_y1] [list [expr {min($x1, $hx1)}] $band_y0 $x1 $band_y1]] {
    lassign $piece px0 py0 px1 py1
    set py0 [expr {max($py0, $y0)}]
    set py1 [expr {min($py1, $y1)}]
    if {$px1 - $px0 <= 0 || $py1 - $py0 <= 0} continue
    lappend pieces [list $px0 $py0 $px1 $py1]
  }
  return $pieces
}

# KEEP-OUT
set keepout {}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  if {[$box dx] == round($keepout_size * $dbu) && [$box dy] == round($keepout_size * $dbu)} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} { error "ABSTRACT: no $keepout_size um placement blockage marks the keep-out" }
lassign $keepout kx0 ky0 kx1 ky1

# MONITOR CHANNEL
# The placement blockage from the keep-out's north edge to the die's, within the keep-out's width.
set channel {}
set die_top [[$block getDieArea] yMax]
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  if {[$box yMin] == $ky1 && [$box yMax] == $die_top && [$box xMin] >= $kx0 && [$box xMax] <= $kx1} {
    set channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$channel eq ""} { error "ABSTRACT: no placement blockage runs from the keep-out to the north edge for the monitor channel" }
set holes [list $keepout $channel]

# LAYERS THE BLOCK USES OVER THE KEEP-OUT AND THE CHANNEL
set used {}
foreach inst [$block getInsts] {
  if {![over_holes [$inst getBBox]]} continue
  foreach layer [[[ord::get_db] getTech] getLayers] { dict set used [$layer getName] 1 }
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [over_holes [$wire getBBox]]} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![over_holes [$shape getBox]]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { dict set used [$layer getName] 1 }
      } else {
        dict set used [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![over_holes $box]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { dict set used [$layer getName] 1 }
      } else {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[over_holes $box]} { dict set used [[$box getTechLayer] getName] 1 }
    }
  }
}

# ABSTRACT
# Every layer the block uses is blocked over the whole die, but for holes over the keep-out and the channel on each
# layer that the block leaves free in both, so the chip can place the monitor and route to it from the north edge.
set full_lef $::env(FLOW_OUT_LEF).full
write_abstract_lef -bloat_occupied_layers $full_lef
set holes_um [lmap hole $holes { lmap value $hole { expr {$value / double($dbu)} } }]
set channel_um [lindex $holes_um 1]
# The obstructions reach a little past the outline, so the channel's hole runs on past the north edge.
lset holes_um 1 3 Inf
set opened {}
set blocked {}
set in [open $full_lef]
set out [open $::env(FLOW_OUT_LEF) w]
set in_obstructions 0
set layer ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
  if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {[dict exists $used $layer]} {
      if {$layer ni $blocked} { lappend blocked $layer }
    } elseif {$layer ni $opened} {
      lappend opened $layer
    }
  }
  if {$in_obstructions && ![dict exists $used $layer] && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach hole $holes_um {
      set pieces [concat {*}[lmap piece $pieces { cut_hole $piece $hole }]]
    }
    if {$pieces eq [list [list $x0 $y0 $x1 $y1]]} {
      puts $out $line
      continue
    }
    foreach piece $pieces {
      puts $out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $full_lef
puts [format "ABSTRACT keep-out %.3f %.3f %.3f %.3f um" {*}[lindex $holes_um 0]]
puts [format "ABSTRACT monitor channel %.3f %.3f %.3f %.3f um" {*}$channel_um]
puts "ABSTRACT blocked over the keep-out and channel: $blocked"
puts "ABSTRACT open over the keep-out and channel: $opened"
