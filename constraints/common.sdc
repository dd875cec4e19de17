# fulmar_rzf constraints shared by the modes

# Times in ps, loads in fF. The mode file sets core_period, cfg_period,
# chin_budget and wout_budget, and holds scan_en, before it sources this file.

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the SRAM derate, because the macros have typical views only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {wout_valid wout_data[*]}]

# Port budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core_clk: channel-in
set chin_inputs [get_ports {chin_valid chin_data[*]}]
set_input_delay {*}$core_outside -max $chin_budget $chin_inputs
set_input_delay {*}$core_outside -min 0 $chin_inputs
set_output_delay {*}$core_outside -max $chin_budget [get_ports chin_ready]
set_output_delay {*}$core_outside -min 0 [get_ports chin_ready]

# core_clk: weight-out
set wout_outputs [get_ports {wout_valid wout_data[*]}]
set_input_delay {*}$core_outside -max $wout_budget [get_ports wout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports wout_ready]
set_output_delay {*}$core_outside -max $wout_budget $wout_outputs
set_output_delay {*}$core_outside -min 0 $wout_outputs

# core_clk: scan chains 0 to 6 and the scan enable
set core_budget [expr {0.40 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# cfg_clk: register port
set reg_budget [expr {0.45 * $cfg_period}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# cfg_clk: scan chain 7
set cfg_budget [expr {0.40 * $cfg_period}]
set_input_delay {*}$cfg_outside -max $cfg_budget [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max $cfg_budget [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Bound the register crossing from cfg_clk to core_clk to one core period.
# The clocks are asynchronous: request and acknowledge pass two-stage
# synchronizers, and address and data are held while they are sampled.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Drop hold on the cfg_clk to core_clk crossing, because the clocks have no phase relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Bound the read data and acknowledge returning from core_clk to cfg_clk to one
# core period, for the same handshake
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Drop hold on the core_clk to cfg_clk crossing, because the clocks have no phase relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Bound the asynchronous core reset into its synchronizer to one core period,
# since the pin has no clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]

# Drop hold on the core reset pin, which is asynchronous
set_false_path -hold -from [get_ports core_rst_n]

# Bound the asynchronous cfg reset into its synchronizer to one core period,
# since the pin has no clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n]

# Drop hold on the cfg reset pin, which is asynchronous
set_false_path -hold -from [get_ports cfg_rst_n]
