set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64}

# ONE CORNER
# A session holds one corner, because with several the fast view takes the slow clock-to-output.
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

# CONSTRAINTS WITHOUT INPUT DRIVERS
# The copies have no set_driving_cell, so the model leaves the chip's drivers to the chip. They source each other by relative path.
set ::clock_tree_built 1
set repository [pwd]
cd [file dirname $::env(FLOW_CONSTRAINTS)]
read_sdc constraints/$mode.sdc
cd $repository
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
# The func_hi session extracts the corner and writes its SPEF; the timer sees the extraction only once it is read back.
if {$mode eq "func_hi"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_OUT_SPEF)
}
read_spef $::env(FLOW_OUT_SPEF)

# VIEW
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name propus_sed_${mode}_$corner $::env(FLOW_OUT_LIB)
