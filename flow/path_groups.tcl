# emory_ide path groups

# Data pins of the cells that match include and none of exclude
# Reset pins are left to the recovery group. Clock and scan enable pins end no data path.
proc data_pins {include {exclude {}}} {
  set pins {}
  foreach cell [get_cells $include] {
    set name [get_full_name $cell]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] ni {RESETN CLK clk SE}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Launching flops of each clock
# A group that ends inside a unit starts from flops only. Paths from a port,
# an SRAM or the other clock then fall in their own groups, never in two,
# because the timer puts a path that matches two groups in both.
set core_flops [get_cells {u_sched.* u_ghash.* u_ingress.* u_hold.* u_gate.* u_core_regs.* u_core_rst_sync.*}]
set fab_flops [get_cells {u_ahb_regs.* u_fab_rst_sync.*}]

# AES lanes
group_path -name lane0 -from $core_flops -to [data_pins {u_sched.g_lane[0].*}]
group_path -name lane1 -from $core_flops -to [data_pins {u_sched.g_lane[1].*}]
group_path -name lane2 -from $core_flops -to [data_pins {u_sched.g_lane[2].*}]
group_path -name lane3 -from $core_flops -to [data_pins {u_sched.g_lane[3].*}]

# Key expansion and scheduler
group_path -name key_expansion -from $core_flops -to [data_pins {u_sched.u_key_expand.*}]
group_path -name scheduler -from $core_flops \
  -to [data_pins {u_sched.* u_key_ram0.u_macro u_key_ram1.u_macro} {u_sched.g_lane* u_sched.u_key_expand.*}]

# GHASH, the digit step into the operand apart
group_path -name ghash_operand -from $core_flops -to [data_pins {u_ghash.operand*}]
group_path -name ghash -from $core_flops -to [data_pins {u_ghash.*} {u_ghash.operand*}]

# Ingress classifier and counter pipeline
# The counter SRAM's read into the write-back register belongs to the pipeline.
group_path -name ingress -from $core_flops -to [data_pins {u_ingress.*} {u_ingress.u_ctr.*}]
group_path -name counters -from $core_flops -to [data_pins {u_ingress.u_ctr.* u_ctr_ram.u_macro}]
group_path -name counters -from [get_cells u_ctr_ram.u_macro] -to [data_pins {u_ingress.u_ctr.* u_ctr_ram.u_macro}]

# Holding buffer, gate and report
group_path -name holding -from $core_flops -to [data_pins {u_hold.* u_hold_ram0.u_macro u_hold_ram1.u_macro}]
group_path -name gate_report -from $core_flops -to [data_pins {u_gate.*}]

# Core registers and reset synchronizer
group_path -name core_regs -from $core_flops -to [data_pins {u_core_regs.* u_core_rst_sync.*}]

# SRAM reads
group_path -name key_ram_read -from [get_cells {u_key_ram0.u_macro u_key_ram1.u_macro}]
group_path -name hold_ram_read -from [get_cells {u_hold_ram0.u_macro u_hold_ram1.u_macro}]
group_path -name ctr_ram_to_ingress -from [get_cells u_ctr_ram.u_macro] -to [data_pins {u_ingress.*} {u_ingress.u_ctr.*}]
group_path -name ctr_ram_to_scheduler -from [get_cells u_ctr_ram.u_macro] -to [get_cells {u_sched.* u_key_ram0.u_macro u_key_ram1.u_macro}]
group_path -name ctr_ram_to_ghash -from [get_cells u_ctr_ram.u_macro] -to [get_cells u_ghash.*]
group_path -name ctr_ram_to_holding -from [get_cells u_ctr_ram.u_macro] -to [get_cells {u_hold.* u_hold_ram0.u_macro u_hold_ram1.u_macro}]
group_path -name ctr_ram_to_status -from [get_cells u_ctr_ram.u_macro] -to [get_cells {u_gate.* u_core_regs.*}]

# Link ports
group_path -name rx_inputs -from [get_ports rx_* -filter "direction == input"]
group_path -name rx_outputs -from $core_flops -to [get_ports rx_* -filter "direction == output"]

# Plaintext ports
group_path -name pt_ready -from [get_ports pt_ready]
group_path -name pt_outputs -from $core_flops -to [get_ports pt_* -filter "direction == output"]

# Access enable and error record ports
group_path -name err_ready -from [get_ports err_ready]
group_path -name ae_err_outputs -from $core_flops -to [get_ports {ae_* err_*} -filter "direction == output"]

# Firmware bus and the fab side
group_path -name ahb_ports -from [get_ports ahb_* -filter "direction == input"]
group_path -name ahb_ports -from $fab_flops -to [get_ports ahb_* -filter "direction == output"]
group_path -name fab_logic -from $fab_flops -to [data_pins {u_ahb_regs.* u_fab_rst_sync.*}]

# Scan ports
group_path -name scan_ports -from [get_ports {scan_en scan_in*}]
group_path -name scan_ports -from $core_flops -to [get_ports scan_out*]
group_path -name scan_ports -from $fab_flops -to [get_ports scan_out*]

# Register crossings
group_path -name crossing_fab_to_core \
  -from [get_cells {u_ahb_regs.creq* u_ahb_regs.cnote* u_ahb_regs.cwrite* u_ahb_regs.caddr* u_ahb_regs.cwdata*}] -to [get_clocks core_clk]
group_path -name crossing_core_to_fab \
  -from [get_cells {u_core_regs.cack* u_core_regs.crdata* u_core_regs.cerror*}] -to [get_clocks fab_clk]

# Reset inputs and the core reset into the fab side
group_path -name reset_bounds -from [get_ports {core_rst_n fab_rst_n}]
group_path -name reset_bounds -from [get_cells u_core_rst_sync.rst_n_out*] -to [get_clocks fab_clk]

# Recovery and removal
group_path -name recovery -from [get_cells u_core_rst_sync.rst_n_out*] -to [get_pins */RESETN]

# Report each group of the current mode and stop on a path outside them
# The check sees the worst path of each endpoint in each group, so a start
# and end pair found in two groups means that two groups overlap.
proc report_path_groups {} {
  set named [sta::group_path_names]
  set owner {}
  set shared 0
  foreach group $named {
    set worst ""
    set total 0.0
    set count 0
    set failing 0
    foreach end [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [expr {1e12 * [$end slack]}]
      set key "[get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]"
      if {[dict exists $owner $key]} {
        puts "groups: $key is in [dict get $owner $key] and $group"
        incr shared
      }
      dict set owner $key $group
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    set shown [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    puts [format "groups: %s %s %.1f %d %d" $group $shown $total $count $failing]
  }

  # Check the timer's own groups, which hold whatever no named group took
  set left 0
  foreach group [sta::path_group_names] {
    if {$group in $named} continue
    set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $ends]} {
      set first [lindex $ends 0]
      puts "groups: [llength $ends] endpoints left in $group, e.g. [get_full_name [get_property $first startpoint]] to [get_full_name [$first pin]]"
      incr left [llength $ends]
    }
  }
  if {$left || $shared} {
    error "groups: $left endpoints outside the named groups, $shared start and end pairs in two groups"
  }
  puts "groups: every endpoint in exactly one named group"
}
