# Lane port budgets, derived in the lane floorplan guide (Timing budget)
# Each boundary path is a lane register, a wire and a top register, and the
# top takes 600 ps of the 1,250 ps cycle on either side.

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 10
against = "mean"

[[timing.port]]
name = "error"
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 10
against = "mean"

# the top's last reset stage stands at the lane's pin
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# every port in shift mode gets 4 ns of the 10 ns cycle outside the lane
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# the clock pin is driven by the top's last tree buffer, taken as a BUFx8,
# the largest mid-size cell
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx8_ASAP7_75t_L"
