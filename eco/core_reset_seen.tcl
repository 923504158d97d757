# emory_ide ECO 1: CORE_RESET_SEEN set by every fab reset

source flow/settings.tcl
set start_db $::env(ECO_START)
set eco_dir $::env(ECO_FLOW_DIR)
file mkdir $eco_dir

# Read views at both corners and the routed 1.1 layout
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
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

# Stop unless a pin sits on the net that the cone comparison found
proc expect_pin {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
  if {$now ne $net_name} {
    error "eco: $inst_name/$pin is on $now, not on $net_name"
  }
  return $iterm
}

# Time the register's paths on extracted wires
proc report_register {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::eco_dir/eco_$stage.spef
  read_spef -corner ss $::eco_dir/eco_$stage.spef
  read_spef -corner ff $::eco_dir/eco_$stage.spef
  set report $::eco_dir/eco_${stage}_paths.rpt
  set pin [get_pins {u_ahb_regs.reset_seen$_DFF_P_/D}]
  report_checks -path_delay max -scenes ss -to $pin -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes ff -to $pin -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes ss -through [get_pins rebuffer2263/A] -digits 1 >> $report
  report_checks -path_delay min -scenes ff -through [get_pins rebuffer2263/A] -digits 1 >> $report
  foreach {scene type} {ss max ff min} {
    set path [lindex [find_timing_paths -path_delay $type -scenes $scene -to $pin] 0]
    puts [format "eco: %s %s slack to reset_seen/D %.1f ps" $stage $scene [get_property $path slack]]
  }
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "eco: %s setup ss worst %.1f ps, hold ss %.1f ff %.1f ps" $stage \
    [expr {1e12 * [sta::worst_slack_scene $ss max]}] \
    [expr {1e12 * [sta::worst_slack_scene $ss min]}] \
    [expr {1e12 * [sta::worst_slack_scene $ff min]}]]
}

report_register before

# Check the cone of the register as the comparison found it
# reset_seen/D = AND2(rst_n, !AO32) where !AO32 is reset_seen_next. The
# patched RTL wants rst | reset_seen_next = NAND2(rst_n, AO32).
set register {u_ahb_regs.reset_seen$_DFF_P_}
set old_gate _090266_
set rst_n net2263
set next_n _018747_
set d_net _034879_
expect_pin $register D $d_net
expect_pin $old_gate Y $d_net
expect_pin $old_gate B _018748_
expect_pin _074588_ A $next_n
expect_pin _074588_ Y _018748_
expect_pin _074587_ Y $next_n
expect_pin _074130_ Y $rst_n
expect_pin rebuffer2263 A $rst_n

# Take the nearest spare NAND2, spare_lane0_1 (12 um away)
set spare spare_lane0_1_nand2x1_2
set tie [[[$block findInst $spare] findITerm A] getNet]
if {![string match spare_lane0_1_low* [$tie getName]]} {
  error "eco: $spare/A is on [$tie getName], not on a tie net of its group"
}
set tie_name [$tie getName]
expect_pin $spare B $tie_name
if {[[[$block findInst $spare] findITerm Y] getNet] ne "NULL"} {
  error "eco: $spare/Y is already connected"
}

# Note every net's pins before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]

# Rewire the spare in place of the AND2's output
# The old AND2 keeps its inputs and drives nothing. No cell is added,
# removed, moved or resized. The spare is dont-touch, which bars any
# change of its pins, so that is lifted for the edit and set again.
set tie_net [$block findNet $tie_name]
foreach object [list [$block findInst $spare] $tie_net] {
  $object setDoNotTouch false
}
[[$block findInst $spare] findITerm A] disconnect
[[$block findInst $spare] findITerm B] disconnect
[[$block findInst $spare] findITerm A] connect [$block findNet $rst_n]
[[$block findInst $spare] findITerm B] connect [$block findNet $next_n]
[[$block findInst $old_gate] findITerm Y] disconnect
[[$block findInst $spare] findITerm Y] connect [$block findNet $d_net]
foreach object [list [$block findInst $spare] $tie_net] {
  $object setDoNotTouch true
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed"
}

# List the nets whose pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets changed pins: [join $touched {, }]"
set channel [open $eco_dir/eco_nets.txt w]
foreach name $touched {
  puts $channel "$name [join [net_pins [$block findNet $name]]]"
}
close $channel

# Route only the changed nets, on the layers that the ECO may change
set eco_top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M3"}]
set eco_signal_layers M2-$eco_top_layer
global_route -start_incremental
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $eco_signal_layers
global_route -end_incremental
set_thread_count $route_threads
set violations_report $eco_dir/eco_drc.rpt
file delete $violations_report
detailed_route -output_drc $violations_report \
  -droute_end_iter 64 -verbose 1
if {![file exists $violations_report]} {
  error "eco: $violations_report was not written"
}
set channel [open $violations_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations violations after detailed routing"

# Write the patched layout and time it
write_db $eco_dir/6_eco1.odb
write_def $eco_dir/6_eco1.def
set channel [open $eco_dir/eco_spares.csv w]
puts $channel "name,serves"
puts $channel "$spare,u_ahb_regs.reset_seen D: NAND2 of rst_n and the inverted next state"
close $channel
report_register after
if {$violations > 0} {
  error "eco: $violations routing violations remain, see $violations_report"
}
puts "eco: wrote $eco_dir/6_eco1.odb"
