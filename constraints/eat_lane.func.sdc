# eat_lane functional mode
# Units are ps and fF.

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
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

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Clock port driver
# The timing views are written with ::lane_clock_undriven set, because
# write_timing_model would count this cell into every arc of the view while
# the top's own last tree buffer drives the pin.
if {![info exists ::lane_clock_undriven] || !$::lane_clock_undriven} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
}

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Boundary ports
# Each is a register, a wire and a register, and the top takes 600 ps of the cycle.
set boundary_inputs [get_ports {edge_valid edge_data[*] edge_last req_credit rsp_valid rsp_data[*] res_credit
  cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set boundary_outputs [get_ports {edge_credit req_valid req_atom[*] req_is_value res_valid res_index[*] res_data[*]
  cfg_rvalid cfg_error cfg_rdata[*] busy error}]
set_input_delay {*}$outside -max 600 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 600 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# Core reset
# The last stage of the top's reset pipeline stands at the lane's pin, so the
# lane keeps most of the cycle for the reset fan-out.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports carry the boundary budget, so no endpoint is left without one
# while the flow times scan_en free.
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
