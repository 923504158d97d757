# emory_ide placement

source flow/settings.tcl
source flow/scan.tcl
source flow/spares.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/2_pdn.odb
check_macros
set_mode func
read_sdc_checked $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Thin out the cells in front of the macro pins
# Half density leaves room for the hold buffers that fakeram inputs need. The
# blockages serve global placement alone, since legalization takes them as hard.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set depth [expr {round(($macro_halo + $pin_band) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $depth}]
  } else {
    set x1 [expr {[$box xMin] - $depth}]
    set x2 [$box xMin]
  }
  set band [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $band setMaxDensity $pin_band_density
  lappend bands $band
}

# Place globally
global_placement -timing_driven -density $place_density
foreach band $bands {
  odb::dbBlockage_destroy $band
}
puts "place: global placement done"

# Stitch the scan chains by the first placement
scan_stitch $flow_dir/scan_chains.txt

# Buffer ports and repair slew, load and fan-out
# scan_en is held by case analysis, and would keep its thousands of loads without -case_ports.
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design -case_ports
puts "place: repair done"

# Legalize
detailed_placement

# Add the spare groups, outside the chains, in free sites near each unit
place_spares
check_placement -verbose
global_connect
check_supply

# Report timing at the slow corner in functional mode
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $flow_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/3_place_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Report the worst path of each pair of start and end modules
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "ports"
  }
  regsub {/[^/]*$} $name {} name
  regsub {\.?[^.]*$} $name {} name
  return [expr {$name eq "" ? "top" : $name}]
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set key "[module_of [get_property $path startpoint]] -> [module_of [get_property $path endpoint]]"
  if {![dict exists $groups $key]} {
    dict set groups $key [get_property $path slack]
  }
  if {[dict size $groups] == 10} break
}
dict for {key slack} $groups {
  puts [format "paths: %7.1f ps  %s" $slack $key]
}

# Report the scan enable tree
set scan_en_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports scan_en]]]]
puts "place: scan_en port net has $scan_en_loads pins"

# Check that every endpoint is timed in both modes
check_unconstrained func
read_sdc_checked $shift_sdc -mode shift
define_scene func -mode func -liberty $slow_libs
define_scene shift -mode shift -liberty $slow_libs
set_mode shift
check_unconstrained shift
set_mode func

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
puts "place: wrote $flow_dir/3_place.odb"
