# Effective input pin loads of a timing view

# Find the body of a Liberty group from the index of its name
proc liberty_group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 1
  set index [expr {$open + 1}]
  while {$depth > 0} {
    set next_open [string first "\{" $text $index]
    set next_close [string first "\}" $text $index]
    if {$next_close < 0} {
      error "pin_load: unbalanced Liberty group at $start"
    }
    if {$next_open >= 0 && $next_open < $next_close} {
      incr depth
      set index [expr {$next_open + 1}]
    } else {
      incr depth -1
      set index [expr {$next_close + 1}]
    }
  }
  return [string range $text [expr {$open + 1}] [expr {$index - 2}]]
}

# Read a table of the driving arc as slews, loads and rows of values
proc liberty_table {library cell_text group} {
  if {![regexp "\\m$group\\s*\\((\\w+)\\)\\s*\[\{\]" $cell_text match template]} {
    error "pin_load: the driving arc has no $group table"
  }
  set body [liberty_group_body $cell_text [string first $match $cell_text]]
  set template_body [liberty_group_body $library [string first "lu_table_template ($template)" $library]]
  if {![regexp {variable_1\s*:\s*input_net_transition\s*;} $template_body]
      || ![regexp {variable_2\s*:\s*total_output_net_capacitance\s*;} $template_body]} {
    error "pin_load: $group template $template is not indexed by input slew and load"
  }
  foreach axis {index_1 index_2} {
    if {![regexp "$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]
        && ![regexp "$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $template_body -> values]} {
      error "pin_load: $group has no $axis"
    }
    set $axis [split [string map {" " ""} $values] ,]
  }
  regexp {values\s*\((.*?)\)\s*;} $body -> values
  set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string map {"\"" "" " " ""} $row] ,}]
  return [list $index_1 $index_2 $rows]
}

# Look up a table as the timer does, straight lines beyond its ends
proc table_value {table slew load} {
  lassign $table slews loads rows
  foreach {axis value} [list $slews $slew $loads $load] name {i j} {
    set k 0
    while {$k < [llength $axis] - 2 && $value > [lindex $axis [expr {$k + 1}]]} {
      incr k
    }
    set low [lindex $axis $k]
    set high [lindex $axis [expr {$k + 1}]]
    set $name $k
    set fraction_$name [expr {($value - $low) / ($high - $low)}]
  }
  set v00 [lindex $rows $i $j]
  set v01 [lindex $rows $i [expr {$j + 1}]]
  set v10 [lindex $rows [expr {$i + 1}] $j]
  set v11 [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $fraction_i) * (1 - $fraction_j) * $v00 + (1 - $fraction_i) * $fraction_j * $v01
    + $fraction_i * (1 - $fraction_j) * $v10 + $fraction_i * $fraction_j * $v11}]
}

# Interpolate a figure measured on the slew grid
proc grid_value {slews values slew} {
  set k 0
  while {$k < [llength $slews] - 2 && $slew > [lindex $slews [expr {$k + 1}]]} {
    incr k
  }
  set low [lindex $slews $k]
  set high [lindex $slews [expr {$k + 1}]]
  set fraction [expr {($slew - $low) / ($high - $low)}]
  return [expr {(1 - $fraction) * [lindex $values $k] + $fraction * [lindex $values [expr {$k + 1}]]}]
}

# Take the top level's figure at a pin capacitance
# The timer counts a driving cell's delay over its delay at no load, and the
# view's figure is taken at the slew the driver gives.
proc top_figure {figures capacitance external transition sign} {
  set load [expr {$capacitance + $external}]
  set input_slew $::driver_slew($transition)
  set slew [table_value [dict get $::driver_tables ${transition}_transition] $input_slew $load]
  set delay [expr {[table_value [dict get $::driver_tables cell_$transition] $input_slew $load]
    - [table_value [dict get $::driver_tables cell_$transition] $input_slew 0]}]
  return [expr {[grid_value $::fit_slews $figures $slew] + $sign * $delay}]
}

# Bisect for the capacitance that gives the driven figure
# A port that is late even with no pin load gets none and is reported,
# because its view then stays late on both sides.
proc fit_capacitance {port figures external transition sign target} {
  set unloaded [top_figure $figures 0 $external $transition $sign]
  if {$sign * ($unloaded - $target) >= 0} {
    puts [format "pin_load: %s %s at no pin load is %.2f ps off the driven figure" $port $transition [expr {$unloaded - $target}]]
    return 0.0
  }
  set low 0.0
  set high 10.0
  while {$sign * ([top_figure $figures $high $external $transition $sign] - $target) < 0} {
    set low $high
    set high [expr {2 * $high}]
    if {$high > 400} {
      error "pin_load: no pin load up to 400 fF gives $port $transition its driven figure"
    }
  }
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {$sign * ([top_figure $figures $middle $external $transition $sign] - $target) < 0} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {($low + $high) / 2}]
}

# Read slack and arrival at each port's first loads, in ps
proc load_figures {ports} {
  set figures {}
  foreach port $ports {
    set port_pin [sta::get_port_pin [get_ports $port]]
    foreach transition {rise fall} {
      foreach side {max min} {
        set origin [$port_pin arrival $transition $side]
        dict set figures $port $transition $side origin [expr {abs($origin) < 1e-3 ? 1e12 * $origin : ""}]
        set loads {}
        foreach load [dict get $::port_loads $port] {
          set slack [$load slack $transition $side]
          set arrival [$load arrival $transition $side]
          lappend loads [list [expr {abs($slack) < 1e-3 ? 1e12 * $slack : ""}] \
            [expr {abs($arrival) < 1e-3 ? 1e12 * $arrival : ""}]]
        }
        dict set figures $port $transition $side loads $loads
      }
    }
  }
  return $figures
}

# Time ideal ramps on the slew grid, then the driver through the RC net
proc measure_ports {ports} {
  set ideal {}
  foreach slew $::fit_slews {
    set_input_transition $slew [get_ports $ports]
    dict set ideal $slew [load_figures $ports]
  }
  set_driving_cell -lib_cell $::driver_cell -pin $::driver_pin \
    -input_transition_rise $::driver_slew(rise) -input_transition_fall $::driver_slew(fall) [get_ports $ports]
  return [list $ideal [load_figures $ports]]
}

# Take a port's worst slack over its first loads
# The view's arcs hold the wire delay of an ideal ramp at no slew, while only
# the loads see the ramp's slew. The slack of a ramp is therefore given back
# the wire delay it gained over no slew.
proc port_slack {ideal slew port transition side} {
  set worst ""
  set sign [expr {$side eq "max" ? -1 : 1}]
  foreach load [dict get $ideal $slew $port $transition $side loads] \
      base [dict get $ideal 0 $port $transition $side loads] {
    lassign $load slack arrival
    if {$slack eq ""} {
      continue
    }
    if {$arrival ne "" && [lindex $base 1] ne ""} {
      set slack [expr {$slack - $sign * ($arrival - [lindex $base 1])}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Take a port's latest or earliest arrival over its first loads
proc port_arrival {figures origin port transition side} {
  set extreme ""
  foreach load [dict get $figures $port $transition $side loads] {
    set arrival [lindex $load 1]
    if {$arrival eq "" || $origin eq ""} {
      continue
    }
    set arrival [expr {$arrival - $origin}]
    if {$extreme eq "" || ($side eq "max") == ($arrival > $extreme)} {
      set extreme $arrival
    }
  }
  return $extreme
}

# Fit one port's four capacitances, empty where no figure exists
# Data inputs are fitted on slack, clock inputs on arrival.
proc fit_port {port ideal driven kind} {
  set fitted {}
  foreach transition {rise fall} {
    foreach side {max min} {
      set external [expr {1e15 * ([sta::port_ext_pin_cap [get_ports $port] $side]
        + [sta::port_ext_wire_cap [get_ports $port] $side])}]
      if {$kind eq "slack"} {
        set target [port_slack [dict create 0 $driven] 0 $port $transition $side]
        set figures [lmap slew $::fit_slews {port_slack $ideal $slew $port $transition $side}]
      } else {
        set origin [dict get $ideal 0 $port $transition $side origin]
        set target [port_arrival $driven $origin $port $transition $side]
        set figures [lmap slew $::fit_slews {port_arrival [dict get $ideal $slew] $origin $port $transition $side}]
      }
      if {$target eq "" || [lsearch $figures ""] >= 0} {
        dict set fitted $transition $side ""
        continue
      }

      # A later arrival lowers setup slack and raises hold slack
      set sign [expr {$kind eq "slack" && $side eq "max" ? -1 : 1}]
      dict set fitted $transition $side [fit_capacitance $port $figures $external $transition $sign $target]
    }
  }
  return $fitted
}

# Read the view's pin capacitances
proc pin_block {text port} {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "pin_load: the view has no pin $port"
  }
  set open [string first "\{" $text $start]
  set inner [string first "\{" $text [expr {$open + 1}]]
  set close [string first "\}" $text [expr {$open + 1}]]
  set end [expr {$inner >= 0 && $inner < $close ? $inner : $close}]
  return [list $start $end]
}

# Set the written view aside
# The fitted view only takes the view's name once the fit is done, so that a
# failed fit leaves no view that a rule on file dates would take as current.
set view_file $handoff_dir/$name.lib
set written_file $handoff_dir/work/${name}_written.lib
file mkdir $handoff_dir/work
file rename -force $view_file $written_file
set start_time [clock seconds]

# Read the driving cell of the mode's constraints
set channel [open $sdc]
set driver_lines [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $channel]]
close $channel
if {[llength $driver_lines] != 1} {
  error "pin_load: $sdc has [llength $driver_lines] set_driving_cell lines, the fit takes exactly one"
}
set driver_line [lindex $driver_lines 0]
if {![regexp {\s-lib_cell\s+\{?([^\s\}]+)} $driver_line -> driver_cell]
    || ![regexp {\s-pin\s+\{?([^\s\}]+)} $driver_line -> driver_pin]} {
  error "pin_load: cannot read the driving cell of: $driver_line"
}
foreach transition {rise fall} {
  set driver_slew($transition) 0.0
  regexp "\\s-input_transition_$transition\\s+(\[-0-9.eE+\]+)" $driver_line -> driver_slew($transition)
}
if {[regexp {\s-(from_pin|multiply_by|dont_scale|no_design_rule|min|max|rise|fall)\M} $driver_line -> option]} {
  error "pin_load: the fit does not take -$option in: $driver_line"
}

# Read the driving arc from the cell's own Liberty view
set driver_lib_cell [get_lib_cells */$driver_cell]
if {[llength $driver_lib_cell] == 0} {
  error "pin_load: no Liberty view holds $driver_cell"
}
set driver_liberty [get_property [get_libs [lindex [split [get_full_name [lindex $driver_lib_cell 0]] /] 0]] filename]
set channel [open $driver_liberty rb]
if {[string match *.gz $driver_liberty]} {
  zlib push gunzip $channel
}
set driver_library [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $driver_library] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $driver_library]} {
  error "pin_load: $driver_liberty is not in ps and fF"
}
if {![regexp -indices "cell\\s*\\(\\s*\"?$driver_cell\"?\\s*\\)" $driver_library cell_at]} {
  error "pin_load: $driver_liberty has no cell $driver_cell"
}
set driver_text [liberty_group_body $driver_library [lindex $cell_at 0]]
if {![regexp -indices "pin\\s*\\(\\s*\"?$driver_pin\"?\\s*\\)" $driver_text pin_at]} {
  error "pin_load: $driver_cell has no pin $driver_pin"
}
set driver_text [liberty_group_body $driver_text [lindex $pin_at 0]]
set driver_tables {}
foreach group {cell_rise cell_fall rise_transition fall_transition} {
  dict set driver_tables $group [liberty_table $driver_library $driver_text $group]
}
unset driver_library
puts "pin_load: driver $driver_cell/$driver_pin from [file tail $driver_liberty], input slew $driver_slew(rise)/$driver_slew(fall) ps"

# List the data and clock inputs with their first loads
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_ports {}
set port_loads {}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  dict set port_loads $port_name [expr {[llength $net] ? [sta::net_load_pins $net] : {}}]
  if {[lsearch -exact $clock_ports $port_name] < 0} {
    lappend data_ports $port_name
  }
}
puts "pin_load: [llength $data_ports] data inputs, clock inputs $clock_ports"

# Time without derates
# The design derate scales the driver, the wire and the first cells alike in
# the netlist, the view's arcs carry it from this session and the top level
# puts it on the driver, so the balance solved below only scales with it.
# The session is left underated and with driven inputs, so the fit must stay
# its last step.
unset_timing_derate
set fit_slews {0 5 10 20 40 80 160 320}

# Time the data inputs
# Slack at each first load counts the load's own required time, which
# carries the first cells' delay change with the slew the load sees.
lassign [measure_ports $data_ports] ideal driven
puts "pin_load: data inputs timed at [llength $fit_slews] slews and driven after [expr {[clock seconds] - $start_time}] s"

# Fit each data input
# The view lumps a long pin wire, which the top-level driver then charges at
# once, so the data arrives late on both sides and hold is optimistic. Each
# pin gets the capacitance at which the driver into the view gives the same
# slack at the first loads as the driver into the RC net here.
set fits {}
foreach port $data_ports {
  dict set fits $port [fit_port $port $ideal $driven slack]
}

# Fit the clock inputs for the report
# Clock pins carry no slack, so their fit takes the first loads' arrivals.
# The view keeps their written capacitance.
lassign [measure_ports $clock_ports] ideal driven
foreach port $clock_ports {
  set fitted [fit_port $port $ideal $driven arrival]
  set text {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set value [dict get $fitted $transition $side]
      lappend text "$transition $side [expr {$value eq "" ? "none" : [format %.2f $value]}]"
    }
  }
  puts "pin_load: clock $port fits [join $text {, }] fF, left as written"
}

# Choose each pin's early and late capacitance
# The range's low end times hold and its high end setup. Where the hold fit
# lies above the setup fit no range serves both exactly, and any value
# between them is pessimistic on both sides, so both ends take their mean.
set channel [open $written_file]
set view_text [read $channel]
close $channel
if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $view_text]} {
  error "pin_load: $written_file is not in fF"
}
set chosen {}
set unfitted {}
foreach port $data_ports {
  set fitted [dict get $fits $port]
  set complete 1
  foreach transition {rise fall} {
    set early [dict get $fitted $transition min]
    set late [dict get $fitted $transition max]
    if {$early eq "" && $late eq ""} {
      set complete 0
      break
    }
    if {$early eq ""} {
      set early $late
    } elseif {$late eq ""} {
      set late $early
    } elseif {$early > $late} {
      set early [expr {($early + $late) / 2}]
      set late $early
    }
    dict set chosen $port $transition [list $early $late]
  }
  if {!$complete} {
    dict unset chosen $port
    lappend unfitted $port
  }
}

# Rewrite the capacitances of the fitted pins
# Only the five capacitance lines of each pin change, in the writer's own
# number formats.
set table [open $handoff_dir/work/${name}_pin_load.tsv w]
puts $table [join {port rise_early rise_late fall_early fall_late written_rise_early written_rise_late written_fall_early written_fall_late} "\t"]
set changes {}
dict for {port values} $chosen {
  lassign [pin_block $view_text $port] start end
  set block [string range $view_text $start $end]
  set written {}
  foreach transition {rise fall} {
    if {![regexp "\\n\\s*${transition}_capacitance_range \\((\[^,\]+), (\[^)\]+)\\);" $block -> low high]} {
      error "pin_load: pin $port of $written_file has no ${transition}_capacitance_range"
    }
    lappend written $low $high
    lassign [dict get $values $transition] early late
    set count [regsub "(\\n\\s*${transition}_capacitance : )\[^;\]+;" $block [format {\1%.6f;} $late] block]
    incr count [regsub "(\\n\\s*${transition}_capacitance_range \\()\[^)\]+\\);" $block [format {\1%.6f, %.6f);} $early $late] block]
    if {$count != 2} {
      error "pin_load: pin $port of $written_file lacks ${transition}_capacitance lines"
    }
  }
  set largest [expr {max([lindex [dict get $values rise] 1], [lindex [dict get $values fall] 1])}]
  if {[regsub "(\\n\\s*capacitance : )\[^;\]+;" $block [format {\1%.4f;} $largest] block] != 1} {
    error "pin_load: pin $port of $written_file has no capacitance line"
  }
  set view_text [string replace $view_text $start $end $block]

  set fitted [concat [dict get $values rise] [dict get $values fall]]
  puts $table [join [concat $port [lmap value [concat $fitted $written] {format %.4f $value}]] "\t"]
  set change 0.0
  foreach value $fitted old $written {
    if {abs($value - $old) > abs($change)} {
      set change [expr {$value - $old}]
    }
  }
  lappend changes [list $port $change $fitted $written]
}
close $table
set channel [open $view_file w]
puts -nonewline $channel $view_text
close $channel

# Report the view's changes
set changed 0
foreach change $changes {
  if {abs([lindex $change 1]) > 0.5} {
    incr changed
  }
}
puts "pin_load: $name: [dict size $chosen] data inputs fitted, $changed changed by more than 0.5 fF,\
  [llength $unfitted] left as written for lack of a timed path ([join $unfitted { }])"
set largest_first [lsort -decreasing -real -index 0 [lmap change $changes {list [expr {abs([lindex $change 1])}] {*}$change}]]
foreach change [lrange $largest_first 0 11] {
  lassign $change - port delta fitted written
  puts [format "pin_load: %-16s rise %.2f-%.2f fall %.2f-%.2f fF, written rise %.2f-%.2f fall %.2f-%.2f fF" \
    $port {*}$fitted {*}$written]
}
puts "pin_load: wrote $view_file in [expr {[clock seconds] - $start_time}] s"
