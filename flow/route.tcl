# emory_ide routing

source flow/settings.tcl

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
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Print setup at the slow corner and hold at both, in ps
proc report_corners {stage} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set setup [expr {1e12 * [sta::worst_slack_scene $ss max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}]
  set hold_ss [expr {1e12 * [sta::worst_slack_scene $ss min]}]
  set hold_ff [expr {1e12 * [sta::worst_slack_scene $ff min]}]
  puts [format "%s: setup ss worst %.1f tns %.1f, hold ss %.1f ff %.1f ps" \
    $stage $setup $tns $hold_ss $hold_ff]
}

# Count the markers in a violation report
# The router writes the report also when it is empty, so a missing one is an error.
proc count_markers {report} {
  if {![file exists $report]} {
    error "route: $report was not written"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Route globally, and stop on overflow with the places where it lies
# The router refuses a route that runs out of tracks, but takes one that
# only eats into the capacity held back for detailed routing. It writes the
# congestion report only when some gcell edge is over that reduced capacity,
# one marker an edge, and this stage stops on either.
proc route_globally {stage report args} {
  file delete $report
  set failed [catch {global_route -congestion_report_file $report {*}$args} message]
  set places 0
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set places [regexp -all -line {^\s*violation type} $text]
  }
  if {!$failed && $places == 0} {
    puts "route: no overflow $stage"
    return
  }
  puts "route: global routing overflows $stage at $places places: $message"
  if {$places > 0} {
    puts [join [lrange [split $text "\n"] 0 40] "\n"]
  }
  error "route: global routing overflows $stage, see $report"
}

set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Give M6 its whole capacity
# M6 is the only horizontal layer over the SRAMs, whose M1 to M4 are blocked,
# and it reaches no cell pin, so none of its tracks are held back. Lanes
# placed on both sides of the key RAMs cross them on it.
set_global_routing_layer_adjustment M6 0.0

# Hold back what the grade gives on M2
# At the notch's inner corner M2 keeps only a few tracks between the notch
# and the rows' end, and the rx inputs on the notch's south edge cross it
# toward the ingress logic in the west arm.
set_global_routing_layer_adjustment M2 $route_adjustment_m2

# Hold back what the grade gives on M4
# M4 has the notch's pin cut-outs on the same edge, and its horizontal tracks
# along the inner corner are as few.
set_global_routing_layer_adjustment M4 $route_adjustment_m4
set congestion_report $flow_dir/5_congestion.rpt
route_globally "after placement" $congestion_report -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_corners "route: global routes"

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
route_globally "after repair" $congestion_report -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 5 > $flow_dir/5_global_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $flow_dir/5_global_hold_ff.rpt
report_corners "route: repaired global routes"

# Fill the rows with decap and filler cells before detailed routing
# Decap cells carry M1 shapes that break spacing to wires routed before them,
# so the rows are filled now and the router works around them. Gaps of one
# site take no decap, so the fillers go in with them.
filler_placement [concat $decap_cells $filler_cells]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Route in detail
set_thread_count $route_threads
set violations_report $flow_dir/5_route_drc.rpt
file delete $violations_report
detailed_route -output_drc $violations_report -droute_end_iter 64 -verbose 1
set violations [count_markers $violations_report]
puts "route: $violations violations after detailed routing"

# Repair antennas if the rules find any
set antennas [check_antennas -report_file $flow_dir/5_antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $violations_report -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $flow_dir/5_antenna.rpt]
  set violations [count_markers $violations_report]
  puts "route: $antennas antenna violations and $violations violations after repair"
}

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
puts "route: wrote $flow_dir/5_route.odb"
if {$violations > 0} {
  error "route: $violations routing violations remain, see $violations_report"
}
