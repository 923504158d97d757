# Port timing of the hand-off netlist, as a timing view states it

# Settings
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set undriven_sdc $::env(CHECK_SDC)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set upper [string toupper $corner]
puts "ports: $upper corner, netlist and parasitics from $handoff_dir, constraints $undriven_sdc"

# Take the timer settings that the views were written with
if {[info exists ::env(HANDOFF_TIMER_HOOKS)] && $::env(HANDOFF_TIMER_HOOKS) ne ""} {
  source $::env(HANDOFF_TIMER_HOOKS)
  puts "ports: timer settings from $::env(HANDOFF_TIMER_HOOKS)"
}

# Read the kit's cells of this corner and the SRAM views
set release [expr {$corner eq "ff" ? "2\[12\]*" : "2*"}]
set vts [expr {[info exists ::env(CELL_VTS)] ? $::env(CELL_VTS) : "LVT RVT"}]
puts "ports: cells of $vts"
set libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${upper}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      error "ports: expected one $group $vt $upper view, found [llength $found]"
    }
    lappend libs {*}$found
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
foreach lib $libs {
  read_liberty $lib
}

# Read the netlist, the functional constraints without drivers, and the parasitics
read_verilog $handoff_dir/emory_ide.v
link_design emory_ide
read_sdc $undriven_sdc
read_spef $handoff_dir/emory_ide.spef

# Count every port delay from the clock edge at the block's pin
# A timing view states its checks and delays against the clock pin, so the
# budgets, which refer to a register inside, are replaced by zero delays on
# the same clocks.
set channel [open $undriven_sdc]
set text [read $channel]
close $channel
set clock_of {}
foreach {line kind clock port} [regexp -all -inline -line \
    {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $text] {
  dict set clock_of $port $clock
}
puts "ports: [dict size $clock_of] ports carry a port delay"
dict for {name clock} $clock_of {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Report each port's requirement at its pin
# An input's setup is the period less the uncertainty and its slack, its
# hold the negative of slack and uncertainty. An output's latest delay is the
# period less the uncertainty and slack, its earliest the hold slack plus the
# uncertainty.
set uncertainty {}
foreach {line side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $text] {
  dict set uncertainty $clock $side $value
}
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [expr {1e12 * [$clock period]}]
}
foreach pass {input output} {
  # Take the derates off before the outputs
  # The timing view carries the SDC's derates in its setup and hold checks
  # but not in its clock-to-output arcs, so the outputs are timed without.
  if {$pass eq "output"} {
    unset_timing_derate
    puts "ports: derates off, outputs next"
  }
  dict for {name clock} $clock_of {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ne $pass} continue
    set keys [expr {$direction eq "input" ? {-from} : {-to}}]
    foreach side {max min} {
      set path [lindex [sta::find_timing_paths {*}$keys $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        puts "ports: $corner $direction $name $side none"
        continue
      }
      set slack [expr {1e12 * [$path slack]}]
      set setup_margin [expr {[dict get $periods $clock] - [dict get $uncertainty $clock setup]}]
      set hold_margin [dict get $uncertainty $clock hold]
      if {$direction eq "input"} {
        set value [expr {$side eq "max" ? $setup_margin - $slack : -$hold_margin - $slack}]
      } else {
        set value [expr {$side eq "max" ? $setup_margin - $slack : $slack + $hold_margin}]
      }
      puts [format "ports: %s %s %s %s %.2f" $corner $direction $name $side $value]
    }
  }
}
puts "ports: done"
