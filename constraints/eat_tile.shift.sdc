# eat_tile scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank SRAM ships a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# A lane's timing view has one clock-to-output arc a pin, taken from the late
# path, while flat timing of the routed lane found the earliest output 14 to
# 19% sooner at SS and FF. The lane's early derate brings hold across the
# boundary down to that. Flat timing links the lane's netlist, which has no
# such cell, so the derate is set only where the view is read.
set lane_views [get_lib_cells -quiet */eat_lane]
if {[llength $lane_views]} {
  set_timing_derate -early 0.80 -cell_delay $lane_views
}

# Scan shift
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The timer holds the lanes' view pins and the ports to no slew limit of
# their own, so the whole design takes the standard cells' 320 ps.
set_max_transition 320 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan ports
# Bits 0 to 23 are the lanes' chains, 24 to 27 the top's clk chains and 28 its
# pclk chain.
set core_scan_names {}
for {set bit 0} {$bit < 28} {incr bit} { lappend core_scan_names "scan_in\[$bit\]" }
set core_scan_inputs [get_ports $core_scan_names]
set core_scan_outputs [get_ports [string map {scan_in scan_out} $core_scan_names]]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[28]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[28]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[28]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[28]}]

set core_inputs [get_ports {edge_valid edge_data[*] edge_first edge_last fill_valid fill_atom[*] fill_is_value fill_data[*] upd_ready}]
set core_outputs [get_ports {edge_ready fill_ready upd_valid upd_index[*] upd_data[*]}]
set_input_delay {*}$core_outside -max 625 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 625 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Reset inputs
# rst_n and presetn are asynchronous and enter two-flop synchronizers. Their
# paths are bounded by one clock period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Raw APB reset to the completion outputs
# presetn also masks apb_ready and apb_slverr through an AND gate, because the
# synchronized reset acts two pclk edges late and no completion may show while
# presetn is low. The pin is asynchronous, so this path is bounded by one pclk
# period, the outputs' own 4 ns budget included, and has no hold check.
set apb_completion [get_ports {apb_ready apb_slverr}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to $apb_completion
set_false_path -hold -from [get_ports presetn] -to $apb_completion

# APB handshake crossings
# No chain mixes clocks, and the functional crossings keep the bound they have
# in functional mode, scaled to the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
