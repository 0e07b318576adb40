# Lane clock tree preparation

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while M5 has 19, so the
# builder would otherwise add buffer levels that the routed tree never needs.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The builder puts macros on a tree of their own, clocked well ahead of the
# flops around them. lane_cts_repair.tcl hangs them on the register leaves.
set ::lane_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no clock net"
  }
  lappend ::lane_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Lane clock: [llength $::lane_sram_clocks] SRAM clock pins taken off the tree"

