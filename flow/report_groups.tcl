# emory_ide path groups of a placement

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(GROUPS_DB)

# Add the SLVT views for a placement with threshold swaps
if {"SL" ni $vt_tags} {
  read_lef -library $slvt_lef
  foreach lib $slvt_slow_libs {
    read_liberty $lib
  }
}

read_sdc_checked $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_wns
report_tns

# Report each group at the slow corner in functional mode
source flow/path_groups.tcl
report_path_groups
