# emory_ide synthesis

# Take the netlist, the SDC and the RTL files from the command line
lassign $argv netlist sdc
set sources [lrange $argv 2 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set libs $platform/lib/NLDM

# Take the file list from design.json
if {![llength $sources]} {
  if {![file exists design.json]} {
    error "no RTL files given and no design.json"
  }
  set channel [open design.json]
  set text [read $channel]
  close $channel
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted]} {
    error "design.json has no files list"
  }
  set sources [regexp -all -inline {[^",\s]+} $quoted]
}
puts "synth: [llength $sources] RTL files"

# Read SS Liberty of the grade's Vts, and the SRAM views last
set vts [expr {[info exists ::env(CELL_VTS)] ? $::env(CELL_VTS) : "LVT RVT"}]
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_128x64.lib

# Bar cells without a scan twin, and the kit's weak and placeholder cells
# Flops map to DFFHQNx1 because the layout swaps exactly that cell for SDFHx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL*}

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top emory_ide {*}$sources

# Read constraints
read_sdc -read_dir /opt/signoff $sdc

# Add setup margin on core_clk for synthesis only
# Against the bare clock synthesis stops a few ps past its own estimate and
# trades the rest for area, which placement and the 5% derate then overrun.
# The margin must stay within reach of the paths outside the lanes. The
# GHASH digit chain misses at 60 ps and the key expansion at 180 ps, and
# synthesis then relaxes the whole clock (FLOW-042), lanes included.
# Sign-off keeps the SDC's 35 ps.
set core_margin [expr {[info exists ::env(SYNTH_CORE_MARGIN)] ? $::env(SYNTH_CORE_MARGIN) : 30}]
set_clock_uncertainty -setup [expr {35 + $core_margin}] [get_clocks core_clk]

# Relieve the groups that a grade's period puts out of reach
# Each pair names the endpoints (ports, else registers) and the time they get
# beyond the period, so that no group misses the clock by enough to relax it
# whole, lanes included.
if {[info exists ::env(SYNTH_RELIEF)]} {
  foreach {pattern relief} $::env(SYNTH_RELIEF) {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set ends [get_ports -quiet $pattern -filter "direction == output"]
    if {![llength $inputs] && ![llength $ends]} {
      set ends [get_cells -hierarchical -quiet $pattern]
    }
    if {![llength $inputs] && ![llength $ends]} {
      error "synth: relief pattern $pattern names nothing"
    }
    if {[llength $inputs]} {
      set_path_margin [expr {-$relief}] -from $inputs
    }
    if {[llength $ends]} {
      set_path_margin [expr {-$relief}] -to $ends
    }
    puts "synth: $relief ps of relief to [expr {[llength $inputs] + [llength $ends]}] ports or ends of $pattern"
  }
}

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Clock gates from register enables, for the low-power grade
# SYNTH_CLOCK_GATE_CELL names the kit's gate; unset, nothing is gated and the
# netlist is that of the grades without it. The bounds on the bits behind one
# gate and the registers that keep their multiplexers come from the grade's
# settings. No gate goes behind the gates that the RTL places.
set gating [expr {[info exists ::env(SYNTH_CLOCK_GATE_CELL)] && $::env(SYNTH_CLOCK_GATE_CELL) ne ""}]
if {$gating} {
  lassign [expr {[info exists ::env(SYNTH_CLOCK_GATE_BITS)] ? $::env(SYNTH_CLOCK_GATE_BITS) : "0 0"}] min_bits max_bits
  set gating_args [list -cells $::env(SYNTH_CLOCK_GATE_CELL) -min_bits $min_bits -max_bits $max_bits -not_behind_gates]
  if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)] && [llength $::env(SYNTH_CLOCK_GATE_EXCEPT)]} {
    lappend gating_args -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
  }
  set_clock_gating {*}$gating_args
  puts "synth: clock gating $gating_args"
}

# Synthesize
set_thread_count $threads
set stages [file rootname $netlist]_stages
file delete -force $stages
synthesize -stages $stages
report_results
report_cell_usage > [file rootname $netlist].cells.rpt
report_checks -path_count 20 > [file rootname $netlist].timing.rpt

# Write the netlist, and with clock gates the hints for the equivalence
# proof and the register record that names the gate before each register
write_netlist $netlist
if {$gating} {
  set hints [file rootname $netlist]_hints
  file delete -force $hints
  write_hints $hints
  write_register_record -flat [file rootname $netlist].registers.tsv
}
puts "synth: wrote $netlist"
