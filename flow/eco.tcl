# emory_ide timing ECO

source flow/settings.tcl

# Read views at both corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# TT joins them where the grade bounds its gates' clock edges
if {$eco_clock_slew eq ""} {
  define_corners ss ff
} else {
  define_corners ss ff tt
  foreach lib [typical_libs] {
    read_liberty -corner tt $lib
  }
}
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $flow_dir/5_route.odb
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

# Read parasitics for each corner
# Sign-off's SPEF files are taken where ECO_SPEF_DIR names their folder
# (SS.spef and FF.spef), else the routed layout is extracted here.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  read_spef -corner ss $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner ff $::env(ECO_SPEF_DIR)/FF.spef
  if {$eco_clock_slew ne ""} {
    read_spef -corner tt $::env(ECO_SPEF_DIR)/TT.spef
  }
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/6_eco_before.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $flow_dir/6_eco_before.spef
  }
}
report_corners "eco: before"

set block [ord::get_db_block]

# Note every cell with its master, place and nets
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Upsize the leaf gates whose registers see too slow a clock edge at TT
# The tree stage holds these edges on estimated wires, and a gate whose
# registers the router reaches by a longer way can still leave them a slower
# edge than sign-off allows. Where one is resized, every gate is balanced
# again on the extracted wires, by cells within its class alone, so that the
# nets in front keep their loads and their parasitics.
if {$eco_clock_slew ne ""} {
  source flow/balance.tcl
  set resized [upsize_slow_gates eco $eco_clock_slew]
  if {[llength $resized] && [info exists ::env(CTS_BALANCE_ROUNDS)] && $::env(CTS_BALANCE_ROUNDS) > 0} {
    balance_gates eco 1 0 {}
  }
}

# Repair on the routed layout
global_route -start_incremental
# The case analysis that holds scan_en at 0 also stops slews on its tree, yet
# sign-off judges those slews at the ICGs' SE pins. Release it for the repair.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Take the hold buffers off the port trunks that the extracted wires do not need
# The tree and route stages repair hold on estimated wires. In the low-power
# grade that left every rx_data input 16 to 38 ps of hold slack at FF on the
# extracted wires against the 5 ps margin, with 2.7 hold buffers a bit. A
# grade that sets ECO_PORT_HOLD_TRIM walks each rx_, pt_ and err_ input's
# buffers from the port and takes out a hold buffer where the hold slack of
# every path through it, less its own delay and that of those already taken
# out before it, keeps the margin and ECO_PORT_HOLD_GUARD_PS more for the
# wires that the joined nets change. The repair above has run, so none is
# put back.
if {[info exists ::env(ECO_PORT_HOLD_TRIM)] && $::env(ECO_PORT_HOLD_TRIM) eq "1"} {
  set guard $::env(ECO_PORT_HOLD_GUARD_PS)
  set trimmed {}
  foreach port [get_ports -filter "direction == input" {rx_* pt_* err_*}] {
    set stack [list [list [[$block findBTerm [get_full_name $port]] getNet] 0.0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] net removed
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set here $removed
        if {[regexp {^hold[0-9]+$} $name]} {
          set out [get_pins $name/Y]
          set delay [expr {[get_property $out arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
          set slack [get_property $out slack_min]
          if {[string is double -strict $slack] && $slack - $removed - $delay >= $hold_margin + $guard} {
            lappend trimmed $name
            set here [expr {$removed + $delay}]
          }
        }
        lappend stack [list [[$inst findITerm Y] getNet] $here]
      }
    }
  }
  if {[llength $trimmed]} {
    remove_buffers [get_cells $trimmed]
  }
  puts "eco: [llength $trimmed] hold buffers taken off the port trunks"
}

# Lock what repair left alone, so that legalizing moves only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lrange [dict get $before $name] 0 2] ne [lrange [cell_state $inst] 0 2]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Collect the nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach net [lindex $now 3] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    foreach net [lindex [dict get $before $name] 3] {
      dict set touched $net 1
    }
  }
}
dict for {name old} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net [lindex $old 3] {
      dict set touched $net 1
    }
  }
}
puts "eco: [llength $locked] cells kept in place, [dict size $touched] nets touched"

# Take the wires off the touched nets and route them again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Refill the rows, then route in detail
filler_placement [concat $decap_cells $filler_cells]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_thread_count $route_threads
set violations_report $flow_dir/6_eco_drc.rpt
file delete $violations_report
detailed_route -output_drc $violations_report -droute_end_iter 64 -verbose 1
if {![file exists $violations_report]} {
  error "eco: $violations_report was not written"
}
set channel [open $violations_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations violations after detailed routing"

# Time the result on fresh extraction
write_db $flow_dir/6_eco.odb
write_def $flow_dir/6_eco.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_eco.spef
read_spef -corner ss $flow_dir/6_eco.spef
read_spef -corner ff $flow_dir/6_eco.spef
report_corners "eco: after"
puts "eco: wrote $flow_dir/6_eco.odb"
if {$violations > 0} {
  error "eco: $violations routing violations remain, see $violations_report"
}
