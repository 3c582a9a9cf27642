# SETTINGS
set platform $::env(PLATFORM_DIR)
set build $::env(SYNTH_DIR)
set threads $::env(THREADS)
set corner SS

# LIBRARIES
# The first library sets the units (ps, fF); macros come last.
set libraries {}
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$release.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set_thread_count $threads

# DONT USE
# Small cells that crowd the pins, as the platform bars them.
# Flops without a scan twin (Q outputs), latches, and scan flops and clock gates that only the wrappers and the scan swap place.
# SLVT only where the clock wrappers instantiate it.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG* *_ASAP7_75t_SL]

# DESIGN
set sources [split [string trim $::env(RTL_SOURCES)]]
# Values the language leaves open are fixed at reading, so that the word reference of the
# equivalence proof holds no unknown bit.
read_rtl -top propus_sed -undefined fixed {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# UNIT COUNTS
# A counting run keeps each unit apart, so that its cells can be counted; the flow's netlist is flat.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy {sed_es_ingress sed_scanner sed_bsbuf sed_hdr_parser sed_dispatch sed_engine sed_range_check sed_ctx_init_table sed_ckpt_line sed_tracker sed_ahb_regs sed_clk_rst}
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# SYNTHESIS
# Operators are built as the frozen RTL's synthesis built them (tools/synth_choices.txt), so that a small
# RTL change leaves the rest of the netlist as it was. The area goal keeps the cells under the size bar.
if {[info exists ::env(SYNTH_CHOICES_OUT)]} {
  synthesize -effort high -words $build/propus_sed.words.v
  report_choices > $::env(SYNTH_CHOICES_OUT)
} else {
  synthesize -effort high -goal area -like tools/synth_choices.txt -words $build/propus_sed.words.v
}
report_results
report_cell_usage > $build/cell_usage.rpt
report_cell_usage -flat > $build/cell_usage_flat.rpt
report_checks -path_count 20 > $build/synth_timing.rpt
write_netlist $build/propus_sed.v
