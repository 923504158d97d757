# emory_ide layout settings

# Paths
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set top emory_ide
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/emory_ide_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/emory_ide_shift.sdc"}]

# Read an SDC and stop on any line that matched nothing
# The timer only warns when a pattern finds no object, and the constraint
# then silently does nothing, so its warnings are caught and counted.
proc read_sdc_checked {sdc args} {
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}$args $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $sdc stopped: $message"
  }
  set empty [regexp -all -line {not found|does nothing} $text]
  if {$empty} {
    error "constraints: $sdc has $empty lines that match nothing"
  }
  puts "constraints: read $sdc, every object found"
}

# Stop on endpoints that no constraint times
proc check_unconstrained {mode} {
  sta::redirect_string_begin
  set failed [catch {check_setup -verbose -unconstrained_endpoints} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "constraints: check_setup did not run in $mode mode: $message"
  }
  if {[string trim $text] ne ""} {
    puts [join [lrange [split $text "\n"] 0 20] "\n"]
    error "constraints: unconstrained endpoints in $mode mode"
  }
  puts "constraints: no unconstrained endpoints in $mode mode"
}

# Stop on a macro that is outside the core, overlaps another or is off grid
# On grid means on the manufacturing grid with every signal pin centred on a
# track of its layer, which is what lets the router reach the pins.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name origin ($x $y) is off the manufacturing grid"
    }
    set off 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          set tracks [$block findTrackGrid $layer]
          if {$tracks eq "NULL"} continue
          set pin [$iterm getBBox]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set lines [$tracks getGridY]
          } else {
            set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set lines [$tracks getGridX]
          }
          if {[lsearch -sorted -integer -exact $lines $centre] < 0} {
            incr off
          }
          break
        }
        break
      }
    }
    if {$off} {
      lappend faults "$name has $off signal pins off the tracks"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] illegal macro placements"
  }
  puts "macros: [llength $macros] macros inside the core, apart and on grid"
}

# Stop on a supply pin without a net, then on a broken grid
# Run after global_connect. Before placement the grid alone is checked.
proc check_supply {{floorplan 0}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    puts "supply: unconnected [lrange $loose 0 9]"
    error "supply: [llength $loose] supply pins without a net"
  }
  set options [expr {$floorplan ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      error "supply: $net grid is not whole: $message"
    }
  }
  puts "supply: every supply pin connected, VDD and VSS grids whole"
}

# Kit views
# A speed grade may add SLVT in CELL_VTS. The cell views' file names carry L, R or SL.
set vts [expr {[info exists ::env(CELL_VTS)] ? $::env(CELL_VTS) : "LVT RVT"}]
set vt_tags [lmap vt $vts {dict get {LVT L RVT R SLVT SL} $vt}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags {string cat $platform_dir/lef/asap7sc7p5t_28_ $tag _1x_220121a.lef}]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_128x64.lef]
set slow_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_128x64.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# Floorplan
# The outline is a square with its northeast quarter cut out for the link
# controller's receive buffer. The side follows from the netlist's area.
set site asap7sc7p5t
set target_utilization 0.52
set outline_step 4.32

# Outline frozen at RTL freeze: 198.72 um from 15,274 um2 of cells and
# macros at 52% of the L, rounded up to the 4.32 um step
set frozen_side 198.72
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.288
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set notch_cut_depth 0.072
set notch_cut_width 0.072

# Macros
# Gaps and channels between the SRAMs, in um. fakeram pins sit on the west
# edge at R0, so MY turns them east.
set macro_gap 4.0
set key_channel 16.0
set hold_channel 14.0
set macro_halo 2.0
set pin_band 8.0
set pin_band_density 40

# Pin groups
set inner_corner_pins {core_clk}
set inner_pins {rx_* core_rst_n}
set west_pins {pt_*}
set south_pins {ahb_* ae_* err_* fab_clk fab_rst_n scan_*}

# Power grid
# M6 straps sit in the gaps between M8 straps, so that their stacks up to M9 pass no other net.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.16}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 10.32}
set strap_m7 {width 0.544 spacing 2.056 pitch 21.6 offset 4.32}
set mesh_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.32}
set mesh_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.32}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# A name for a cell or net that the flow adds, made from a hierarchical name
# Escapes are dropped and every character other than a letter, a digit or '_'
# becomes '_', so that the name needs no escape in any view or parasitics file.
proc added_name {name} {
  regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] _
}

# Scan
set scan_chains 8
set scan_fab_chain 7
set scan_cell SDFHx1
set scan_family SDFHx*
set scan_source_cell DFFHQNx1
set sync_first_stage_pattern {*.meta*}

# Placement
set place_density 0.60
set place_threads 8

# Vt plan of a speed grade
# Threshold swaps to SLVT on the failing paths of the placement, up to the
# specification's share of cells.
set vt_swap_margin 0
set vt_swap_rounds 8
set slvt_share_limit 32
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_slow_libs [concat \
  [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_SLVT_SS_nldm_*.lib.gz] \
  $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]

# Spare cells
# Groups of the gates that the control logic uses, for metal-only changes after
# tape-out. AO22 with an inverter on its select makes a 2-to-1 mux, which the
# kit lacks. Groups are shared among the units by area, so that the large
# units get more of them, and together come to about 1% of the cell area.
set spare_prefix spare
set spare_mix {INVx1 4 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 XOR2x1 2 AO22x1 2 BUFx2 2 SDFHx1 2}
set spare_vt R
set spare_tie TIELOx1
set spare_tie_fanout 18
set spare_share 0.01
# A grade whose logic shrinks keeps as many groups as release 1.1 had
set spare_min_groups [expr {[info exists ::env(SPARE_MIN_GROUPS)] ? $::env(SPARE_MIN_GROUPS) : 0}]
set spare_bin 5.0
set spare_units {
  lane0 {u_sched.g_lane[0].}
  lane1 {u_sched.g_lane[1].}
  lane2 {u_sched.g_lane[2].}
  lane3 {u_sched.g_lane[3].}
  key_expand {u_sched.u_key_expand. u_sched.round_key}
  scheduler {u_sched.}
  ghash {u_ghash.}
  ingress {u_ingress.}
  holding {u_hold. u_gate.}
  core_regs {u_core_regs. u_core_rst_sync.}
  ahb_regs {u_ahb_regs. u_fab_rst_sync.}
}

# Fast corner views for hold
set fast_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2\[12\]*.lib.gz]
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_128x64.lib

# Typical views of the cells and the SRAMs
proc typical_libs {} {
  set libs {}
  foreach vt $::vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    }
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  lappend libs $::platform_dir/lib/NLDM/fakeram_256x128.lib $::platform_dir/lib/NLDM/fakeram7_128x64.lib
  return $libs
}

# Clock tree
# The tree's bounds on skew and clock slew are options of the layout tool,
# so they are set in tools/tools.mk.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_pin clk

# Timing repair
set setup_margin 10
set hold_margin 5

# Routing
# M2 to M7 carry signals, with M1 left to the cells' pins. M8 and M9 hold the power mesh.
set route_threads 8
set route_adjustment 0.10
set route_adjustment_m2 [expr {[info exists ::env(ROUTE_ADJUSTMENT_M2)] ? $::env(ROUTE_ADJUSTMENT_M2) : $route_adjustment}]
set route_adjustment_m4 [expr {[info exists ::env(ROUTE_ADJUSTMENT_M4)] ? $::env(ROUTE_ADJUSTMENT_M4) : $route_adjustment}]

# Timing ECO
# A grade with leaf gates gives the slowest clock edge that it lets a gate
# leave at its registers at TT (ECO_CLOCK_SLEW_PS); the ECO then upsizes the
# gate through the leaf gate cells.
set eco_clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : ""}]
# The tree stage holds the same edge on its estimated wires to CTS_GATE_SLEW_PS
set cts_gate_slew [expr {[info exists ::env(CTS_GATE_SLEW_PS)] ? $::env(CTS_GATE_SLEW_PS) : ""}]
# Rows of each Vt take fill cells of their own Vt.
set decap_cells {}
set filler_cells {}
foreach vt $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Extraction
# The technology LEF gives no via resistance. The kit's setRC.tcl gives one
# per cut layer in kilohms, the resistance unit of its Liberty views, so the
# values are read from it at run time and set in ohms on the database's cut
# layers. It has no V9 entry, and V9 takes V8's value as in sign-off.
proc set_via_resistances {} {
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set ohms {}
  foreach {line via kilohms} [regexp -all -inline -line \
      {^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $text] {
    dict set ohms $via [expr {1000.0 * $kilohms}]
  }
  foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $ohms $via]} {
      error "extraction: $::platform_dir/setRC.tcl gives no resistance for $via"
    }
  }
  if {![dict exists $ohms V9]} {
    dict set ohms V9 [dict get $ohms V8]
  }
  set tech [ord::get_db_tech]
  dict for {via value} $ohms {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "extraction: no cut layer $via in the technology"
    }
    $layer setResistance $value
  }
  puts "extraction: via resistances in ohms: [dict map {via value} $ohms {format %.1f $value}]"
}

# Stream out
set cell_gds [lmap tag $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_ $tag _220121a.gds}]
set layer_tech $platform_dir/KLayout/asap7.lyt
