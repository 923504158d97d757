# emory_ide utilization of the L

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set target_utilization 52.0
set row_tolerance 1.0

# Read the final database
if {![file readable $database]} {
  error "check_util: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_util: $database holds no block"
}
puts "check_util: $database, [$block getName]"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc area_um2 {x1 y1 x2 y2} {
  expr {max(0.0, double($x2 - $x1)) * max(0.0, double($y2 - $y1)) / ($::dbu * $::dbu)}
}

# Find the notch
# The floorplan marks it with the one hard placement blockage that reaches the
# core's northeast corner.
set notches {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    lappend notches $box
  }
}
if {[llength $notches] != 1} {
  error "check_util: [llength $notches] blockages at the northeast corner, expected the notch alone"
}
set notch [lindex $notches 0]
set notch_x [expr {max([$notch xMin], [$core xMin])}]
set notch_y [expr {max([$notch yMin], [$core yMin])}]
if {$notch_x <= [$core xMin] || $notch_y <= [$core yMin]} {
  error "check_util: the notch blockage covers a whole side of the core, so there is no L"
}

# Measure the L
set core_box_area [area_um2 [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_l_area [expr {$core_box_area - [area_um2 $notch_x $notch_y [$core xMax] [$core yMax]]}]

# Measure the outline as the floorplan sized it
# The outline's notch is the die's northeast quarter, and the blockage starts
# one core margin short of the die's centre.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set margin [expr {[$core xMin] - [$die xMin]}]
set outline_l_area [expr {[area_um2 [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  - [area_um2 $centre_x $centre_y [$die xMax] [$die yMax]]}]
set notch_offset [expr {max(abs($centre_x - $margin - $notch_x), abs($centre_y - $margin - $notch_y)) / $dbu}]

# Check the L against the rows
# Each band of rows spans from its westmost to its eastmost row, which bridges
# the gaps cut for macros. The bands must fill the L and stay out of the notch.
set bands [dict create]
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box yMin] [$box yMax]]
  if {[dict exists $bands $key]} {
    lassign [dict get $bands $key] low high
    dict set bands $key [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
  } else {
    dict set bands $key [list [$box xMin] [$box xMax]]
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr rows_in_notch
  }
}
set row_area 0.0
dict for {key span} $bands {
  set row_area [expr {$row_area + [area_um2 [lindex $span 0] [lindex $key 0] [lindex $span 1] [lindex $key 1]]}]
}
if {$row_area == 0.0} {
  error "check_util: $database has no rows"
}
set mismatch [expr {100.0 * abs($row_area - $core_l_area) / $core_l_area}]
puts [format "util: core L %.1f um2, rows span %.1f um2 (%.2f%% apart), %d rows in the notch" \
  $core_l_area $row_area $mismatch $rows_in_notch]

# Sum cells and macros
# Taps count as cells. Fill and decap cells only fill what is left, so they do not.
# Spare cells, which the flow names with this prefix, are counted apart.
set spare_prefix spare_
set cell_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
set tap_area 0.0
set macro_area 0.0
set in_notch 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match "${spare_prefix}*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr in_notch
  }
}
set used [expr {$cell_area + $spare_area + $tap_area + $macro_area}]
puts [format "util: function cells %d, %.1f um2, spares %d, %.1f um2 (%.2f%% of the function's), taps %.1f um2, macros %.1f um2" \
  $cell_count $cell_area $spare_count $spare_area [expr {100.0 * $spare_area / max($cell_area, 1e-9)}] $tap_area $macro_area]
puts [format "util: total %.1f um2, %d instances in the notch" $used $in_notch]

# Print the figures
set utilization [expr {100.0 * $used / $core_l_area}]
puts [format "util: %.1f%% of the core L (%.1f um2), %.1f%% without the spares" $utilization $core_l_area \
  [expr {100.0 * ($used - $spare_area) / $core_l_area}]]
puts [format "util: %.1f%% of the outline L (%.1f um2), on which the floorplan sized the block at %.0f%%" \
  [expr {100.0 * $used / $outline_l_area}] $outline_l_area $target_utilization]
puts [format "util: %.1f%% of the core's bounding box (%.1f um2)" [expr {100.0 * $used / $core_box_area}] $core_box_area]

# Judge only whether the L was measured right
set faults {}
if {$mismatch > $row_tolerance} {
  lappend faults [format "the rows span %.1f um2, not the L's %.1f um2" $row_area $core_l_area]
}
if {$notch_offset > 0.5} {
  lappend faults [format "the notch blockage starts %.2f um off the die's centre less the core margin" $notch_offset]
}
if {$rows_in_notch} {
  lappend faults "$rows_in_notch rows reach into the notch"
}
if {$in_notch} {
  lappend faults "$in_notch instances lie in the notch"
}
if {$utilization <= 0.0 || $utilization > 100.0} {
  lappend faults [format "utilization %.1f%% is not a possible figure" $utilization]
}
if {[llength $faults]} {
  puts "check_util: FAIL, [join $faults {, and }]"
  exit 1
}
puts [format "check_util: PASS, %.1f%% of the core L" $utilization]
