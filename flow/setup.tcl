# LIBRARIES
set platform $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have a typical view only, so both corners read it and the constraints derate it.
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
if {[info exists ::env(FLOW_NETLIST)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design propus_sed
} else {
  read_db $::env(FLOW_DB)
}
read_sdc $::env(FLOW_SDC)

# WIRES
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance; values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Clock wires run on M5 and M6, not at the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# CELL CHOICE
# Small cells that crowd the pins, flops without a scan twin, latches, clock gates and scan flops placed only by the wrappers and the scan swap, and SLVT except in the clock path.
set dont_use_cells [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG* SDF* *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# ROUTING LAYERS
# Signals stay on M1 to M7; M8 and M9 carry only power. Tracks exist once the floorplan is made.
proc set_signal_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {![info exists ::env(FLOW_NETLIST)]} {
  set_signal_layers
}
