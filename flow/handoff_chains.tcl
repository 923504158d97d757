# emory_ide scan chain view

source flow/settings.tcl

# Check the inputs
set started [clock seconds]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set routed_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$flow_dir/final.odb"}]
set listing $flow_dir/scan_chains.txt
foreach path [list $routed_db $listing] {
  if {![file readable $path]} {
    error "chains: cannot read $path"
  }
}

# Read the routed layout and the cells' views
read_db $routed_db
foreach lib $slow_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
puts "chains: [llength [$block getInsts]] instances in $routed_db, cells of $vts"

# Sort a master into scan flop, buffer, inverter, clock gate or other
# SDFH has QN alone, so each scan stage inverts. A scan master with a Q pin
# would break that count and is refused.
set roles [dict create]
proc cell_role {master} {
  set name [$master getName]
  if {[dict exists $::roles $name]} {
    return [dict get $::roles $name]
  }
  set cell [get_lib_cells -quiet */$name]
  if {[string match $::scan_family $name]} {
    if {[$master findMTerm QN] eq "NULL" || [$master findMTerm Q] ne "NULL" || [$master findMTerm SI] eq "NULL"} {
      error "chains: scan cell $name does not have SI and QN alone"
    }
    set role scan
  } elseif {[llength $cell] != 1} {
    error "chains: $name has [llength $cell] timing views among the cells of $::vts"
  } elseif {[get_property $cell is_buffer]} {
    set role buffer
  } elseif {[get_property $cell is_inverter]} {
    set role inverter
  } elseif {[get_property $cell is_clock_gate]} {
    set role gate
  } else {
    set role other
  }
  dict set ::roles $name $role
  return $role
}

# Drop the database's escapes before brackets, as the netlist writes names
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc signal_pin {inst output} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# Follow a clock pin back to its port through buffers, inverters and clock gates
# Returns the port and its inversion, or an empty port and the reason. Each
# net passed keeps its port and inversion for the next flop.
set net_clocks [dict create]
proc clock_port {iterm} {
  set net [$iterm getNet]
  set passed {}
  set port ""
  set parity 0
  set reason ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      set reason "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
      break
    }
    set key [$net getName]
    if {[dict exists $::net_clocks $key]} {
      lassign [dict get $::net_clocks $key] port rest
      set parity [expr {$parity ^ $rest}]
      break
    }
    lappend passed $key $parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set drivers [lsearch -all -inline -not [lmap pin [$net getITerms] {
      expr {[$pin isOutputSignal] ? $pin : ""}
    }] ""]
    if {[llength $drivers] != 1} {
      set reason "net $key has [llength $drivers] drivers"
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    switch -- [cell_role [$inst getMaster]] {
      buffer {
        set iterm [lindex [signal_pin $inst 0] 0]
      }
      inverter {
        set iterm [lindex [signal_pin $inst 0] 0]
        set parity [expr {$parity ^ 1}]
      }
      gate {
        set iterm [$inst findITerm CLK]
      }
      default {
        set reason "net $key is driven by [$inst getName] ($master)"
        break
      }
    }
    set net [$iterm getNet]
  }
  if {$port eq "" && $reason eq ""} {
    set reason "no port within 64 cells"
  }
  if {$port ne ""} {
    foreach {key before} $passed {
      dict set ::net_clocks $key [list $port [expr {$parity ^ $before}]]
    }
  }
  return [list $port $parity $reason]
}

# Find the scan inputs and scan_out ports a net reaches through buffers and inverters
# Each end comes with the inversion and the number of cells on the way.
proc hop_ends {net} {
  set ends {}
  set pending [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity cells
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend ends [list port [$bterm getName] $parity $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch -- [cell_role [$inst getMaster]] {
        scan {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend ends [list $inst SI $parity $cells]
          }
        }
        buffer - inverter {
          set inverts [expr {[cell_role [$inst getMaster]] eq "inverter"}]
          foreach output [signal_pin $inst 1] {
            set next [$output getNet]
            if {$next ne "NULL"} {
              lappend pending [list $next [expr {$parity ^ $inverts}] [expr {$cells + 1}]]
            }
          }
        }
      }
    }
  }
  return $ends
}

# Trace each chain from scan_in to scan_out
set problems {}
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend problems "chain $index: no net on scan_in\[$index\]"
    continue
  }
  set net [$in_port getNet]
  set parity 0
  set hop_cells 0
  set flops {}
  set visited [dict create]
  set ending ""
  while {1} {
    set where [expr {[llength $flops] ? [plain_name [lindex $flops end 0]] : "scan_in\[$index\]"}]
    set ends [hop_ends $net]
    if {[llength $ends] == 0} {
      lappend problems "chain $index: dead end after $where"
      break
    }
    if {[llength $ends] > 1} {
      set targets [lmap end [lrange $ends 0 3] {
        expr {[lindex $end 0] eq "port" ? [lindex $end 1] : "[plain_name [[lindex $end 0] getName]]/SI"}
      }]
      lappend problems "chain $index: fork after $where into [llength $ends] ends: [join $targets {, }]"
      break
    }
    lassign [lindex $ends 0] target pin hop_parity cells
    incr hop_cells $cells
    set parity [expr {$parity ^ $hop_parity}]
    if {$target eq "port"} {
      if {$pin ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends at $pin"
      }
      set ending [list $pin $parity]
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      lappend problems "chain $index: loop back to [plain_name $name] after $where"
      break
    }
    dict set visited $name 1
    lassign [clock_port [$target findITerm CLK]] clock clock_parity reason
    if {$clock eq ""} {
      lappend problems "chain $index: cannot name the clock of [plain_name $name], [plain_name $reason]"
      break
    }
    if {$clock_parity} {
      lappend problems "chain $index: [plain_name $name] is clocked by inverted $clock"
    }

    # Count the flop's own QN stage
    set parity [expr {$parity ^ 1}]
    lappend flops [list $name $clock $parity]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $index: dead end at the QN of [plain_name $name]"
      break
    }
  }
  set clocks [lsort -unique [lmap flop $flops {lindex $flop 1}]]
  puts "chains: chain $index, [llength $flops] flops on $clocks, $hop_cells cells on hops,\
    [expr {$ending eq "" ? "not traced to scan_out" : "inversion [lindex $ending 1] at [lindex $ending 0]"}]"
  lappend chains [list $index $clocks $flops $ending]
}

# Compare with the order from stitching
set channel [open $listing]
set listed {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
    lappend listed [list $index $clock $count {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $listed]} {
    lset listed end 3 [concat [lindex $listed end 3] [list $name]]
  } elseif {[string trim $line] ne ""} {
    error "chains: unparsed line in $listing: $line"
  }
}
close $channel
if {[llength $listed] != [llength $chains]} {
  lappend problems "$listing lists [llength $listed] chains, the layout has [llength $chains]"
}
foreach chain $chains entry $listed {
  if {$chain eq "" || $entry eq ""} continue
  lassign $chain index clocks flops
  lassign $entry listed_index listed_clock count names
  if {$listed_index != $index || $listed_clock ne $clocks || $count != [llength $flops]} {
    lappend problems "chain $index: $listing gives chain $listed_index on $listed_clock with $count flops,\
      the layout $clocks with [llength $flops]"
  }
  set differences 0
  set first 0
  set position 0
  foreach flop $flops name $names {
    incr position
    if {[lindex $flop 0] ne $name} {
      incr differences
      if {!$first} {
        set first $position
      }
    }
  }
  if {$differences} {
    lappend problems "chain $index: $differences positions differ from $listing, the first at position $first"
  }
}
puts "chains: order compared with $listing"

# Stop on any fault before writing
foreach problem $problems {
  puts "chains: $problem"
}
if {[llength $problems]} {
  error "chains: [llength $problems] [expr {[llength $problems] > 1 ? "faults" : "fault"}], no view written"
}

# Write the view
file mkdir $handoff_dir
set view $handoff_dir/emory_ide_chains.txt
set channel [open $view.new w]
puts $channel "# emory_ide scan chains, written by flow/handoff_chains.tcl from $routed_db"
puts $channel "# Inversion 1 means that the flop's QN, or scan_out, holds the complement of the bit shifted in at scan_in."
foreach chain $chains {
  lassign $chain index clocks flops ending
  puts $channel ""
  puts $channel "chain $index scan_in\[$index\] $clocks length [llength $flops]"
  puts $channel "# position  instance  clock  inversion"
  set position 0
  foreach flop $flops {
    lassign $flop name clock parity
    puts $channel [format "%6d  %s  %s  %d" [incr position] [plain_name $name] $clock $parity]
  }
  puts $channel "[lindex $ending 0] inversion [lindex $ending 1]"
}
close $channel
file rename -force $view.new $view
puts "chains: wrote $view in [expr {[clock seconds] - $started}] s"
