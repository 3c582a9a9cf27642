set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction is read when it is newer than the routed database; otherwise the layout is extracted here.
set parasitics_dir $::env(FLOW_PARASITICS)
set routed_time [file mtime $::env(FLOW_DB)]
set spef_files {}
foreach {corner pattern} {slow *SS*.spef fast *FF*.spef} {
  set found [lindex [lsort [glob -nocomplain -directory $parasitics_dir $pattern]] 0]
  if {$found ne "" && [file mtime $found] > $routed_time} { lappend spef_files $corner $found }
}
proc load_parasitics {} {
  if {[llength $::spef_files] == 4} {
    foreach {corner file} $::spef_files {
      read_spef -corner $corner $file
    }
    return "sign-off SPEF"
  }
  # Extraction refuses a layout with shorts; the ECO then goes on with estimates, so the faults still reach the final reports.
  if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} message]} {
    puts "ECO extraction refused: $message"
    estimate_parasitics -placement
    return "placement estimate"
  }
  # The timer sees the extraction only once it is read back.
  set spef_file [file rootname $::env(FLOW_OUT_DB)].spef
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
  return "extracted here"
}
set source [load_parasitics]
puts "ECO parasitics: $source"

# VIOLATIONS
proc violation_counts {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set limit_count [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
  return [list $setup $hold $limit_count]
}
lassign [violation_counts] setup_before hold_before limits_before
puts [format "ECO before: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" $setup_before $hold_before $limits_before]

# CHANGED CELLS
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Nets on new, resized or moved cells lose their wires, so the router lays them again.
proc clear_changed_wires {before} {
  set cleared 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  return $cleared
}

# THRESHOLD SWAP
# A setup miss first gets SLVT cells of the same footprint on its paths, which keeps every wire and placement.
# The specification allows up to 35% SLVT; flops, latches and clock gates keep their threshold.
if {$setup_before < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells [concat [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL] {DFF*_SL ASYNC*_SL}]]
  repair_timing -setup -sequence vt_swap -setup_margin $eco_swap_margin
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set slvt_cells 0
  foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} { incr slvt_cells }
  }
  puts [format "ECO threshold swap: worst setup %.1f ps, %d SLVT cells besides fillers" [sta::time_sta_ui [sta::worst_slack_cmd max]] $slvt_cells]
  lassign [violation_counts] setup_before hold_before limits_before
}

# REPAIR
# Only a database with violations is changed; a clean one is written out unchanged.
if {$setup_before < 0 || $hold_before < 0 || $limits_before > 0} {
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  repair_design
  # Setup misses past the reach of sizing belong to the RTL, and repair there only lost slack, so it runs on near misses alone.
  if {$setup_before < 0 && $setup_before > -$eco_setup_reach} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  puts "ECO nets cleared for the router: [clear_changed_wires $before]"
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc [file dirname $::env(FLOW_OUT_DB)]/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  check_placement -verbose
  set spef_files {}
  set source [load_parasitics]
  lassign [violation_counts] setup_after hold_after limits_after
  puts [format "ECO after: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" $setup_after $hold_after $limits_after]
} else {
  puts "ECO nothing to repair"
}

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_slack_line "ECO final"
report_unit_paths "ECO unit"

# FINAL DATABASE
write_db $::env(FLOW_OUT_DB)
write_def $::env(FLOW_OUT_DEF)
write_verilog $::env(FLOW_OUT_NETLIST)
