# Port slack of the hand-off netlist in sign-off's context

source [file join [file dirname [info script]] check_context_libs.tcl]

# Settings
set tag context_netlist
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "$handoff_dir/emory_ide_$mode.sdc"}]
set label [expr {[info exists ::env(CHECK_LABEL)] && $::env(CHECK_LABEL) ne "" ? $::env(CHECK_LABEL) : "${mode}_$corner"}]
set vts [expr {[info exists ::env(CELL_VTS)] ? $::env(CELL_VTS) : "LVT RVT"}]
file mkdir $out_dir
puts "$tag: $mode mode, [string toupper $corner] corner, netlist from $handoff_dir, constraints $sdc"
puts "$tag: cells of $vts"

# Read the views, the netlist, the constraints and the parasitics
foreach lib [context_libs $corner $vts $out_dir/liberty_$label $tag] {
  read_liberty $lib
}
read_verilog $handoff_dir/emory_ide.v
link_design emory_ide

# Count the budgets from sign-off's own reference registers
# Sign-off picks the register nearest the mean arrival anew at each mode and
# corner, while the hand-off SDC names one register for all of them, so the
# session reads a copy of the SDC with sign-off's registers of this corner.
if {![info exists ::env(CHECK_SIGNOFF_TABLE)] || ![file readable $::env(CHECK_SIGNOFF_TABLE)]} {
  error "$tag: no sign-off timing table in CHECK_SIGNOFF_TABLE"
}
set signoff_pins {}
set signoff [open $::env(CHECK_SIGNOFF_TABLE)]
while {[gets $signoff line] >= 0} {
  if {[string match "reference\t*" $line]} {
    lassign [split $line "\t"] - clock pin
    dict set signoff_pins $clock $pin
  }
}
close $signoff
if {[dict size $signoff_pins] == 0} {
  error "$tag: $::env(CHECK_SIGNOFF_TABLE) names no reference register"
}
set channel [open $sdc]
set text [read $channel]
close $channel
set sdc_pins {}
set swapped 0
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    if {![dict exists $signoff_pins $clock]} {
      error "$tag: sign-off names no reference register for $clock"
    }
    dict set sdc_pins $clock $pin
    set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" \
      "-reference_pin \[get_pins \{[dict get $signoff_pins $clock]\}\]"] $line]
    incr swapped
  }
  lappend lines $line
}
set counted_sdc $out_dir/context_$label.sdc
set channel [open $counted_sdc w]
puts -nonewline $channel [join $lines "\n"]
close $channel
dict for {clock pin} $sdc_pins {
  puts "$tag: $clock budgets counted from sign-off's [dict get $signoff_pins $clock], the SDC names $pin"
}
puts "$tag: $swapped port delays in $counted_sdc"
context_read_sdc $counted_sdc $tag
read_spef $handoff_dir/emory_ide.spef
report_parasitic_annotation

# Time as sign-off does
# Recovery, removal and clock-gating checks are off in the timer by default
# and on in sign-off.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts [format "$tag: worst setup %.2f ps, worst hold %.2f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Find the ports with a port delay
set delayed {}
foreach {line clock rest} [regexp -all -inline -line {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\](.*)$} $text] {
  if {![regexp {\[get_ports \{(\S+)\}\]\s*$} $rest -> port]} {
    error "$tag: cannot read the port of: $line"
  }
  dict set delayed $port $clock
}
puts "$tag: [dict size $delayed] ports carry a port delay"

# Write the reference arrivals, sign-off's registers first
# The SDC's own registers are written for the record of how far they lie from
# sign-off's.
set table $out_dir/netlist_$label.tsv
set channel [open $table w]
foreach {kind pins} [list reference $signoff_pins sdc_reference $sdc_pins] {
  dict for {clock pin} $pins {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    puts $channel [join [list $kind $clock $pin $late $early] "\t"]
    puts [format "$tag: %s %s %s late %.3f ps, early %.3f ps" [string map {_ " "} $kind] $clock $pin $late $early]
  }
}

# Time each port over all its paths
context_port_slacks [context_data_ports] $channel $tag

# Write the figures that the clock latency would give
# A max delay with -ignore_clock_latency from a port drops the clock latency
# to the capture register, which a timing view cannot do, because its setup
# tables count from the block's clock pin. For such a port the worst slack
# over its registers is written again with the early latency from the clock
# port to each register added.
set ignoring {}
foreach {line from} [regexp -all -inline -line {^set_max_delay -ignore_clock_latency\s.*-from (.*)$} \
    [regsub -all {\\\n\s*} $text { }]] {
  foreach name [regexp -all -inline {get_ports \{\S+\}} $from] {
    dict set ignoring [string range $name 11 end-1] 1
  }
}
foreach name [dict keys $ignoring] {

  # Read the paths before asking for arrivals, which end the path objects
  set ends {}
  foreach path [sta::find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 10000 \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [[get_property $path endpoint] instance]] [expr {1e12 * [$path slack]}]
  }
  set worst {}
  foreach {register slack} $ends {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq ""} {
      error "$tag: $name reaches $register, which has no CLK pin"
    }
    set clock_port [lindex [[lindex [get_property $clock_pin clocks] 0] sources] 0]
    set latency [expr {[get_property $clock_pin arrival_min_rise] - [get_property $clock_port arrival_min_rise]}]
    set counted [expr {$slack + $latency}]
    if {$worst eq "" || $counted < [lindex $worst 0]} {
      set worst [list $counted [get_full_name $clock_pin] $latency]
    }
  }
  if {$worst eq ""} continue
  lassign $worst counted clock_pin latency
  puts $channel [join [list latency $name $clock_pin $latency $counted] "\t"]
  puts [format "$tag: %s with the clock latency counted %.3f ps, at %s, early latency %.3f ps" \
    $name $counted $clock_pin $latency]
}
puts $channel done
close $channel
puts "$tag: wrote $table"
context_port_details $out_dir/netlist_$label.paths $tag
