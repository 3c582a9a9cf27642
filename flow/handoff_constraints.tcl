set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64}

# ONE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)

# MEASURED CONSTRAINTS
# The copies without input drivers are read, so each arrival counts from the clock pin, as the chip's tree delivers it.
set ::clock_tree_built 1
set repository [pwd]
cd [file dirname $::env(FLOW_CONSTRAINTS)]
read_sdc constraints/$mode.sdc
cd $repository
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# FLATTENED COPY
# Every file the mode sources is written in place, so the copy needs no other file. Sign-off's helper and the
# input drivers are left out. Sign-off counts each port budget from the register nearest the mean arrival. On an
# input it takes that register's late arrival for -max and its early one for -min, so the copy holds both as
# numbers. On an output it also credits the clock path that the reference shares with the launching register,
# which no number can hold, and the mean came within 12 ps of it on run 020 where the late and early arrivals
# missed by up to 26 ps, so outputs count from the mean.
proc reference_arrivals {clock_name} {
  set pin [lindex [dict get [at_mean_arrival $clock_name] -reference_pin] 0]
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]]
  set late [expr {[get_property $pin arrival_max_rise] - $edge}]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  return [list [get_full_name $pin] [format %.1f $late] [format %.1f $early]]
}

proc flatten {path} {
  set lines {}
  set file [open $path]
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file pathtype $sourced] eq "relative"} {
        if {[llength $lines] && [lindex $lines end] ne ""} { lappend lines "" }
        lappend lines {*}[flatten $sourced]
      }
      continue
    }
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\S+)\]\s*$} $line -> indent name clock]} {
      set clock_name [uplevel #0 [list subst $clock]]
      set mean [format %.1f [mean_clock_arrival $clock_name]]
      lassign [reference_arrivals $clock_name] pin late early
      dict set ::arrivals $clock_name [list $mean $pin $late $early]
      lappend lines "${indent}# $clock_name reaches its registers at $mean ps on average at $::corner on the final layout. Input budgets"
      lappend lines "${indent}# count from the late and early arrival of the register nearest that mean, and output budgets from the mean."
      lappend lines "${indent}set ${name}_mean $mean"
      lappend lines "${indent}set ${name}_late $late"
      lappend lines "${indent}set ${name}_early $early"
      lappend lines "${indent}set $name \[list -clock $clock\]"
      continue
    }
    if {[regexp {^(\s*set_(input|output)_delay \{\*\}\$(\w+) -m(ax|in)) (\[expr \{([^{}]*)\}\]|\S+)(.*)$} $line -> head direction name side value inner tail]} {
      if {$inner eq ""} { set inner $value }
      set sign [expr {$direction eq "input" ? "+" : "-"}]
      set arrival [expr {$direction eq "output" ? "mean" : $side eq "ax" ? "late" : "early"}]
      lappend lines "$head \[expr {$inner $sign \$${name}_$arrival}\]$tail"
      continue
    }
    lappend lines $line
  }
  close $file
  return $lines
}

set arrivals {}
set lines [flatten constraints/$mode.sdc]
set text [join $lines \n]
if {[regexp -line {^\s*source\s|at_mean_arrival|/opt/} $text found]} {
  error "HANDOFF: the flattened $mode constraints still hold '$found'"
}
if {![dict size $arrivals]} { error "HANDOFF: no port budget of $mode counts from a mean arrival" }
set out [open $::env(FLOW_OUT_SDC) w]
puts $out $text
close $out
dict for {clock arrival} $arrivals {
  lassign $arrival mean pin late early
  puts "HANDOFF $mode $corner $clock mean register arrival $mean ps, reference $pin late $late ps early $early ps"
}
