# Sprat-EAT tile coverage and mutant settings

# Unused state codes
[[coverage.exclude]]
module = "eat_tile_apb_slave"
text = ["default: begin"]
reason = "the two-bit state resets to IDLE and only ever moves among IDLE, START and WAIT, so no input reaches code 3"

[[coverage.exclude]]
module = "eat_tile_registers"
text = ["default: begin"]
reason = "the two-bit state resets to IDLE and only ever moves among IDLE, DECODE and LANE_WAIT, so no input reaches code 3"
