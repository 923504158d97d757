# emory_ide clock gate enables against the gates' own clock

source flow/settings.tcl

set def_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.def"}]
set spef_file [expr {[info exists ::env(GATE_SPEF)] ? $::env(GATE_SPEF) : ""}]
foreach {kind file} [list layout $def_file constraints $func_sdc] {
  if {![file readable $file]} {
    error "gate_slack: cannot read the $kind $file"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  error "gate_slack: cannot read the parasitics $spef_file"
}

# Read the slow views and the layout
read_lef $tech_lef
set lefs [concat $cell_lefs $macro_lefs]
set libs $slow_libs
if {"SLVT" ni $vts} {
  lappend lefs $slvt_lef
  lappend libs {*}$slvt_slow_libs
}
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file

# Read the parasitics, or estimate them
if {$spef_file ne ""} {
  sta::redirect_string_begin
  set failed [catch {read_spef $spef_file} message]
  set text [sta::redirect_string_end]
  if {$failed || [regexp -line {there is no net|has no pin|has no node} $text]} {
    error "gate_slack: $spef_file does not fit $def_file"
  }
  set parasitics "extracted, from $spef_file"
}
set ::clock_tree_built 1
read_sdc_checked $func_sdc
if {$spef_file eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "gate_slack: layout $def_file, parasitics $parasitics"

# Find the worst setup path into each gate's enable
# An enable from a port is named by the port, one from a register by its unit.
set sources {}
set gates 0
foreach inst [get_cells *] {
  if {![string match ICG* [get_property $inst ref_name]]} continue
  set name [get_full_name $inst]
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {![llength $path]} {
    error "gate_slack: the enable of $name is not timed"
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  if {[llength [get_ports -quiet $start]]} {
    set source "port $start"
  } else {
    set source "unit [lindex [split $start .] 0]"
  }
  set kind [expr {[string match *.u_icg $name] ? "hand-placed" : "inserted"}]
  dict lappend sources "$kind, $source" [list $slack $name]
  incr gates
}
if {!$gates} {
  error "gate_slack: $def_file holds no clock gate"
}

# Print the worst enable of each kind of source, in ps
puts "gate_slack: $gates gates, setup slack of the enable at SS in ps"
foreach key [lsort [dict keys $sources]] {
  set worst [lindex [lsort -real -index 0 [dict get $sources $key]] 0]
  puts [format "gate_slack: %-40s %4d gates, worst %7.1f at %s" $key \
    [llength [dict get $sources $key]] [lindex $worst 0] [lindex $worst 1]]
}
