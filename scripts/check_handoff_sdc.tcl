# Hand-off constraints in a fresh timing session

# Settings
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE_PS)] ? $::env(CHECK_TOLERANCE_PS) : 5.0}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc $handoff_dir/emory_ide_$mode.sdc
set upper [string toupper $corner]
puts "sdc_check: $mode mode, $upper corner, views from $handoff_dir"

# Refuse an SDC that leans on a file outside the hand-off
set channel [open $sdc]
set text [read $channel]
close $channel
foreach {pattern what} {{/opt/signoff} {a path into the sign-off installation} {(?n)^\s*source\s} {a source command}} {
  if {[regexp $pattern $text]} {
    error "sdc_check: $sdc holds $what"
  }
}

# Mend the clock gates in the kit's SEQ views
# The gate's falling CLK to GCLK arc carries when "(ENA) + (!ENA * SE)". With
# scan_en held at 1 the timer finds it true and disables the unconditional arc
# beside it, the only one with a rising edge, so every register behind a gate
# loses its clock in shift. Sign-off times with copies that drop the condition.
proc mended_view {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set count [regsub -all $pattern $text {\1} text]
  if {$count == 0} {
    puts "sdc_check: [file tail $lib] has no clock gate arc to mend"
    return $lib
  }
  set copy $::env(CHECK_LOG_DIR)/liberty_${::mode}_${::corner}/[file tail $lib]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "sdc_check: [file tail $lib] read with $count clock gate arcs mended"
  return $copy
}

# Read the kit's cells of this corner and the SRAM views
# FF keeps to the 2021 and 2022 releases, as the layout does, because the
# kit ships a second FF view of one group.
set release [expr {$corner eq "ff" ? "2\[12\]*" : "2*"}]
set vts [expr {[info exists ::env(CELL_VTS)] ? $::env(CELL_VTS) : "LVT RVT"}]
puts "sdc_check: cells of $vts"
set libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${upper}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      error "sdc_check: expected one $group $vt $upper view, found [llength $found]"
    }
    lappend libs {*}$found
  }
  lappend libs [mended_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib]
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
foreach lib $libs {
  read_liberty $lib
}

# Read the netlist, constraints and parasitics
read_verilog $handoff_dir/emory_ide.v
link_design emory_ide
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error "sdc_check: $sdc stopped: $message"
}

# Stop on constraints that match nothing
# The netlist has no supply ports, so the loads that the SDC puts on VDD and
# VSS are the only lines allowed to match nothing.
set unmatched [lsearch -all -inline -regexp [split $log "\n"] {not found|does nothing}]
set supply [lsearch -all -inline -regexp $unmatched {port '(VDD|VSS)' not found}]
puts "sdc_check: [llength $unmatched] SDC lines matched nothing, [llength $supply] of them loads on supply ports"
if {[llength $unmatched] != [llength $supply]} {
  error "sdc_check: $sdc has [expr {[llength $unmatched] - [llength $supply]}] other lines that match nothing"
}
read_spef $handoff_dir/emory_ide.spef
report_parasitic_annotation

# Time as sign-off does
# Sign-off turns on recovery, removal and clock-gating checks, which the
# timer leaves off by default, so the same is done here.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
foreach {side word} {max setup min hold} {
  set path [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts "sdc_check: worst $word path ends at [get_full_name [$path pin]]"
}
report_checks -path_delay max -group_path_count 3 -digits 2 > $::env(CHECK_LOG_DIR)/sdc_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 2 > $::env(CHECK_LOG_DIR)/sdc_${mode}_${corner}_hold.rpt

# Compare with the sign-off report
set channel [open $report]
set figures [read $channel]
close $channel
set status 0
foreach {side here} [list setup $setup hold $hold] {
  set key ${side}_slack_${mode}_${upper}_ns
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $figures -> signed_off]} {
    error "sdc_check: $report has no $key"
  }
  set signed_off [expr {1000.0 * $signed_off}]
  set difference [expr {$here - $signed_off}]
  set verdict [expr {abs($difference) <= $tolerance ? "match" : "MISMATCH"}]
  if {$verdict ne "match"} {
    set status 1
  }
  puts [format "sdc_check: %s %s %s slack %.1f ps, sign-off %.1f ps, difference %+.1f ps, %s" \
    $mode $upper $side $here $signed_off $difference $verdict]
}
if {$status} {
  puts "sdc_check: FAIL $mode $upper"
  exit 1
}
puts "sdc_check: PASS $mode $upper"
