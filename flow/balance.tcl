# emory_ide clock gates' branches

# Find the clock gate, if any, between the port and a leaf driver
proc leaf_gate {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return $inst
    }
    set upstream ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set upstream [$driver getInst]
          }
        }
      }
    }
    if {$upstream eq ""} {
      return ""
    }
    set inst $upstream
  }
  return ""
}

# Registers of each gate, and the free ones
proc register_groups {} {
  set groups [dict create free {}]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "${::spare_prefix}_*" $name]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    # SRAMs are never gated and are hung from the tree on their own
    if {[[$inst getMaster] isBlock]} continue
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set gate [expr {$driver eq "" ? "" : [leaf_gate $driver]}]
    dict lappend groups [expr {$gate eq "" ? "free" : [$gate getName]}] $pin
  }
  return $groups
}

# Mean clock arrival of the pins
proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Balance each gate's branch against the free registers
# The tree is timed at SS, on the parasitics that the caller's command sets
# up (the stage's estimate, or none where extracted ones are read). Each gate
# (the leaf gates and the RTL's own gates, whose subtrees follow them) whose
# registers' mean lies off the free registers' mean takes the cell of its
# class that brings it nearest. A class holds gate cells of one clock pin
# capacitance, so that the net in front keeps its load. Each cell is tried
# and timed, and the rounds stop when no gate changes.
proc balance_gates {stage rounds allow_pull parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Read the grade's balancing settings
  # The tolerance is the offset left alone, and the delay threshold the
  # offset beyond which a gate still off with its extreme cell gets a delay
  # buffer in front (early) or its clock a level up (late). Gates of port
  # registers aim CTS_PORT_LEAD_PS ahead of the mean.
  set tolerance $::env(CTS_BALANCE_TOLERANCE_PS)
  set slew_limit $::env(CTS_BALANCE_SLEW_PS)
  set classes $::env(CTS_BALANCE_CLASSES)
  set delay_cells $::env(CTS_BALANCE_DELAY_CELLS)
  set delay_from $::env(CTS_BALANCE_DELAY_FROM_PS)
  set port_lead [expr {[info exists ::env(CTS_PORT_LEAD_PS)] ? $::env(CTS_PORT_LEAD_PS) : 0.0}]
  {*}$parasitics
  set groups [register_groups]
  set free_pins [dict get $groups free]
  dict unset groups free

  # Gates of port registers aim ahead of the mean
  set port_regs [dict create]
  foreach pin [get_fanout -from [get_ports {rx_* pt_*} -filter "direction == input"] -endpoints_only] {
    if {[$pin instance] ne "NULL"} {
      dict set port_regs "[get_full_name [$pin instance]]/CLK" 1
    }
  }
  set aims [dict create]
  dict for {gate pins} $groups {
    dict set aims $gate 0.0
    foreach pin $pins {
      if {[dict exists $port_regs [get_full_name $pin]]} {
        dict set aims $gate [expr {-$port_lead}]
        break
      }
    }
  }
  # Delay buffers that an earlier stage put in front of gates
  set delays [dict create]
  set delay_count 0
  set pulled 0
  dict for {gate pins} $groups {
    foreach iterm [[[[$block findInst $gate] findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match clkdelay_* [[$iterm getInst] getName]]} {
        dict set delays $gate [$iterm getInst]
        incr delay_count
      }
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    {*}$parasitics
    set free_mean [pins_mean $free_pins]
    set changed 0
    set early {}
    set late {}
    dict for {gate pins} $groups {
      set off [expr {[pins_mean $pins] - $free_mean - [dict get $aims $gate]}]
      if {abs($off) <= $tolerance} continue
      set inst [$block findInst $gate]
      set here [[$inst getMaster] getName]
      set class ""
      foreach candidate $classes {
        if {$here in $candidate} {
          set class $candidate
        }
      }
      if {$class eq ""} continue
      set buffer [expr {[dict exists $delays $gate] ? [dict get $delays $gate] : ""}]
      set best [list $here [expr {$buffer eq "" ? "" : [[$buffer getMaster] getName]}] $off]
      foreach buffer_cell [expr {$buffer eq "" ? {{}} : $delay_cells}] {
        if {$buffer_cell ne ""} {
          replace_cell [get_cells [$buffer getName]] $buffer_cell
        }
        foreach cell $class {
          replace_cell [get_cells $gate] $cell
          if {[get_property [get_pins "$gate/GCLK"] slew_max] > $slew_limit} continue
          set try [expr {[pins_mean $pins] - $free_mean - [dict get $aims $gate]}]
          if {abs($try) < abs([lindex $best 2])} {
            set best [list $cell $buffer_cell $try]
          }
        }
      }
      lassign $best cell buffer_cell off
      replace_cell [get_cells $gate] $cell
      if {$buffer_cell ne ""} {
        replace_cell [get_cells [$buffer getName]] $buffer_cell
      }
      if {$cell ne $here} {
        incr changed
      }
      if {$round == 2 && $off < -$delay_from && ![dict exists $delays $gate]} {
        lappend early $gate
      }
      if {$round == 2 && $allow_pull && $off > $delay_from} {
        lappend late $gate
      }
    }

    # Gates still late by more than CTS_BALANCE_DELAY_FROM_PS with their
    # fastest cell take their clock one level up the tree, from the input net
    # of the buffer in front of them, where that leaves them less far off
    if {[llength $late]} {
      foreach gate $late {
        set pins [dict get $groups $gate]
        set before [expr {[pins_mean $pins] - $free_mean - [dict get $aims $gate]}]
        set pin [[$block findInst $gate] findITerm CLK]
        set net [$pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set up [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $up
        {*}$parasitics
        set moved_mean [pins_mean $free_pins]
        set after [expr {[pins_mean $pins] - $moved_mean - [dict get $aims $gate]}]
        if {abs($after) >= abs($before)} {
          $pin disconnect
          $pin connect $net
        } else {
          incr changed
          incr pulled
          set free_mean $moved_mean
        }
      }
      {*}$parasitics
      set free_mean [pins_mean $free_pins]
    }

    # Delay buffers in front of the gates still early by more than
    # CTS_BALANCE_DELAY_FROM_PS; each buffer and its gate are then sized
    # together, and a buffer that leaves its gate further off is taken out
    if {[llength $early]} {
      set before [dict create]
      foreach gate $early {
        dict set before $gate [expr {[pins_mean [dict get $groups $gate]] - $free_mean - [dict get $aims $gate]}]
        set inst [$block findInst $gate]
        lassign [$inst getLocation] x y
        set name "clkdelay_[added_name $gate]"
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins "$gate/CLK"] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name "${name}_net"]
        if {[catch {set buffer_name [get_full_name $buffer]}]} {
          set buffer_name [$buffer getName]
        }
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL"} {
          error "$stage: the delay buffer in front of $gate was not found"
        }
        dict set delays $gate $buffer
      }
      {*}$parasitics
      set free_mean [pins_mean $free_pins]
      foreach gate $early {
        set pins [dict get $groups $gate]
        set buffer [dict get $delays $gate]
        set class {}
        foreach candidate $classes {
          if {[[[$block findInst $gate] getMaster] getName] in $candidate} {
            set class $candidate
          }
        }
        set best ""
        foreach buffer_cell $delay_cells {
          replace_cell [get_cells [$buffer getName]] $buffer_cell
          foreach cell $class {
            replace_cell [get_cells $gate] $cell
            if {[get_property [get_pins "$gate/GCLK"] slew_max] > $slew_limit} continue
            set try [expr {[pins_mean $pins] - $free_mean - [dict get $aims $gate]}]
            if {$best eq "" || abs($try) < abs([lindex $best 2])} {
              set best [list $cell $buffer_cell $try]
            }
          }
        }
        if {$best eq "" || abs([lindex $best 2]) >= abs([dict get $before $gate])} {
          # Take the buffer out again: the gate's clock pin back on the net in front
          set in_net [[$buffer findITerm A] getNet]
          set out_net [[$buffer findITerm Y] getNet]
          set pin [[$block findInst $gate] findITerm CLK]
          $pin disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $out_net
          $pin connect $in_net
          dict unset delays $gate
          continue
        }
        lassign $best cell buffer_cell off
        replace_cell [get_cells $gate] $cell
        replace_cell [get_cells [$buffer getName]] $buffer_cell
        incr delay_count
        incr changed
      }
    }
    {*}$parasitics
    set free_mean [pins_mean $free_pins]
    set offs [dict create]
    dict for {gate pins} $groups {
      dict set offs $gate [expr {[pins_mean $pins] - $free_mean - [dict get $aims $gate]}]
    }
    set worst [tcl::mathfunc::max {*}[lmap value [dict values $offs] {expr {abs($value)}}]]
    set within [llength [lmap value [dict values $offs] {expr {abs($value) <= 5.0 ? 1 : [continue]}}]]
    puts [format "%s: balance round %d, %d gates changed, %d delay buffers and %d gates a level up in all, %d of %d gates within 5 ps of their aim, worst %.1f ps" \
      $stage $round $changed $delay_count $pulled $within [dict size $offs] $worst]
    if {!$changed && $round > 2} break
  }
  set sizes [dict create]
  dict for {gate pins} $groups {
    dict incr sizes [[[$block findInst $gate] getMaster] getName]
  }
  dict for {cell count} [lsort -stride 2 -index 0 $sizes] {
    puts "$stage: gate cell $cell $count"
  }
}


# Slowest clock edge at TT that a gate leaves at the pins it drives
proc gate_tt_slew {inst} {
  set slowest 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    sta::redirect_string_begin
    report_slews -scenes tt $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "cannot read the slew of [get_full_name $pin] from '$text'"
    }
    set slowest [expr {max($slowest, $rise, $fall)}]
  }
  return $slowest
}

# Next leaf gate cell up, by drive where the cell is not on the list
proc larger_gate_cell {master cells} {
  set index [lsearch -exact $cells $master]
  if {$index >= 0} {
    return [lindex $cells [expr {$index + 1}]]
  }
  regexp {^ICGx([0-9p]+)} $master -> drive
  foreach cell $cells {
    regexp {^ICGx([0-9p]+)} $cell -> size
    if {[string map {p .} $size] > [string map {p .} $drive]} {
      return $cell
    }
  }
  return ""
}

# Upsize the gates that leave their registers too slow a clock edge at TT
# Each round moves every such gate one cell up the grade's leaf gate cells
# (LEAF_GATE_CELLS). Returns the gates resized.
proc upsize_slow_gates {stage bound} {
  set block [ord::get_db_block]
  set cells $::env(LEAF_GATE_CELLS)
  set resized {}
  for {set round 1} {$round <= [llength $cells]} {incr round} {
    set count 0
    set worst 0.0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match ICG* $master] || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
      set slowest [gate_tt_slew $inst]
      set worst [expr {max($worst, $slowest)}]
      if {$slowest <= $bound} continue
      set larger [larger_gate_cell $master $cells]
      if {$larger eq ""} {
        puts [format "%s: %s (%s) leaves %.1f ps at TT, with no larger leaf gate cell" $stage [$inst getName] $master $slowest]
        continue
      }
      replace_cell [$inst getName] $larger
      puts [format "%s: %s %s to %s, %.1f ps at TT" $stage [$inst getName] $master $larger $slowest]
      if {[$inst getName] ni $resized} {
        lappend resized [$inst getName]
      }
      incr count
    }
    puts [format "%s: clock edge round %d, slowest %.1f ps at TT, %d gates resized" $stage $round $worst $count]
    if {$count == 0} break
  }
  return $resized
}
