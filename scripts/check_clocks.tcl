# INPUTS
set mode $::env(CLOCKS_MODE)
set platform $::env(PLATFORM_DIR)
set sdc_file [expr {[info exists ::env(CLOCKS_SDC)] ? $::env(CLOCKS_SDC) : "constraints/$mode.sdc"}]
set core_mux_pattern {*core_scan_mux*/Y}
set report_file $::env(CLOCKS_REPORT)
set skew_limit 80.0
set insertion_limit 420.0
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64}

proc fail {message} {
  puts "FAIL check-clocks $::mode: $message"
  exit 1
}

set pll_clock [dict get {func_hi pll_hi func_lo pll_lo} $mode]

# SLOW CORNER LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
if {[info exists ::env(CLOCKS_DEF)] && $::env(CLOCKS_DEF) ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(CLOCKS_DEF)
} else {
  read_db $::env(CLOCKS_DB)
}

# CONSTRAINTS AND PARASITICS
# Port budgets in the constraints follow the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCKS_SPEF)] && $::env(CLOCKS_SPEF) ne ""} {
  read_spef $::env(CLOCKS_SPEF)
  set parasitics "extracted ($::env(CLOCKS_SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CORE SINKS
# Only sinks behind the core scan mux count, so the rate mux synchronizers on the PLL clocks stay out.
# The tree builder may clone the mux, so its output is matched by pattern.
if {[llength [get_pins -quiet -hierarchical $core_mux_pattern]] == 0} {
  fail "no core scan mux output matching $core_mux_pattern"
}
set core_clock [get_clocks -quiet $pll_clock]
if {[llength $core_clock] != 1} {
  fail "no clock $pll_clock in $sdc_file"
}
set period [get_property $core_clock period]

set candidates [all_registers -clock $pll_clock -clock_pins]
foreach macro $macro_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        lappend candidates $pin
      }
    }
  }
}

set sinks [dict create]
foreach pin $candidates {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} continue
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} continue
  set on_core_tree 0
  foreach path_pin [$path pins] {
    if {[string match $core_mux_pattern [get_full_name $path_pin]]} {
      set on_core_tree 1
      break
    }
  }
  if {!$on_core_tree} continue
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at $name"
  }
  # A rise at the pin later than half a period comes from the falling edge, which means an inverted branch.
  if {$arrival > $period / 2.0} {
    fail "clock at $name arrives inverted ($arrival ps)"
  }
  dict set sinks $name [list $arrival [expr {$cell in $macro_masters}]]
}

# SKEW AND INSERTION
set flop_count 0
set flop_sum 0.0
set macro_count 0
set latest -inf
set earliest inf
dict for {name item} $sinks {
  lassign $item arrival is_macro
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  if {$is_macro} {
    incr macro_count
  } else {
    incr flop_count
    set flop_sum [expr {$flop_sum + $arrival}]
  }
}
if {$flop_count == 0} {
  fail "no register clock pin behind the core scan mux on $pll_clock"
}
set flop_mean [expr {$flop_sum / $flop_count}]
set skew [expr {$latest - $earliest}]

# REPORT
set report [open $report_file w]
puts $report "mode $mode, clock $pll_clock, SS, $parasitics"
puts $report "sinks $flop_count registers and $macro_count macros, register mean [format %.1f $flop_mean] ps"
puts $report "earliest [format %.1f $earliest] ps at $earliest_pin"
puts $report "latest [format %.1f $latest] ps at $latest_pin"
puts $report ""
puts $report "macro clock pins against the register mean"
set macro_offset 0.0
dict for {name item} $sinks {
  lassign $item arrival is_macro
  if {!$is_macro} continue
  set offset [expr {$arrival - $flop_mean}]
  if {abs($offset) > abs($macro_offset)} {
    set macro_offset $offset
  }
  puts $report [format "%-60s %8.1f %+8.1f" $name $arrival $offset]
}
puts $report ""
puts $report "arrival at every sink (ps)"
foreach name [lsort [dict keys $sinks]] {
  puts $report [format "%-60s %8.1f" $name [lindex [dict get $sinks $name] 0]]
}
close $report

puts "clocks $mode: $flop_count registers, $macro_count macros, $parasitics"
puts "clocks $mode: earliest [format %.1f $earliest] ps at $earliest_pin"
puts "clocks $mode: latest [format %.1f $latest] ps at $latest_pin"
puts [format "FIGURE core_skew_ps_%s %.1f" $mode $skew]
puts [format "FIGURE core_insertion_ps_%s %.1f" $mode $latest]
puts [format "FIGURE macro_offset_ps_%s %.1f" $mode $macro_offset]

if {$macro_count == 0} {
  fail "no macro clock pin on the core tree"
}
set misses {}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {$latest > $insertion_limit} {
  lappend misses [format "insertion %.1f ps over %.0f ps" $latest $insertion_limit]
}
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts [format "PASS check-clocks %s: skew %.1f ps, insertion %.1f ps" $mode $skew $latest]
