# Port slack of the timing view in sign-off's context

source [file join [file dirname [info script]] check_context_libs.tcl]

# Settings
set tag context_views
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set view $::env(CHECK_VIEW)
set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "$handoff_dir/emory_ide_$mode.sdc"}]
set netlist_table $::env(CHECK_NETLIST_TABLE)
set label [expr {[info exists ::env(CHECK_LABEL)] && $::env(CHECK_LABEL) ne "" ? $::env(CHECK_LABEL) : "${mode}_$corner"}]
set instance_late 1.05
set instance_early 0.95
file mkdir $out_dir
puts "$tag: $mode mode, [string toupper $corner] corner, view $view, constraints $sdc"

# Read the reference arrivals of the netlist session, by clock
# They are those of sign-off's own registers, which the netlist session
# counted the budgets from in place of the registers that the SDC names.
set late {}
set early {}
set channel [open $netlist_table]
set finished 0
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reference"} {
    lassign $fields - clock pin late_ps early_ps
    dict set late $clock $late_ps
    dict set early $clock $early_ps
    puts "$tag: reference $clock $pin late $late_ps ps, early $early_ps ps"
  } elseif {$line eq "done"} {
    set finished 1
  }
}
close $channel
if {!$finished || [dict size $late] == 0} {
  error "$tag: $netlist_table is incomplete or has no reference arrivals"
}

# Read the block's ports from the netlist header
set ports {}
set channel [open $handoff_dir/emory_ide.v]
set header ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && ![regexp {^\s*(input|output|inout|module)\M} $line]} {
    break
  }
  append header $line "\n"
}
close $channel
foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $header] {
  lappend ports [list $direction [string trim $range] $name]
}
if {[llength $ports] == 0} {
  error "$tag: no port declarations in $handoff_dir/emory_ide.v"
}

# Write the top netlist with one instance of the block
set top_v $out_dir/top_$label.v
set channel [open $top_v w]
puts $channel "module emory_ide_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel "  $direction $range $name;"
}
puts $channel "  emory_ide u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $channel "endmodule"
close $channel
puts "$tag: wrote $top_v with [llength $ports] port names"

# Read the view and the driving cell
read_liberty $view
read_liberty [context_driver_lib $corner $tag]
read_verilog $top_v
link_design emory_ide_top

# Stop on view pins that no top port reaches
set open_pins {}
foreach pin [get_pins u_block/*] {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    lappend open_pins [get_full_name $pin]
  }
}
puts "$tag: [llength [get_pins u_block/*]] view pins, [llength [get_ports *]] top ports, [llength $open_pins] view pins open"
if {[llength $open_pins] > 0} {
  error "$tag: view pins without a top port: [lrange $open_pins 0 9]"
}
if {[llength [get_pins u_block/*]] != [llength [get_ports *]]} {
  error "$tag: the view and the netlist have different pins"
}

# Write the top constraints from the block's SDC
# Each budget becomes a plain delay from the clock edge at the top port,
# counted from the reference's late arrival for -max and its early arrival
# for -min. The arrival is added to an input delay and taken off an output
# delay, because the timer moves an output's required time by the
# reference arrival. Exceptions stay only where they name ports and clocks
# alone, and the SRAM derates go because the view has no SRAM cells.
set channel [open $sdc]
set text [regsub -all {\\\n\s*} [read $channel] { }]
close $channel
set top_sdc $out_dir/top_$label.sdc
set out [open $top_sdc w]
set kept 0
set dropped {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  switch -- $command {
    current_design {}
    create_clock - set_clock_uncertainty - set_propagated_clock - set_driving_cell - set_case_analysis {
      puts $out $line
      incr kept
    }
    set_load {
      if {[regexp {get_ports \{(VDD|VSS)\}} $line]} {
        dict incr dropped "load on a supply port"
        continue
      }
      puts $out $line
      incr kept
    }
    set_timing_derate {
      if {[regexp {get_} $line]} {
        dict incr dropped "derate on cells inside the block"
        continue
      }
      puts $out $line
      incr kept
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      set objects [regexp -all -inline {get_[a-z_]+} $line]
      set others [lsearch -all -inline -not -regexp $objects {^get_(ports|clocks)$}]
      if {[llength $others] > 0 || [lsearch $objects get_ports] < 0} {
        dict incr dropped "exception inside the block"
        continue
      }
      puts $out $line
      incr kept
    }
    set_input_delay - set_output_delay {
      if {![regexp {^(.*?)\s+-reference_pin \[get_pins \{(\S+)\}\](.*)$} $line -> head pin tail]} {
        puts $out $line
        incr kept
        continue
      }
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $head -> clock] || ![dict exists $late $clock]} {
        error "$tag: no reference arrival for the clock of: $line"
      }
      if {![regexp {^(set_\S+) ([-0-9.eE+]+) (.*)$} $head -> name value rest]} {
        error "$tag: cannot read the delay of: $line"
      }
      set arrival [expr {[regexp {\s-max\M} $rest] ? [dict get $late $clock] : [dict get $early $clock]}]
      if {![regexp {\s-(max|min)\M} $rest]} {
        error "$tag: delay without -max or -min: $line"
      }
      set sign [expr {$name eq "set_output_delay" ? -1 : 1}]
      puts $out [format "%s %.4f %s%s" $name [expr {$value + $sign * $arrival}] $rest $tail]
      incr kept
    }
    default {
      error "$tag: no rule for $command in $sdc"
    }
  }
}

# Derate the block's delays but not its checks
puts $out "set_timing_derate -cell_delay -late $instance_late \[get_cells u_block\]"
puts $out "set_timing_derate -cell_delay -early $instance_early \[get_cells u_block\]"
close $out
puts "$tag: wrote $top_sdc, $kept lines kept"
dict for {what count} $dropped {
  puts "$tag: left out $count lines, $what"
}
context_read_sdc $top_sdc $tag

# Write each port's slack
set table $out_dir/views_$label.tsv
set channel [open $table w]
puts $channel [join [list view [file normalize $view]] "\t"]
set delayed {}
foreach {line port} [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]\s*$} $text] {
  dict set delayed $port 1
}
puts "$tag: [dict size $delayed] ports carry a port delay"

# Time each port over all its paths
context_port_slacks [context_data_ports] $channel $tag
puts $channel done
close $channel
puts "$tag: wrote $table"
context_port_details $out_dir/views_$label.paths $tag
