# emory_ide functional mode

# Times in ps, capacitances in fF, as the ASAP7 libraries give them

# core_clk, 850 MHz
# A faster speed grade gives its period in CORE_PERIOD_PS. Port budgets below
# keep their absolute values at any period.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1176}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk, 400 MHz, asynchronous to core_clk
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# Drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Derates on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Ingress from the link controller
set_input_delay {*}$core_outside -max 420 [get_ports rx_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports rx_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 420 [get_ports rx_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports rx_* -filter "direction == output"]

# Plaintext toward the compute fabric
set_input_delay {*}$core_outside -max 470 [get_ports pt_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports pt_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 470 [get_ports pt_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports pt_* -filter "direction == output"]

# Access enables and error records
set_input_delay {*}$core_outside -max 590 [get_ports err_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports err_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 590 [get_ports {ae_* err_*} -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports {ae_* err_*} -filter "direction == output"]

# Firmware bus on fab_clk
set_input_delay {*}$fab_outside -max 1250 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fab_outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fab_outside -max 1250 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fab_outside -min 0 [get_ports ahb_* -filter "direction == output"]

# Scan ports, chain 7 on fab_clk and the others on core_clk
set_input_delay {*}$core_outside -max 590 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 590 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fab_outside -max 590 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max 590 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# The resets are asserted at any time and only reach the reset synchronizers, so each is bounded instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# The same reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Register crossing, fab to core
# The address and direction leave on the fab_clk edge that raises the request or a write's
# notice, the data on the edge that raises the request, and all hold until the acknowledge
# has fallen. The core side samples them on the second core_clk edge after the first stage
# of the request's or the notice's synchronizer takes it, so the bound must stay below two
# core_clk periods less the uncertainty and that stage's hold time. That is about 1.9 ns at
# a 1.0 ns period, and 1 ns holds for any period above 0.56 ns.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells {u_ahb_regs.creq* u_ahb_regs.cnote* u_ahb_regs.cwrite* u_ahb_regs.caddr* u_ahb_regs.cwdata*}] -to [get_clocks core_clk]
# The same held signals have no hold relation to core_clk.
set_false_path -hold \
  -from [get_cells {u_ahb_regs.creq* u_ahb_regs.cnote* u_ahb_regs.cwrite* u_ahb_regs.caddr* u_ahb_regs.cwdata*}] -to [get_clocks core_clk]

# Register crossing, core to fab
# The acknowledge is synchronized on fab_clk and the read data and error are held until it falls.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells {u_core_regs.cack* u_core_regs.crdata* u_core_regs.cerror*}] -to [get_clocks fab_clk]
# The same held signals have no hold relation to fab_clk.
set_false_path -hold \
  -from [get_cells {u_core_regs.cack* u_core_regs.crdata* u_core_regs.cerror*}] -to [get_clocks fab_clk]

# Synchronized core reset into the fab side
# It passes a two-stage synchronizer on fab_clk, so it is bounded rather than timed.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_core_rst_sync.rst_n_out*] -to [get_clocks fab_clk]
# The same reset has no hold relation to fab_clk.
set_false_path -hold -from [get_cells u_core_rst_sync.rst_n_out*] -to [get_clocks fab_clk]
