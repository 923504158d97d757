# emory_ide hand-off views

source flow/settings.tcl

set view $::env(HANDOFF_VIEW)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set routed_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$flow_dir/final.odb"}]
file mkdir $handoff_dir

# Read the routed layout
# The SPEF is extracted by OpenROAD from the DEF, as sign-off extracts it.
# The layout tool's own extraction gave 8.8% more capacitance than
# sign-off's, and OpenROAD cannot read the layout tool's database.
if {$view eq "spef"} {
  set routed_def [expr {[info exists ::env(HANDOFF_DEF)] ? $::env(HANDOFF_DEF) : "$flow_dir/final.def"}]
  if {![file readable $routed_def]} {
    error "handoff: cannot read $routed_def"
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $routed_def
  puts "handoff: $view from $routed_def"
} else {
  if {![file readable $routed_db]} {
    error "handoff: cannot read $routed_db"
  }
  read_db $routed_db
  puts "handoff: $view from $routed_db"
}

# Strip the port drivers from an SDC
# A driving cell on the clock ports would be counted into every arc of the
# timing view, so the views are written from a copy without those lines.
# Each corner gets a copy of its own, so that sessions of several corners can
# run at once without one reading a copy that another is rewriting.
proc undriven_sdc {sdc corner} {
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  set copy $::handoff_dir/work/[file rootname [file tail $sdc]]_undriven_$corner.sdc
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "handoff: set_driving_cell lines left out of $sdc: [expr {[llength $lines] - [llength $kept]}]"
  return $copy
}

# Mend the clock gates of a SEQ view for shift
# The gate's falling CLK to GCLK arc carries when "(ENA) + (!ENA * SE)". With
# scan_en held at 1 the timer finds it true and disables the unconditional arc
# beside it, the only one with a rising edge, so every register behind a gate
# would lose its clock. The view is read from a copy that drops the condition,
# as sign-off does.
proc mended_view {lib corner} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set count [regsub -all $pattern $text {\1} text]
  if {$count == 0} {
    puts "handoff: [file tail $lib] has no clock gate arc to mend"
    return $lib
  }
  set copy $::handoff_dir/work/liberty_shift_$corner/[file tail $lib]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "handoff: [file tail $lib] read with $count clock gate arcs mended"
  return $copy
}

switch -- $view {
  lef {
    # Free the notch in the abstract
    # The floorplan's routing obstructions keep the block's own wires out of
    # the notch. Written into the abstract they would block the notch for the
    # top level too, so they are taken out of this session before writing.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set freed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] >= $centre_x && [$box yMin] >= $centre_y} {
        odb::dbObstruction_destroy $obstruction
        incr freed
      }
    }
    puts "handoff: $freed notch obstructions left out of the abstract"

    # Write the block's own shapes unbloated
    set raw_lef $handoff_dir/work/emory_ide_shapes.lef
    file mkdir [file dirname $raw_lef]
    write_abstract_lef -bloat_factor 0 $raw_lef

    # Cover the L on M1 to M7
    # The abstract's SIZE is the full square, and the block's own shapes
    # leave gaps a router would use. The cover leaves each signal pin open by
    # the clearance on its own layer and keeps the real shapes that overhang
    # into the notch. M8, M9 and the implants keep the block's own shapes.
    set pin_clearance 0.1
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    puts [exec $python flow/handoff_lef.py --raw $raw_lef --out $handoff_dir/emory_ide.lef \
      --clearance $pin_clearance 2>@1]
    puts "handoff: wrote $handoff_dir/emory_ide.lef"
  }
  netlist {
    # Write the netlist
    write_verilog $handoff_dir/emory_ide.v
    puts "handoff: wrote $handoff_dir/emory_ide.v"
  }
  spef {
    # Extract the routed layout
    # ASAP7 has one set of extraction rules, so one SPEF serves every corner.
    set_via_resistances
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff_dir/emory_ide.spef
    puts "handoff: wrote $handoff_dir/emory_ide.spef"
  }
  sdc {
    # Write the constraints of one mode as the timer holds them
    # Read after the tree, the port budgets refer to the mean clock arrival,
    # which the written file then carries as plain numbers and pins.
    set mode $::env(HANDOFF_MODE)
    if {[info exists ::env(HANDOFF_SDC_CORNERS)] && $::env(HANDOFF_SDC_CORNERS) eq "1"} {
      # Take the reference register at all three corners, on the extracted wires
      # Where gated branches spread the tree, the register nearest the mean
      # arrival differs by corner and without parasitics. The one that stays
      # nearest the mean at every corner serves all three.
      define_corners ss tt ff
      foreach lib $slow_libs {
        read_liberty -corner ss $lib
      }
      foreach lib [typical_libs] {
        read_liberty -corner tt $lib
      }
      foreach lib $fast_libs {
        read_liberty -corner ff $lib
      }
      read_spef $handoff_dir/emory_ide.spef
    } else {
      foreach lib $slow_libs {
        read_liberty $lib
      }
    }
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
    write_sdc $handoff_dir/emory_ide_$mode.sdc

    # Drop the library from the driving cells
    # With several corners loaded the timer names the slow corner's library
    # on each driving cell, which a session at another corner cannot find.
    # The source SDC names the cell alone.
    if {[llength [sta::scenes]] > 1} {
      set channel [open $handoff_dir/emory_ide_$mode.sdc]
      set text [read $channel]
      close $channel
      set count [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]
      set channel [open $handoff_dir/emory_ide_$mode.sdc w]
      puts -nonewline $channel $text
      close $channel
      puts "handoff: library taken off $count driving cells"
    }
    puts "handoff: wrote $handoff_dir/emory_ide_$mode.sdc"
  }
  lib {
    # Load one corner alone
    # With several corners loaded, every view would get the slow corner's
    # clock-to-output.
    set corner $::env(HANDOFF_CORNER)
    switch -- $corner {
      ss { set libs $slow_libs }
      ff { set libs $fast_libs }
      tt { set libs [typical_libs] }
      default { error "handoff: no corner '$corner'" }
    }

    # Choose the mode's constraints and name
    # Shift views read the SEQ views with the clock gates mended.
    set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
    switch -- $mode {
      func {
        set sdc $func_sdc
        set name emory_ide_$corner
      }
      shift {
        set sdc $shift_sdc
        set name emory_ide_shift_$corner
        set libs [lmap lib $libs {
          expr {[string match *_SEQ_* [file tail $lib]] ? [mended_view $lib $corner] : $lib}
        }]
      }
      default { error "handoff: no mode '$mode'" }
    }

    # Take the timer's own settings for the views
    # The file named in HANDOFF_TIMER_HOOKS sets how the timer evaluates cells
    # with state-dependent arcs, so that the views agree with the sign-off timer.
    if {[info exists ::env(HANDOFF_TIMER_HOOKS)] && $::env(HANDOFF_TIMER_HOOKS) ne ""} {
      source $::env(HANDOFF_TIMER_HOOKS)
      puts "handoff: timer settings from $::env(HANDOFF_TIMER_HOOKS)"
    } else {
      puts "handoff: no HANDOFF_TIMER_HOOKS, the timer's own evaluation of state-dependent arcs"
    }

    puts "handoff: $corner corner, $mode mode, cells of $vts"
    foreach lib $libs {
      read_liberty $lib
    }

    # Time the routed layout in the view's mode
    set ::clock_tree_built 1
    read_sdc [undriven_sdc $sdc $corner]
    set spef $handoff_dir/emory_ide.spef
    if {![file readable $spef]} {
      error "handoff: $spef is missing, write the spef view first"
    }
    read_spef $spef
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "handoff: %s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]

    # Write the timing view
    write_timing_model -library_name $name $handoff_dir/$name.lib
    puts "handoff: wrote $handoff_dir/$name.lib"

    # Fit the inputs' loads for the sign-off driver
    source flow/handoff_pin_load.tcl
  }
  default {
    error "handoff: no view '$view'"
  }
}
