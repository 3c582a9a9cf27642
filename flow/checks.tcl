source flow/setup.tcl
set block [ord::get_db_block]
set failures 0

proc report_item {ok text} {
  if {$ok} {
    puts "CHECK pass $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# TIMING CONSTRAINTS
estimate_parasitics -placement
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
# A port that carries a generated clock forwards the clock itself, so it is no data endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set unconstrained {}
foreach line [split $setup_text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_ports} { lappend unconstrained $name }
}
report_item [expr {![llength $unconstrained]}] "no unconstrained endpoint ([llength $unconstrained] listed by check_setup[expr {[llength $unconstrained] ? ", such as [lrange $unconstrained 0 4]" : ""}])"

# MACROS
set placement_ok [expr {![catch {check_placement -verbose} message]}]
report_item $placement_ok "placement legal, macros included[expr {$placement_ok ? "" : ": $message"}]"
lassign [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x0 die_y0 die_x1 die_y1
set outside 0
set unfixed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $die_x0 || [$box yMin] < $die_y0 || [$box xMax] > $die_x1 || [$box yMax] > $die_y1} { incr outside }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr unfixed }
}
report_item [expr {$outside == 0 && $unfixed == 0}] "every macro inside the die and fixed ($outside outside, $unfixed movable)"

# SUPPLY
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
report_item [expr {$floating == 0}] "every supply pin on a supply net ($floating open)"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  report_item $grid_ok "$net grid in one piece, reaching every cell[expr {$grid_ok ? "" : ": $message"}]"
}

puts "CHECK $failures failed"
if {$failures} { exit 1 }
