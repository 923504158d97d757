# emory_ide clock gates as leaf drivers

source flow/settings.tcl

# Read the grade's gate settings
# The cells are listed weakest first. The slew aim holds at the gate's output
# at SS, for the input slew given, and the wire factor scales the registers'
# spanning tree to the wire that the tree builder will lay.
foreach name {LEAF_GATE_CELLS LEAF_GATE_SLEW_PS LEAF_GATE_INPUT_PS LEAF_GATE_WIRE_FACTOR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gates: $name is not set"
  }
}
set gate_cells $::env(LEAF_GATE_CELLS)
set slew_aim $::env(LEAF_GATE_SLEW_PS)
set input_slew $::env(LEAF_GATE_INPUT_PS)
set wire_factor $::env(LEAF_GATE_WIRE_FACTOR)

# Leave the RTL's own gates alone, since they keep their subtrees
set hand_gate_pattern {*.u_icg}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
set gates_from [expr {[info exists ::env(GATES_FROM)] ? $::env(GATES_FROM) : "$flow_dir/3_vt.odb"}]
read_db $gates_from
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock wire capacitance per micron on the clock layer, from the kit's values
set channel [open $platform_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line "^\\s*set_layer_rc\\s+-layer\\s+$clock_wire_layer\\s+-resistance\\s+\\S+\\s+-capacitance\\s+(\\S+)" $rc_text -> wire_cap]} {
  error "gates: $platform_dir/setRC.tcl gives no capacitance for $clock_wire_layer"
}
puts [format "gates: clock wire on %s, %.4f fF/um" $clock_wire_layer $wire_cap]

# Output slew of each gate cell against its load, at the assumed input slew
# Read from the cell's slow Liberty table of GCLK's rising edge.
proc read_slew_table {cell} {
  foreach lib $::slow_libs {
    if {![string match *SEQ* $lib]} continue
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "cell ($cell)" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 10}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pin [string first "pin (GCLK)" $body]
    set arc [string first {related_pin : "CLK"} $body $pin]
    set table [string first "rise_transition" $body $arc]
    if {$pin < 0 || $arc < 0 || $table < 0} {
      error "gates: no rise_transition of GCLK from CLK for $cell in $lib"
    }
    set chunk [string range $body $table [expr {$table + 2000}]]
    if {![regexp {index_1 \("([^"]+)"\).*?index_2 \("([^"]+)"\).*?values \((.*?)\);} $chunk -> index1 index2 values]} {
      error "gates: unreadable rise_transition table for $cell in $lib"
    }
    set slews [split [string map {" " ""} $index1] ,]
    set loads [split [string map {" " ""} $index2] ,]
    set rows {}
    foreach row [regexp -all -inline {"[^"]+"} $values] {
      lappend rows [split [string map {" " "" "\"" ""} $row] ,]
    }
    set row [lsearch -exact -real $slews $::input_slew]
    if {$row < 0} {
      error "gates: $cell has no table row at an input slew of $::input_slew ps"
    }
    return [list $loads [lindex $rows $row]]
  }
  error "gates: $cell is in no slow SEQ library that the grade reads"
}

# Slew at a load, by linear interpolation in the table row
proc slew_at {cell load} {
  lassign [dict get $::slew_tables $cell] loads slews
  set last [expr {[llength $loads] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $loads [expr {$i + 1}]]} break
  }
  set l0 [lindex $loads $i]
  set l1 [lindex $loads [expr {$i + 1}]]
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  return [expr {$s0 + ($s1 - $s0) * ($load - $l0) / ($l1 - $l0)}]
}

set slew_tables [dict create]
foreach cell $gate_cells {
  if {[$db findMaster $cell] eq "NULL"} {
    error "gates: no cell $cell in the views read"
  }
  dict set slew_tables $cell [read_slew_table $cell]
}

# The weakest cell that meets the slew aim at a load, or "" if none does
proc size_for {load} {
  foreach cell $::gate_cells {
    if {[slew_at $cell $load] <= $::slew_aim} {
      return $cell
    }
  }
  return ""
}

# Length of the rectilinear spanning tree over points, in um
proc tree_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [lrepeat $count 0]
  set best [lrepeat $count 1e30]
  lset best 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
        set pick $i
      }
    }
    lset inside $pick 1
    set total [expr {$total + [lindex $best $pick]}]
    lassign [lindex $points $pick] px py
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$d < [lindex $best $i]} {
        lset best $i $d
      }
    }
  }
  return [expr {double($total) / $::dbu}]
}

# Load of a leaf: its clock pins and the wire from its centre to them, in fF
proc leaf_load {sinks} {
  set points {}
  set pins 0.0
  foreach sink $sinks {
    lassign $sink iterm x y cap
    lappend points [list $x $y]
    set pins [expr {$pins + $cap}]
  }
  lassign [centre $sinks] cx cy
  lappend points [list $cx $cy]
  return [expr {$pins + $::wire_cap * $::wire_factor * [tree_length $points]}]
}

proc centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  return [list [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]]
}

proc span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Split sinks into k groups by placement
# Seeds are the sinks furthest apart, taken in order; then a few rounds of
# moving each sink to the nearest centre. Ties break by the sink's order, so
# the split is the same in every run.
proc split_sinks {sinks k} {
  set seeds [list [lindex $sinks 0]]
  while {[llength $seeds] < $k} {
    set far ""
    set far_d -1
    foreach sink $sinks {
      set d 1e30
      foreach seed $seeds {
        set d [expr {min($d, abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]))}]
      }
      if {$d > $far_d} {
        set far $sink
        set far_d $d
      }
    }
    lappend seeds $far
  }
  set centres [lmap seed $seeds {lrange $seed 1 2}]
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat $k {}]
    foreach sink $sinks {
      set pick 0
      set pick_d 1e30
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}]
        if {$d < $pick_d} {
          set pick $i
          set pick_d $d
        }
      }
      lset groups $pick [concat [lindex $groups $pick] [list $sink]]
    }
    set groups [lmap group $groups {if {![llength $group]} continue; set group}]
    set centres [lmap group $groups {centre $group}]
    set k [llength $groups]
  }
  return $groups
}

# A leaf fits if one cell drives it within the aim; its reach counts through
# the load of its wire
proc fits {sinks} {
  return [expr {[size_for [leaf_load $sinks]] ne ""}]
}

# Clock pin capacitance of a register cell at the slow corner, in fF
proc pin_cap {master pin} {
  set key "[$master getName]/$pin"
  if {![info exists ::pin_caps($key)]} {
    set lib_pin [get_lib_pins -quiet */$key]
    if {![llength $lib_pin]} {
      error "gates: no Liberty pin $key"
    }
    set ::pin_caps($key) [get_property [lindex $lib_pin 0] capacitance]
  }
  return $::pin_caps($key)
}

# The net that a net is buffered from, through buffers and pairs of inverters
# An odd number of inverters returns "", which no port net equals.
proc buffered_from {net} {
  set inverted 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return $net
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inverted ? "" : $net}]
}

# Collect the inserted gates and their register clock pins
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match $hand_gate_pattern [$inst getName]]} continue
  lappend gates $inst
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
puts "gates: [llength $gates] inserted clock gates"

set scan_en [[$block findBTerm scan_en] getNet]
set sizes [dict create]
set clones 0
set report {}
foreach gate $gates {
  set out [$gate findITerm GCLK]
  set net [$out getNet]
  set sinks {}
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [$net getITerms]] {
    if {![$iterm isInputSignal]} continue
    set cap [pin_cap [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y $cap]
  }
  if {![llength $sinks]} {
    error "gates: [$gate getName] drives no register"
  }
  if {[buffered_from [[$gate findITerm SE] getNet]] ne $scan_en} {
    error "gates: [$gate getName] does not take scan_en as test enable"
  }

  # Split until every leaf fits
  # A gate whose registers and their wire are too large a load for one leaf
  # gets clones, which share its clock, enable and test enable.
  set groups [list $sinks]
  set k 1
  while {1} {
    set ok 1
    foreach group $groups {
      if {![fits $group]} {
        set ok 0
        break
      }
    }
    if {$ok} break
    incr k
    if {$k > [llength $sinks]} {
      error "gates: [$gate getName] fits no split of its [llength $sinks] registers"
    }
    set groups [split_sinks $sinks $k]
  }

  # The gate keeps the first group; each further group gets a clone
  set index 0
  foreach group $groups {
    set load [leaf_load $group]
    set cell [size_for $load]
    set master [$db findMaster $cell]
    if {$index == 0} {
      set leaf $gate
      $leaf swapMaster $master
    } else {
      set name "[$gate getName]_leaf$index"
      set leaf [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set leaf_net [odb::dbNet_create $block "${name}_gclk"]
      $leaf_net setSigType CLOCK
      [$leaf findITerm GCLK] connect $leaf_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr clones
    }
    # Place each leaf at the centre of its registers
    lassign [centre $group] cx cy
    $leaf setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    dict incr sizes $cell
    lappend report [list [$leaf getName] [$gate getName] $cell [llength $group] \
      [format %.1f [span $group]] [format %.1f $load] [format %.1f [slew_at $cell $load]]]
    incr index
  }
}

puts "gates: [llength $gates] gates, $clones clones, [dict size $sizes] sizes"
dict for {cell count} [lsort -stride 2 -index 0 $sizes] {
  puts "gates: size $cell $count"
}

# Legalize the gates and clones where they now stand, and join their supplies
detailed_placement
check_placement -verbose
global_connect

# Each leaf: name, gate, cell, registers, span, estimated load and slew
set channel [open $flow_dir/gates.tsv w]
puts $channel [join {leaf gate cell registers span_um load_ff slew_ps} "\t"]
foreach row $report {
  puts $channel [join $row "\t"]
}
close $channel
set loads [lmap row $report {lindex $row 5}]
set slews [lmap row $report {lindex $row 6}]
puts [format "gates: %d leaves, load %.1f to %.1f fF, estimated slew at most %.1f ps" [llength $report] \
  [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads] [tcl::mathfunc::max {*}$slews]]

write_db $flow_dir/3_gates.odb
write_def $flow_dir/3_gates.def
write_verilog $flow_dir/3_gates.v
puts "gates: wrote $flow_dir/3_gates.odb"
