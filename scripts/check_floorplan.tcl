# emory_ide floorplan check

set failures 0
set checks 0

proc verdict {name ok detail} {
  incr ::checks
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

proc finish {} {
  puts "check_floorplan: [expr {$::checks - $::failures}] passed, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# Read the layout named by CHECK_DEF
# CHECK_CHAINS=1 demands stitched scan chains.
if {[catch {
  source flow/settings.tcl
  if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    error "no readable layout in CHECK_DEF"
  }
  set need_chains [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  verdict read 0 $message
  finish
}
puts "check_floorplan: $::env(CHECK_DEF)"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set side [expr {[$die dx] / $dbu}]
set corner [expr {$side / 2.0}]
set corner_dbu [expr {[$die dx] / 2}]
set die_top [$die xMax]

# Outline
verdict outline_square [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == [$die dy]}] \
  [format "die %.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
set steps [expr {$side / $outline_step}]
verdict outline_step [expr {abs($steps - round($steps)) < 1e-6}] \
  [format "side %.2f um = %.3f steps of %.2f um" $side $steps $outline_step]

# Sort instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    if {[$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
verdict all_placed [expr {$unplaced == 0}] "$unplaced unplaced of [llength [$block getInsts]] instances"
verdict macro_count [expr {[llength $macros] == 5}] "[llength $macros] macros"

# Utilization of the L and of the square
# One outline step less would have passed the target, unless the macros set the side.
set l_area [expr {0.75 * $side * $side}]
set used [expr {$cell_area + $macro_area}]
set utilization [expr {$used / $l_area}]
set smaller [expr {$side - $outline_step}]
set fit_side [expr {2.0 * (84.0 + 2.0 * $macro_gap + $core_margin)}]
set tight [expr {$used / (0.75 * $smaller * $smaller) > $target_utilization || $smaller < $fit_side}]
verdict utilization_l [expr {$utilization <= $target_utilization + 0.08 && $tight}] \
  [format "%.1f%% of the L (%.0f of %.0f um2), target %.0f%% at the floorplan, %.1f%% of the bounding box" \
    [expr {100 * $utilization}] $used $l_area [expr {100 * $target_utilization}] \
    [expr {100 * $used / ($side * $side)}]]

# Notch
set intruders {}
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  if {[$box xMax] > $corner_dbu && [$box yMax] > $corner_dbu} {
    lappend intruders [$inst getName]
  }
}
verdict notch_empty [expr {![llength $intruders]}] \
  "[llength $intruders] instances in the notch [lrange $intruders 0 2]"
set grid_shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] > $corner_dbu && [$box yMax] > $corner_dbu} {
        incr grid_shapes
      }
    }
  }
}
verdict notch_no_grid [expr {$grid_shapes == 0}] "$grid_shapes grid shapes in the notch"
# The notch obstructions may leave only the cut-outs in front of the pins open
set covered {}
set outside 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] < $corner_dbu || [$box yMin] < $corner_dbu} {
    incr outside
    continue
  }
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
  dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
}
set notch_area [expr {pow(($die_top - $corner_dbu) / double($dbu), 2)}]
set missing {}
set widest 0.0
foreach layer $notch_layers {
  set open [expr {[dict exists $covered $layer] ? $notch_area - [dict get $covered $layer] : $notch_area}]
  set widest [expr {max($widest, $open)}]
  if {$open > 1.0} {
    lappend missing $layer
  }
}
verdict notch_blocked [expr {![llength $missing] && !$outside}] \
  "routing blocked on [expr {[llength $notch_layers] - [llength $missing]}] layers, at most [format %.3f $widest] um2 open, $outside obstructions reach into the L, missing: $missing"

# Macros
# The side a macro's pins face is read from its placed pin shapes.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {$sum / $count}]
  return [expr {$middle < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
proc find_macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}
proc box_um {inst} {
  set box [$inst getBBox]
  format "(%.1f %.1f)-(%.1f %.1f)" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}
if {[catch {
  set key0 [find_macro u_key_ram0*]
  set key1 [find_macro u_key_ram1*]
  set hold0 [find_macro u_hold_ram0*]
  set hold1 [find_macro u_hold_ram1*]
  set ctr [find_macro u_ctr_ram*]
} message]} {
  verdict macro_names 0 $message
  finish
}

set box0 [$key0 getBBox]
set box1 [$key1 getBBox]
verdict key_rams_southwest [expr {[$box0 xMax] <= $corner_dbu && [$box1 xMax] <= $corner_dbu \
  && [$box0 yMax] <= $corner_dbu && [$box1 yMax] <= $corner_dbu}] "[box_um $key0] [box_um $key1]"
verdict key_rams_facing [expr {[$box0 xMax] < [$box1 xMin] && [pin_side $key0] eq "east" && [pin_side $key1] eq "west"}] \
  "u_key_ram0 pins [pin_side $key0], u_key_ram1 pins [pin_side $key1], channel [format %.1f [expr {([$box1 xMin] - [$box0 xMax]) / $dbu}]] um"
set gap [expr {hypot($corner_dbu - [$box1 xMax], $corner_dbu - [$box1 yMax]) / $dbu}]
verdict key_rams_at_corner [expr {$gap < 15.0}] [format "%.1f um from the inner corner" $gap]

foreach hold [list $hold0 $hold1] {
  set box [$hold getBBox]
  verdict [string range [$hold getName] 0 10]_northwest \
    [expr {[$box yMin] >= $corner_dbu && [$box xMin] <= $corner_dbu / 2 && [pin_side $hold] eq "east"}] \
    "[box_um $hold], pins [pin_side $hold]"
}

set box [$ctr getBBox]
set gap [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $corner_dbu, ([$box yMin] + [$box yMax]) / 2.0 - $corner_dbu) / $dbu}]
set toward [expr {[$box xMin] >= $corner_dbu ? "west" : "east"}]
verdict ctr_ram_at_corner [expr {$gap < 30.0 && [pin_side $ctr] eq $toward}] \
  [format "centre %.1f um from the inner corner, pins %s" $gap [pin_side $ctr]]

# Halos
set halo [expr {round($macro_halo * $dbu)}]
set crowded {}
foreach inst $cells {
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend crowded [$inst getName]
    }
  }
}
verdict macro_halos [expr {![llength $crowded]}] "[llength $crowded] cells within $macro_halo um of a macro [lrange $crowded 0 2]"
set thin {}
foreach macro $macros {
  set box [$macro getBBox]
  set depth [expr {round(($macro_halo + $pin_band) * $dbu)}]
  if {[pin_side $macro] eq "east"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $depth}]
  } else {
    set x1 [expr {[$box xMin] - $depth}]
    set x2 [$box xMin]
  }
  set taken 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], $x2) - max([$cell xMin], $x1)}]
    set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set taken [expr {$taken + double($dx) * $dy}]
    }
  }
  lappend thin [expr {round(100.0 * $taken / (double($x2 - $x1) * ([$box yMax] - [$box yMin])))}]
}
verdict pin_bands [expr {[tcl::mathfunc::max {*}$thin] <= $pin_band_density + 15}] \
  "cells cover $thin % of the bands before the macro pins, aim $pin_band_density %"

# Pin sides
proc port_box {name} {
  set bterm [$::block findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return ""
  }
  return [[lindex $pins 0] getBBox]
}
set wrong {}
set unplaced_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [port_box $name]
  if {$box eq ""} {
    lappend unplaced_pins $name
    continue
  }
  set group ""
  foreach pattern [concat $inner_corner_pins $inner_pins] {
    if {[string match $pattern $name]} { set group inner }
  }
  foreach pattern $west_pins {
    if {[string match $pattern $name]} { set group west }
  }
  foreach pattern $south_pins {
    if {[string match $pattern $name]} { set group south }
  }
  switch -- $group {
    inner {
      set ok [expr {([$box xMax] == $corner_dbu && [$box yMin] >= $corner_dbu) \
        || ([$box yMax] == $corner_dbu && [$box xMin] >= $corner_dbu)}]
    }
    west { set ok [expr {[$box xMin] == 0}] }
    south { set ok [expr {[$box yMin] == 0}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend wrong $name
  }
}
verdict pins_placed [expr {![llength $unplaced_pins]}] "[llength $unplaced_pins] ports without a pin [lrange $unplaced_pins 0 2]"
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
set box [port_box [lindex $inner_corner_pins 0]]
set gap [expr {hypot([$box xMax] - $corner_dbu, [$box yMin] - $corner_dbu) / $dbu}]
verdict clock_at_corner [expr {$gap < 2.0}] [format "%s %.2f um from the inner corner" [lindex $inner_corner_pins 0] $gap]

# Routing layers
set tech [ord::get_db_tech]
set signal [split $signal_layers -]
set clock [split $clock_layers -]
set top_level [[$tech findLayer M7] getRoutingLevel]
set ok [expr {[[$tech findLayer [lindex $signal 0]] getRoutingLevel] >= 1 \
  && [[$tech findLayer [lindex $signal 1]] getRoutingLevel] == $top_level \
  && [[$tech findLayer [lindex $clock 1]] getRoutingLevel] <= $top_level}]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
verdict routing_layers [expr {$ok && $high_pins == 0}] "signal $signal_layers, clock $clock_layers, $high_pins signal pins above M7"

# Scan chains
# Each chain is traced from scan_in through buffers, SI and QN to scan_out.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        foreach pin [[$other getInst] getITerms] {
          if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
            set next $pin
          }
        }
      }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}
proc next_link {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      set function [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $function]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

# Leave the spare flops out, which are kept off the chains
set scan_flops {}
set spare_flops 0
foreach inst $cells {
  if {![string match "${scan_family}_*" [[$inst getMaster] getName]]} continue
  if {[string match "${spare_prefix}_*" [$inst getName]]} {
    incr spare_flops
    continue
  }
  dict set scan_flops [$inst getName] 0
}
set stitched 0
dict for {name unused} $scan_flops {
  set si [[$block findInst $name] findITerm SI]
  if {[$si getNet] ne "NULL"} {
    incr stitched
  }
}
if {!$stitched && !$need_chains} {
  puts "SKIP  scan_chains                  not stitched yet"
  finish
}

set chains 0
set problems {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set members {}
  set ending ""
  while {$net ne "NULL"} {
    set link [next_link $net]
    if {[lindex $link 0] eq "port"} {
      set ending [lindex $link 1]
      break
    }
    if {[lindex $link 0] ne "flop" || [llength $members] > 100000} break
    set flop [lindex $link 1]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  set roots [lsort -unique [lmap flop $members {clock_root [$flop findITerm CLK]}]]
  set wanted [expr {$index == $scan_fab_chain ? "fab_clk" : "core_clk"}]
  set last [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
  set sync_end 0
  foreach pattern $sync_first_stage_pattern {
    if {[string match $pattern $last]} { set sync_end 1 }
  }
  set ok [expr {$ending eq "scan_out\[$index\]" && $roots eq [list $wanted] && !$sync_end}]
  verdict "scan_chain_$index" $ok "[llength $members] flops on $roots, ends at '$ending'"
  if {$ok} { incr chains }
  foreach flop $members {
    dict incr scan_flops [$flop getName]
  }
}
verdict scan_chain_count [expr {$chains == $scan_chains}] "$chains of $scan_chains chains whole"
set loose 0
dict for {name count} $scan_flops {
  if {$count != 1} { incr loose }
}
verdict scan_flops_chained [expr {$loose == 0}] \
  "$loose of [dict size $scan_flops] scan flops not in exactly one chain, $spare_flops spare flops left out"
set plain 0
foreach inst $cells {
  set name [$inst getName]
  if {![string match "${scan_source_cell}_*" [[$inst getMaster] getName]] \
      && ![string match "DFFHQNx*" [[$inst getMaster] getName]]} continue
  set sync 0
  foreach pattern $sync_first_stage_pattern {
    if {[string match $pattern $name]} { set sync 1 }
  }
  if {!$sync} { incr plain }
}
verdict plain_flops_swapped [expr {$plain == 0}] "$plain plain flops left outside the chains"
set synced 0
dict for {name count} $scan_flops {
  foreach pattern $sync_first_stage_pattern {
    if {[string match $pattern $name]} { incr synced }
  }
}
verdict sync_stages_out [expr {$synced == 0}] "$synced synchronizer first stages are scan flops"

# scan_en tree
# The enable is followed through buffers and inverters, and must reach every
# scan flop with its own polarity.
set worst 0
set reached 0
set inverted 0
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set function [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match "${scan_family}_*" $function]} {
      incr reached
      incr inverted $parity
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $function]} {
      set flip [expr {[string match *INV* $function] ? !$parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $flip]
        }
      }
    }
  }
  set worst [expr {max($worst, $loads)}]
}
verdict scan_en_tree [expr {$reached == [dict size $scan_flops] && $inverted == 0 && $worst <= 64}] \
  "$reached of [dict size $scan_flops] SE pins reached, $inverted inverted, largest fan-out $worst"

finish
