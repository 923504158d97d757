# emory_ide Vt share

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set slvt_limit 32.0

# Read the final database
if {![file readable $database]} {
  error "check_vt: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_vt: $database holds no block"
}
puts "check_vt: $database, [$block getName]"

# Count placed cells by Vt
# Fill, decap and tap cells are left out, as sign-off leaves them out of its
# cell count, and macros have no Vt.
set count [dict create LVT 0 RVT 0 SLVT 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set dbu [$block getDbUnitsPerMicron]
set unknown {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  set vt [dict get {SL SLVT L LVT R RVT} $flavor]
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Stop on cells whose Vt cannot be told
if {[llength $unknown]} {
  error "check_vt: [llength $unknown] cells of no known Vt, such as [lindex [lsort -unique $unknown] 0]"
}
set total [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT]}]
if {$total == 0} {
  error "check_vt: no placed standard cells in $database"
}
set total_area [expr {[dict get $area LVT] + [dict get $area RVT] + [dict get $area SLVT]}]

# Print the shares
foreach vt {LVT RVT SLVT} {
  puts [format "vt: %-4s %6d cells %5.1f%%, %8.1f um2 %5.1f%% of the area" $vt [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / $total}] [dict get $area $vt] \
    [expr {100.0 * [dict get $area $vt] / $total_area}]]
}
puts "vt: $total placed cells, $unplaced unplaced left out"
set share [expr {100.0 * [dict get $count SLVT] / $total}]
if {$share > $slvt_limit} {
  puts [format "check_vt: FAIL, SLVT %.1f%% of the placed cells, limit %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "check_vt: PASS, SLVT %.1f%% of the placed cells, limit %.0f%%" $share $slvt_limit]
