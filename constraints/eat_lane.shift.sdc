# eat_lane scan shift mode
# Units are ps and fF.

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan enable held for the whole shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads at the boundary
set lane_inputs [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
set_load 10 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets 4 ns of the 10 ns shift cycle outside the lane
set shift_inputs [get_ports {rst_n scan_en scan_in[*] edge_valid edge_data[*] edge_last req_credit rsp_valid rsp_data[*]
  res_credit cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
