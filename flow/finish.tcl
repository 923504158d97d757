# emory_ide finishing

source flow/settings.tcl
source flow/spares.tcl

# Read views at both corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
set route_db [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "$flow_dir/5_route.odb"}]
read_db $route_db
set ::clock_tree_built 1
read_sdc $func_sdc

# Fill the rows
# Decap cells went in before detailed routing. Plain fillers have no M1 shapes
# beyond the rails, so they close the remaining gaps without touching the wires.
filler_placement $filler_cells

# Connect supply pins of every cell, fillers included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Check supplies, placement, wiring and rules
check_supply
set failures {}
check_placement -verbose
set antennas [check_antennas]
puts "finish: $antennas antenna violations"
if {$antennas > 0} {
  lappend failures antennas
}
set drc_report $flow_dir/6_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "finish: $markers rule violations"
if {$markers > 0} {
  lappend failures rules
}
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
puts "finish: $unplaced unplaced instances"
if {$unplaced > 0} {
  lappend failures placement
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "finish: $unrouted signal nets without wires"
if {$unrouted > 0} {
  lappend failures routing
}

# Write the final layout and netlist
# These go out before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "finish: wrote $flow_dir/final.def"
write_spares $flow_dir/spares.csv

# List what the stream-out merges
set channel [open $flow_dir/final_stream.txt w]
puts $channel "def [file normalize $flow_dir/final.def]"
puts $channel "gds [file normalize $flow_dir/final.gds]"
puts $channel "tech $layer_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $channel "lef $lef"
}
foreach gds $cell_gds {
  puts $channel "cells $gds"
}
close $channel
if {[llength $failures]} {
  error "finish: failed checks: $failures"
}

# Time the extracted layout at both corners
set spef $flow_dir/final.spef
set_via_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
puts [format "finish: setup ss worst %.1f tns %.1f, hold ss %.1f ff %.1f ps" \
  [expr {1e12 * [sta::worst_slack_scene $ss max]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}] \
  [expr {1e12 * [sta::worst_slack_scene $ss min]}] \
  [expr {1e12 * [sta::worst_slack_scene $ff min]}]]
report_checks -path_delay max -scenes ss -group_path_count 5 > $flow_dir/6_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $flow_dir/6_final_hold_ff.rpt
report_clock_skew
report_design_area

