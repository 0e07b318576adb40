# Clock and reset crossings of eat_tile

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each synchronized in its own domain by u_reset.u_core_sync and u_reset.u_apb_sync"

# APB handshake toggles and reset states
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_apb_slave.apb_active"]
to = ["u_registers.u_request_sync.stage_meta", "u_registers.u_apb_state_sync.stage_meta"]
reason = "request toggle and APB reset state, pclk to clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack_toggle", "u_reset.settle"]
to = ["u_apb_slave.u_ack_sync.stage_meta", "u_apb_slave.u_core_state_sync.stage_meta"]
reason = "acknowledge toggle and core ready state, clk to pclk through two-flop synchronizers"

# Held access and response
[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_addr", "u_apb_slave.hold_wdata", "u_apb_slave.hold_write"]
reason = "held stable while a request is open; the clk side takes them only after the synchronized request toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_registers.resp_rdata", "u_registers.resp_error"]
reason = "held stable until the next request; the pclk side reads them only once the synchronized acknowledge equals the request toggle"

# Scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn", "u_apb_slave.*", "u_registers.*", "u_reset.*"]
reason = "in shift the scan muxes select the chains, no chain mixes clk and pclk, and the synchronizer first stages stay off the chains"
