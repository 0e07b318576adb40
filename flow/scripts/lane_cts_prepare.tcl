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

# Drive the trunk from a buffer at the clock pin
# The pin stands at the inner corner of the north edge, far from the middle
# of the sinks. Unbuffered, the port's own driver pulls the whole trunk and
# hands the first tree buffer a slow edge.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set root_y [expr {double([$core yMax]) / $dbu - 1.0}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk -location [list $root_x $root_y] \
  -buffer_name clock_root_buffer -net_name clock_trunk
puts [format "Lane clock: root buffer at %.2f %.2f um, beside the clk pin" $root_x $root_y]
