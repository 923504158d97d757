# emory_ide core_clk arrival by branch

source flow/settings.tcl

# The check recipe passes the layout in CHECK_DB
if {[info exists ::env(CLOCK_DEF)]} {
  set def_file $::env(CLOCK_DEF)
} elseif {[info exists ::env(CHECK_DB)]} {
  set def_file $::env(CHECK_DB)
} else {
  set def_file $flow_dir/final.def
}
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set tsv_file [expr {[info exists ::env(CLOCK_TSV)] ? $::env(CLOCK_TSV) : ""}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set clock_name core_clk
set gate_pattern {ICGx*_ASAP7_75t_*}
set hand_gate_pattern {*.u_icg}

# Stop on missing inputs before the views are read
foreach {kind file} [list layout $def_file constraints $func_sdc] {
  if {![file readable $file]} {
    error "clock_report: cannot read the $kind $file"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  error "clock_report: cannot read the parasitics $spef_file"
}

# Collect the summary lines for the report file
set summary {}
proc say {line} {
  puts $line
  lappend ::summary $line
}

# Read the views of the corner, slow by default
# SLVT views are read in every grade, so that a layout with SLVT cells reads
# whatever CELL_VTS the caller exported.
set corner [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "ss"}]
if {$corner ni {ss ff}} {
  error "clock_report: CLOCK_CORNER is '$corner', not ss or ff"
}
set corner_label [string toupper $corner]
read_lef $tech_lef
set lefs [concat $cell_lefs $macro_lefs]
set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
if {"SLVT" ni $vts} {
  lappend lefs $slvt_lef
  if {$corner eq "ss"} {
    lappend libs {*}$slvt_slow_libs
  } else {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_FF_nldm_2\[12\]*.lib.gz]
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
  }
}
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}

# Read the layout
if {[catch {read_def $def_file} message]} {
  error "clock_report: $def_file did not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "clock_report: $def_file holds no placed design"
}
say "clock: layout $def_file, [llength [$block getInsts]] instances"

# Read the parasitics
# A SPEF of another layout reads with warnings alone, so every net, pin or
# node that the layout lacks is counted and stops the report.
if {$spef_file ne ""} {
  sta::redirect_string_begin
  set failed [catch {read_spef $spef_file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "clock_report: $spef_file did not read: $message"
  }
  set strangers [regexp -all -inline -line {^.*(?:there is no net|has no pin|has no node).*$} $text]
  if {[llength $strangers]} {
    error "clock_report: $spef_file does not fit $def_file, [llength $strangers] of its nets, pins or nodes are missing, such as: [lindex $strangers 0]"
  }
  set parasitics "extracted, from $spef_file"
}

# Read the constraints with a built tree
set ::clock_tree_built 1
read_sdc_checked $func_sdc
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  error "clock_report: $func_sdc defines no $clock_name"
}
say [format "clock: %s period %.0f ps, constraints %s" $clock_name \
  [expr {1e12 * [$clock period]}] $func_sdc]

# Estimate the parasitics where no SPEF is given
# Clock wires are priced on the layer that carries them, as the clock tree stage does.
if {$spef_file eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
say "clock: parasitics $parasitics"

# Sort the register clock pins
# A spare flop has its clock pin tied low or left open, and is left out.
# Every other register must see a clock.
set rise_time [$clock time rise]
set tree_cells [dict create]
set behind_gates [dict create]
set spares 0
set other_clocks 0
set unclocked {}
set sinks {}
set drivers {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set vertex [lindex [$pin vertices] 0]
  if {[string match "${spare_prefix}_*" [$inst getName]]
      && ([$pin net] eq "NULL" || [sta::pin_sim_logic_value $pin] in {0 1})} {
    incr spares
    continue
  }

  # Take the early and late arrivals of core_clk's rising edge
  set early ""
  set late ""
  set late_path ""
  set seen 0
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      incr seen
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name mode]} continue
      if {$name ne $clock_name} continue
      if {$mode ne "prop"} {
        error "clock_report: $clock_name reaches [get_full_name $pin] as an ideal clock"
      }
      set time [expr {1e12 * ([$path arrival] - $rise_time)}]
      if {$side eq "min" && ($early eq "" || $time < $early)} {
        set early $time
      }
      if {$side eq "max" && ($late eq "" || $time > $late)} {
        set late $time
        set late_path $path
      }
    }
    $paths finish
  }
  if {$late_path eq ""} {
    if {$seen} {
      incr other_clocks
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  if {$early eq ""} {
    set early $late
  }

  # Find the gates on the way from the port
  # The path lists its pins from the sink back to the port, so the first gate
  # output met is the gate nearest the sink.
  set gates {}
  set buffers {}
  foreach step [$late_path pins] {
    if {[$step is_top_level_port]} {
      if {[get_full_name $step] ne $clock_name} {
        error "clock_report: [get_full_name $pin] is clocked from port [get_full_name $step]"
      }
      dict set drivers $clock_name 1
      continue
    }
    set cell [sta::sta_to_db_inst [$step instance]]
    if {[$step is_driver]} {
      dict set drivers [get_full_name $step] 1
    }
    if {[string match $gate_pattern [[$cell getMaster] getName]] && [$step port_name] eq "GCLK"} {
      lappend gates [get_full_name [$step instance]]
      set kind [expr {[string match $hand_gate_pattern [get_full_name [$step instance]]] ? "hand" : "inserted"}]
      foreach buffer $buffers {
        if {![dict exists $behind_gates $buffer]} {
          dict set behind_gates $buffer $kind
        }
      }
      set buffers {}
    } elseif {[$step is_driver] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      set name [$cell getName]
      dict set tree_cells $name 1
      lappend buffers $name
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set class sram
  } elseif {[llength $gates]} {
    set class gated
  } else {
    set class free
  }
  set gate [expr {[llength $gates] ? [lindex $gates 0] : "-"}]
  lappend sinks [list [get_full_name $pin] $class $gate [expr {($early + $late) / 2}] $early $late [llength $gates]]
}

# Stop on unclocked registers and an empty tree
if {[llength $unclocked]} {
  foreach name [lrange $unclocked 0 9] {
    puts "clock: unclocked $name"
  }
  error "clock_report: [llength $unclocked] register clock pins see no clock"
}
if {![llength $sinks]} {
  error "clock_report: $clock_name reaches no register or SRAM clock pin"
}
say "clock: [llength $sinks] sinks on $clock_name, $other_clocks register clock pins on other clocks, $spares spare flops left out"

# Count the tree's buffers and inverters, and those behind a gate
set gate_cells [dict create]
foreach sink $sinks {
  if {[lindex $sink 2] ne "-"} {
    dict set gate_cells [lindex $sink 2] 1
  }
}
set behind [dict create hand 0 inserted 0]
dict for {buffer kind} $behind_gates {
  dict incr behind $kind
}
say [format "clock: tree cells %d buffers and inverters, %d behind inserted gates, %d behind the RTL's gates; %d gates drive sinks" \
  [dict size $tree_cells] [dict get $behind inserted] [dict get $behind hand] [dict size $gate_cells]]

# Stop on tree nets that the SPEF left out
if {$spef_file ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[string match " *" $line] && [dict exists $drivers $name]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "clock_report: [llength $bare] of [dict size $drivers] clock tree drivers have no parasitics in $spef_file, such as [lindex $bare 0]"
  }
  say "clock: parasitics on all [dict size $drivers] clock tree drivers"
}

# Print one group of sinks
proc group_line {label times} {
  if {![llength $times]} {
    say [format "clock: %-20s %6d" $label 0]
    return ""
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "clock: %-20s %6d %7.1f %7.1f %7.1f %7.1f" $label [llength $times] $low $mean $high [expr {$high - $low}]]
  return $mean
}

# Group the arrivals
set groups [dict create registers {} free {} gated {} hand {} inserted {} sram {}]
set by_gate [dict create]
set nested 0
foreach sink $sinks {
  lassign $sink name class gate arrival early late count
  dict lappend groups $class $arrival
  if {$class ne "sram"} {
    dict lappend groups registers $arrival
  }
  if {$class ne "gated"} continue
  dict lappend groups [expr {[string match $hand_gate_pattern $gate] ? "hand" : "inserted"}] $arrival
  dict lappend by_gate $gate $arrival
  if {$count > 1} {
    incr nested
  }
}

# Print the table
say "clock: arrival at $corner_label from the port, midway between early and late, in ps"
say [format "clock: %-20s %6s %7s %7s %7s %7s" sinks count min mean max skew]
set means [dict create]
foreach {key label} {registers "all registers" free "free registers" gated "gated registers" \
    hand "  hand-placed gates" inserted "  inserted gates" sram "SRAMs"} {
  dict set means $key [group_line $label [dict get $groups $key]]
}
if {$nested} {
  say "clock: $nested sinks sit behind more than one gate, named by the nearest"
}

# Print the spread of the gated means from the free mean
set free_mean [dict get $means free]
if {$free_mean eq ""} {
  say "clock: no free registers, so no spread"
} else {
  foreach {key label} {gated "gated" hand "hand-placed gates" inserted "inserted gates" sram "SRAMs"} {
    if {[dict get $means $key] ne ""} {
      say [format "clock: spread %-20s %+7.1f ps from the free mean" $label [expr {[dict get $means $key] - $free_mean}]]
    }
  }
}

# The port registers against the register from which the port budgets count
# The constraints name that register at this corner in core_outside. Port
# registers are those that capture from an rx_ or pt_ input within the cycle.
if {![info exists ::core_outside] || [set ref_at [lsearch -exact $::core_outside -reference_pin]] < 0} {
  error "clock_report: the constraints give the port budgets no reference register"
}
set ref_name [get_full_name [lindex $::core_outside [expr {$ref_at + 1}]]]
set ref_time ""
foreach sink $sinks {
  if {[lindex $sink 0] eq $ref_name} {
    set ref_time [lindex $sink 3]
  }
}
if {$ref_time eq ""} {
  error "clock_report: the budgets' reference $ref_name is no sink of $clock_name"
}
say [format "clock: budgets' reference %s at %.1f ps, %+.1f ps from the mean of all registers" $ref_name $ref_time \
  [expr {$ref_time - [dict get $means registers]}]]
set port_regs [dict create]
foreach pin [get_fanout -from [get_ports {rx_* pt_*} -filter "direction == input"] -endpoints_only] {
  set inst [$pin instance]
  if {$inst eq "NULL"} continue
  set cell [sta::sta_to_db_inst $inst]
  if {![regexp {^(SDF|DFF|ASYNC)} [[$cell getMaster] getName]]} continue
  dict set port_regs "[get_full_name $inst]/CLK" 1
}
set port_times {}
set port_late 0
foreach sink $sinks {
  if {![dict exists $port_regs [lindex $sink 0]]} continue
  lappend port_times [lindex $sink 3]
  if {[lindex $sink 3] > $ref_time} {
    incr port_late
  }
}
if {![llength $port_times]} {
  error "clock_report: no register captures from an rx_ or pt_ input"
}
group_line "port registers" $port_times
say [format "clock: port registers, latest %+.1f ps from the budgets' reference, %d of %d later than it" \
  [expr {[tcl::mathfunc::max {*}$port_times] - $ref_time}] $port_late [llength $port_times]]

# Rank the gates by the offset of their sinks from the free mean
if {[dict size $by_gate] && $free_mean ne ""} {
  set ranked {}
  dict for {gate times} $by_gate {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$mean - $free_mean}]
    lappend ranked [list $gate [llength $times] $mean $offset \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [expr {abs($offset)}]]
  }
  set ranked [lsort -real -decreasing -index 5 [lsort -index 0 $ranked]]
  set within [llength [lmap row $ranked {expr {[lindex $row 5] <= 5.0 ? 1 : [continue]}}]]
  set offsets [lmap row $ranked {lindex $row 3}]
  say [format "clock: %d of %d gates' sinks within 5 ps of the free mean, offsets %+.1f to %+.1f ps" \
    $within [llength $ranked] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  say "clock: [dict size $by_gate] gates, the [expr {min(10, [dict size $by_gate])}] furthest from the free mean"
  say [format "clock: %-48s %-8s %6s %7s %7s %7s" gate kind sinks mean offset skew]
  foreach row [lrange $ranked 0 9] {
    lassign $row gate count mean offset spread
    set kind [expr {[string match $hand_gate_pattern $gate] ? "hand" : "inserted"}]
    say [format "clock: %-48s %-8s %6d %7.1f %+7.1f %7.1f" $gate $kind $count $mean $offset $spread]
  }
}

# Write every sink
if {$tsv_file ne ""} {
  file mkdir [file dirname $tsv_file]
  set channel [open $tsv_file w]
  puts $channel [join {pin class gate arrival_ps early_ps late_ps} "\t"]
  foreach sink [lsort -index 0 $sinks] {
    lassign $sink name class gate arrival early late
    puts $channel [join [list $name $class $gate [format %.2f $arrival] [format %.2f $early] [format %.2f $late]] "\t"]
  }
  close $channel
  say "clock: [llength $sinks] sinks written to $tsv_file"
}

say "clock_report: done, [llength $sinks] sinks of $clock_name"
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $summary "\n"]
  close $channel
}
