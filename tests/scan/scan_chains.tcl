set platform $::env(PLATFORM_DIR)
set report_file $::env(SCAN_REPORT)
set delays_file $::env(SCAN_DELAYS)
set chain_count 16

proc fail {message} {
  puts "FAIL check-scan: $message"
  exit 1
}

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(SCAN_NETLIST)
link_design propus_sed
set block [ord::get_db_block]

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Non-scan flip-flops the specification allows, by instance name.
proc allowed_reason {name} {
  if {[regexp {^u_clk_rst\.u_core_rst_sync\.(stage1|q)} $name]} {
    return "core reset synchronizer"
  }
  if {[regexp {^u_clk_rst\.u_(es|ahb)_rst_sync\.(stage1|q)} $name]} {
    return "stream or AHB reset synchronizer"
  }
  if {[regexp {^u_clk_rst\.u_(hi|lo)_enable_sync\.(stage1|q)} $name]} {
    return "rate mux enable synchronizer"
  }
  if {[regexp {(^|\.)u_\w*sync\w*\.(stage1|q)} $name]} {
    return "crossing synchronizer"
  }
  return ""
}

# Cycles from a scan input change to the scan output, with the input driven a quarter cycle after the rising edge
# and the output sampled just before the next one. A falling-edge flop captures half a cycle after a rising-edge one.
proc shift_delay {edges} {
  set time 0.25
  foreach edge $edges {
    set whole [expr {floor($time)}]
    if {$edge eq "rise"} {
      set time [expr {$whole + 1.0}]
    } elseif {$time - $whole < 0.5} {
      set time [expr {$whole + 0.5}]
    } else {
      set time [expr {$whole + 1.5}]
    }
  }
  return [expr {int(floor($time))}]
}

# Repair may put buffers or inverter pairs into a chain, so the walk passes through them. Where a flop's output
# also feeds logic, the next scan input can sit a dozen repeaters deep in the repair's tree.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc scan_inputs_on {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth < 32 && [is_repeater $inst]} {
      set output [repeater_output $inst]
      if {$output ne "NULL"} {
        lappend found {*}[scan_inputs_on $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# The last flop reaches its port through repeaters and the test_mode gate.
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  if {$depth >= 8} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} continue
    set output [repeater_output $inst]
    if {$output ne "NULL" && [reaches_port $output $port [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

# CHAINS
set on_chain [dict create]
set report [open $report_file w]
set delays [open $delays_file w]
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set edges {}
  set flops {}
  while {1} {
    set next [scan_inputs_on $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fail "chain $chain forks at net [$net getName] into [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain meets $name a second time"
    }
    dict set on_chain $name $chain
    lappend flops $name
    lappend edges [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends open at $name"
    }
  }
  if {[llength $flops] == 0} {
    fail "chain $chain holds no flip-flop"
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not reach scan_out\[$chain\] after [lindex $flops end]"
  }
  set delay [shift_delay $edges]
  puts $delays $delay
  puts $report "chain $chain flops [llength $flops] delay $delay first [lindex $flops 0] last [lindex $flops end]"
  puts "scan chain $chain: [llength $flops] flops, shift delay $delay cycles"
  incr total [llength $flops]
}
close $delays

# FLOPS OFF THE CHAINS
set allowed 0
set refused 0
puts $report ""
puts $report "flip-flops not on a chain"
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set name [$inst getName]
  if {[dict exists $on_chain $name]} continue
  set reason [allowed_reason $name]
  if {$reason eq ""} {
    incr refused
    puts $report "$name [[$inst getMaster] getName] NOT ALLOWED"
    puts "scan: $name is off every chain and is no allowed synchronizer"
  } else {
    incr allowed
    puts $report "$name [[$inst getMaster] getName] $reason"
  }
}
close $report

puts "FIGURE scan_flops_on_chains $total"
puts "FIGURE scan_flops_off_chains [expr {$allowed + $refused}]"
if {$refused > 0} {
  fail "$refused flip-flops are off the chains without an allowed reason"
}
puts "SCAN CHAINS TRACED $chain_count chains, $total flops, $allowed allowed non-scan flops"
