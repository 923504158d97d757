# Shared procedures of the context checks

# Mend the clock gates in a SEQ view
# The gate's falling CLK to GCLK arc carries when "(ENA) + (!ENA * SE)". With
# scan_en held at 1 the timer finds it true and disables the unconditional arc
# beside it, the only rising one, so every register behind a gate loses its
# clock in shift. Sign-off times with copies that drop the condition.
proc context_mended_view {lib copy_dir tag} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set count [regsub -all $pattern $text {\1} text]
  if {$count == 0} {
    puts "$tag: [file tail $lib] has no clock gate arc to mend"
    return $lib
  }
  set copy $copy_dir/[file tail $lib]
  file mkdir $copy_dir
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "$tag: [file tail $lib] read with $count clock gate arcs mended"
  return $copy
}

# List the cell views of a corner, the SEQ views mended, and the SRAM views
# FF keeps to the 2021 and 2022 releases, as the layout does, because the
# kit ships a second FF view of one group.
proc context_libs {corner vts copy_dir tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set upper [string toupper $corner]
  set release [expr {$corner eq "ff" ? "2\[12\]*" : "2*"}]
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${upper}_nldm_$release.lib*]
      if {[llength $found] != 1} {
        error "$tag: expected one $group $vt $upper view, found [llength $found]"
      }
      lappend libs {*}$found
    }
    lappend libs [context_mended_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib $copy_dir $tag]
  }
  lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
  return $libs
}

# Find the kit view that holds the driving cell
proc context_driver_lib {corner tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set upper [string toupper $corner]
  set release [expr {$corner eq "ff" ? "2\[12\]*" : "2*"}]
  set found [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_RVT_${upper}_nldm_$release.lib*]
  if {[llength $found] != 1} {
    error "$tag: expected one INVBUF RVT $upper view, found [llength $found]"
  }
  return [lindex $found 0]
}

# Read an SDC and stop on lines that match nothing
# The netlist has no supply ports, so loads on VDD and VSS are the only lines
# allowed to match nothing.
proc context_read_sdc {sdc tag} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$tag: $sdc stopped: $message"
  }
  set unmatched [lsearch -all -inline -regexp [split $log "\n"] {not found|does nothing}]
  set supply [lsearch -all -inline -regexp $unmatched {port '(VDD|VSS)' not found}]
  puts "$tag: [llength $unmatched] SDC lines matched nothing, [llength $supply] of them loads on supply ports"
  if {[llength $unmatched] != [llength $supply]} {
    error "$tag: $sdc has [expr {[llength $unmatched] - [llength $supply]}] other lines that match nothing"
  }
}

# List every port but the clock sources
# Ports without a port delay are timed too, because sign-off also times paths
# that exceptions start at a port, such as the reset inputs.
proc context_data_ports {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      dict set sources [get_full_name $pin] 1
    }
  }
  set ports {}
  foreach port [get_ports *] {
    if {![dict exists $sources [get_full_name $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

# Write the worst setup and hold path of each port
# A path from an input is searched over every endpoint, and one to an output
# over every start point, so a port's figure never hides behind another
# port's path at a shared endpoint.
proc context_port_slacks {ports channel tag} {
  set count 0
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set keys [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side word} {max setup min hold} {
      set path [lindex [sta::find_timing_paths $keys $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0]
      if {$path eq "" || [$path is_unconstrained]} {
        puts $channel [join [list port $direction $name $word none] "\t"]
        continue
      }
      set slack [expr {1e12 * [$path slack]}]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set edge [expr {[$path end_transition] eq "^" ? "rise" : "fall"}]
      puts $channel [join [list port $direction $name $word [format %.3f $slack] $end $start $edge] "\t"]
    }
    if {[incr count] % 200 == 0} {
      puts "$tag: $count of [llength $ports] ports timed"
    }
  }
  puts "$tag: $count ports timed"
}

# Report the full paths of the ports named in CHECK_DETAIL
# Each entry is a port and a side, as in "rx_data[5]:hold".
proc context_port_details {file tag} {
  if {![info exists ::env(CHECK_DETAIL)] || [string trim $::env(CHECK_DETAIL)] eq ""} {
    return
  }
  set channel [open $file w]
  foreach entry $::env(CHECK_DETAIL) {
    lassign [split $entry :] name word
    set side [expr {$word eq "hold" ? "min" : "max"}]
    set port [get_ports $name]
    set keys [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    puts $channel "== $name $word"
    sta::redirect_string_begin
    report_checks $keys $port -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 3
    puts -nonewline $channel [sta::redirect_string_end]
  }
  close $channel
  puts "$tag: wrote path details of [llength $::env(CHECK_DETAIL)] ports in $file"
}
