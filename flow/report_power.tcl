# emory_ide power of a layout stage on the workload

source flow/settings.tcl

# Read typical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the workload's activity from a sign-off run of a netlist with the same names
# Pins that the run did not see, such as those of cells added since, keep
# the timer's default activity, and their count is printed.
# The run's file sets each pin through the timer's internal calls, in
# toggles a second: they are given here as toggles a core_clk period.
set period_s [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) * 1e-12 : 1.176e-9}]
namespace eval ::so {}
if {![llength [info commands ::sta::set_power_pin_activity]]} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::period_s}] -duty $duty -clock core_clk
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -activity [expr {$density * $::period_s}] -duty $duty -clock core_clk
  }
}
source $::env(POWER_ACTIVITY)

# A clone of a clock gate (NAME_leafN) takes its gate's activity, pin by pin
set cloned 0
foreach pin [get_pins -quiet -hierarchical *_leaf*/*] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} continue
  if {![regexp {^(.*)_leaf[0-9]+\.([^.]+)$} $name -> origin port]} continue
  if {![info exists ::so::activity($origin.$port)]} continue
  sta::set_power_pin_activity $pin {*}$::so::activity($origin.$port)
  set ::so::activity($name) $::so::activity($origin.$port)
  incr cloned
}
puts "power: $cloned pins of gate clones take their gate's activity"
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($name)]} {
    incr missing
  }
}
puts "power: $missing pins without activity from the workload"

# Print the timer's groups in mW
sta::redirect_string_begin
report_power -digits 4
set text [sta::redirect_string_end]
set groups 0
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    puts [format "power: %-13s %7.3f mW, leakage %.3f mW" $group [expr {1e3 * $total}] [expr {1e3 * $leakage}]]
    incr groups
  }
}
if {$groups != 5} {
  error "power: the timer's report has $groups of its 5 groups"
}
puts "power: SRAM figures are the views' alone, without sign-off's estimates"
