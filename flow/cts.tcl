# emory_ide clock tree

source flow/settings.tcl

# Read views at both corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# TT joins them where the grade bounds its gates' clock edges
if {$cts_gate_slew eq ""} {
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
# The placement, or a speed grade's Vt plan on it
set cts_from [expr {[info exists ::env(CTS_FROM)] ? $::env(CTS_FROM) : "$flow_dir/3_place.odb"}]
read_db $cts_from
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price clock wires on the layer that carries them
# The platform's clock figure is close to M2, nearly three times M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer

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

# Follow a net down through buffers and inverters to the register clock pins
# Returns the nets that drive register clock pins, each with its driver.
proc clock_leaves {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(BUF|INV)} $name] || ($::cts_through_gates && [regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$out getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF|ASYNC)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
  return $leaves
}

# A grade with clock gates from synthesis follows the clock through them
set cts_through_gates [expr {[info exists ::env(CTS_THROUGH_GATES)] && $::env(CTS_THROUGH_GATES) eq "1"}]

# Gate search and branch balancing
source flow/balance.tcl

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the registers that they talk to, which costs hundreds of hold buffers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port ne "core_clk"} {
    error "cts: [$inst getName] is clocked by [$net getName], not straight from core_clk"
  }
  $pin disconnect
  lappend sram_clocks $inst
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off core_clk"

# A grade whose inserted gates drive their registers as leaves marks them so
# The tree builder then ends its branches at the gates' clock pins and builds
# nothing behind them. The RTL's own gates keep their subtrees.
set cts_leaf_gates [expr {[info exists ::env(CTS_LEAF_GATES)] && $::env(CTS_LEAF_GATES) eq "1"}]
if {$cts_leaf_gates} {
  set leaf_gate_names {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && ![string match {*.u_icg} [$inst getName]]} {
      lappend leaf_gate_names [$inst getName]
    }
  }
  if {![info exists ::env(CTS_HOOKS)] || ![file readable $::env(CTS_HOOKS)]} {
    error "cts: leaf gates need the layout tool's tree settings (CTS_HOOKS)"
  }
  source $::env(CTS_HOOKS)
  cts_leaf_gates $leaf_gate_names
  puts "cts: [llength $leaf_gate_names] inserted gates marked as leaf drivers"
  # The tree builder sizes leaf gates; it keeps them in the buffers' Vt
  if {[info exists ::env(CTS_LEAF_GATE_DONT_USE)]} {
    set_dont_use [concat $dont_use $::env(CTS_LEAF_GATE_DONT_USE)]
    puts "cts: leaf gates not sized to $::env(CTS_LEAF_GATE_DONT_USE)"
  }
}

# Build the trees of core_clk and fab_clk
estimate_parasitics -placement
set tree_bounds [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
puts "cts: tree options [expr {$tree_bounds eq "" ? "none" : $tree_bounds}]"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_bounds
report_cts -out_file $flow_dir/4_cts_tree.rpt

# Upsize the leaf gates that leave their registers too slow a clock edge
# The tree builder sizes them on its own wire model and left some edges at
# up to 78 ps at TT. A gate resized after the balancing moves its branch,
# and one of another clock pin capacitance moves its neighbours on the net
# in front as well, so this comes first.
if {$cts_gate_slew ne ""} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  estimate_parasitics -placement
  upsize_slow_gates cts $cts_gate_slew
}

# Balance each gate's branch against the free registers, where the grade asks
# (flow/balance.tcl), on wires estimated from the placement
set cts_balance_rounds [expr {[info exists ::env(CTS_BALANCE_ROUNDS)] ? $::env(CTS_BALANCE_ROUNDS) : 0}]
if {$cts_balance_rounds > 0} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  balance_gates cts $cts_balance_rounds 1 {estimate_parasitics -placement}
}

# Report how far the root buffers stand from their clock pins
foreach clock {core_clk fab_clk} {
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] root_x root_y
    puts [format "cts: %s root %s, %.1f um from the pin" $clock [[$iterm getInst] getName] \
      [expr {double(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / [$block getDbUnitsPerMicron]}]]
  }
}

# Hang each SRAM on the register tree
# Each SRAM gets a copy of the nearest leaf buffer, driven from the same
# parent net. Its clock pin loads as much as a leaf of registers does, so the
# copy keeps it in step with them, where sharing a leaf would make it late.
set cts_sram_free_leaf [expr {[info exists ::env(CTS_SRAM_FREE_LEAF)] && $::env(CTS_SRAM_FREE_LEAF) eq "1"}]
set sram_copies {}
set sram_leaf_choices [expr {[info exists ::env(CTS_SRAM_CHOICES)] ? $::env(CTS_SRAM_CHOICES) : 3}]
set sram_copy_cells [expr {[info exists ::env(CTS_SRAM_COPY_CELLS)] ? $::env(CTS_SRAM_COPY_CELLS) : $clock_buffers}]

# Free nets of the tree: those that feed buffers, reached from the port
# through buffers alone, and the input nets of free leaf buffers among them
proc free_nets {net} {
  set found {}
  set feeds 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set feeds 1
    lappend found {*}[free_nets [[$inst findITerm Y] getNet]]
  }
  if {$feeds} {
    lappend found $net
  }
  return $found
}
set leaves [clock_leaves [[$block findBTerm core_clk] getNet]]
puts "cts: core_clk has [llength $leaves] leaf nets"
if {$cts_sram_free_leaf} {
  set free_tree_nets [free_nets [[$block findBTerm core_clk] getNet]]
  set free_leaf_inputs {}
  foreach leaf $leaves {
    set driver [lindex $leaf 1]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [leaf_gate $driver] ne ""} continue
    set input_net [[$driver findITerm A] getNet]
    if {$input_net ni $free_leaf_inputs} {
      lappend free_leaf_inputs $input_net
    }
  }
  puts "cts: [llength $free_tree_nets] free tree nets, [llength $free_leaf_inputs] of them input nets of free leaf buffers"
}
set dbu [$block getDbUnitsPerMicron]
foreach inst $sram_clocks {
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver [lindex $best 1]
  set parent ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set master [$leaf_driver getMaster]

  # A grade with leaf gates hangs each SRAM from a free net of the tree
  # The candidates are the input nets of the free leaf buffers nearest the
  # SRAM and the free tree nets nearest it at any level; the copy is never
  # behind a gate or on a gate's input. Net and cell are chosen once the tree
  # is timed.
  if {$cts_sram_free_leaf} {
    # Candidate nets: the input nets of the free leaf buffers nearest the SRAM,
    # and the free tree nets nearest it at any level, each with its pin
    # nearest the SRAM's; none is behind a gate or a gate's own input
    set candidates {}
    foreach {kind nets} [list leaf $free_leaf_inputs tree $free_tree_nets] {
      set ranked {}
      foreach net $nets {
        set near ""
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          lassign [[$iterm getInst] getLocation] pin_x pin_y
          set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
          if {$near eq "" || $distance < [lindex $near 3]} {
            set near [list [$net getName] $pin_x $pin_y $distance $net $kind]
          }
        }
        lappend ranked $near
      }
      set ranked [lsort -integer -index 3 [lsort -index 0 $ranked]]
      lappend candidates {*}[lrange $ranked 0 [expr {$sram_leaf_choices - 1}]]
    }
    # Nets within CTS_SRAM_REACH_UM of the SRAM's pin first: the estimate
    # of a long wire to the pin times it later than it routes
    if {[info exists ::env(CTS_SRAM_REACH_UM)]} {
      set near [lmap choice $candidates {expr {[lindex $choice 3] <= $::env(CTS_SRAM_REACH_UM) * $dbu ? [list $choice] : [continue]}}]
      if {[llength $near]} {
        set candidates [lmap choice $near {lindex $choice 0}]
      }
    }
    set candidates [lsort -integer -index 3 $candidates]
    set best [lindex $candidates 0]
    set best_distance [lindex $best 3]
    set parent [lindex $best 4]
    set leaf_driver $inst
    set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  } elseif {$cts_through_gates} {
  # Behind a clock gate, take the clock from the gate's free side
  # The SRAM is never gated. The copy stands where the gate stands in the
  # tree, as a leaf buffer of the same size as the free leaves' nearest.
    set gate [leaf_gate $leaf_driver]
    if {$gate ne ""} {
      set parent [[$gate findITerm CLK] getNet]
      set master ""
      set free_distance 0
      foreach leaf $leaves {
        if {[leaf_gate [lindex $leaf 1]] ne ""} continue
        lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$master eq "" || $distance < $free_distance} {
          set master [[lindex $leaf 1] getMaster]
          set free_distance $distance
        }
      }
      puts "cts: [$inst getName] nearest leaf is behind [$gate getName], clocked from its free side"
    }
  }
  set name "clkbuf_sram_[added_name [$inst getName]]"
  set copy [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  if {$cts_sram_free_leaf} {
    lappend sram_copies [list $inst $copy $candidates]
  }

  # Put the copy in front of the pin, clear of the macro and its halo
  set box [$inst getBBox]
  set reach [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {2 * $x < [$box xMin] + [$box xMax]} {
    set copy_x [expr {[$box xMin] - $reach}]
  } else {
    set copy_x [expr {[$box xMax] + $reach}]
  }
  $copy setLocation $copy_x $y
  $copy setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um from the pin" [$inst getName] $name \
    [$leaf_driver getName] [expr {double($best_distance) / $dbu}]]
}

# Time with the tree and the budgets that follow it
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Hook up and size each SRAM's copy
# Each candidate net, with the copy at its pin nearest the SRAM, and each
# cell of CTS_SRAM_COPY_CELLS are tried; the pair that brings the SRAM's
# arrival at SS nearest the core_clk registers' mean is kept. The five
# arrivals are printed and must lie within CTS_SRAM_SPREAD_PS of one another,
# or the stage stops.
if {$cts_sram_free_leaf} {
  set times {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match "${spare_prefix}_*" [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend times $arrival
  }
  set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "cts: core_clk register clock pins at SS, %d timed, mean %.1f ps" [llength $times] $register_mean]
  set sram_times {}
  foreach entry $sram_copies {
    lassign $entry inst copy choices
    set pin [get_pins "[$inst getName]/$sram_clock_pin"]
    set input [$copy findITerm A]
    set best ""
    foreach choice $choices {
      lassign $choice net_name pin_x pin_y distance parent kind
      $input disconnect
      $input connect $parent
      $copy setLocation $pin_x $pin_y
      foreach cell $sram_copy_cells {
        $copy swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set off [expr {[get_property $pin arrival_max] - $register_mean}]
        if {$best eq "" || abs($off) < abs([lindex $best 2])} {
          set best [list $choice $cell $off]
        }
      }
    }
    lassign $best choice cell off
    lassign $choice net_name pin_x pin_y distance parent kind
    $input disconnect
    $input connect $parent
    $copy setLocation $pin_x $pin_y
    $copy swapMaster [[ord::get_db] findMaster $cell]
    lappend sram_times [expr {$register_mean + $off}]
    puts [format "cts: %s copy %s on %s (%s), %.1f um away, arrival %+.1f ps from the register mean" \
      [$inst getName] $cell $net_name [expr {$kind eq "leaf" ? "input of a free leaf buffer" : "free tree net"}] \
      [expr {double($distance) / $dbu}] $off]
  }
  estimate_parasitics -placement
  set spread [expr {[tcl::mathfunc::max {*}$sram_times] - [tcl::mathfunc::min {*}$sram_times]}]
  puts [format "cts: SRAM arrivals at SS spread over %.1f ps" $spread]
  set spread_bound [expr {[info exists ::env(CTS_SRAM_SPREAD_PS)] ? $::env(CTS_SRAM_SPREAD_PS) : 10}]
  if {$spread > $spread_bound} {
    error [format "cts: SRAM arrivals spread over %.1f ps, more than %s" $spread $spread_bound]
  }
}
report_corners "cts: before repair"

# Repair the tree's load on the leaves, then setup and hold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_corners "cts: after repair"

# Legalize
detailed_placement
check_placement -verbose

# Report at the slow corner, hold at both
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 5 > $flow_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 > $flow_dir/4_cts_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $flow_dir/4_cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/4_cts_limits.rpt
report_clock_latency
report_clock_skew
report_corners "cts: final"
report_design_area

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
puts "cts: wrote $flow_dir/4_cts.odb"
