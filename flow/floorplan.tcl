# emory_ide floorplan

source flow/settings.tcl
source flow/scan.tcl

# Read views and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $flow_dir/1_synth.v
link_design $top
read_sdc_checked $func_sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the square from the L's utilization
# The L is three quarters of the square, so side = sqrt(area / (0.75 * util)).
# A quarter must also hold a key RAM upright with a gap at each end.
set big_height 84.0
set exact_side [expr {sqrt(($cell_area + $macro_area) / (0.75 * $target_utilization))}]
set fit_side [expr {2.0 * ($big_height + 2.0 * $macro_gap + $core_margin)}]
set derived_side [expr {ceil(max($exact_side, $fit_side) / $outline_step) * $outline_step}]

# Keep the outline frozen at RTL freeze, and say how far the netlist has moved from it
if {[info exists frozen_side]} {
  set side $frozen_side
  puts [format "floorplan: outline frozen at %.2f um, the netlist alone would give %.2f um" $side $derived_side]
} else {
  set side $derived_side
}
set corner [expr {$side / 2.0}]
set l_area [expr {0.75 * $side * $side}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, total %.1f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: side = sqrt(%.1f / (0.75 * %.2f)) = %.2f um, macros need %.2f um, rounded up to %.2f um" \
  [expr {$cell_area + $macro_area}] $target_utilization $exact_side $fit_side $derived_side]
puts [format "floorplan: L area %.1f um2, utilization %.1f%% of the L, %.1f%% of the square" \
  $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]]

# Make the square die and its rows
set far [expr {$side - $core_margin}]
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin $far $far] -site $site

# Make routing tracks
# M2 carries seven tracks a row, on the cells' pin grid.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Cut the rows back from the notch
# Rows keep the core margin to the notch edges, as they do to the die edges.
set notch_low [expr {round(($corner - $core_margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_low || [$box xMax] <= $notch_low} continue
  set site_width [[$row getSite] getWidth]
  set count [expr {($notch_low - [$box xMin]) / $site_width}]
  set origin [$row getOrigin]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $count $site_width
  }
}

# Keep cells out of the notch
# Placement keeps the core margin from the notch, as from the die edges.
set die_top [expr {round($side * $dbu)}]
set blockage [odb::dbBlockage_create $block $notch_low $notch_low $die_top $die_top]

# Find the macros
proc find_macro {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [get_full_name [lindex $found 0]]
}
set key0 [find_macro u_key_ram0*]
set key1 [find_macro u_key_ram1*]
set hold0 [find_macro u_hold_ram0*]
set hold1 [find_macro u_hold_ram1*]
set ctr [find_macro u_ctr_ram*]
set big_width 16.72
set small_width 16.72
set small_height 21.6

# Place the key RAMs below and left of the inner corner
# Their pin edges face each other across the round-key channel. On a small
# outline they rise past the corner rather than leave the core.
set key_y [expr {max($corner - $macro_gap - $big_height, $core_margin + $macro_gap)}]
set key1_x [expr {$corner - $macro_gap - $big_width}]
set key0_x [expr {$key1_x - $key_channel - $big_width}]
place_macro -macro_name $key0 -location [list $key0_x $key_y] -orientation MY
place_macro -macro_name $key1 -location [list $key1_x $key_y] -orientation R0

# Place the holding RAMs on the west side of the northwest arm, pins east
set hold_y [expr {$side - $core_margin - $macro_gap - $big_height}]
set hold0_x [expr {$core_margin + $macro_gap}]
set hold1_x [expr {$hold0_x + $big_width + $hold_channel}]
place_macro -macro_name $hold0 -location [list $hold0_x $hold_y] -orientation MY
place_macro -macro_name $hold1 -location [list $hold1_x $hold_y] -orientation MY

# Place the counter RAM east of the inner corner, pins west toward it
set ctr_x [expr {$corner + $macro_gap}]
set ctr_y [expr {$corner - $core_margin - $macro_gap - $small_height}]
place_macro -macro_name $ctr -location [list $ctr_x $ctr_y] -orientation R0

foreach inst $macros {
  $inst setPlacementStatus FIRM
}
check_macros

# Place taps and cut rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place rx pins on the two edges that face the notch
# The pin placer works on die edges only, so these pins are placed one by one on tracks.
set inner {}
foreach pattern $inner_pins {
  lappend inner {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set half [expr {($pin_length / 2.0)}]
place_pin -pin_name [lindex $inner_corner_pins 0] -layer $pin_layer_horizontal \
  -location [list [expr {$corner - $half}] [expr {$corner + 1.212}]] -pin_size [list $pin_length 0.024]

set edge_pins [expr {([llength $inner] + 1) / 2}]
set span [expr {$corner - $core_margin - 4.0}]
set step [expr {floor($span / $edge_pins / 0.048) * 0.048}]
set index 0
foreach port $inner {
  if {$index < $edge_pins} {
    set y [expr {$corner + 2.412 + $index * $step}]
    place_pin -pin_name $port -layer $pin_layer_horizontal \
      -location [list [expr {$corner - $half}] $y] -pin_size [list $pin_length 0.024]
  } else {
    set x [expr {$corner + 2.412 + ($index - $edge_pins) * $step}]
    place_pin -pin_name $port -layer $pin_layer_vertical \
      -location [list $x [expr {$corner - $half}]] -pin_size [list 0.024 $pin_length]
  }
  incr index
}
puts "floorplan: [expr {[llength $inner] + 1}] pins on the notch edges, [format %.3f $step] um apart"

# Block routing in the notch
# The obstructions start on the notch edges, so that the router keeps each
# layer's spacing to them and no block metal comes nearer the edge than that.
# A pin that ends on the edge would touch them, and the router spaces its
# wires from an obstruction as from wide metal (72 nm on M4 and M5). Each
# pin therefore gets a cut-out in front of its end, that deep and that much
# wider than the pin on each side, on the pin's layer alone.
set notch_edge [expr {round($corner * $dbu)}]
set depth [expr {round($notch_cut_depth * $dbu)}]
set cuts {}
foreach name [concat $inner_corner_pins $inner] {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set reach [expr {round($notch_cut_width * $dbu)}]
      if {[$box xMax] == $notch_edge} {
        dict lappend cuts $layer [list x [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
      } elseif {[$box yMax] == $notch_edge} {
        dict lappend cuts $layer [list y [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
      } else {
        error "floorplan: $name does not end on a notch edge"
      }
    }
  }
}
foreach name $notch_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {![dict exists $cuts $name]} {
    odb::dbObstruction_create $block $layer $notch_edge $notch_edge $die_top $die_top
    continue
  }

  # Leave a strip along the cut edge, and block it between the cut-outs
  set spans [lsort -integer -index 1 [dict get $cuts $name]]
  set axis [lindex $spans 0 0]
  if {[llength [lsort -unique [lmap span $spans {lindex $span 0}]]] != 1} {
    error "floorplan: $name has notch pins on both edges"
  }
  if {$axis eq "x"} {
    odb::dbObstruction_create $block $layer [expr {$notch_edge + $depth}] $notch_edge $die_top $die_top
  } else {
    odb::dbObstruction_create $block $layer $notch_edge [expr {$notch_edge + $depth}] $die_top $die_top
  }
  set start $notch_edge
  foreach span $spans {
    lassign $span unused low high
    if {$low > $start} {
      if {$axis eq "x"} {
        odb::dbObstruction_create $block $layer $notch_edge $start [expr {$notch_edge + $depth}] $low
      } else {
        odb::dbObstruction_create $block $layer $start $notch_edge $low [expr {$notch_edge + $depth}]
      }
    }
    set start [expr {max($start, $high)}]
  }
  if {$axis eq "x"} {
    odb::dbObstruction_create $block $layer $notch_edge $start [expr {$notch_edge + $depth}] $die_top
  } else {
    odb::dbObstruction_create $block $layer $start $notch_edge $die_top [expr {$notch_edge + $depth}]
  }
  puts "floorplan: $name notch obstruction has [llength $spans] cut-outs in front of the pins"
}

# Place the other pins on the west and south edges
set west {}
foreach pattern $west_pins {
  lappend west {*}[lmap port [get_ports $pattern] {get_full_name $port}]
}
set south {}
foreach pattern $south_pins {
  lappend south {*}[lmap port [get_ports $pattern] {get_full_name $port}]
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude top:* -exclude right:*

# Every grade drops into release 1.1's place on the chip, so it takes every
# pin from that layout's pins (flow/pins.def): the same layer, shape and
# place, hence the same order. The pin placer's own result follows the
# netlist. The notch pins stay fixed (FIRM in the database), as the power
# grid keeps its spacing to fixed pins.
proc copy_pins {def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "floorplan: $def has no DEF units of [$block getDbUnitsPerMicron] a micron"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "floorplan: $def has no PINS section"
  }
  set copied {}
  foreach entry [lrange [split [string map [list "\n    - " \x01] $section] \x01] 1 end] {
    if {[string match {*+ SPECIAL*} $entry]} continue
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name layer x1 y1 x2 y2 status x y]} {
      error "floorplan: cannot read the pin entry '[lindex [split $entry "\n"] 0]' of $def"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: $def has a pin $name that the netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    lappend copied $name
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    if {[$bterm getName] ni $copied} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "floorplan: $def has no place for [llength $missing] pins, such as [lindex $missing 0]"
  }
  puts "floorplan: [llength $copied] pins copied from $def"
}
if {[info exists ::env(PINS_FROM)]} {
  copy_pins $::env(PINS_FROM)
}

# Swap flops for their scan twins
scan_swap
scan_gates

# Save
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
puts "floorplan: wrote $flow_dir/2_floorplan.odb"
