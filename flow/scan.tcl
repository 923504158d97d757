# emory_ide scan insertion

# Follow a clock pin back to its port, through clock gates and buffers
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next ""
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
        set next $pin
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_is_sync_stage {name} {
  foreach pattern $::sync_first_stage_pattern {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap plain flops for scan flops
# The swap and the stitching work on the database, because the router has no
# scan commands. SDFH has only QN, so every chain inverts at each stage.
# Flops with an asynchronous clear have no scan twin and stay as they are,
# and so do the synchronizers' first stages.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "${::scan_source_cell}_*" $master]} continue
    set name [$inst getName]
    if {[scan_is_sync_stage $name]} {
      incr kept
      continue
    }
    set twin [$db findMaster [string map [list $::scan_source_cell $::scan_cell] $master]]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $master"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped to $::scan_cell, $kept synchronizer stages left out"
}

# Give the clock gates from synthesis scan_en as their test enable
# Synthesis ties their SE low, which would leave the registers behind them
# unclocked in shift. The RTL's own gates already take scan_en.
proc scan_gates {} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set tied 0
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old eq $scan_en} continue
    $pin disconnect
    if {$old ne "NULL"} {
      scan_drop_dangling $old
    }
    $pin connect $scan_en
    incr tied
  }
  if {$tied} {
    puts "scan: $tied clock gates take scan_en as test enable"
  }
}

# Stitch the chains by location
# core_clk flops are cut into vertical strips, one chain each, and every strip
# is walked in bands from south to north. fab_clk flops form one chain.
proc scan_stitch {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core {}
  set fab {}
  foreach inst [$block getInsts] {
    if {![string match "${::scan_family}_*" [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    set location [$inst getLocation]
    set entry [list $inst {*}$location]
    switch -- $root {
      core_clk { lappend core $entry }
      fab_clk { lappend fab $entry }
      default { error "scan: [$inst getName] is clocked from '$root'" }
    }
  }

  # Cut core_clk flops into strips of equal count
  set strips [expr {$::scan_chains - 1}]
  set core [lsort -integer -index 1 $core]
  set per_strip [expr {int(ceil([llength $core] / double($strips)))}]
  set chains {}
  for {set index 0} {$index < $strips} {incr index} {
    lappend chains [lrange $core [expr {$index * $per_strip}] [expr {($index + 1) * $per_strip - 1}]]
  }
  set chains [linsert $chains $::scan_fab_chain $fab]

  # Walk each chain in bands of 5 um, turning at each band
  set band [expr {5 * $dbu}]
  set ordered {}
  foreach chain $chains {
    set rows {}
    foreach entry $chain {
      dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
    }
    set walk {}
    set turn 0
    foreach key [lsort -integer [dict keys $rows]] {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend walk {*}$row
      set turn [expr {!$turn}]
    }
    lappend ordered $walk
  }

  # Connect scan_in, SI to QN along the chain, and scan_out
  set channel [open $report w]
  set index 0
  foreach walk $ordered {
    set clock [expr {$index == $::scan_fab_chain ? "fab_clk" : "core_clk"}]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $net
    }
    puts $channel "chain $index $clock [llength $walk]"
    foreach entry $walk {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $qn connect $net
      }
      puts $channel "  [$flop getName]"
    }

    # Take scan_out off its tie and onto the chain's last QN
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      scan_drop_dangling $old
    }
    $out_port connect $net
    puts "scan: chain $index on $clock, [llength $walk] flops"
    incr index
  }
  close $channel
}

# Remove a net that lost its last load, and the tie or buffer behind it
proc scan_drop_dangling {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set upstream "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set upstream [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}
