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

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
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

# LAYERS THE BLOCK USES OVER THE KEEP-OUT
set used {}
foreach inst [$block getInsts] {
  if {![overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} continue
  foreach layer [[[ord::get_db] getTech] getLayers] { dict set used [$layer getName] 1 }
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [$wire getBBox] $kx0 $ky0 $kx1 $ky1]} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![overlaps [$shape getBox] $kx0 $ky0 $kx1 $ky1]} continue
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
      if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} continue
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
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} { dict set used [[$box getTechLayer] getName] 1 }
    }
  }
}

# ABSTRACT
# Every layer the block uses is blocked over the whole die, but for a hole over the keep-out on each layer that
# the block leaves free there, so the chip can place the monitor and reach it on those layers.
set full_lef $::env(FLOW_OUT_LEF).full
write_abstract_lef -bloat_occupied_layers $full_lef
set hole [lmap value $keepout { expr {$value / double($dbu)} }]
lassign $hole hx0 hy0 hx1 hy1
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
    if {$x0 >= $hx1 || $x1 <= $hx0 || $y0 >= $hy1 || $y1 <= $hy0} {
      puts $out $line
      continue
    }
    set cx0 [expr {max($x0, $hx0)}]
    set cx1 [expr {min($x1, $hx1)}]
    foreach piece [list \
        [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] [list $x0 $hy0 $cx0 $hy1] [list $cx1 $hy0 $x1 $hy1]] {
      lassign $piece px0 py0 px1 py1
      set py0 [expr {max($py0, $y0)}]
      set py1 [expr {min($py1, $y1)}]
      if {$px1 - $px0 <= 0 || $py1 - $py0 <= 0} continue
      puts $out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $px0 $py0 $px1 $py1]
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $full_lef
puts [format "ABSTRACT keep-out %.3f %.3f %.3f %.3f um" {*}$hole]
puts "ABSTRACT blocked over the keep-out: $blocked"
puts "ABSTRACT open over the keep-out: $opened"
