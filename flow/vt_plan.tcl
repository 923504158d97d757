# emory_ide Vt plan

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/3_place.odb

# Add the SLVT views, which the swaps take
# The database holds the cell libraries that it was written with, so the SLVT
# cells are read into it after it is loaded.
if {"SL" ni $vt_tags} {
  read_lef -library $slvt_lef
  foreach lib $slvt_slow_libs {
    read_liberty $lib
  }
}
read_sdc_checked $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Count placed cells of each Vt, fill and taps aside
proc vt_shares {} {
  set count [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict incr count $tag
    }
  }
  set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
  return [list $total [dict get $count SL] [expr {100.0 * [dict get $count SL] / $total}]]
}

proc report_stage {stage} {
  lassign [vt_shares] total slvt share
  puts [format "%s: setup worst %.1f ps, tns %.1f ps, %d cells, SLVT %d (%.1f%%)" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    $total $slvt $share]
}
report_stage "vt_plan: before"

# Swap the cells of failing paths to their SLVT twins
# Each round takes the worst path to every failing endpoint. The placement and
# every cell's size stay as placed, so the share of SLVT shows what the paths need.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return [expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}]
}

set limit_cells [expr {int([lindex [vt_shares] 0] * $slvt_share_limit / 100.0)}]
for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max [expr {1e-12 * $vt_swap_margin}] \
    -group_path_count 100000 -endpoint_path_count 1]
  set swaps {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_property [get_property $point pin] instance]
      if {$inst eq "" || [dict exists $swaps $inst]} continue
      set twin [slvt_twin [get_property $inst ref_name]]
      if {$twin ne ""} {
        dict set swaps $inst $twin
      }
    }
  }
  set room [expr {$limit_cells - [lindex [vt_shares] 1]}]
  if {![dict size $swaps] || $room <= 0} break
  set done 0
  dict for {inst twin} $swaps {
    if {$done >= $room} break
    if {![replace_cell [get_full_name $inst] $twin]} {
      error "vt_plan: [get_full_name $inst] did not take $twin"
    }
    incr done
  }
  report_stage "vt_plan: round $round, [llength $paths] failing ends, $done swaps"
}

# Stop above the grade's SLVT share
lassign [vt_shares] total slvt share
if {$share > $slvt_share_limit} {
  error [format "vt_plan: SLVT on %.1f%% of the cells, above %.0f%%" $share $slvt_share_limit]
}

report_checks -path_delay max -group_path_count 5 > $flow_dir/3_vt_setup.rpt
write_db $flow_dir/3_vt.odb
write_def $flow_dir/3_vt.def
write_verilog $flow_dir/3_vt.v
puts "vt_plan: wrote $flow_dir/3_vt.odb"
