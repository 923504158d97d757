# emory_ide layout settings

# Paths
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set top emory_ide
set func_sdc constraints/emory_ide_func.sdc
set shift_sdc constraints/emory_ide_shift.sdc

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_128x64.lef]
set slow_libs {}
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_128x64.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# Floorplan
# The outline is a square with its northeast quarter cut out for the link
# controller's receive buffer. The side follows from the netlist's area.
set site asap7sc7p5t
set target_utilization 0.52
set outline_step 4.32
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.288
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set notch_clearance 0.096

# Macros
# Gaps and channels between the SRAMs, in um. fakeram pins sit on the west
# edge at R0, so MY turns them east.
set macro_gap 4.0
set key_channel 16.0
set hold_channel 14.0
set macro_halo 2.0
set pin_band 8.0
set pin_band_density 50

# Pin groups
set inner_corner_pins {core_clk}
set inner_pins {rx_* core_rst_n}
set west_pins {pt_*}
set south_pins {ahb_* ae_* err_* fab_clk fab_rst_n scan_*}

# Power grid
# M6 straps sit in the gaps between M8 straps, so that their stacks up to M9 pass no other net.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.16}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 10.32}
set mesh_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.32}
set mesh_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.32}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set cut_pitch_m6_m9 0.16
set cut_pitch_m8_m9 0.114

# Scan
set scan_chains 8
set scan_fab_chain 7
set scan_cell SDFHx1
set scan_family SDFHx*
set scan_source_cell DFFHQNx1
set sync_first_stage_pattern {*.meta*}

# Placement
set place_density 0.60
set place_threads 8
