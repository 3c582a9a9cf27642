# SCAN TWINS
# Rising-edge flops become SDFH, falling-edge flops SDFL; both have only QN, like the flops they replace.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    return "SDF${edge}x${size}_ASAP7_75t_$vt"
  }
  return ""
}

# Synchronizer flops stay plain: the specification keeps them off the chains.
proc is_synchronizer {inst_name} {
  regexp {(^|\.)u_\w*sync\w*\.(stage1|q)} $inst_name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# SWAP
proc swap_scan_flops {block scan_enable_net} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [is_synchronizer [$inst getName]]} continue
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [pin_net $inst $pin]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
  }
  return $swapped
}

# CLOCK DOMAIN OF A FLOP
# Walks up the clock net through buffers, inverters and clock gates to the scan clock mux, and names the functional clock port behind it.
proc clock_domain {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match AO22* $master]} {
      foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {![$iterm isInputSignal] || $input_net eq "NULL"} continue
        foreach bterm [$input_net getBTerms] {
          set port [$bterm getName]
          if {$port in {es_clk hclk}} { return $port }
        }
      }
      # Behind a tree the mux inputs come from buffers, so the mux is known by its name.
      if {[string match *u_es_scan_mux* [$driver getName]]} { return es_clk }
      if {[string match *u_hclk_scan_mux* [$driver getName]]} { return hclk }
      return core
    }
    if {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } else {
      set net [pin_net $driver A]
    }
  }
  return ""
}

# STITCH
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops by nearest neighbour from a start point; falling-edge flops go first so that every shift moves one bit a flop.
proc chain_order {flops start} {
  set ordered {}
  foreach edge {SDFL SDFH} {
    set left {}
    foreach inst $flops {
      if {[string match $edge* [[$inst getMaster] getName]]} { lappend left [list $inst {*}[inst_center $inst]] }
    }
    lassign $start x y
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst x y
      lappend ordered $inst
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# Core flops are split into vertical strips of equal count; each strip runs up its west half and back down its east half.
proc strip_order {flops} {
  set items [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
  set half [expr {[llength $items] / 2}]
  set up [lsort -integer -index 2 [lrange $items 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $items $half end]]
  set ordered {}
  foreach edge {SDFL SDFH} {
    foreach item [concat $up $down] {
      if {[string match $edge* [[[lindex $item 0] getMaster] getName]]} { lappend ordered [lindex $item 0] }
    }
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "SCAN: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low; the tie goes and a gate with test_mode drives the port instead.
proc drive_scan_output {block index last_net test_mode_net} {
  set name "scan_out\[$index\]"
  set out_net [port_net $block $name]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
  [$gate findITerm A] connect $last_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
  lassign [bterm_center [$block findBTerm $name]] x y
  $gate setLocation $x [expr {$y + 2000}]
  $gate setPlacementStatus PLACED
}

proc stitch_chain {block index flops test_mode_net} {
  set in_net [port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $in_net
    set in_net [output_net $block $inst QN]
  }
  drive_scan_output $block $index $in_net $test_mode_net
}

proc stitch_scan_chains {block core_chains} {
  set domains [dict create core {} es_clk {} hclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {$domain eq ""} { error "SCAN: no clock domain found for [$inst getName]" }
    dict lappend domains $domain $inst
  }
  set test_mode_net [port_net $block test_mode]

  # Core chains by strips of equal count, west to east.
  set core [lsort -integer -index 1 [lmap inst [dict get $domains core] { list $inst {*}[inst_center $inst] }]]
  set total [llength $core]
  set lengths {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set flops [lmap item [lrange $core $first $last] { lindex $item 0 }]
    stitch_chain $block $chain [strip_order $flops] $test_mode_net
    lappend lengths [llength $flops]
  }

  # One chain each for the stream and AHB domains, from their scan input pins.
  set index $core_chains
  foreach domain {es_clk hclk} {
    set start [bterm_center [$block findBTerm "scan_in\[$index\]"]]
    set flops [chain_order [dict get $domains $domain] $start]
    stitch_chain $block $index $flops $test_mode_net
    lappend lengths [llength $flops]
    incr index
  }
  return $lengths
}
