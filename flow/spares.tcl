# emory_ide spare cells

# Find the unit that a register belongs to
# The longest matching prefix wins, so a lane is not taken for the scheduler.
proc spare_unit_of {name} {
  set name [string map {\\ ""} $name]
  set best ""
  set length 0
  foreach {unit prefixes} $::spare_units {
    foreach prefix $prefixes {
      if {[string length $prefix] > $length && [string first $prefix $name] == 0} {
        set best $unit
        set length [string length $prefix]
      }
    }
  }
  return $best
}

# Split a unit's region into clusters
# Weighted k-means over the region's bins, from seeds spread along the
# diagonal, so that each group lands where the unit's cells are densest.
proc spare_centres {points count} {
  set sorted [lsort -real -index 3 [lmap point $points {
    list {*}$point [expr {[lindex $point 0] + [lindex $point 1]}]
  }]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set pick [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $pick 0 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0.0}]
    foreach point $points {
      lassign $point x y weight
      set best 0
      set nearest Inf
      set index 0
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $index
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy sw
      lset sums $best [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$sw + $weight}]]
    }
    set moved {}
    set index 0
    foreach sum $sums {
      lassign $sum sx sy sw
      if {$sw > 0} {
        lappend moved [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
      } else {
        lappend moved [lindex $centres $index]
      }
      incr index
    }
    if {$moved eq $centres} break
    set centres $moved
  }

  # Move each centre onto the nearest bin that holds the unit's cells
  # The mean of a cluster that spans both arms of the L can fall in the notch.
  set snapped {}
  foreach centre $centres {
    lassign $centre cx cy
    set nearest Inf
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best [lrange $point 0 1]
      }
    }
    lappend snapped $best
  }
  return $snapped
}

# Place the spare groups over the units' registers
# Run after scan stitching, so that no spare joins a chain, and after
# legalization: the spares are then legalized alone, with every other cell
# held, so that they take free sites and move no cell of the function. Every
# input is tied low, outputs stay open, and the cells and tie nets are marked
# dont-touch so that repair neither removes nor resizes them.
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Measure the function's cell area and one group's area
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set group_area 0.0
  set inputs 0
  foreach {kind count} $::spare_mix {
    set master [$db findMaster ${kind}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} {
      error "spares: no cell ${kind}_ASAP7_75t_$::spare_vt"
    }
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  set tie [$db findMaster ${::spare_tie}_ASAP7_75t_$::spare_vt]
  set ties [expr {int(ceil($inputs / double($::spare_tie_fanout)))}]
  set group_area [expr {$group_area + $ties * [$tie getWidth] * [$tie getHeight] / double($dbu * $dbu)}]
  set groups [expr {int(ceil($::spare_share * $cell_area / $group_area))}]
  if {$groups < $::spare_min_groups} {
    set groups $::spare_min_groups
  }

  # Mark each bin with the unit that has most registers in it
  set bin [expr {$::spare_bin * $dbu}]
  set votes {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set unit [spare_unit_of [$inst getName]]
    if {$unit eq ""} continue
    lassign [$inst getLocation] x y
    set key "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
    dict set votes $key $unit [expr {[dict exists $votes $key $unit] ? [dict get $votes $key $unit] + 1 : 1}]
  }
  set owner {}
  dict for {key counts} $votes {
    set best ""
    set most 0
    dict for {unit count} $counts {
      if {$count > $most} {
        set best $unit
        set most $count
      }
    }
    dict set owner $key $best
  }

  # Give each cell to the owner of its bin or of the nearest marked one
  # Synthesis leaves the gates without their module's name, so a unit's area
  # is taken as the cells in the bins that its registers hold.
  set weights {}
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set bx [expr {int($x / $bin)}]
    set by [expr {int($y / $bin)}]
    set unit ""
    for {set ring 0} {$ring <= 8 && $unit eq ""} {incr ring} {
      for {set dx -$ring} {$dx <= $ring && $unit eq ""} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
          if {[dict exists $owner $key]} {
            set unit [dict get $owner $key]
            break
          }
        }
      }
    }
    if {$unit eq ""} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set weights $unit "$bx $by" [expr {[dict exists $weights $unit "$bx $by"] \
      ? [dict get $weights $unit "$bx $by"] + $area : $area}]
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
  }

  # Share the groups among the units by area, one at least
  set total 0.0
  foreach {unit prefixes} $::spare_units {
    if {![dict exists $areas $unit]} {
      error "spares: no cells found for unit $unit"
    }
    set total [expr {$total + [dict get $areas $unit]}]
  }
  set shares {}
  set given 0
  set remainders {}
  foreach {unit prefixes} $::spare_units {
    set exact [expr {$groups * [dict get $areas $unit] / $total}]
    set whole [expr {max(1, int($exact))}]
    dict set shares $unit $whole
    incr given $whole
    lappend remainders [list $unit [expr {$exact - int($exact)}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $groups} break
    dict incr shares [lindex $entry 0]
    incr given
  }
  foreach {unit prefixes} $::spare_units {
    puts [format "spares: %-10s %7.1f um2 of cells, %d groups" $unit [dict get $areas $unit] [dict get $shares $unit]]
  }

  # Drop bins whose centre lies under a placement blockage
  # Global placement still leaves some cells in the notch, which legalization
  # takes out.
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [$blockage getBBox]
    }
  }
  set points {}
  foreach {unit prefixes} $::spare_units {
    dict for {key weight} [dict get $weights $unit] {
      lassign $key bx by
      set x [expr {($bx + 0.5) * $bin}]
      set y [expr {($by + 0.5) * $bin}]
      set free 1
      foreach box $blocked {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set free 0
        }
      }
      if {$free} {
        dict lappend points $unit [list $x $y $weight]
      }
    }
  }

  # Build each group in a row at its centre
  set listing {}
  foreach {unit prefixes} $::spare_units {
    set index 0
    foreach centre [spare_centres [dict get $points $unit] [dict get $shares $unit]] {
      lassign $centre x y
      set x [expr {int($x)}]
      set y [expr {int($y)}]
      set group "${::spare_prefix}_${unit}_$index"
      set nets {}
      for {set count 0} {$count < $ties} {incr count} {
        set net [odb::dbNet_create $block "${group}_low$count"]
        set cell [odb::dbInst_create $block $tie "${group}_tie$count"]
        foreach iterm [$cell getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect $net
          }
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        lappend nets $net
        set x [expr {$x + [$tie getWidth]}]
      }
      set pin 0
      foreach {kind count} $::spare_mix {
        set master [$db findMaster ${kind}_ASAP7_75t_$::spare_vt]
        for {set copy 0} {$copy < $count} {incr copy} {
          set cell [odb::dbInst_create $block $master "${group}_[string tolower $kind]_$copy"]
          foreach iterm [$cell getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect [lindex $nets [expr {$pin / $::spare_tie_fanout}]]
            incr pin
          }
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
          $cell setDoNotTouch 1
          set x [expr {$x + [$master getWidth]}]
        }
      }
      foreach net $nets {
        $net setDoNotTouch 1
      }
      lappend listing [format "%s at (%.1f, %.1f)" $group [expr {[lindex $centre 0] / double($dbu)}] \
        [expr {[lindex $centre 1] / double($dbu)}]]
      incr index
    }
  }

  # Legalize the spares alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match "${::spare_prefix}_*" [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  foreach line $listing {
    puts "spares: $line"
  }
  puts [format "spares: %d groups of %.2f um2 with %d ties each, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $groups $group_area $ties [expr {$groups * $group_area}] \
    [expr {100.0 * $groups * $group_area / $cell_area}] $cell_area]
}

# Write the spares with their cells and places
proc write_spares {path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $path w]
  puts $channel "name,cell,x_um,y_um,orient,unit"
  set count 0
  set area 0.0
  set loose {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${::spare_prefix}_*" $name]} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {![regexp "^${::spare_prefix}_(.+?)_\[0-9\]+_(tie\[0-9\]+|\[a-z0-9\]+_\[0-9\]+)\$" $name -> unit]} {
      error "spares: cannot read the unit from $name"
    }
    puts $channel [format "%s,%s,%.3f,%.3f,%s,%s" $name [$master getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [$inst getOrient] $unit]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "$name/[$mterm getName]"
      }
    }
  }
  close $channel
  if {[llength $loose]} {
    error "spares: [llength $loose] spare inputs are not tied, e.g. [lrange $loose 0 2]"
  }
  puts [format "spares: wrote %s, %d cells, %.1f um2" $path $count $area]
}
