# scan_en timing at the test enables

# Settings
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set log_dir $::env(CHECK_LOG_DIR)
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$handoff_dir/emory_ide.v"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set upper [string toupper $corner]
set clocks {core_clk fab_clk}
set worst_count 5
file mkdir $log_dir
puts "scan_en: $upper corner, netlist $netlist, parasitics and shift constraints from $handoff_dir"

# Mend the clock gates in the kit's SEQ views
# The gate's falling CLK to GCLK arc carries when "(ENA) + (!ENA * SE)", which
# the timer turns into a disabled rising arc whenever scan_en is held at 1.
# scan_en is free here, but the views are read as sign-off reads them.
proc mended_view {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set count [regsub -all $pattern $text {\1} text]
  if {$count == 0} {
    puts "scan_en: [file tail $lib] has no clock gate arc to mend"
    return $lib
  }
  set copy $::log_dir/liberty_$::corner/[file tail $lib]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "scan_en: [file tail $lib] read with $count clock gate arcs mended"
  return $copy
}

# Read the kit's cells of this corner and the SRAM views
# FF keeps to the 2021 and 2022 releases, as the layout does.
set release [expr {$corner eq "ff" ? "2\[12\]*" : "2*"}]
set vts [expr {[info exists ::env(CELL_VTS)] ? $::env(CELL_VTS) : "LVT RVT"}]
puts "scan_en: cells of $vts"
set libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${upper}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      error "scan_en: expected one $group $vt $upper view, found [llength $found]"
    }
    lappend libs {*}$found
  }
  lappend libs [mended_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib]
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
foreach lib $libs {
  read_liberty $lib
}

# Count the scan flops and clock gates in the netlist text
# Spare flops have their test enable tied off and are counted apart.
set channel [open $netlist]
set text [read $channel]
close $channel
set netlist_flops 0
set netlist_gates 0
set netlist_spares 0
foreach {line cell name} [regexp -all -inline -line {^\s*((?:SDFH|ICG)\w*)\s+(\S+)\s*\(} $text] {
  if {[string match ICG* $cell]} {
    incr netlist_gates
  } elseif {[string match {spare*} [string trimleft $name \\]]} {
    incr netlist_spares
  } else {
    incr netlist_flops
  }
}
unset text
puts "scan_en: netlist has $netlist_flops scan flops, $netlist_gates clock gates and $netlist_spares spare scan flops"
if {$netlist_flops == 0} {
  error "scan_en: no scan flops found in $netlist"
}

# Read the netlist
read_verilog $netlist
link_design emory_ide

# Copy the shift constraints without scan_en's case analysis and budgets
# The hand-off SDC gives scan_en a core_clk budget against a reference
# register. It would merge with the delays below, so its lines are left out.
set sdc $handoff_dir/emory_ide_shift.sdc
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set case_lines [lsearch -all -regexp $lines {^\s*set_case_analysis\s.*\{scan_en\}}]
set delay_lines [lsearch -all -regexp $lines {^\s*set_input_delay\s.*\[get_ports \{scan_en\}\]}]
if {[llength $case_lines] != 1 || [llength $delay_lines] == 0} {
  error "scan_en: $sdc has [llength $case_lines] case analysis lines and [llength $delay_lines] input delays on scan_en, expected 1 and some"
}
foreach index [lsort -integer -decreasing [concat $case_lines $delay_lines]] {
  set lines [lreplace $lines $index $index]
}
set free_sdc $log_dir/shift_scan_en_free_$corner.sdc
set channel [open $free_sdc w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "scan_en: $sdc read without its case analysis and [llength $delay_lines] input delays on scan_en"

# Read the constraints and stop on lines that match nothing
# The netlist has no supply ports, so the loads on VDD and VSS are allowed.
sta::redirect_string_begin
set failed [catch {read_sdc $free_sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error "scan_en: $free_sdc stopped: $message"
}
set unmatched [lsearch -all -inline -regexp [split $log "\n"] {not found|does nothing}]
set supply [lsearch -all -inline -regexp $unmatched {port '(VDD|VSS)' not found}]
if {[llength $unmatched] != [llength $supply]} {
  error "scan_en: $free_sdc has [expr {[llength $unmatched] - [llength $supply]}] lines that match nothing"
}

# Launch scan_en at the ideal edge of each clock
# A delay of zero makes each setup slack the latest and each negated hold
# slack the earliest time at which scan_en may change.
foreach clock $clocks {
  set period [expr {[get_property [get_clocks $clock] period]}]
  set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports scan_en]
  puts [format "scan_en: input delay 0 on %s, period %.0f ps" $clock $period]
}

# Read the parasitics
read_spef $handoff_dir/emory_ide.spef
report_parasitic_annotation

# Time as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Find the test enable pins
set flop_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
set kind [dict create]
set spare_pins {}
foreach pin $flop_pins {
  set name [get_full_name $pin]
  if {[string match {spare*} $name]} {
    lappend spare_pins $pin
  } else {
    dict set kind $name flop
  }
}
foreach pin $gate_pins {
  dict set kind [get_full_name $pin] gate
}
set timer_flops [llength [lsearch -all [dict values $kind] flop]]
set timer_gates [llength [lsearch -all [dict values $kind] gate]]
puts "scan_en: timer finds $timer_flops scan flop and $timer_gates clock gate SE pins, [llength $spare_pins] spare"
set status 0
if {$timer_flops != $netlist_flops || $timer_gates != $netlist_gates || [llength $spare_pins] != $netlist_spares} {
  puts "scan_en: FAULT SE pins in the timer differ from the netlist's scan flops and clock gates"
  set status 1
}

# Check that the spares are tied off
foreach pin $spare_pins {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  set cells [lsort -unique [lmap driver $drivers {get_property [get_cells -of_objects $driver] ref_name}]]
  if {[llength $cells] != 1 || ![string match TIE* [lindex $cells 0]]} {
    puts "scan_en: FAULT spare [get_full_name $pin] is driven by '$cells', not a tie cell"
    set status 1
  }
}

# Take the worst setup and hold path to each SE pin, launch and capture on one clock
set se_pins {}
foreach pin [concat $flop_pins $gate_pins] {
  if {[dict exists $kind [get_full_name $pin]]} {
    lappend se_pins $pin
  }
}
set slack [dict create]
set domain [dict create]
foreach clock $clocks {
  foreach {side word} {max setup min hold} {
    set ends [sta::find_timing_paths -from [get_clocks $clock] -to $se_pins -path_delay $side \
      -group_path_count [expr {2 * [llength $se_pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set taken 0
    foreach end $ends {
      if {[get_name [$end target_clk]] ne $clock} continue
      set name [get_full_name [$end pin]]
      dict set slack $name $word [expr {1e12 * [$end slack]}]
      dict set domain $name $clock
      incr taken
    }
    puts "scan_en: $word paths launched on $clock: [llength $ends], $taken captured on $clock"
  }
}

# Stop on SE pins without both figures
set missing {}
dict for {name pin_kind} $kind {
  foreach word {setup hold} {
    if {![dict exists $slack $name $word]} {
      lappend missing "$name $word"
    }
  }
}
if {[llength $missing]} {
  foreach entry [lrange $missing 0 9] {
    puts "scan_en: FAULT no figure for $entry"
  }
  puts "scan_en: FAULT [llength $missing] SE pin figures missing"
  set status 1
}

# Write every SE pin's slacks
set table $log_dir/scan_en_$corner.tsv
set channel [open $table w]
puts $channel "pin\tkind\tclock\tsetup_ps\thold_ps"
dict for {name pin_kind} $kind {
  if {![dict exists $domain $name]} continue
  set figures [dict get $slack $name]
  set setup [expr {[dict exists $figures setup] ? [format %.1f [dict get $figures setup]] : ""}]
  set hold [expr {[dict exists $figures hold] ? [format %.1f [dict get $figures hold]] : ""}]
  puts $channel "$name\t$pin_kind\t[dict get $domain $name]\t$setup\t$hold"
}
close $channel
puts "scan_en: slacks of every SE pin in $table"

# Report the worst pins per clock and kind
foreach clock $clocks {
  foreach pin_kind {flop gate} {
    set count 0
    set line ""
    foreach word {setup hold} {
      set ranked {}
      dict for {name figures} $slack {
        if {[dict get $kind $name] eq $pin_kind && [dict get $domain $name] eq $clock && [dict exists $figures $word]} {
          lappend ranked [list $name [dict get $figures $word]]
        }
      }
      set count [expr {max($count, [llength $ranked])}]
      if {[llength $ranked]} {
        lassign [lindex [lsort -real -index 1 $ranked] 0] worst_name worst_value
        append line [format ", worst %s %.1f ps at %s" $word $worst_value $worst_name]
      }
    }
    puts "scan_en: $upper $clock ${pin_kind}s: $count$line"
  }
}
foreach word {setup hold} {
  set ranked {}
  dict for {name figures} $slack {
    if {[dict exists $figures $word]} {
      lappend ranked [list $name [dict get $figures $word]]
    }
  }
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$worst_count - 1}]] {
    lassign $entry name value
    puts [format "scan_en: worst %s %8.1f ps %s %s %s" $word $value [dict get $domain $name] [dict get $kind $name] $name]
  }
}

# Derive the window at the block's pin
# Times count from the ideal clock edge at the block's clock pin, before the
# sign-off driver, which is where the input delay above starts.
foreach clock $clocks {
  set setups {}
  set holds {}
  dict for {name figures} $slack {
    if {[dict get $domain $name] ne $clock} continue
    if {[dict exists $figures setup]} { lappend setups [dict get $figures setup] }
    if {[dict exists $figures hold]} { lappend holds [dict get $figures hold] }
  }
  if {![llength $setups] || ![llength $holds]} {
    puts "scan_en: FAULT no figures on $clock"
    set status 1
    continue
  }
  set latest [tcl::mathfunc::min {*}$setups]
  set earliest [expr {-[tcl::mathfunc::min {*}$holds]}]
  set period [expr {[get_property [get_clocks $clock] period]}]
  puts [format "scan_en: window %s %s: may change from %.3f ns to %.3f ns after the ideal edge, setup %.3f ns, hold %.3f ns" \
    $upper $clock [expr {$earliest / 1000.0}] [expr {$latest / 1000.0}] \
    [expr {($period - $latest) / 1000.0}] [expr {$earliest / 1000.0}]]
  if {$latest <= $earliest} {
    puts "scan_en: FAULT the window on $clock is empty"
    set status 1
  }
}

if {$status} {
  puts "scan_en: FAIL $upper"
  exit 1
}
puts "scan_en: PASS $upper"
