# SLACK SUMMARY
proc report_slack_line {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: worst setup %.1f ps, TNS %.1f ps, worst hold %.1f ps" $label $setup $tns $hold]
}

# WORST PATH OF EACH UNIT
# A unit is the instance path up to its second level (u_engine[1].u_contexts), so the RTL owner of each path can be read off.
proc unit_of {pin_name} {
  set parts [split [lindex [split $pin_name /] 0] .]
  if {[llength $parts] >= 3} { return [join [lrange $parts 0 1] .] }
  if {[llength $parts] == 2} { return [lindex $parts 0] }
  return top
}

proc report_unit_paths {label {count 20000}} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set end [get_full_name [get_property $path endpoint]]
    set unit [unit_of $end]
    set slack [get_property $path slack]
    if {[dict exists $worst $unit] && [lindex [dict get $worst $unit] 0] <= $slack} continue
    dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $end]
  }
  foreach {unit item} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $item slack start end
    puts [format "%s %-26s %8.1f ps  from %s  to %s" $label $unit $slack $start $end]
  }
}
